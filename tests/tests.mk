# Clock mux unit test, mode-switch simulation and four-state simulation, all in Icarus Verilog

.PHONY: clock-mux-test modeswitch modeswitch-self-test four-state

TESTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TESTS_BUILD := $(TESTS_ROOT)/build/modeswitch
PDK_ROOT ?= /opt/pdk
IVERILOG ?= iverilog
VVP ?= vvp

# Kit models. FUNCTIONAL selects the SRAM model without timing checks.
STDCELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(STDCELL_VERILOG)/sg13g2_udp.v $(STDCELL_VERILOG)/sg13g2_stdcell.v
SRAM_MODELS := -DFUNCTIONAL $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

RTL_SOURCES := $(TESTS_ROOT)/rtl/dmc_pkg.sv \
	$(filter-out %/dmc_pkg.sv,$(sort $(wildcard $(TESTS_ROOT)/rtl/*.sv)))
MUX_SOURCES := $(addprefix $(TESTS_ROOT)/rtl/,dmc_sync.sv dmc_reset_sync.sv dmc_clock_gate.sv \
	dmc_clock_gate_clear.sv dmc_clock_mux.sv)

# Icarus prints a "sorry" line for the timing paths of every kit cell. The log keeps them and only
# a failed compile shows the rest.
define icarus
	@mkdir -p $(dir $(1))
	@$(IVERILOG) -g2012 -o $(1) -s $(2) $(3) > $(1).log 2>&1 \
		|| { grep -v 'sorry: ifnone' $(1).log; exit 1; }
endef

# A run passes only with exit status 0 and a PASS line
define expect_pass
$(VVP) -n $(1) $(3) > $(2) 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(2) | tail -n 1; \
	test $$status -eq 0 && grep -q '^PASS' $(2)
endef

# A self-test run must fail, and its log must show the check that caught the fault
define expect_fail
if $(VVP) -n $(1) $(3) > $(2) 2>&1; then echo "FAIL self-test $(notdir $(2)): the run passed"; exit 1; fi; \
	for check in $(4); do \
		grep -q "^FAIL $$check" $(2) || { echo "FAIL self-test $(notdir $(2)): $$check not reported"; exit 1; }; \
		echo "self-test $(notdir $(2)): caught by $$check"; \
	done
endef

# Clock mux unit test

CLOCK_MUX_BUILD := $(TESTS_BUILD)/clock_mux
CLOCK_MUX_TB := $(TESTS_ROOT)/tests/clock_mux/clock_mux_tb.sv
CLOCK_MUX_BROKEN := $(TESTS_ROOT)/tests/clock_mux/clock_gate_clear_broken.sv
CLOCK_MUX_SEEDS ?= 1 2 3 4
CLOCK_MUX_FAULTS := status_late:STATUS settle_short:SETTLE hold_open:OPEN ack_ignored:ACK \
	ack_never:SWITCH no_reset:RECOVERY start_fast:START scan_stuck:SCAN

$(CLOCK_MUX_BUILD)/clock_mux.vvp: $(MUX_SOURCES) $(CLOCK_MUX_TB)
	$(call icarus,$@,clock_mux_tb,$(CELL_MODELS) $(MUX_SOURCES) $(CLOCK_MUX_TB))

$(CLOCK_MUX_BUILD)/no_latch.vvp: $(MUX_SOURCES) $(CLOCK_MUX_TB) $(CLOCK_MUX_BROKEN)
	$(call icarus,$@,clock_mux_tb,$(CELL_MODELS) $(filter-out %/dmc_clock_gate_clear.sv,$(MUX_SOURCES)) \
		$(CLOCK_MUX_BROKEN) $(CLOCK_MUX_TB))

$(CLOCK_MUX_BUILD)/no_interlock.vvp: $(MUX_SOURCES) $(CLOCK_MUX_TB) $(CLOCK_MUX_BROKEN)
	$(call icarus,$@,clock_mux_tb,-DGATE_NO_INTERLOCK $(CELL_MODELS) \
		$(filter-out %/dmc_clock_gate_clear.sv,$(MUX_SOURCES)) $(CLOCK_MUX_BROKEN) $(CLOCK_MUX_TB))

clock-mux-test: $(CLOCK_MUX_BUILD)/clock_mux.vvp $(CLOCK_MUX_BUILD)/no_latch.vvp \
		$(CLOCK_MUX_BUILD)/no_interlock.vvp
	@for domain in core mem; do for seed in $(CLOCK_MUX_SEEDS); do \
		{ $(call expect_pass,$<,$(CLOCK_MUX_BUILD)/$$domain-$$seed.log,+domain=$$domain +seed=$$seed); } \
			|| exit 1; \
	done; done
	@$(call expect_fail,$(CLOCK_MUX_BUILD)/no_latch.vvp,$(CLOCK_MUX_BUILD)/fault-no_latch.log,\
		+seed=5 +steps=10,"PULSE at .*high pulse" WHOLE)
	@$(call expect_fail,$(CLOCK_MUX_BUILD)/no_interlock.vvp,$(CLOCK_MUX_BUILD)/fault-no_interlock.log,\
		+seed=5 +steps=10,"PULSE at .*low pulse")
	@for item in $(CLOCK_MUX_FAULTS); do \
		fault=$${item%%:*}; expected=$${item##*:}; \
		$(call expect_fail,$<,$(CLOCK_MUX_BUILD)/fault-$$fault.log,+seed=5 +steps=10 +fault=$$fault,$$expected); \
	done
	@echo "PASS clock-mux-test"

# Mode-switch simulation of the whole block, with the sign-off testbench's chip muxes

MODESWITCH_BUILD := $(TESTS_BUILD)/modeswitch
MODESWITCH_DIR := $(TESTS_ROOT)/tests/modeswitch
MODESWITCH_TB := $(TESTS_ROOT)/tb/chip_clock_mux.sv $(addprefix $(MODESWITCH_DIR)/,modeswitch_pkg.sv \
	root_monitor.sv) $(TESTS_ROOT)/tb/sdram_model.sv $(TESTS_ROOT)/tb/phy_model.sv \
	$(addprefix $(MODESWITCH_DIR)/,port_master.sv modeswitch_tb.sv)
MODESWITCH_SEEDS ?= 1
MODESWITCH_FAULTS := early_interconnect:LOCK early_phy:LOCK withdrawn_beat:HOLD dropped_request:ORDER

$(MODESWITCH_BUILD)/modeswitch.vvp: $(RTL_SOURCES) $(MODESWITCH_TB)
	$(call icarus,$@,modeswitch_tb,$(CELL_MODELS) $(SRAM_MODELS) $(RTL_SOURCES) $(MODESWITCH_TB))

# Root mux without its interlock: each enable chain takes its request whatever the other latch holds
$(MODESWITCH_BUILD)/no_interlock/dmc_clock_mux.sv: $(TESTS_ROOT)/rtl/dmc_clock_mux.sv
	@mkdir -p $(dir $@)
	@sed -e 's/(!safe_request \&\& !safe_latched)/(!safe_request)/' \
		-e 's/(safe_request \&\& !fast_latched)/(safe_request)/' $< > $@
	@! grep -q '&& !\(safe\|fast\)_latched' $@ || { echo "FAIL no_interlock: interlock not found in $<"; exit 1; }

$(MODESWITCH_BUILD)/no_interlock.vvp: $(RTL_SOURCES) $(MODESWITCH_TB) $(MODESWITCH_BUILD)/no_interlock/dmc_clock_mux.sv
	$(call icarus,$@,modeswitch_tb,$(CELL_MODELS) $(SRAM_MODELS) $(filter-out %/dmc_clock_mux.sv,$(RTL_SOURCES)) \
		$(MODESWITCH_BUILD)/no_interlock/dmc_clock_mux.sv $(MODESWITCH_TB))

modeswitch: $(MODESWITCH_BUILD)/modeswitch.vvp
	@for seed in $(MODESWITCH_SEEDS); do \
		{ $(call expect_pass,$<,$(MODESWITCH_BUILD)/seed-$$seed.log,+seed=$$seed); } || exit 1; \
		grep '^PULSES' $(MODESWITCH_BUILD)/seed-$$seed.log; \
	done

modeswitch-self-test: $(MODESWITCH_BUILD)/modeswitch.vvp $(MODESWITCH_BUILD)/no_interlock.vvp
	@$(call expect_fail,$(MODESWITCH_BUILD)/no_interlock.vvp,$(MODESWITCH_BUILD)/fault-no_interlock.log,\
		+seed=2 +switches=2,PULSE WHOLE)
	@for item in $(MODESWITCH_FAULTS); do \
		fault=$${item%%:*}; expected=$${item##*:}; \
		$(call expect_fail,$<,$(MODESWITCH_BUILD)/fault-$$fault.log,+seed=2 +switches=2 +fault=$$fault,$$expected); \
	done
	@echo "PASS modeswitch-self-test"

# The same test on a final netlist, at the slow and fast corners with delays from an SDF that
# OpenROAD writes from the routed database and the corner's SPEF beside the netlist
# (dmc_top_slow.spef, made by the flow's final stage rules). The kit's SRAM model
# takes the SDF only in its timing view, so FUNCTIONAL is left undefined here.
.PHONY: modeswitch-netlist modeswitch-netlist-self-test

NETLIST_RUN ?= $(notdir $(patsubst %/final/dmc_top.v,%,$(abspath $(NETLIST))))
NETLIST_DB ?= $(dir $(NETLIST))dmc_top.odb
NETLIST_SPEF_PREFIX ?= $(dir $(NETLIST))dmc_top_
MODESWITCH_CORNERS ?= slow fast
# MODESWITCH_SDF_CELLS=clock keeps only the delays of the clock tree, root muxes, registers, latches
# and SRAMs, which Icarus annotates in minutes instead of most of an hour. Such a run is good for
# the root pulse checks only. Its data paths take no time, so a pair of registers whose clock skew
# exceeds the launching register's clock-to-output delay races, and its traffic checks can fail.
MODESWITCH_SDF_CELLS ?= all
MODESWITCH_NETLIST_BUILD := $(TESTS_BUILD)/netlist-$(NETLIST_RUN)$(if $(filter clock,$(MODESWITCH_SDF_CELLS)),-clock)
MODESWITCH_NETLIST_SEED ?= 1
NETLIST_SRAM_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# The monitors look for the source edge behind a root edge up to 2 ns back. From either source pin
# to the root mux is 0.7 to 1.1 ns at the slow corner.
NETLIST_DEFINES := -DNETLIST -DFAST_DELAY=2.0 -DSAFE_DELAY=2.0
# After the annotation, 0.05 to 0.1 us of netlist is simulated a second, so the run shortens the
# power-up wait and the traffic between switches.
MODESWITCH_NETLIST_ARGS ?= +short_init +gap_ns=300

# $(1) build folder, $(2) corners, $(3) more netlist_copy.py arguments
define netlist_build
	@mkdir -p $(1)
	@test -f $(NETLIST) || { echo "FAIL modeswitch-netlist: no netlist $(NETLIST)"; exit 1; }
	@python3 $(MODESWITCH_DIR)/netlist_copy.py --netlist $(NETLIST) --out $(1)/netlist_sim.v \
		$(foreach corner,$(2),--sdf $(MODESWITCH_NETLIST_BUILD)/$(corner).sdf $(1)/sim_$(corner).sdf) \
		$(if $(filter clock,$(MODESWITCH_SDF_CELLS)),--clock-only) $(3)
	@$(IVERILOG) -g2012 -gspecify -ginterconnect $(NETLIST_DEFINES) -I $(1) -o $(1)/modeswitch.vvp -s modeswitch_tb \
		$(CELL_MODELS) $(NETLIST_SRAM_MODELS) $(MODESWITCH_DIR)/netlist_cells.v $(1)/netlist_sim.v \
		$(MODESWITCH_TB) > $(1)/compile.log 2>&1 \
		|| { grep -v 'sorry: ifnone\|Timing checks are not supported' $(1)/compile.log; exit 1; }
endef

$(MODESWITCH_NETLIST_BUILD)/%.sdf: $(NETLIST_DB) $(NETLIST_SPEF_PREFIX)%.spef $(MODESWITCH_DIR)/write_sdf.tcl
	@mkdir -p $(dir $@)
	@SDF_DB=$(NETLIST_DB) SDF_SPEF=$(NETLIST_SPEF_PREFIX)$*.spef SDF_CORNER=$* SDF_OUT=$@.tmp \
		openroad -no_init -exit $(MODESWITCH_DIR)/write_sdf.tcl > $(dir $@)sdf_$*.log 2>&1 \
		|| { tail -n 20 $(dir $@)sdf_$*.log; exit 1; }
	@mv $@.tmp $@

modeswitch-netlist: $(foreach corner,$(MODESWITCH_CORNERS),$(MODESWITCH_NETLIST_BUILD)/$(corner).sdf)
	@echo "netlist $(NETLIST), timing from $(NETLIST_DB) and $(NETLIST_SPEF_PREFIX)CORNER.spef, cells $(MODESWITCH_SDF_CELLS)"
	@echo "SDF: the kit's cell and SRAM models take the annotation in Icarus, the scan registers' clock-to-output"
	@echo "arcs through wrappers, wire delays added to their drivers, timing checks not applied"
	$(if $(filter clock,$(MODESWITCH_SDF_CELLS)),@echo "cells clock: the data paths take no time and traffic failures may be hold races of the simulation")
	$(call netlist_build,$(MODESWITCH_NETLIST_BUILD),$(MODESWITCH_CORNERS),)
	@for corner in $(MODESWITCH_CORNERS); do \
		stdbuf -oL $(VVP) -n $(MODESWITCH_NETLIST_BUILD)/modeswitch.vvp +seed=$(MODESWITCH_NETLIST_SEED) $(MODESWITCH_NETLIST_ARGS) \
			+sdf=$(MODESWITCH_NETLIST_BUILD)/sim_$$corner.sdf > $(MODESWITCH_NETLIST_BUILD)/$$corner.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in $(MODESWITCH_CORNERS); do \
		log=$(MODESWITCH_NETLIST_BUILD)/$$corner.log; \
		echo "corner $$corner: $$(grep -aE '^(PASS|FAIL) modeswitch' $$log | tail -n 1)"; \
		grep -a '^PULSES' $$log; \
		grep -aq '^PASS modeswitch' $$log || status=1; \
	done; \
	exit $$status

# The interlock fault on the netlist, at the first corner
modeswitch-netlist-self-test: $(MODESWITCH_NETLIST_BUILD)/$(firstword $(MODESWITCH_CORNERS)).sdf
	$(call netlist_build,$(MODESWITCH_NETLIST_BUILD)/no_interlock,$(firstword $(MODESWITCH_CORNERS)),--fault no_interlock)
	@$(call expect_fail,$(MODESWITCH_NETLIST_BUILD)/no_interlock/modeswitch.vvp,\
		$(MODESWITCH_NETLIST_BUILD)/no_interlock/fault.log,+seed=2 +switches=2 $(MODESWITCH_NETLIST_ARGS) \
		+sdf=$(MODESWITCH_NETLIST_BUILD)/no_interlock/sim_$(firstword $(MODESWITCH_CORNERS)).sdf,PULSE WHOLE)
	@echo "PASS modeswitch-netlist-self-test"

# Four-state simulation from an uninitialized start

FOUR_STATE_BUILD := $(TESTS_BUILD)/four_state
FOUR_STATE_TB := $(TESTS_ROOT)/tests/four_state/four_state_tb.sv

$(FOUR_STATE_BUILD)/four_state.vvp: $(RTL_SOURCES) $(FOUR_STATE_TB)
	$(call icarus,$@,four_state_tb,$(CELL_MODELS) $(SRAM_MODELS) $(RTL_SOURCES) $(FOUR_STATE_TB))

$(FOUR_STATE_BUILD)/undriven.vvp: $(RTL_SOURCES) $(FOUR_STATE_TB)
	$(call icarus,$@,four_state_tb,-DUNDRIVEN_OUTPUT $(CELL_MODELS) $(SRAM_MODELS) $(RTL_SOURCES) \
		$(FOUR_STATE_TB))

four-state: $(FOUR_STATE_BUILD)/four_state.vvp $(FOUR_STATE_BUILD)/undriven.vvp
	@$(call expect_pass,$<,$(FOUR_STATE_BUILD)/four_state.log,+seed=1)
	@$(call expect_fail,$(FOUR_STATE_BUILD)/undriven.vvp,$(FOUR_STATE_BUILD)/fault-undriven.log,\
		+seed=1,"XZ .*p2_rsp_last is z")
	@echo "PASS four-state"

# Scan shift through every chain of a gate netlist

.PHONY: scan-shift scan-shift-broken

NETLIST ?= $(TESTS_ROOT)/build/flow/final/dmc_top.v
SCAN_SHIFT_BUILD := $(TESTS_ROOT)/build/scanshift
SCAN_SHIFT := python3 $(TESTS_ROOT)/tests/scan_shift/scan_shift.py --netlist $(NETLIST)

scan-shift:
	@$(SCAN_SHIFT) --build $(SCAN_SHIFT_BUILD)/pass

# A cut chain must stop the trace, and a register that captures D in shift must fail the shift.
scan-shift-broken:
	@for item in tie_scd:3:"cannot be traced" tie_sce:6:"FAIL SHIFT chain 6"; do \
		fault=$${item%%:*}; rest=$${item#*:}; chain=$${rest%%:*}; expected=$${rest#*:}; \
		log=$(SCAN_SHIFT_BUILD)/$$fault.log; \
		if $(SCAN_SHIFT) --build $(SCAN_SHIFT_BUILD)/$$fault --fault $$fault --fault-chain $$chain \
			> $$log 2>&1; then echo "FAIL scan-shift-broken $$fault: the run passed"; exit 1; fi; \
		grep -q "$$expected" $$log || { echo "FAIL scan-shift-broken $$fault: '$$expected' not reported"; \
			tail -n 5 $$log; exit 1; }; \
		grep '^FAIL' $$log | head -n 2; \
	done
	@echo "PASS scan-shift-broken"

# Crossing assertions on the sign-off testbench

.PHONY: crossing-assertions

# The hold cuts that stay inside one clock on the root muxes rest on tb/crossing_assertions.sv. The
# sign-off bench may not bind inside the design, so the same bench is built here with the bind
# added, and run on the runs that switch the roots. CROSSING_FAULT=request_toggle builds a root mux
# whose request flips on every root clock while it waits for the new source, and the target must
# then fail.
CROSSING_FAULT ?=
CROSSING_BUILD := $(TESTS_ROOT)/build/crossing$(if $(CROSSING_FAULT),/$(CROSSING_FAULT))
CROSSING_RUNS := test=switch test=safe test=mixed,seed=1

# Sources, top, timescale and clock period as the sign-off bench has them
design_field = $(shell python3 -c 'import json; design = json.load(open("$(TESTS_ROOT)/design.json")); print($(1))')
CROSSING_SOURCES := $(addprefix $(TESTS_ROOT)/,$(call design_field," ".join(design["files"] + design["bench"]["files"])))
CROSSING_SOURCES := $(if $(CROSSING_FAULT),$(patsubst %/rtl/dmc_clock_mux.sv,$(CROSSING_BUILD)/dmc_clock_mux.sv,$(CROSSING_SOURCES)),$(CROSSING_SOURCES))
CROSSING_TOP = $(call design_field,design["bench"]["top"])
CROSSING_TIMESCALE = $(call design_field,design["bench"]["timescale"])
CROSSING_PERIOD = $(call design_field,design["clocks"][0]["period_ns"])

# The kit's timing checks drive delayed copies of the pins, which Verilator leaves undriven, so the
# copy of the cell models reads the pins themselves and drops the specify blocks.
$(TESTS_ROOT)/build/crossing/kit_cells.v: $(STDCELL_VERILOG)/sg13g2_stdcell.v
	@mkdir -p $(dir $@)
	@{ echo "// Generated by tests/tests.mk from $<, with timing checks removed for Verilator"; \
		sed -e 's/delayed_\([A-Z_]*\)/\1/g' -e '/^\s*specify/,/^\s*endspecify/d' $<; } > $@.tmp
	@! grep -q 'delayed_\|specify' $@.tmp || { echo "FAIL crossing-assertions: timing checks left in $@"; exit 1; }
	@mv $@.tmp $@

$(TESTS_ROOT)/build/crossing/request_toggle/dmc_clock_mux.sv: $(TESTS_ROOT)/rtl/dmc_clock_mux.sv $(TESTS_ROOT)/tests/tests.mk
	@mkdir -p $(dir $@)
	@sed -e 's/end else if (state == DRAIN && quiet_ack) begin/end else if (state == DRAIN \&\& quiet_ack || state == SWITCH) begin/' \
		-e 's/safe_request <= select_now;/safe_request <= state == SWITCH ? !safe_request : select_now;/' $< > $@
	@grep -q 'quiet_ack || state == SWITCH) begin' $@ && grep -q 'safe_request <= state == SWITCH' $@ \
		|| { echo "FAIL request_toggle: request update not found in $<"; exit 1; }

# The C++ is compiled without optimization. At -Os or -O1 the build takes four to six minutes
# against one at -O0, and the three runs take 2 s against 10 s.
$(CROSSING_BUILD)/obj/dmc_tb: $(CROSSING_SOURCES) $(TESTS_ROOT)/tb/crossing_assertions.sv \
		$(TESTS_ROOT)/build/crossing/kit_cells.v
	@mkdir -p $(dir $@)
	@rm -f $@
	@verilator --binary --timing --assert --timescale $(CROSSING_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL -j 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
		--Mdir $(dir $@) -o $(notdir $@) --top-module $(CROSSING_TOP) \
		$(STDCELL_VERILOG)/sg13g2_udp.v $(TESTS_ROOT)/build/crossing/kit_cells.v \
		$(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		$(CROSSING_SOURCES) $(TESTS_ROOT)/tb/crossing_assertions.sv > $(CROSSING_BUILD)/build.log 2>&1 \
		|| { grep -iE 'error|not found' $(CROSSING_BUILD)/build.log | head -n 20; \
			echo "FAIL crossing-assertions: build, see $(CROSSING_BUILD)/build.log"; exit 1; }

# The bench reads its vectors from the project's root, so the runs start there.
crossing-assertions: $(CROSSING_BUILD)/obj/dmc_tb
	@cd $(TESTS_ROOT); status=0; \
	for run in $(CROSSING_RUNS); do \
		log=$(CROSSING_BUILD)/run.$$run.log; \
		timeout 300 $< $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(CROSSING_PERIOD) > $$log 2>&1; code=$$?; \
		if grep -q 'FAIL crossing\|Assertion failed\|%Error' $$log; then \
			grep -m 3 'FAIL crossing\|Assertion failed\|%Error' $$log; echo "FAIL crossing-assertions $$run: assertion"; status=1; \
		elif [ $$code -ne 0 ] || grep -q 'BENCH FAIL' $$log || ! grep -q '^BENCH PASS$$' $$log; then \
			grep -m 1 'BENCH FAIL' $$log; echo "FAIL crossing-assertions $$run: no BENCH PASS, exit status $$code"; status=1; \
		else \
			echo "$$run: BENCH PASS, no assertion failed"; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS crossing-assertions"; exit $$status

# Sign-off testbench at the deepest request queue

.PHONY: bench-depth

# The sign-off bench may not override a parameter, so it runs only the design's default depth of 8.
# Here the same bench is built with BENCH_QUEUE_DEPTH, which sets QUEUE_DEPTH on dut and in the
# bench, at 24, the deepest the specification allows. A run passes only when its last line is
# BENCH PASS, not counting the lines that Verilator itself prints after $finish. The C++ is compiled
# without optimization, as for the crossing assertions, which takes half a minute against nearly four.
BENCH_DEPTH ?= 24
BENCH_DEPTH_BUILD := $(TESTS_ROOT)/build/depth$(BENCH_DEPTH)
BENCH_DEPTH_RUNS := test=mem_reset test=core_reset
BENCH_DEPTH_SOURCES := $(addprefix $(TESTS_ROOT)/,$(call design_field," ".join(design["files"] + design["bench"]["files"])))

$(BENCH_DEPTH_BUILD)/obj/dmc_tb: $(BENCH_DEPTH_SOURCES) $(TESTS_ROOT)/build/crossing/kit_cells.v
	@mkdir -p $(dir $@)
	@rm -f $@
	@verilator --binary --timing --timescale $(CROSSING_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
		-DFUNCTIONAL -DBENCH_QUEUE_DEPTH=$(BENCH_DEPTH) --x-initial unique --x-assign unique -j 4 \
		--output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
		--Mdir $(dir $@) -o $(notdir $@) --top-module $(CROSSING_TOP) \
		$(STDCELL_VERILOG)/sg13g2_udp.v $(TESTS_ROOT)/build/crossing/kit_cells.v \
		$(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		$(BENCH_DEPTH_SOURCES) > $(BENCH_DEPTH_BUILD)/build.log 2>&1 \
		|| { grep -iE 'error|not found' $(BENCH_DEPTH_BUILD)/build.log | head -n 20; \
			echo "FAIL bench-depth: build, see $(BENCH_DEPTH_BUILD)/build.log"; exit 1; }

bench-depth: $(BENCH_DEPTH_BUILD)/obj/dmc_tb
	@cd $(TESTS_ROOT); status=0; \
	for run in $(BENCH_DEPTH_RUNS); do \
		log=$(BENCH_DEPTH_BUILD)/run.$$run.log; \
		timeout 300 $< $$(echo "+$$run" | sed 's/,/ +/g') +period_ns=$(CROSSING_PERIOD) +verilator+quiet > $$log 2>&1; \
		code=$$?; \
		last=$$(grep -v '^- ' $$log | tail -n 1); \
		if [ $$code -eq 0 ] && ! grep -q 'BENCH FAIL' $$log && [ "$$last" = "BENCH PASS" ]; then \
			echo "$$run at QUEUE_DEPTH $(BENCH_DEPTH): BENCH PASS"; \
		else \
			grep -m 1 'BENCH FAIL\|%Error' $$log; \
			echo "FAIL bench-depth $$run at QUEUE_DEPTH $(BENCH_DEPTH): last line '$$last', exit status $$code"; \
			status=1; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "PASS bench-depth"; exit $$status
