# Implementation flow of dmc through placement, included by the top Makefile

FLOW_OUT ?= build/flow
QUEUE_DEPTH ?=
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
SIGNOFF ?= signoff
MODES := func safe shift

DESIGN_FILES := $(shell $(PYTHON) flow/design_files.py)
FLOW_ENV := FLOW_OUT=$(abspath $(FLOW_OUT))
STAMP := $(PYTHON) flow/stamp.py

# A stage runs when the content of its scripts, settings or starting database changes. Each key
# is rewritten only then, and make compares the key's date with the stage's output.
.PHONY: synth floorplan place ci-flow floorplan-check timing pin-access early FORCE
.PRECIOUS: $(FLOW_OUT)/%.key
FORCE:

$(FLOW_OUT):
	mkdir -p $@

# Synthesis
$(FLOW_OUT)/synth.key: FORCE | $(FLOW_OUT)
	@$(STAMP) $@ --value "$(QUEUE_DEPTH)" --value "$(DESIGN_FILES)" flow/synth.tcl $(DESIGN_FILES)

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.key
	$(FLOW_ENV) QUEUE_DEPTH=$(QUEUE_DEPTH) DESIGN_FILES="$(DESIGN_FILES)" \
	  $(YOSYS) -c flow/synth.tcl > $(FLOW_OUT)/synth.log 2>&1 || { tail -20 $(FLOW_OUT)/synth.log; exit 1; }
	@grep -A3 "cells$$" $(FLOW_OUT)/synth.stat | head -2

# OpenROAD stages, each from the database of the one before
define openroad_stage
$(FLOW_OUT)/$(1).key: $(FLOW_OUT)/$(2) FORCE
	@$(STAMP) $$@ flow/setup.tcl flow/$(1).tcl $(FLOW_OUT)/$(2) $(3)

$(FLOW_OUT)/$(1).odb: $(FLOW_OUT)/$(1).key
	$(FLOW_ENV) $(OPENROAD) -no_init -exit flow/$(1).tcl > $(FLOW_OUT)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/$(1).log; exit 1; }
endef

$(eval $(call openroad_stage,floorplan,synth.v))
$(eval $(call openroad_stage,scan,floorplan.odb))
$(eval $(call openroad_stage,pdn,scan.odb))
$(eval $(call openroad_stage,place,pdn.odb,flow/spares.tcl))
$(eval $(call openroad_stage,stitch,place.odb))
$(eval $(call openroad_stage,repair,stitch.odb,flow/layer_rc.tcl flow/chains.tcl $(wildcard constraints/*.sdc)))
$(eval $(call openroad_stage,detail,repair.odb))
$(eval $(call openroad_stage,cts,detail.odb,flow/layer_rc.tcl flow/chains.tcl flow/sram_clock.tcl $(wildcard constraints/*.sdc)))
$(eval $(call openroad_stage,groute,cts.odb,flow/layer_rc.tcl flow/route_lib.tcl $(wildcard constraints/*.sdc)))
$(eval $(call openroad_stage,route,groute.odb,flow/layer_rc.tcl flow/route_lib.tcl $(wildcard constraints/*.sdc)))
$(eval $(call openroad_stage,droute,route.odb,flow/antenna_lib.tcl))
$(eval $(call openroad_stage,eco,droute.odb,flow/layer_rc.tcl flow/route_lib.tcl flow/extract.tcl flow/antenna_lib.tcl flow/sram_clock.tcl $(wildcard constraints/*.sdc)))
$(eval $(call openroad_stage,skew,eco.odb,flow/layer_rc.tcl flow/route_lib.tcl $(FLOW_OUT)/eco_after_slow.spef $(FLOW_OUT)/eco_after_fast.spef $(wildcard constraints/*.sdc)))

# Global route of a saved stage with other layer adjustments; nothing is saved
TRIAL_STAGE ?= cts
TRIAL_ADJUSTMENTS ?= Metal2 0.65 Metal3 0.5 Metal4 0 Metal5 0
.PHONY: groute-trial
groute-trial:
	@test -f $(FLOW_OUT)/$(TRIAL_STAGE).odb || { echo "groute-trial: no $(FLOW_OUT)/$(TRIAL_STAGE).odb"; exit 1; }
	set -o pipefail; $(FLOW_ENV) TRIAL_STAGE=$(TRIAL_STAGE) TRIAL_ADJUSTMENTS="$(TRIAL_ADJUSTMENTS)" \
	  $(OPENROAD) -no_init -exit flow/groute_trial.tcl 2>&1 | grep "Total wire overflow\|Bottleneck\|GRT-0018\|groute_trial"

# Checks of the placed database, one mode at a time
$(FLOW_OUT)/check_%.key: $(FLOW_OUT)/detail.odb FORCE
	@$(STAMP) $@ --value $* flow/setup.tcl flow/check.tcl $(FLOW_OUT)/detail.odb $(wildcard constraints/*.sdc)

$(FLOW_OUT)/check_%.log: $(FLOW_OUT)/check_%.key
	$(FLOW_ENV) MODE=$* CHECK_STAGE=detail $(OPENROAD) -no_init -exit flow/check.tcl > $@.tmp 2>&1 \
	  || { grep "^check:" $@.tmp | head -50; exit 1; }
	mv $@.tmp $@

# Placed timing and pin access
$(FLOW_OUT)/timing_%.key: $(FLOW_OUT)/detail.odb FORCE
	@$(STAMP) $@ --value $* flow/setup.tcl flow/layer_rc.tcl flow/timing.tcl flow/clock.tcl $(FLOW_OUT)/detail.odb $(wildcard constraints/*.sdc)

$(FLOW_OUT)/timing_%.rpt: $(FLOW_OUT)/timing_%.key
	$(FLOW_ENV) MODE=$* $(OPENROAD) -no_init -exit flow/timing.tcl > $(FLOW_OUT)/timing_$*.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/timing_$*.log; exit 1; }
	@cat $@

$(FLOW_OUT)/pin_access.key: $(FLOW_OUT)/detail.odb FORCE
	@$(STAMP) $@ flow/setup.tcl flow/pin_access.tcl $(FLOW_OUT)/detail.odb

$(FLOW_OUT)/pin_access.rpt: $(FLOW_OUT)/pin_access.key
	$(FLOW_ENV) $(OPENROAD) -no_init -exit flow/pin_access.tcl > $(FLOW_OUT)/pin_access.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/pin_access.log; exit 1; }
	@cat $@

# Targets
synth: $(FLOW_OUT)/synth.v

floorplan: $(FLOW_OUT)/floorplan.odb

floorplan-check: $(FLOW_OUT)/detail.odb
	$(OPENROAD) -python -exit tests/floorplan_check.py --odb $(FLOW_OUT)/detail.odb

ci-flow: $(foreach mode,$(MODES),$(FLOW_OUT)/check_$(mode).log)
	$(OPENROAD) -python -exit tests/floorplan_check.py --odb $(FLOW_OUT)/detail.odb

timing: $(foreach mode,$(MODES),$(FLOW_OUT)/timing_$(mode).rpt)

pin-access: $(FLOW_OUT)/pin_access.rpt

place: ci-flow timing pin-access

# Constraints and taps of the placed database in every mode and corner
early: $(FLOW_OUT)/detail.odb
	$(SIGNOFF) run signoff/dmc.toml --early $(FLOW_OUT)/detail.odb

# Layout picture of a saved stage (default the placed database), for runs/ and the README
PICTURE_STAGE ?= detail
PICTURE ?= $(FLOW_OUT)/$(PICTURE_STAGE).png
.PHONY: picture
picture: $(FLOW_OUT)/$(PICTURE_STAGE).odb
	$(FLOW_ENV) PICTURE_STAGE=$(PICTURE_STAGE) $(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_OUT)/picture.log 2>&1
	$${PYTHON_EXE:-python3} flow/picture.py $(FLOW_OUT)/$(PICTURE_STAGE).boxes $(PICTURE)
	@echo "picture: $(PICTURE)"

# Final views: database, DEF, netlist and SPEF, then the GDS
FINAL := $(FLOW_OUT)/final
KIT_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
KIT_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

$(FLOW_OUT)/final.key: $(FLOW_OUT)/skew.odb FORCE
	@$(STAMP) $@ flow/setup.tcl flow/final.tcl $(FLOW_OUT)/skew.odb

$(FINAL)/dmc_top.odb: $(FLOW_OUT)/final.key
	$(FLOW_ENV) $(OPENROAD) -no_init -exit flow/final.tcl > $(FLOW_OUT)/final.log 2>&1 \
	  || { tail -20 $(FLOW_OUT)/final.log; exit 1; }

# Parasitics of each corner. The sign-off extracts once with the kit's rules and times the slow
# corner with 1.12 times that capacitance and the fast corner with 0.88 times it; the typical
# corner takes the extraction as it is. Each corner's copy carries its scale in the capacitance
# unit, so that every reader (timing abstracts, clock reports, the chip's timing) times that corner
# as the sign-off does. A SPEF without the unit line fails here.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ := 1
SPEF_SCALE_fast := 0.88

$(FINAL)/dmc_top_%.spef: $(FINAL)/dmc_top.odb
	@test -n "$(SPEF_SCALE_$*)" || { echo "spef: no capacitance scale for corner $*"; exit 1; }
	sed -e 's/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $(FINAL)/dmc_top.spef > $@.tmp
	@grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@.tmp \
	  || { echo "spef: $(FINAL)/dmc_top.spef has no capacitance unit of 1 PF to scale"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(FINAL)/dmc_top.gds: $(FINAL)/dmc_top.odb flow/gds.py
	$${PYTHON_EXE:-python3} flow/gds.py --def $(FINAL)/dmc_top.def --top dmc_top --out $@.tmp \
	  --lef $(KIT_LEFS) --gds $(KIT_GDS) --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  > $(FLOW_OUT)/gds.log 2>&1 || { tail -20 $(FLOW_OUT)/gds.log; exit 1; }
	mv $@.tmp $@

.PHONY: route final gds
route: $(FLOW_OUT)/droute.odb
final: $(FINAL)/dmc_top.odb
gds: $(FINAL)/dmc_top.gds

# Clock reports of the routed design, every mode at every corner, one session each. They run
# every time, so that a failed limit is never hidden behind a report left from an earlier run.
# All nine are gathered into one file of the views, which is written only when none is missing.
CORNERS := slow typ fast
VIEWS := $(FLOW_OUT)/views
CLOCK_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW_OUT)/clock/clock_$(mode)_$(corner).rpt))

.PHONY: clock-report
clock-report: $(FINAL)/dmc_top.odb $(foreach corner,$(CORNERS),$(FINAL)/dmc_top_$(corner).spef)
	@mkdir -p $(FLOW_OUT)/clock $(VIEWS)
	@rm -f $(CLOCK_REPORTS) $(VIEWS)/dmc_top_clock.rpt
	@status=0; \
	printf '%s\n' $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(mode):$(corner))) | \
	  xargs -P 3 -I{} sh -c 'mode=$${1%:*}; corner=$${1#*:}; \
	    $(FLOW_ENV) MODE=$$mode CORNER=$$corner $(OPENROAD) -no_init -exit flow/clock_report.tcl \
	      > $(FLOW_OUT)/clock/clock_$${mode}_$$corner.log 2>&1; status=$$?; \
	    grep "^clock:" $(FLOW_OUT)/clock/clock_$${mode}_$$corner.log || echo "clock: $$mode $$corner: no result"; \
	    exit $$status' sh {} || status=1; \
	echo "# Clock trees of dmc in every mode and corner, gathered by make clock-report from flow/clock_report.tcl" \
	  > $(VIEWS)/dmc_top_clock.rpt.tmp; \
	for report in $(CLOCK_REPORTS); do \
	  if [ -s $$report ]; then echo >> $(VIEWS)/dmc_top_clock.rpt.tmp; cat $$report >> $(VIEWS)/dmc_top_clock.rpt.tmp; \
	  else echo "clock: $$report is missing"; status=2; fi; \
	done; \
	if [ $$status -ne 2 ]; then mv $(VIEWS)/dmc_top_clock.rpt.tmp $(VIEWS)/dmc_top_clock.rpt; \
	  echo "clock: reports gathered in $(VIEWS)/dmc_top_clock.rpt"; \
	else rm -f $(VIEWS)/dmc_top_clock.rpt.tmp; fi; \
	exit $$status

# Hand-off views
# Each timing model and each SDC is written in a session of its own. Every SDC is then read back
# in OpenSTA with the netlist, the SPEF and the kit's Liberty alone (flow/sdc_alone.tcl), and any
# warning or error there fails the views.
STA ?= sta
VIEW_SCRIPTS := flow/setup.tcl flow/views.tcl
VIEW_MODELS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS)/dmc_top_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(MODES),$(VIEWS)/dmc_top_$(mode).sdc)
VIEW_COPIES := $(addprefix $(VIEWS)/dmc_top,.gds .v) $(foreach corner,$(CORNERS),$(VIEWS)/dmc_top_$(corner).spef)
VIEW_CHECKS := $(foreach mode,$(MODES),$(VIEWS)/sdc_alone_$(mode).log)

$(VIEWS):
	mkdir -p $@

$(VIEWS)/dmc_top.lef: $(FINAL)/dmc_top.odb $(VIEW_SCRIPTS) | $(VIEWS)
	rm -f $@
	$(FLOW_ENV) VIEW=lef $(OPENROAD) -no_init -exit flow/views.tcl > $(VIEWS)/lef.log 2>&1 \
	  || { tail $(VIEWS)/lef.log; exit 1; }

# Timing models, named by mode and corner (dmc_top_func_slow.lib)
$(VIEWS)/dmc_top_%.lib: $(FINAL)/dmc_top.odb $(VIEW_SCRIPTS) $(wildcard constraints/*.sdc) \
	  $(foreach corner,$(CORNERS),$(FINAL)/dmc_top_$(corner).spef) | $(VIEWS)
	rm -f $@
	view=$*; $(FLOW_ENV) VIEW=lib MODE=$${view%_*} CORNER=$${view##*_} \
	  $(OPENROAD) -no_init -exit flow/views.tcl > $(VIEWS)/lib_$*.log 2>&1 \
	  || { tail $(VIEWS)/lib_$*.log; exit 1; }

$(VIEWS)/dmc_top_%.sdc: $(FINAL)/dmc_top.odb $(VIEW_SCRIPTS) $(wildcard constraints/*.sdc) | $(VIEWS)
	rm -f $@
	$(FLOW_ENV) VIEW=sdc MODE=$* $(OPENROAD) -no_init -exit flow/views.tcl > $(VIEWS)/sdc_$*.log 2>&1 \
	  || { tail $(VIEWS)/sdc_$*.log; exit 1; }

# The final stage writes the netlist along with its database; the SPEF goes out once a corner.
$(VIEWS)/dmc_top.v: $(FINAL)/dmc_top.odb | $(VIEWS)
	cp $(FINAL)/dmc_top.v $@

$(VIEWS)/dmc_top_%.spef: $(FINAL)/dmc_top_%.spef | $(VIEWS)
	cp $< $@

$(VIEWS)/dmc_top.gds: $(FINAL)/dmc_top.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/sdc_alone_%.log: $(VIEWS)/dmc_top_%.sdc $(VIEWS)/dmc_top.v $(VIEWS)/dmc_top_slow.spef flow/sdc_alone.tcl
	rm -f $@
	VIEWS=$(VIEWS) SDC=$< $(STA) -no_init -no_splash -threads 4 -exit flow/sdc_alone.tcl > $@.tmp 2>&1 \
	  || { grep -m 20 "^Warning\|^Error" $@.tmp; tail -1 $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -1 $@

.PHONY: views
views: $(VIEWS)/dmc_top.lef $(VIEW_MODELS) $(VIEW_SDCS) $(VIEW_COPIES) $(VIEW_CHECKS)
	@ls -l $(VIEWS)
