# Metal-only ECO of dmc on the final layout, included by the top Makefile after flow/flow.mk

# A case is a folder of tests/cases with the netlist edit (netlist.eco) and, for a change of
# function, the RTL patch (rtl.patch) whose synthesis the edited netlist must equal.
ECO_CASE ?=
ECO_CASE_DIR := tests/cases/$(ECO_CASE)
ECO_DIR := $(FLOW_OUT)/eco_metal/$(ECO_CASE)
ECO_THREADS ?= 4
ECO_PATCH := $(wildcard $(ECO_CASE_DIR)/rtl.patch)
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: eco-metal eco-metal-check eco-metal-case
.PRECIOUS: $(ECO_DIR)/%.key

# The base is the final layout as it stands. It is hashed into the stage's key but is no
# prerequisite, so that make never rebuilds the flow under a signed-off layout.
eco-metal-case:
	@test -n "$(ECO_CASE)" || { echo "eco-metal: give ECO_CASE, a folder of tests/cases"; exit 1; }
	@test -f $(ECO_CASE_DIR)/netlist.eco || { echo "eco-metal: no $(ECO_CASE_DIR)/netlist.eco"; exit 1; }
	@for file in dmc_top.odb dmc_top.gds dmc_top_slow.spef dmc_top_fast.spef; do \
	  test -f $(FINAL)/$$file || { echo "eco-metal: no base $(FINAL)/$$file"; exit 1; }; done

# Synthesis of the patched RTL, or the base's own synthesis for an edit that keeps the function
$(ECO_DIR)/synth.key: eco-metal-case FORCE
	@$(STAMP) $@ --value "$(QUEUE_DEPTH)" --value "$(DESIGN_FILES)" flow/synth.tcl $(DESIGN_FILES) \
	  $(if $(ECO_PATCH),$(ECO_PATCH),$(FLOW_OUT)/synth.v)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.key
ifneq ($(ECO_PATCH),)
	rm -rf $(ECO_DIR)/rtl
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 -d $(ECO_DIR) --no-backup-if-mismatch < $(ECO_PATCH)
	FLOW_OUT=$(abspath $(ECO_DIR)) QUEUE_DEPTH=$(QUEUE_DEPTH) \
	  DESIGN_FILES="$(patsubst rtl/%,$(abspath $(ECO_DIR))/rtl/%,$(DESIGN_FILES))" \
	  $(YOSYS) -c flow/synth.tcl > $(ECO_DIR)/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
else
	cp $(FLOW_OUT)/synth.v $@
endif

# The edit, routing and views
$(ECO_DIR)/eco_metal.key: eco-metal-case FORCE
	@$(STAMP) $@ --value "$(ECO_THREADS)" flow/setup.tcl flow/route_lib.tcl flow/eco_metal.tcl \
	  $(ECO_CASE_DIR)/netlist.eco $(FINAL)/dmc_top.odb $(FINAL)/dmc_top_slow.spef $(FINAL)/dmc_top_fast.spef

$(ECO_DIR)/final/dmc_top.odb: $(ECO_DIR)/eco_metal.key
	rm -rf $(ECO_DIR)/final
	$(FLOW_ENV) ECO_BASE=$(abspath $(FINAL)) ECO_EDIT=$(abspath $(ECO_CASE_DIR)/netlist.eco) \
	  ECO_OUT=$(abspath $(ECO_DIR)) ECO_THREADS=$(ECO_THREADS) \
	  ECO_SPEF_SCALES="$(foreach corner,$(CORNERS),$(corner) $(SPEF_SCALE_$(corner)))" \
	  $(OPENROAD) -no_init -exit flow/eco_metal.tcl > $(ECO_DIR)/eco_metal.log 2>&1 \
	  || { grep "^eco_metal:" $(ECO_DIR)/eco_metal.log; tail -5 $(ECO_DIR)/eco_metal.log; \
	       rm -f $(ECO_DIR)/final/dmc_top.odb; exit 1; }
	@grep "^eco_metal:" $(ECO_DIR)/eco_metal.log

$(ECO_DIR)/final/dmc_top.gds: $(ECO_DIR)/final/dmc_top.odb flow/gds.py
	$${PYTHON_EXE:-python3} flow/gds.py --def $(ECO_DIR)/final/dmc_top.def --top dmc_top --out $@.tmp \
	  --lef $(KIT_LEFS) --gds $(KIT_GDS) --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	mv $@.tmp $@

eco-metal: $(ECO_DIR)/synth.v $(ECO_DIR)/final/dmc_top.gds

# Every layer but the interconnect, ECO against base
eco-metal-check: eco-metal
	$${PYTHON_EXE:-python3} flow/base_layers.py --base $(FINAL)/dmc_top.gds --eco $(ECO_DIR)/final/dmc_top.gds \
	  --top dmc_top --layers $(KIT_LAYERS)
