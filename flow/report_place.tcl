# Timing, area and design rules of the placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
file delete $report

report_wns >> $report
report_tns >> $report
report_wns -min >> $report
report_tns -min >> $report
foreach corner $::env(CORNERS) {
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format end >> $report
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
