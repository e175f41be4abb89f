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

# Mode-switch simulation of the whole block

MODESWITCH_BUILD := $(TESTS_BUILD)/modeswitch
MODESWITCH_DIR := $(TESTS_ROOT)/tests/modeswitch
MODESWITCH_TB := $(addprefix $(MODESWITCH_DIR)/,modeswitch_pkg.sv chip_clock_mux.sv root_monitor.sv \
	sdram_model.sv port_master.sv modeswitch_tb.sv)
MODESWITCH_SEEDS ?= 1
MODESWITCH_FAULTS := early_interconnect:LOCK early_phy:LOCK lost_response:ORDER root_glitch:PULSE

$(MODESWITCH_BUILD)/modeswitch.vvp: $(RTL_SOURCES) $(MODESWITCH_TB)
	$(call icarus,$@,modeswitch_tb,$(CELL_MODELS) $(SRAM_MODELS) $(RTL_SOURCES) $(MODESWITCH_TB))

modeswitch: $(MODESWITCH_BUILD)/modeswitch.vvp
	@for seed in $(MODESWITCH_SEEDS); do \
		{ $(call expect_pass,$<,$(MODESWITCH_BUILD)/seed-$$seed.log,+seed=$$seed); } || exit 1; \
	done

modeswitch-self-test: $(MODESWITCH_BUILD)/modeswitch.vvp
	@for item in $(MODESWITCH_FAULTS); do \
		fault=$${item%%:*}; expected=$${item##*:}; \
		$(call expect_fail,$<,$(MODESWITCH_BUILD)/fault-$$fault.log,+seed=2 +switches=2 +fault=$$fault,$$expected); \
	done
	@echo "PASS modeswitch-self-test"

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
