# Resize hook: buffer trees on the scan enable and the released resets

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
