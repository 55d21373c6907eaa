SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/erc_slice.toml
THREADS ?= 8
export THREADS

include flow/flow.mk
include eco/eco.mk

.PHONY: help test bench model signoff signoff-run own-checks

help:
	@echo "make test      checks run on every change (lock, design, bench, trace, flow to global placement, early sign-off)"
	@echo "make model     Murphi models of the protocol and the pipeline"
	@echo "make signoff   every stage from a clean checkout to GDS and the hand-off views, then the full sign-off"

test:
	bash scripts/ci_checks.sh

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model:
	bash model/run_models.sh

# every stage from a clean checkout to GDS, then the sign-off and the project's own checks;
# the own checks run even when the sign-off fails, and either failure fails the target
signoff:
	$(MAKE) final gds views
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# SIGNOFF_ARGS takes, for example, -j 10 --record
SIGNOFF_ARGS ?=
signoff-run:
	signoff run $(CONFIG) --out build/signoff/erc_slice $(SIGNOFF_ARGS)

own-checks:
	bash scripts/own_checks.sh
