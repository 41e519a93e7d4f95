# Global placement hook: scan chains by location

source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]
