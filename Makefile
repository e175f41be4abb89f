# Lorandite-DMC block dmc

SHELL := /bin/bash
SIGNOFF ?= signoff
CONFIG := signoff/dmc.toml
# Each flow folder gets a sign-off folder of its own, so that two runs never share one.
SIGNOFF_OUT ?= build/signoff/dmc-$(notdir $(FLOW_OUT))
# More arguments of the whole sign-off run, for example -j 7 to bound its cores
SIGNOFF_ARGS ?=

.PHONY: all test bench bench-models mutants early signoff views clean help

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
	@echo "make signoff     from a clean checkout: the flow to GDS, the hand-off views, the project's own checks and the whole sign-off"
	@echo "make views       hand-off views: GDS, LEF, netlist, SPEF, SDC per mode and Liberty per mode and corner;"
	@echo "                 each SDC is then read back with the views alone and fails on any warning"
	@echo "make clock-report  clock trees in every mode and corner, gathered into the views"
	@echo "make crossing-assertions  sign-off bench with the clock mux crossing assertions bound in, on the switching runs"
	@echo "make bench-depth  sign-off bench built at QUEUE_DEPTH 24, on the memory and core reset runs"
	@echo "make eco-metal ECO_CASE=NAME  metal-only ECO of the final layout from tests/cases/NAME, on the spare cells"
	@echo "make eco-metal-check ECO_CASE=NAME  the same, then every layer below Metal1 of its GDS against the base GDS"

test:
	bash tests/ci_steps.sh

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the bench's own SDRAM and PHY models against bad inputs, and the vectors against the reference model
bench-models:
	sh tb/run_model_test.sh
	python3 model/dmc_model.py check-vectors
	python3 model/dmc_model.py interval

# Whole sign-off. The project's own checks run first and a failure of one does not stop the rest,
# so that every miss of the run is known. The target fails if any of them failed.
signoff: views
	status=0; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) scan-shift NETLIST=$(FLOW_OUT)/final/dmc_top.v || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) crossing-assertions || status=1; \
	$(SIGNOFF) run $(CONFIG) -D flow=$(FLOW_OUT) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) --record || status=1; \
	exit $$status

-include flow/flow.mk
-include flow/eco_metal.mk
-include tests/tests.mk
include model/model.mk

clean:
	rm -rf build/*
