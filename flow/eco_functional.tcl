# Functional ECO on the routed top
#
# The patch from flow/eco_patch.py is applied to the routed 1.1 database: the changed registers' fan-in cones
# are built from the patched netlist's gates, new registers become scan flops under their own names, and
# what goes dead is swept. New cells are placed with every other cell locked, new flops join the scan chains
# so that the chains stay balanced, and only the touched nets are routed again. The result is written as
# 6_1_fill.odb of the eco variant, from which the flow's final report and GDS steps run.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
source $::env(CID_ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set summary [open $::env(CID_ECO_SUMMARY) w]

proc eco_log {text} {
    puts "eco: $text"
    puts $::summary $text
    flush $::summary
}

proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

proc eco_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

proc eco_is_diode {iterm} {
    return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}

proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![eco_is_diode $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# Tree nets (clock, reset, scan enable) are marked dont_touch; the mark is lifted for the one connection.
proc eco_connect {iterm net} {
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep
}

proc eco_disconnect {iterm} {
    set net [$iterm getNet]
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $keep
}

proc eco_touch {net} {
    dict set ::touched [$net getName] $net
}

# Start state: every instance's master, place and status
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
set touched [dict create]
set added {}
set removed {}

global_route -start_incremental

# Scan twins of the plain flops, as the flow's scan step uses them
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# New registers first, so that the cones can read them
set new_nets [dict create]
set register_nets [dict create]
foreach entry $eco_registers {
    set name [dict get $entry name]
    set master [dict get $entry master]
    if {![dict exists $scan_twins $master]} {
        error "eco: $name ($master) has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    lappend added $inst
    set net_name [regsub {\$_DFF.*$} $name ""]
    set net [odb::dbNet_create $block $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${net_name}_q]
    }
    eco_connect [eco_iterm $inst Q] $net
    dict set register_nets $name $net
    eco_touch $net

    # A new register stands beside the first register that shares its clock in the patched netlist
    set anchor "NULL"
    foreach like [dict get $entry like] {
        if {[lindex $like 0] ne "CLK"} continue
        foreach other [lindex $like 1] {
            set anchor [$block findInst $other]
            if {$anchor ne "NULL"} break
        }
    }
    if {$anchor eq "NULL"} {
        error "eco: no register to place $name by"
    }
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
}

# A source of the patch: a new net, a pin of the database, a new register or an input port. An input port
# that drives a single buffer or hold delay cell is read behind it, where the logic reads it. A signal that the
# database already carries through buffers is read from the copy nearest to the reading cell.
proc eco_tap {net x y} {
    set best $net
    set best_distance -1
    set queue [list $net]
    for {set level 0} {$level <= 8 && [llength $queue]} {incr level} {
        set next_queue {}
        foreach current $queue {
            set distance -1
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[$inst getPlacementStatus] eq "NONE" || [string match eco_cell_* [$inst getName]]} continue
                lassign [$inst getLocation] ix iy
                set d [expr {abs($ix - $x) + abs($iy - $y)}]
                if {$distance < 0 || $d < $distance} {
                    set distance $d
                }
            }
            if {$distance >= 0 && ($best_distance < 0 || $distance < $best_distance)} {
                set best $current
                set best_distance $distance
            }
            foreach iterm [eco_loads $current] {
                set inst [$iterm getInst]
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                set output [[eco_iterm $inst X] getNet]
                if {$output ne "NULL"} {
                    lappend next_queue $output
                }
            }
        }
        set queue $next_queue
    }
    return $best
}

proc eco_source {reference {place ""}} {
    set kind [lindex $reference 0]
    switch $kind {
        new {
            set name [lindex $reference 1]
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block $name]
            }
            return [dict get $::new_nets $name]
        }
        register {
            return [dict get $::register_nets [lindex $reference 1]]
        }
        pin {
            set iterm [eco_iterm [eco_inst [lindex $reference 1]] [lindex $reference 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_[llength [dict keys $::new_nets]]_[lindex $reference 2]"]
                eco_connect $iterm $net
            }
            if {$place ne ""} {
                set net [eco_tap $net {*}$place]
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: no port [lindex $reference 1]"
            }
            set net [$bterm getNet]
            while {1} {
                set loads [eco_loads $net]
                if {[llength $loads] != 1} break
                set load [lindex $loads 0]
                if {![regexp {^sg13g2_(buf|dlygate)} [[[$load getInst] getMaster] getName]]} break
                set net [[eco_iterm [$load getInst] X] getNet]
            }
            if {$place ne ""} {
                set net [eco_tap $net {*}$place]
            }
            return $net
        }
    }
    error "eco: unknown source $reference"
}

# Gates of the patched cones
# Each gate starts at the mean place of the registers and pins that its cone feeds.
foreach cell $eco_cells {
    lassign $cell name master connections anchors
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name ($master)"
    }
    lappend added $inst
    set x 0
    set y 0
    foreach anchor $anchors {
        lassign [[eco_inst $anchor] getLocation] ax ay
        set x [expr {$x + $ax}]
        set y [expr {$y + $ay}]
    }
    set x [expr {$x / [llength $anchors]}]
    set y [expr {$y / [llength $anchors]}]

    # The mean of far anchors can fall on a macro: the anchor nearest to it is a place among cells
    set nearest ""
    foreach anchor $anchors {
        lassign [[eco_inst $anchor] getLocation] ax ay
        set distance [expr {abs($ax - $x) + abs($ay - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $ax $ay]
        }
    }
    lassign $nearest - x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach connection $connections {
        set net [eco_source [lrange $connection 1 end] [list $x $y]]
        eco_connect [eco_iterm $inst [lindex $connection 0]] $net
        eco_touch $net
    }
}

# Endpoints of the database take their new cones. The old driving nets are kept for the sweep.
set dead_candidates {}
foreach endpoint $eco_endpoints {
    if {[lindex $endpoint 0] ne "pin"} {
        error "eco: endpoint $endpoint is not a cell pin"
    }
    set iterm [eco_iterm [eco_inst [lindex $endpoint 1]] [lindex $endpoint 2]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_disconnect $iterm
        lappend dead_candidates $old
        eco_touch $old
    }
    set net [eco_source [lrange $endpoint 3 end]]
    eco_connect $iterm $net
    eco_touch $net
}

# New registers' data pins
foreach entry $eco_registers {
    set inst [eco_inst [dict get $entry name]]
    foreach connection [dict get $entry data] {
        set net [eco_source [lrange $connection 1 end]]
        eco_connect [eco_iterm $inst [lindex $connection 0]] $net
        eco_touch $net
    }
}

# Removed registers leave their chain: the successor's scan input takes the register's own scan input.
foreach name $eco_removed_registers {
    set inst [eco_inst $name]
    set q [[eco_iterm $inst Q] getNet]
    set scan_source [[eco_iterm $inst SCD] getNet]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        eco_disconnect $iterm
        lappend dead_candidates $net
        eco_touch $net
    }
    if {$q ne "NULL"} {
        foreach load [eco_loads $q] {
            if {[[$load getMTerm] getName] eq "SCD"} {
                eco_disconnect $load
                eco_connect $load $scan_source
                eco_touch $scan_source
            }
        }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
}

# Sweep: a combinational cell whose outputs reach no load goes, with the diodes on its nets
proc eco_sequential {master} {
    return [regexp {^sg13g2_(s?df|dl|s?lgcp|.*latch)} [$master getName]]
}

set swept 0
set dead_names {}
foreach net $dead_candidates {
    lappend dead_names [$net getName]
}
while {[llength $dead_names]} {
    set dead_names [lassign $dead_names name]
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [eco_loads $net]] || [llength [$net getBTerms]]} continue
    set driver [eco_driver $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[eco_sequential $master] || [$master isBlock] || [$inst isDoNotTouch]} continue
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $name
                    && [llength [eco_loads [$iterm getNet]]]} {
                set busy 1
            }
        }
        if {$busy} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$input getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lappend dead_names [$input getName]
                eco_touch $input
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
    }
    foreach iterm [$net getITerms] {
        if {[eco_is_diode $iterm]} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    dict unset touched $name
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
}
eco_log "cells swept: $swept, registers removed: [llength $eco_removed_registers]"

# New registers join the clock, reset and scan enable trees at the leaf of a register that shares the
# net in the patched netlist, the nearest one whose leaf has room under the fanout limit of 8
proc eco_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc eco_leaf {inst pin candidates} {
    set best "NULL"
    set best_distance 0
    foreach name $candidates {
        set other [$::block findInst $name]
        if {$other eq "NULL"} continue
        set net [[eco_iterm $other $pin] getNet]
        if {$net eq "NULL" || [llength [eco_loads $net]] >= 8} continue
        set distance [eco_distance $inst $other]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "eco: no leaf with room for [$inst getName]/$pin"
    }
    return $best
}

foreach entry $eco_registers {
    set inst [eco_inst [dict get $entry name]]
    foreach like [dict get $entry like] {
        lassign $like pin candidates
        set other [eco_leaf $inst $pin $candidates]
        set net [[eco_iterm $other $pin] getNet]
        eco_connect [eco_iterm $inst $pin] $net
        eco_touch $net
        if {$pin eq "CLK"} {
            # The register moves among the leaf's other sinks, so that the leaf's wire stays short
            set x 0
            set y 0
            set sinks 0
            foreach iterm [eco_loads $net] {
                set sink [$iterm getInst]
                if {$sink eq $inst} continue
                lassign [$sink getLocation] sx sy
                set x [expr {$x + $sx}]
                set y [expr {$y + $sy}]
                incr sinks
            }
            $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
            set enable [[eco_iterm $other SCE] getNet]
            if {[llength [eco_loads $enable]] >= 8} {
                set enable [[eco_iterm [eco_leaf $inst SCE $candidates] SCE] getNet]
            }
            eco_connect [eco_iterm $inst SCE] $enable
            eco_touch $enable
        }
    }
}

# Repair works on the new cells alone: every cell of the start database, and every net of it that the
# patch did not touch, is dont_touch meanwhile. A touched net can take buffers, since the new loads may be
# more than its driver's fanout and capacitance allow.
proc eco_freeze {} {
    set frozen {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend ::firm $inst
        }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend frozen $inst
        }
    }
    foreach net [$::block getNets] {
        if {[dict exists $::touched [$net getName]]} continue
        if {[dict exists $::start_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend frozen $net
        }
    }
    return $frozen
}

proc eco_thaw {frozen} {
    foreach object $frozen {
        $object setDoNotTouch 0
    }
    foreach inst $::firm {
        $inst setPlacementStatus PLACED
    }
    set ::firm {}
}
set firm {}

# Start cells that moved or changed master so far; none may
proc eco_moved {label} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start $name]} continue
        lassign [dict get $::start $name] master x y
        if {[$inst getLocation] ne [list $x $y] || [[$inst getMaster] getName] ne $master} {
            lappend moved $name
        }
    }
    if {[llength $moved]} {
        eco_log "$label: start cells moved or resized: [lrange $moved 0 20]"
    }
    return $moved
}

# Cells that are not in the start database, and their nets, which the router takes again
proc eco_new_cells {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    eco_touch $net
                }
            }
        }
    }
    return $cells
}

# Legal places for the new cells, with every other cell fixed. The legalizer's default gives way with legal
# neighbours; the diamond search takes only free sites.
proc eco_legalize {} {
    set new [eco_new_cells]
    set locked {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $new $inst] >= 0} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend locked $inst
        }
    }
    detailed_placement -use_diamond_legalizer
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    return $new
}

# Placement of the new cells with every other cell locked. Filler cells come out first, and those that no
# new cell overlaps go back under their own names.
set fillers {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] \
            [$box yMax] [$inst getOrient]]
    }
}
remove_fillers
eco_legalize
eco_moved "first legalization"

# The copied gates come unsized and unbuffered: slew, capacitance and setup repair on them, as the flow's
# repair after placement, with placement estimates for the new nets
set frozen [eco_freeze]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "size buffer"
eco_thaw $frozen
eco_moved "repair at placement"
set added [eco_legalize]
eco_moved "second legalization"
eco_log "after repair at placement: [llength $added] new cells"

# Scan chains, traced from each free scan input of the top through scan inputs, lockup latches and the
# buffers between them
proc eco_next_hop {net depth} {
    set queue [list $net]
    for {set level 0} {$level <= 10 && [llength $queue]} {incr level} {
        set next_queue {}
        foreach current $queue {
            foreach iterm [eco_loads $current] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    return [list flop $inst $iterm]
                }
                if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
                    return [list lockup $inst $iterm]
                }
            }
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list end $bterm ""]
                }
            }
            # Repair puts buffers and inverter pairs on the way, some of them shared with the logic
            foreach iterm [eco_loads $current] {
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]]} continue
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next_queue [$output getNet]
                    }
                }
            }
        }
        set queue $next_queue
    }
    return {}
}

proc eco_trace {index} {
    set bterm [$::block findBTerm "scan_in\[$index\]"]
    set net [$bterm getNet]
    set flops {}
    set lockups 0
    while {1} {
        set hop [eco_next_hop $net 0]
        if {![llength $hop]} {
            error "eco: scan chain $index breaks after [llength $flops] flops"
        }
        lassign $hop kind inst iterm
        if {$kind eq "end"} break
        if {$kind eq "lockup"} {
            incr lockups
        } else {
            lappend flops $inst
        }
        set net [[eco_iterm $inst Q] getNet]
        if {[llength $flops] > 100000} {
            error "eco: scan chain $index does not end"
        }
    }
    return [list $flops $lockups]
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set hop [eco_next_hop $net 0]
    if {[llength $hop] && [lindex $hop 0] ne "end" && [[lindex $hop 1] getMaster] ne "NULL"} {
        set first [lindex $hop 1]
        if {[[$first getMaster] isBlock]} continue
        dict set chains $index [eco_trace $index]
    }
}
if {![dict size $chains]} {
    error "eco: no scan chain of the top found"
}

set core_flops [dict create]
foreach cell [all_registers -rise_clock core_clk -cells] {
    dict set core_flops [[sta::sta_to_db_inst $cell] getName] 1
}

# New flops go where the chains stay balanced (lengths within one of each other), each after the nearest
# core-domain flop whose scan output feeds the next flop's scan input directly, so that it joins no
# synchronizer and no lockup
set lengths [dict create]
set total [llength $eco_registers]
dict for {index chain} $chains {
    dict set lengths $index [llength [lindex $chain 0]]
    incr total [llength [lindex $chain 0]]
}
set count [dict size $chains]
set quota [dict create]
set order [lsort -integer -decreasing -stride 2 -index 1 [dict get $lengths]]
set extra [expr {$total % $count}]
foreach {index length} $order {
    set target [expr {$total / $count + ($extra > 0 ? 1 : 0)}]
    incr extra -1
    dict set quota $index [expr {max(0, $target - $length)}]
}

set options {}
foreach entry $eco_registers {
    set inst [eco_inst [dict get $entry name]]
    dict for {index chain} $chains {
        set flops [lindex $chain 0]
        foreach flop [lrange $flops 0 end-1] successor [lrange $flops 1 end] {
            if {![dict exists $core_flops [$flop getName]] || ![dict exists $core_flops [$successor getName]]} continue
            if {[string match *sync* [$flop getName]]} continue
            if {[[eco_iterm $successor SCD] getNet] ne [[eco_iterm $flop Q] getNet]} continue
            lappend options [list [eco_distance $inst $flop] $inst $index $flop $successor]
        }
    }
}
set placed_flops [dict create]
set used [dict create]
foreach option [lsort -integer -index 0 $options] {
    lassign $option distance inst index flop successor
    if {[dict exists $placed_flops $inst] || [dict exists $used $flop] || [dict exists $used $successor]} continue
    if {[dict get $quota $index] <= 0} continue
    dict incr quota $index -1
    dict set placed_flops $inst 1
    dict set used $flop 1
    dict set used $successor 1
    set scan_input [eco_iterm $successor SCD]
    eco_disconnect $scan_input
    eco_connect $scan_input [[eco_iterm $inst Q] getNet]
    # A delay cell on the new scan input holds shift mode's hold check between neighbouring leaves
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd1_1] "eco_scan_delay_[dict size $placed_flops]"]
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block "eco_scan_[dict size $placed_flops]"]
    eco_connect [eco_iterm $delay A] [[eco_iterm $flop Q] getNet]
    eco_connect [eco_iterm $delay X] $delayed
    eco_connect [eco_iterm $inst SCD] $delayed
    eco_touch $delayed
    eco_touch [[eco_iterm $flop Q] getNet]
    eco_touch [[eco_iterm $inst Q] getNet]
    eco_log "scan: [$inst getName] into chain $index after [$flop getName], [format %.1f [expr {$distance / double($units)}]] um away"
}
foreach entry $eco_registers {
    if {![dict exists $placed_flops [eco_inst [dict get $entry name]]]} {
        error "eco: no place in a scan chain for [dict get $entry name]"
    }
}

# Chain report as the flow writes it, from a new trace
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-8s %-13s %-14s %7s %8s %-18s %s" chain scan_in scan_out flops lockups domains last]
foreach index [lsort -integer [dict keys $chains]] {
    lassign [eco_trace $index] flops lockups
    set domains {}
    foreach flop $flops {
        set domain [expr {[dict exists $core_flops [$flop getName]] ? "core_clk" : "ring_clk"}]
        if {[lsearch -exact $domains $domain] < 0} {
            lappend domains $domain
        }
    }
    puts $report [format "%-8s %-13s %-14s %7d %8d %-18s %s" $index "scan_in\[$index\]" "scan_out\[$index\]" \
        [llength $flops] $lockups [join $domains ,] [[lindex $flops end] getName]]
    eco_log "scan chain $index: [llength $flops] flops, $lockups lockups"
}
close $report

set added [eco_legalize]
eco_moved "scan stitching"
global_connect

# Routing of the touched nets only: their wires go, and the router takes them again
proc eco_route {} {
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
        lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
    }
    if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
        lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
    }
    detailed_route {*}$route_args
}
eco_log "nets to route: [dict size $touched]"
eco_route
eco_moved "routing"

# Antennas on the rerouted nets: diodes, then those nets again
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log] > 0} {
    global_route -start_incremental
    set before [llength [$block getInsts]]
    repair_antennas
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [dict exists $start [$inst getName]]} continue
        if {[lsearch -exact $added $inst] < 0} {
            lappend added $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                    eco_touch [$iterm getNet]
                }
            }
        }
    }
    detailed_placement
    global_connect
    eco_route
    set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas_after.log]
    eco_log "antenna violations after repair: $violations"
}

# Timing with the wires extracted as sign-off extracts them: the nominal rules' capacitance 1.12 times at the
# slow corner and 0.88 times at the fast one
set capacitance_factors {slow 1.12 fast 0.88}
set flow_dir [file dirname [file normalize [info script]]]

proc eco_extract {label} {
    set spef $::env(RESULTS_DIR)/6_eco.spef
    set def [file rootname $spef].def
    write_def $def
    set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
    exec env CID_EXTRACT_LEFS=$lefs CID_EXTRACT_DEF=$def CID_EXTRACT_RULES=$::env(RCX_RULES) CID_EXTRACT_SPEF=$spef \
        $::env(CID_EXTRACTOR) -no_splash -no_init -exit [file join $::flow_dir extract.tcl] \
        > [file rootname $spef]_extract.log 2>@1
    foreach corner [sta::corners] {
        set name [$corner name]
        set scaled [file rootname $spef]_$name.spef
        exec python3 [file join $::flow_dir scale_spef.py] --in $spef --out $scaled \
            --factor [dict get $::capacitance_factors $name] 2>@1
        read_spef -corner $name $scaled
    }
    eco_log "$label: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
    foreach entry $::eco_registers {
        catch {report_checks -to [get_pins -of_objects [get_cells [dict get $entry name]] -filter "name == D"] \
            -path_delay min_max -format end}
    }
    report_checks -path_delay min_max -group_path_count 5 -format end
}
eco_extract "after routing"

# Last misses on the new logic: sizing and buffers on the new cells alone, then their nets routed again
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0} {
    set masters [dict create]
    foreach inst $added {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set touched [dict create]
    global_route -start_incremental
    set frozen [eco_freeze]
    repair_timing -setup -setup_margin 0.05 -sequence "size buffer"
    repair_timing -hold -hold_margin 0.05
    eco_thaw $frozen
    eco_moved "repair after routing"
    set touched [dict create]
    set added [eco_legalize]
    eco_moved "legalization after repair"
    set touched_now [dict create]
    foreach inst $added {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched_now [$net getName] $net
            }
        }
    }
    set touched $touched_now
    global_connect
    eco_log "nets to route after repair: [dict size $touched]"
    eco_route
    eco_extract "after repair"
}

# Fillers back where the rows are still free, and new ones in the gaps
set boxes {}
foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped {}
foreach filler $fillers {
    lassign $filler name master x0 y0 x1 y1 orient
    set overlap 0
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            set overlap 1
            break
        }
    }
    if {$overlap} {
        lappend dropped $name
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)

# A restored filler that the legality check still finds overlapping goes too, and its gap is filled anew.
for {set round 0} {1} {incr round} {
    set placement_report $::env(REPORTS_DIR)/6_eco_placement_$round.rpt
    if {![catch {check_placement -verbose -report_file $placement_report}]} break
    if {$round == 2} {
        error "eco: the placement is still not legal, see $placement_report"
    }
    set file [open $placement_report]
    set text [read $file]
    close $file
    set names {}
    foreach {match name} [regexp -all -inline {"name": "([^"]+)"} $text] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            error "eco: cells other than fillers overlap ($name), see $placement_report"
        }
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            odb::dbInst_destroy $inst
            lappend dropped $name
            incr restored -1
        }
    }
    filler_placement -prefix ECO_FILLER_${round}_ $::env(FILL_CELLS)
}
global_connect
eco_log "fillers restored: $restored, taken out under new cells: [llength $dropped]"

# What changed against the start database
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master x y
    if {[$inst getLocation] ne [list $x $y] || [[$inst getMaster] getName] ne $master} {
        incr moved
        eco_log "moved or resized: $name"
    }
}
set gone {}
dict for {name state} $start {
    if {[$block findInst $name] eq "NULL"} {
        lappend gone $name
    }
}
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr new_cells
    }
}
eco_log "cells added (fillers aside): $new_cells, removed (fillers aside): [llength $removed], moved or resized: $moved"
set listing [open $::env(REPORTS_DIR)/6_eco_removed.txt w]
foreach name [lsort $gone] {
    puts $listing $name
}
close $listing
close $summary

if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
