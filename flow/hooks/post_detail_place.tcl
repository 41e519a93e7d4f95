# Detailed placement hook: setup repair on the legal placement, with ideal clocks

# The flow's detailed placement step sources the platform's RC script after loading the design, which puts
# its own wire estimates and 2 ohm vias back; the project's layer and via RC (flow/rc.tcl) replace them again.
source $::env(LAYER_PARASITICS_FILE)

# Repair before legalization put new cells over macros and into slivers beside them, and legalizing then moved
# them up to 500 um off their paths.
# The repair also pads hold, which under ideal clocks only adds delay cells at SRAM inputs that the tree's
# skew decides later, so hold is left out in this session; the saved constraints are not touched.
set_false_path -hold -to [all_clocks]

# Input buffers at their pins. The placer drew the buffers of smp_last and smp_valid 875 um into the slice,
# toward their many loads, so the port nets inside were 0.2 pF of unbuffered wire. The views lump that wire
# into the pin, and the level above then timed those pins 42 ps off flat timing.
if {[info exists ::env(CID_PORT_BUFFERS_AT_PINS)]} {
    set block [ord::get_db_block]
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
        set loads {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} continue
        set buffer [[lindex $loads 0] getInst]
        if {![regexp {^input\d+$} [$buffer getName]]} continue
        set pin [$bterm getBBox]
        set x [expr {max([$pin xMin], [[$block getCoreArea] xMin])}]
        set x [expr {min($x, [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth])}]
        $buffer setLocation $x [[$bterm getBBox] yMin]
        incr moved
    }
    puts "input buffers moved to their pins: $moved"
    estimate_parasitics -placement
    repair_design_helper
    detailed_placement
}

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
