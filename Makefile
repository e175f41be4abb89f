# Lorandite-DMC block dmc

SHELL := /bin/bash
SIGNOFF ?= signoff
CONFIG := signoff/dmc.toml

.PHONY: all test bench bench-models mutants early signoff clean help

all: place

help:
	@echo "make test        CI: lock, design and bench checks, flow through global placement, early sign-off, floorplan check"
	@echo "make bench       sign-off bench on the RTL"
	@echo "make mutants     sign-off bench and mutants on the RTL"
	@echo "make bench-models  self-test of the bench's SDRAM and PHY models, and the vectors"
	@echo "make synth       synthesis and cell counts"
	@echo "make place       flow through detailed placement with the placed timing report"
	@echo "make early       early sign-off on the placed database"
	@echo "make model       Murphi protocol models (outside CI)"
	@echo "make modeswitch  mode-switch testbench"
	@echo "make signoff     every level from a clean checkout to GDS, then the whole sign-off"

test:
	bash tests/ci_steps.sh

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# the bench's own SDRAM and PHY models against bad inputs, and the vectors against the reference model
bench-models:
	sh tb/run_model_test.sh
	python3 model/dmc_model.py check-vectors
	python3 model/dmc_model.py interval

-include flow/flow.mk
-include tests/tests.mk
include model/model.mk

clean:
	rm -rf build/*
