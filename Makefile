SHELL := /bin/bash
# a recipe that fails leaves no target that a later run would take as built
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

CONFIG := signoff/erc_slice.toml
ECO_CONFIG := signoff/erc_slice_eco.toml
THREADS ?= 8
export THREADS

include flow/flow.mk
include eco/eco.mk

.PHONY: help test bench model signoff signoff-run own-checks signoff-run-eco own-checks-eco

help:
	@echo "make test      checks run on every change (lock, design, bench, trace, flow to global placement, early sign-off)"
	@echo "make model     Murphi models of the protocol and the pipeline"
	@echo "make signoff   both revisions from a clean checkout to GDS and the hand-off views, then the full sign-off of each"

test:
	bash scripts/ci_checks.sh

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model:
	bash model/run_models.sh

# Both revisions from a clean checkout: the base to GDS and its views, then the base's sign-off
# beside the ECO's layout on the base's final database, then the ECO's sign-off beside the own
# checks of both. The base's own checks wait for its sign-off, whose bench writes the workload
# trace that they compare, and the two sign-offs never overlap, since each takes about 25 GB.
# Every check runs even when an earlier one fails, and any failure fails the target.
signoff:
	$(MAKE) final gds base-views
	status=0; \
	$(MAKE) signoff-run & base=$$!; \
	$(MAKE) eco-source eco-synth eco-layout eco-views || { wait $$base; exit 1; }; \
	wait $$base || status=1; \
	$(MAKE) own-checks > build/own_checks.log 2>&1 & checks=$$!; \
	$(MAKE) own-checks-eco > build/own_checks_eco.log 2>&1 & eco_checks=$$!; \
	$(MAKE) signoff-run-eco || status=1; \
	wait $$checks || status=1; \
	wait $$eco_checks || status=1; \
	cat build/own_checks.log build/own_checks_eco.log; \
	exit $$status

# SIGNOFF_ARGS takes, for example, -j 10 --record
SIGNOFF_ARGS ?=
signoff-run:
	signoff run $(CONFIG) --out build/signoff/erc_slice $(SIGNOFF_ARGS)

own-checks: base-views
	bash scripts/own_checks.sh

signoff-run-eco:
	signoff run $(ECO_CONFIG) --out build/signoff/erc_slice_eco $(SIGNOFF_ARGS)

own-checks-eco: eco-views
	FLOW_BUILD=$(ECO_BUILD) ECO=1 bash scripts/own_checks.sh
