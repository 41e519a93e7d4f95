# Resize hook: buffer trees on the scan enable and the released resets

# Repeaters on the nets of named ports that reach a few cells across the die. The top's scan_clk enters at
# the bottom edge and reaches the two test clock muxes, one of them 2 mm away beside the clk pin; repair
# leaves such a net to its small input buffer, which in shift mode put 1.8 ns of wire delay and 1.9 ns of
# port skew between the two trees (run 32). Its input buffer becomes the widest, and a buffer stands every
# CID_REPEAT_DISTANCE um along each load's path, first up or down, then across. The cells and nets stay as built.
proc cid_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[info exists ::env(CID_REPEAT_PORTS)]} {
    set block [ord::get_db_block]
    set db_units [$block getDbUnitsPerMicron]
    set step [expr {$::env(CID_REPEAT_DISTANCE) * $db_units}]
    foreach port $::env(CID_REPEAT_PORTS) {
        set net [[$block findBTerm $port] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set driver [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            error "repeaters: $port has no single input buffer"
        }
        $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        $driver setDoNotTouch 1
        set out [[$driver findITerm X] getNet]
        lassign [cid_center $driver] x0 y0
        set count 0
        foreach load [$out getITerms] {
            if {![$load isInputSignal]} continue
            lassign [cid_center [$load getInst]] x1 y1
            set dy [expr {abs($y1 - $y0)}]
            set length [expr {abs($x1 - $x0) + $dy}]
            set repeaters [expr {int($length / $step)}]
            set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
            # from the load back to the driver, so that each buffer drives the one after it
            for {set k $repeaters} {$k >= 1} {incr k -1} {
                set along [expr {$length * $k / double($repeaters + 1)}]
                if {$along <= $dy} {
                    set x $x0
                    set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $along}]
                } else {
                    set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $dy)}]
                    set y $y1
                }
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin] \
                    -location [list [expr {$x / double($db_units)}] [expr {$y / double($db_units)}]] \
                    -buffer_name ${port}_repeater -net_name ${port}_repeated
                set repeater [[$load getNet] getFirstOutput]
                set repeater [$repeater getInst]
                $repeater setDoNotTouch 1
                [$load getNet] setDoNotTouch 1
                set load [$repeater findITerm A]
                set pin "[$repeater getName]/A"
                incr count
            }
        }
        $out setDoNotTouch 1
        puts "repeaters: $port, [format %.0f [expr {$step / $db_units}]] um apart, $count placed"
    }
}

# Roots: the net behind each named port's buffer, and the output of each reset synchronizer
set block [ord::get_db_block]
set tree_nets {}
foreach port $::env(CID_TREE_PORTS) {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf* [[$buffer getMaster] getName]]} {
            set net [[$buffer findITerm X] getNet]
        }
    }
    lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
    if {[string match *rstsync/* [$inst getName]] && [string match sg13g2_mux2* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm X] getNet] getName]
    }
}
puts "trees: [join $tree_nets {, }]"

# The tree builder makes balanced trees of at most eight loads a cell, where repair_design would chain
# buffers along the wire. The widest buffer at the upper levels takes 0.1 ns off the slice's reset tree,
# whose budget is tight. The builder also marks the clocks propagated, which the rest of placement must not see.
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size 8 \
    -distance_between_buffers $::env(CID_TREE_DISTANCE) -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16 \
    -apply_ndr none
unset_propagated_clock [all_clocks]

# Repairs would otherwise unbuffer and chain the trees again, so their cells and nets stay as built.
set tree_cells 0
set pending $tree_nets
while {[llength $pending]} {
    set pending [lassign $pending name]
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} continue
        set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        $inst setDoNotTouch 1
        $output setDoNotTouch 1
        lappend pending [$output getName]
        incr tree_cells
    }
}
puts "trees: $tree_cells cells kept"
