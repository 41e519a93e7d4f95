# Netgen setup of the full-chip LVS: the kit's setup, then the filler cells left out of the comparison.
#
# The filler cells hold no device and no signal pin; the layout tool's netlist does not list them, while the
# layout's extraction places one wherever a row has a gap. Every other cell, the antenna diodes and tie cells
# included, is compared.

source $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/netgen/ihp-sg13g2_setup.tcl

foreach circuit {1 2} {
    foreach cell [cells list -all -circuit$circuit] {
        if {[regexp {^sg13g2_fill_[0-9]+$} $cell]} {
            ignore class "-circuit$circuit $cell"
        }
    }
}
