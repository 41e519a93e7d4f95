# Abstract and timing view of a level (the slice for the top, the top for chip integration) at the one
# corner of this session, with the extracted parasitics of that corner

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
set stage $::env(CID_VIEW_STAGE)

# The model must not hold the outside driver's delay in every arc, so the views come from an SDC without it.
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set target [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
while {[gets $source line] >= 0} {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target

load_design $stage.odb ${stage}_views.sdc
if {[design_is_routed]} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/${stage}_$corner.spef
    read_spef $::env(RESULTS_DIR)/${stage}_$corner.spef
} else {
    if {[string index $stage 0] >= 4} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
set design $::env(DESIGN_NAME)
write_timing_model -corner $corner -library_name ${design}_$corner $::env(CID_VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(CID_VIEW_DIR)/$design.lef
}
