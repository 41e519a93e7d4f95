# Self-standing SDC of one level, mode and corner, written by OpenROAD's timer with every clock reference resolved

proc fail {text} {
    puts "HANDOFF SDC FAIL $text"
    exit 1
}

# Inputs, the sign-off export of the netlist, the abstracts and the corner's libraries and extraction
set level $::env(CID_SDC_LEVEL)
set lefs $::env(CID_SDC_LEFS)
set netlist $::env(CID_SDC_NETLIST)
set source_sdc $::env(CID_SDC_SOURCE)
set target_sdc $::env(CID_SDC_TARGET)
set corner $::env(CID_SDC_CORNER)
set libs $::env(CID_SDC_LIBS)
set spef $::env(CID_SDC_SPEF)
foreach file [concat $lefs $libs [list $netlist $source_sdc $spef]] {
    if {![file isfile $file]} {
        fail "missing input $file"
    }
}

# One corner a session, as sign-off times it. With several corners loaded, at_mean_arrival takes one
# register for all of them, and a corner whose own mean lies elsewhere then counts its port budgets from
# another register than sign-off does. at_mean_arrival also leaves the blocks of the database (SRAMs, slices)
# out of the mean, as sign-off does on its layout, so the abstracts are read as well as the libraries.
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $level
read_spef $spef

# The committed constraints against the built trees, as sign-off reads them. The layout flow's variable
# that frees scan_en must not leak in from the environment.
unset -nocomplain ::env(CID_FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {source $source_sdc} message]
set text [sta::redirect_string_end]
puts $text
if {$failed} {
    fail "[file tail $source_sdc]: $message"
}
if {[regexp -line {^(Warning|Error|\[WARNING|\[ERROR).*} $text line]} {
    fail "[file tail $source_sdc]: $line"
}

write_sdc -no_timestamp -digits 6 $target_sdc

# Corner and source on top of the file
set channel [open $target_sdc]
set written [read $channel]
close $channel
set channel [open $target_sdc w]
puts $channel "# $level at the $corner corner only, from $source_sdc by flow/handoff_sdc.tcl"
puts -nonewline $channel $written
close $channel

foreach clock [all_clocks] {
    puts [format "clock %s at %s: mean register arrival %.4f ns" [get_name $clock] $corner \
        [mean_clock_arrival [get_name $clock]]]
}
puts "HANDOFF SDC $level $corner: [file tail $source_sdc] written as $target_sdc"
