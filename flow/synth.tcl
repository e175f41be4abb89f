# Synthesis of dmc_top at the slow corner (yosys -c flow/synth.tcl)
yosys -import

set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Flops map to sg13g2_dfrbp_1 only, so that scan replacement has one twin. The clock gates and the
# probe and hold cells are instantiated by hand or never used.
set dont_use {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# Kit cells and the SRAM as black boxes
read_liberty -lib $cell_lib
read_liberty -lib $sram_lib

# Design, at the RTL's queue depth unless QUEUE_DEPTH overrides it
set overrides {}
if {$::env(QUEUE_DEPTH) ne ""} {
    lappend overrides -G QUEUE_DEPTH=$::env(QUEUE_DEPTH)
}
read_slang --top dmc_top {*}$overrides {*}$::env(DESIGN_FILES)
hierarchy -check -top dmc_top

# The clock mux, gate and latch cells of the RTL stay as drawn.
setattr -set keep 1 t:sg13g2_*

# Generic synthesis, flat
synth -top dmc_top -flatten -noabc
opt_clean -purge

# Register names follow their output nets, so that reports and equivalence find them.
splitnets
yosys rename -wire -move-to-cell {t:$_*DFF*}
yosys rename -wire -move-to-cell {t:$_*DLATCH*}

# Technology mapping without retiming
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -undriven
abc -liberty $cell_lib {*}$dont_use_args -D 7143
opt_clean -purge

# Feed-throughs and constants
# One tie cell of each kind serves the whole netlist here, and placement splits them by location.
setundef -zero
insbuf -buf sg13g2_buf_1 A X
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
check -assert

# Netlist and cell counts
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
tee -o $out/synth.stat stat -liberty $cell_lib -liberty $sram_lib
tee -q -o $out/synth.stat.json stat -json -liberty $cell_lib -liberty $sram_lib
