# Global placement hook: scan chains by location, then the guide regions come off

source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]

# The buffers, ties and lockup latches that stitching adds need their supplies.
global_connect

# Repair buffers would join no region and legalization would keep them out of it.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}
