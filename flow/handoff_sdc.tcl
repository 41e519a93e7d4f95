# Self-standing SDC of one level and mode, written by the timer with every clock reference resolved

proc fail {text} {
    puts "HANDOFF SDC FAIL $text"
    exit 1
}

# Inputs, the sign-off export of the netlist and each corner's libraries and extraction
set level $::env(CID_SDC_LEVEL)
set netlist $::env(CID_SDC_NETLIST)
set source_sdc $::env(CID_SDC_SOURCE)
set target_sdc $::env(CID_SDC_TARGET)
set corners $::env(CID_SDC_CORNERS)
set inputs [list $netlist $source_sdc]
foreach corner $corners {
    lappend inputs {*}$::env(CID_SDC_LIBS_$corner) $::env(CID_SDC_SPEF_$corner)
}
foreach file $inputs {
    if {![file isfile $file]} {
        fail "missing input $file"
    }
}

# All corners in one session, so that the reference register of each clock is the one nearest the mean
# arrival at every corner together
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(CID_SDC_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $netlist
link_design $level
foreach corner $corners {
    read_spef -corner $corner $::env(CID_SDC_SPEF_$corner)
}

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
foreach clock [all_clocks] {
    foreach corner $corners {
        puts [format "clock %s at %s: mean register arrival %.4f ns" [get_name $clock] $corner \
            [mean_clock_arrival [get_name $clock] $corner]]
    }
}
puts "HANDOFF SDC $level: [file tail $source_sdc] written as $target_sdc"
