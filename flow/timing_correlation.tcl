# Setup slack of listed endpoints on a saved stage, in one mode, as the layout's own timing sees it: extracted
# wires on a routed database (flow/extract_routed.tcl), the placement estimate before routing

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CID_TC_STAGE)
set mode $::env(CID_TC_MODE)

# The mode's constraints as sign-off reads them, so without the flow's free scan enable
unset -nocomplain ::env(CID_FLOW_SCAN_EN_FREE)
set root [file dirname [file dirname [file normalize [info script]]]]
file copy -force $root/constraints/$::env(DESIGN_NAME).$mode.sdc $::env(RESULTS_DIR)/${stage}_$mode.sdc
load_design $stage.odb ${stage}_$mode.sdc

if {[string index $stage 0] >= 4} {
    set_propagated_clock [all_clocks]
}
if {[design_is_routed]} {
    source [file join $root flow extract_routed.tcl]
    cid_extract $::env(RESULTS_DIR)/${stage}_correlation.spef
    set wires extracted
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set wires global_routing
} else {
    estimate_parasitics -placement
    set wires placement
}

# one line per endpoint: its worst setup slack over the session's corners (the slow one binds)
set listing [open $::env(CID_TC_ENDPOINTS)]
set output [open $::env(CID_TC_OUT) w]
puts $output "# stage $stage mode $mode wires $wires"
foreach name [split [string trim [read $listing]] "\n"] {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        puts $output "$name\tmissing"
        continue
    }
    puts $output "$name\t[format %.4f [get_property $object slack_max]]"
}
close $listing
close $output
