# Worst slack through every pin of the four slices, with the slice either flat or by its timing view

proc fail {text} {
    puts "BOUNDARY FAIL $text"
    exit 1
}

# Inputs
set libs $::env(CID_BOUNDARY_LIBS)
set top_netlist $::env(CID_BOUNDARY_TOP_NETLIST)
set top_spef $::env(CID_BOUNDARY_TOP_SPEF)
set sdc_file $::env(CID_BOUNDARY_SDC)
set table $::env(CID_BOUNDARY_TABLE)
set slice_netlist ""
set slice_spef ""
if {[info exists ::env(CID_BOUNDARY_SLICE_NETLIST)] && $::env(CID_BOUNDARY_SLICE_NETLIST) ne ""} {
    set slice_netlist $::env(CID_BOUNDARY_SLICE_NETLIST)
    set slice_spef $::env(CID_BOUNDARY_SLICE_SPEF)
}
set kind [expr {$slice_netlist eq "" ? "views" : "flat"}]
foreach file [concat $libs [list $top_netlist $top_spef $sdc_file] $slice_netlist $slice_spef] {
    if {![file isfile $file]} {
        fail "missing input $file"
    }
}

# Design
foreach lib $libs {
    read_liberty $lib
}
if {$kind eq "flat"} {
    read_verilog $slice_netlist
}
read_verilog $top_netlist
link_design cid_top
set slices [lsort [lmap cell [get_cells -filter "ref_name == cid_slice" *] { get_full_name $cell }]]
if {[llength $slices] != 4} {
    fail "[llength $slices] copies of cid_slice, not 4"
}

# Parasitics
# The reader only warns about names that the netlist lacks, so any message from it fails the session.
proc annotate {args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "[lindex $args end]: $message"
    }
    if {[regexp -line {^\[(WARNING|ERROR) .*} $text line]} {
        fail "[lindex $args end]: $line"
    }
}
annotate $top_spef
if {$kind eq "flat"} {
    foreach slice $slices {
        annotate -path $slice $slice_spef
    }
}

# Constraints
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set text [sta::redirect_string_end]
if {$failed} {
    fail "[file tail $sdc_file]: $message"
}
if {[regexp -line {^\[(WARNING|ERROR) .*} $text line]} {
    fail "[file tail $sdc_file]: $line"
}
# The committed constraints leave the clocks ideal, as sign-off's timing propagates them itself.
set_propagated_clock [all_clocks]

# Port groups of the slice
set groups {
    sample {smp_*}
    control {ctl_*}
    dumps {dmp*}
    ring {ring_si ring_so ring_en ring_upd ring_cap}
    scan {scan_in* scan_out*}
    resets {rst_n ring_rst_n}
    test {scan_en test_mode slice_id*}
}
set clock_ports {clk ring_clk}

# Worst slack of the paths through one pin, "-" where none is constrained
proc worst {pin delay} {
    sta::redirect_string_begin
    report_checks -through $pin -path_delay $delay -format end -digits 4
    set text [sta::redirect_string_end]
    set found "-"
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$found eq "-" || $slack < $found} {
                set found $slack
            }
        }
    }
    return $found
}

set out [open $table w]
puts $out [join {kind slice group pin check slack} \t]
set counted 0
foreach slice $slices {
    set grouped {}
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            foreach pin [get_pins -quiet $slice/$pattern] {
                set name [get_full_name $pin]
                if {[dict exists $grouped $name]} continue
                dict set grouped $name 1
                foreach {check delay} {setup max hold min} {
                    puts $out [join [list $kind $slice $group [string range $name [string length $slice/] end] $check [worst $pin $delay]] \t]
                }
                incr counted
            }
        }
    }
    # Every pin but the clocks must fall into a group.
    foreach pin [get_pins $slice/*] {
        set name [get_full_name $pin]
        set port [string range $name [string length $slice/] end]
        if {![dict exists $grouped $name] && $port ni $clock_ports} {
            fail "$name is in no port group"
        }
    }
}
close $out
puts "BOUNDARY $kind: $counted pins of [llength $slices] slices in $table"
