# Scan chains stitched by location after the first global placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strip_height [expr {8 * 3.78 * $units}]

# Synchronizer flops, found through the kept wrapper modules of the netlist
proc cid_synchronizer_prefixes {netlist top} {
    set children {}
    set module ""
    set file [open $netlist]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s+(\\\S+|[\w$]+)} $line -> name]} {
            set module $name
        } elseif {$module ne "" && [regexp {^\s*(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\(} $line -> cell name]} {
            dict lappend children $module [list $cell [string trimleft $name \\]]
        }
    }
    close $file
    set prefixes {}
    set pending [list [list $top ""]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item module path
        if {![dict exists $children $module]} continue
        foreach child [dict get $children $module] {
            lassign $child cell name
            set full [expr {$path eq "" ? $name : "$path/$name"}]
            if {[regexp {^cid_(rst)?sync} $cell]} {
                lappend prefixes $full/
            } elseif {[dict exists $children $cell]} {
                lappend pending [list $cell $full]
            }
        }
    }
    return $prefixes
}

set sync_prefixes [cid_synchronizer_prefixes $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME)]
puts "scan: [llength $sync_prefixes] synchronizers"

# Clock domain and active edge of each scan flop
set domain {}
set falling {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $name
    }
    foreach cell [all_registers -fall_clock $clock -cells] {
        dict set falling [[sta::sta_to_db_inst $cell] getName] 1
    }
}

set flops {}
set unclocked 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $domain $name]} {
        set clock [dict get $domain $name]
    } else {
        set clock core_clk
        incr unclocked
    }
    set sync 0
    foreach prefix $sync_prefixes {
        if {[string first $prefix $name] == 0} {
            set sync 1
            break
        }
    }
    set strip [expr {int($y / $strip_height)}]
    set position [expr {$strip % 2 ? -$x : $x}]
    lappend flops [list $strip $position $inst $clock [dict exists $falling $name] $sync]
}
if {$unclocked} {
    puts "scan: $unclocked scan flops reached by no clock, taken as core_clk"
}

# Serpentine order: strip by strip, alternate strips run east to west (Tcl sorts are stable)
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# Chain ends of this level: scan ports that no block uses. The flow has buffered some of them already:
# such a buffer that drives nothing, or that a tie cell drives, is taken over by the chain.
proc cid_only_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

proc cid_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc cid_is_tie {iterm} {
    return [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set in_net [$bterm getNet]
    set in_buffer "NULL"
    if {$in_net ne "NULL" && [llength [$in_net getITerms]]} {
        set load [cid_only_load $in_net]
        if {$load eq "NULL" || ![string match sg13g2_buf* [[[$load getInst] getMaster] getName]]} continue
        set buffered [[[$load getInst] findITerm X] getNet]
        if {$buffered ne "NULL" && [llength [$buffered getITerms]] > 1} continue
        set in_buffer [$load getInst]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out getNet]
    set out_buffer "NULL"
    if {$out_net ne "NULL"} {
        set driver [cid_driver $out_net]
        if {$driver ne "NULL" && ![cid_is_tie $driver]} {
            set source [[[$driver getInst] findITerm A] getNet]
            if {![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]
                    || [cid_driver $source] eq "NULL" || ![cid_is_tie [cid_driver $source]]} {
                error "scan: scan_in\[$index\] is free but scan_out\[$index\] is driven"
            }
            set out_buffer [$driver getInst]
        }
    }
    lappend chains [list $index $in_buffer $out_buffer]
}
set chains [lsort -integer -index 0 $chains]
if {![llength $chains]} {
    error "scan: no free scan ports"
}

proc cid_net_of {inst pin label} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $label]
        $iterm connect $net
    }
    return $net
}

proc cid_new_cell {master name near} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [$near getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# A port's buffer stands at its pin, so that the wire to the pin stays short; the chain's own net reaches it.
proc cid_port_buffer {name bterm} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-8s %-13s %-14s %7s %8s %-18s %s" chain scan_in scan_out flops lockups domains last]
set count [llength $flops]
set chain_count [llength $chains]
foreach chain $chains number [lsearch -all $chains *] {
    lassign $chain index in_buffer out_buffer
    set piece [lrange $flops [expr {$number * $count / $chain_count}] [expr {($number + 1) * $count / $chain_count - 1}]]

    # Falling edges first within a domain, ring domain ahead of core
    set groups {}
    foreach flop $piece {
        lassign $flop strip position inst clock fall sync
        dict lappend groups [list [expr {$clock eq "core_clk"}] [expr {!$fall}]] $flop
    }
    set order {}
    foreach key [lsort [dict keys $groups]] {
        lappend order {*}[dict get $groups $key]
    }

    # A chain never ends on a synchronizer stage
    if {[lindex $order end 5]} {
        for {set at [expr {[llength $order] - 2}]} {$at >= 0} {incr at -1} {
            if {![lindex $order $at 5] && [lindex $order $at 3] eq [lindex $order end 3]} break
        }
        if {$at < 0} {
            error "scan: chain $index holds only synchronizer stages at its end"
        }
        set last [lindex $order $at]
        set order [lreplace $order $at $at]
        lappend order $last
    }

    # Port buffers, as the flow gave the other ports before the chains existed
    set in [$block findBTerm "scan_in\[$index\]"]
    set port_net [$in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$index"]
        $in connect $port_net
    }
    if {$in_buffer eq "NULL"} {
        set in_buffer [cid_port_buffer "scan_in_buffer_$index" $in]
        [$in_buffer findITerm A] connect $port_net
    }
    set net [cid_net_of $in_buffer X "scan_in_buffered_$index"]
    set previous ""
    set lockups 0
    set domains {}
    foreach flop $order {
        lassign $flop strip position inst clock fall sync
        if {$previous ne "" && $clock ne [lindex $previous 3]} {
            # Lockup latch, open while the launching clock is low, where the chain changes domain
            set launch [lindex $previous 2]
            set latch [cid_new_cell sg13g2_dllrq_1 "scan_lockup_${index}_$lockups" $launch]
            set tie [cid_new_cell sg13g2_tiehi "scan_lockup_tie_${index}_$lockups" $launch]
            set high [odb::dbNet_create $block "scan_lockup_high_${index}_$lockups"]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm D] connect $net
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_q_${index}_$lockups"]
            [$latch findITerm Q] connect $net
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        set net [cid_net_of $inst Q "scan_q_[$inst getId]"]
        if {$clock ni $domains} {
            lappend domains $clock
        }
        set previous $flop
    }

    # The last flop drives scan_out in place of the tie cell
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out_buffer eq "NULL"} {
        set tied [$out getNet]
        if {$tied ne "NULL"} {
            $out disconnect
        }
        set out_buffer [cid_port_buffer "scan_out_buffer_$index" $out]
        set out_net [odb::dbNet_create $block "scan_out_port_$index"]
        [$out_buffer findITerm X] connect $out_net
        $out connect $out_net
    } else {
        set tied [[$out_buffer findITerm A] getNet]
        [$out_buffer findITerm A] disconnect
    }
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set terms [$tied getITerms]
        if {[llength $terms] == 1 && [cid_is_tie [lindex $terms 0]]} {
            odb::dbInst_destroy [[lindex $terms 0] getInst]
        }
        if {![llength [$tied getITerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    [$out_buffer findITerm A] connect $net

    # Setup repair would take out a port buffer that feeds a single scan input; every switching port keeps one.
    $in_buffer setDoNotTouch 1
    $out_buffer setDoNotTouch 1
    puts $report [format "%-8s %-13s %-14s %7d %8d %-18s %s" $index "scan_in\[$index\]" "scan_out\[$index\]" \
        [llength $order] $lockups [join $domains ,] [[lindex $order end 2] getName]]
}
close $report
puts "scan: [llength $flops] flops in [llength $chains] chains"
