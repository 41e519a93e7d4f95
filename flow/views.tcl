# Abstract and timing view of a level (the slice for the top, the top for chip integration) at the one
# corner of this session, with the extracted parasitics of that corner

source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
set stage $::env(CID_VIEW_STAGE)

# The model must not hold the outside driver's delay in every arc, so the views come from an SDC without it.
# Continued lines are joined first, so that no part of a driving cell command is left behind.
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set target [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
foreach line [split $text "\n"] {
    if {![string match set_driving_cell* [string trimleft $line]]} {
        puts $target $line
    }
}
close $target

load_design $stage.odb ${stage}_views.sdc

# A reset that the level above releases through its own synchronizer must keep its removal check in the
# model, so that the level above times it. The level's own SDC drops it with a hold false path.
if {[info exists ::env(CID_VIEW_REMOVAL_PORTS)]} {
    foreach port $::env(CID_VIEW_REMOVAL_PORTS) {
        unset_path_exceptions -hold -from [get_ports $port]
    }
}

# Parasitics from the sign-off extraction of this corner where one is given (hand-off views), else our own
set spef_variable CID_VIEW_SPEF_$corner
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $::env($spef_variable)
} elseif {[design_is_routed]} {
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
file mkdir $::env(CID_VIEW_DIR)
write_timing_model -corner $corner -library_name ${design}_$corner $::env(CID_VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(CID_VIEW_DIR)/$design.lef
}
