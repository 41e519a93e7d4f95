# Slew and setup ECO on the routed database
#
# With extracted wires, nets near a slew or capacitance limit are buffered and cells on paths that miss the
# setup margin are resized, the nets whose pins changed or moved lose their wires and are routed again, and
# the result replaces 5_2_route.odb, so that filling and the final stage run on it. Sizing, pin swaps and
# buffers leave the other wires as they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set margin $::env(CID_ECO_SETUP_MARGIN)
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# Wires are extracted as sign-off extracts them (flow/extract_routed.tcl): with the platform's via resistance
# the layout tool's extraction gave a quarter of the resistance on long nets (1,228 against 4,775 ohm on one net
# of run 23), and the ECO then saw 0.35 ns more setup slack than sign-off.
source [file join [file dirname [file normalize [info script]]] extract_routed.tcl]

proc cid_report {label} {
    puts "eco $label: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns,\
          setup TNS [format %.3f [sta::total_negative_slack -max]] ns"
}

cid_extract $spef
cid_report before

# Masters and places before the repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental

# Slew and capacitance within 10% of each limit. Sign-off read 2.523 ns at a port buffer of run 37's top
# where this extraction read 2.44 ns, against the limit of 2.507 ns, at the end of a 2.3 mm wire that the
# earlier stages had repaired on their estimates.
repair_design -slew_margin 10 -cap_margin 10

if {[sta::worst_slack -max] < $margin} {
    repair_timing -setup -setup_margin $margin -sequence "size swap buffer" -verbose
} else {
    puts "eco: every endpoint meets the setup margin of $margin ns"
}

# Every net on a cell that changed master or place is routed again
detailed_placement
check_placement
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
if {[dict size $nets] == 0} {
    puts "eco: no cell changed; the routed database stays as it is"
    exit
}
puts "eco: [dict size $nets] nets to route again"
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

cid_extract $spef
cid_report after
report_check_types -max_slew -max_capacitance -violators
write_db $::env(RESULTS_DIR)/5_2_route.odb
