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
    # the routed database extracted as sign-off extracts it, at this session's corner
    set_propagated_clock [all_clocks]
    source [file join [file dirname [file normalize [info script]]] extract_routed.tcl]
    cid_extract $::env(RESULTS_DIR)/${stage}_views.spef
} else {
    if {[string index $stage 0] >= 4} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
set design $::env(DESIGN_NAME)
set view_dir $::env(CID_VIEW_DIR)
set finish [expr {[info exists ::env(CID_VIEW_FINISH)] && $::env(CID_VIEW_FINISH) ne ""}]
set written [expr {$finish ? "$view_dir/written" : $view_dir}]
file mkdir $written
write_timing_model -corner $corner -library_name ${design}_$corner $written/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $written/$design.lef
}

# Checks of the pins that the level above times with -ignore_clock_latency in one of its modes. A check in
# the model has the level's own clock insertion delay taken off, which such a path must not get, so these
# come from a second model with ideal clocks, and the finishing step selects one of the two by mode.
if {$finish} {
    unset_propagated_clock [all_clocks]
    write_timing_model -corner $corner -library_name ${design}_$corner $written/${design}_${corner}_ideal.lib
    set command [list {*}$::env(CID_VIEW_FINISH) --lib $written/${design}_$corner.lib \
        --ideal $written/${design}_${corner}_ideal.lib --out $view_dir/${design}_$corner.lib \
        --guard-ns $::env(CID_VIEW_GUARD_NS) --input-slew-max-ns $::env(CID_VIEW_INPUT_SLEW_NS) \
        --latency-free {*}$::env(CID_VIEW_LATENCY_FREE)]
    puts [exec {*}$command 2>@1]
    if {$corner eq "slow"} {
        file copy -force $written/$design.lef $view_dir/$design.lef
    }
}
