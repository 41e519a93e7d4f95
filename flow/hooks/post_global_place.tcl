# Global placement hook: scan chains by location

source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]

# The buffers, ties and lockup latches that stitching adds need their supplies.
global_connect
