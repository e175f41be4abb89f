# Gate netlist of a dmc database, for the scan shift simulation
# Usage: openroad -no_init -exit write_netlist.tcl with SCAN_DB and SCAN_NETLIST set
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_kit/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
