# Timing, area and design rules of a saved stage, with global-route or extracted parasitics where they exist

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CID_REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
if {[design_is_routed]} {
    source [file join [file dirname [file normalize [info script]]] extract_routed.tcl]
    cid_extract $::env(RESULTS_DIR)/$stage.spef
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set report $::env(REPORTS_DIR)/${stage}_timing.rpt
file delete $report

report_wns >> $report
report_tns >> $report
report_wns -min >> $report
report_tns -min >> $report
foreach corner $::env(CORNERS) {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format end >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format end >> $report
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
