# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl TOP SDC OUT THREADS FILES..

lassign $argv top sdc out threads
set sources [lrange $argv 4 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set_thread_count $threads

# Libraries: the slow corner, with the SRAMs last since the first file sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}

# Scan flops come in after the floorplan, so synthesis must not use their mux as logic.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Design. The top takes the slice as a hardened block.
if {$top eq "cid_top"} {
    read_rtl -top $top -blackbox cid_slice {*}$sources
} else {
    read_rtl -top $top {*}$sources
}

# Wrappers stay modules, so that the flow finds synchronizers and macros by their parents.
set_keep_hierarchy cid_sync* cid_rstsync* cid_clkgate* cid_clkmux* cid_sram_2p* cid_sram_1p*

# Registers as written: none dropped or merged, none stored inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc
# Effort per level from the make include: the top's compare trees and adders come out as ripple chains at
# the default effort.
set effort medium
if {[info exists ::env(CID_SYNTH_EFFORT)] && $::env(CID_SYNTH_EFFORT) ne ""} {
    set effort $::env(CID_SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out/stages

write_netlist $out/$top.v
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_results > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt
