SHELL := /bin/bash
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

# Both revisions from a clean checkout: the base to GDS, its sign-off and own checks, then the ECO
# on the base's final database, its sign-off and own checks. Every check runs even when an earlier
# one fails, and any failure fails the target.
signoff:
	$(MAKE) final gds base-views
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-source eco-synth eco-layout eco-views || exit 1; \
	$(MAKE) signoff-run-eco || status=1; \
	$(MAKE) own-checks-eco || status=1; \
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
	ECO=1 bash scripts/own_checks.sh
