SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/erc_slice.toml
THREADS ?= 8
export THREADS

include flow/flow.mk

.PHONY: help test bench trace model signoff early

help:
	@echo "make test      checks run on every change (lock, design, bench, trace, flow to global placement, early sign-off)"
	@echo "make model     Murphi models of the protocol and the pipeline"
	@echo "make signoff   every stage from a clean checkout to GDS, then the full sign-off"

test:
	bash scripts/ci_checks.sh

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

model:
	bash model/run_models.sh

early: build/erc_slice/3_place.odb
	signoff run $(CONFIG) --early build/erc_slice/3_place.odb
