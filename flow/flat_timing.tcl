# Top and slices timed flat with their extracted parasitics, one mode and corner a session

set faults 0

proc fault {text} {
    global faults
    puts "FAULT $text"
    incr faults
}

proc verdict {} {
    global faults
    if {$faults > 0} {
        puts "faults: $faults"
        puts "FLAT FAIL"
        exit 1
    }
    puts "FLAT PASS"
}

# Inputs
set mode $::env(CID_FLAT_MODE)
set corner $::env(CID_FLAT_CORNER)
set sdc_file $::env(CID_FLAT_SDC)
set lib_files $::env(CID_FLAT_LIBS)
set top_netlist $::env(CID_FLAT_TOP_NETLIST)
set slice_netlist $::env(CID_FLAT_SLICE_NETLIST)
set top_spef $::env(CID_FLAT_TOP_SPEF)
set slice_spef $::env(CID_FLAT_SLICE_SPEF)
set slices $::env(CID_FLAT_SLICES)
puts "SESSION mode $mode corner $corner"
puts "mode $mode, corner $corner, slices $slices"
foreach file [concat $lib_files [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc_file]] {
    puts "input $file"
    if {![file isfile $file]} {
        fault "missing input $file"
    }
}
if {$faults > 0} {
    verdict
}

# Both levels, the slice as a module of the top
foreach lib $lib_files {
    read_liberty $lib
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design cid_top
foreach slice $slices {
    set cell [get_cells -quiet $slice]
    if {$cell eq "" || [get_property $cell ref_name] ne "cid_slice" || ![get_property $cell is_hierarchical]} {
        fault "$slice is not a linked copy of the cid_slice module"
    }
}
if {$faults > 0} {
    verdict
}
foreach cell [get_cells -filter "ref_name == cid_slice" *] {
    if {[get_full_name $cell] ni $slices} {
        fault "slice copy [get_full_name $cell] is not in the list to be timed"
    }
}

# Parasitics
# The reader only warns about a net, pin or node that the netlist lacks and keeps the rest, so every
# message it prints counts as a fault.
proc annotate {label args} {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}$args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fault "$label: $message"
        return
    }
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {^\[(WARNING|ERROR) } $line]} {
            incr count
            if {$count <= 20} {
                puts $line
            }
        }
    }
    if {$count > 0} {
        fault "$label: [lindex $args end] read with messages: $count"
    }
    puts "read $label parasitics"
}

annotate cid_top $top_spef
foreach slice $slices {
    annotate $slice -path $slice $slice_spef
}

# A driver with nothing else on its net (port A data of the two-port SRAMs, which the banks leave open) has
# no wire in the layout and so no entry in the SPEF. Such drivers are counted; any other gap is a fault.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set section ""
set dangling 0
set unannotated 0
set partial 0
foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set section partial
    } elseif {[regexp {^Found (\d+) unannotated drivers} $line]} {
        set section none
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        if {$section eq "partial"} {
            puts "partially annotated: $name"
            continue
        }
        set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
        set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
        if {$pin ne "" && ($net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1)} {
            incr dangling
        } else {
            incr unannotated
            if {$unannotated <= 20} {
                puts "unannotated: $name"
            }
        }
    }
}
puts "parasitics: $unannotated unannotated drivers, $partial partially annotated, $dangling dangling drivers without a wire"
if {$unannotated > 0 || $partial > 0} {
    fault "parasitics: $unannotated unannotated and $partial partially annotated drivers"
}

# Constraints of the mode, against the built trees
# The layout flow frees scan_en in functional mode through this variable, which sign-off never sets.
unset -nocomplain ::env(CID_FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {source $sdc_file} message]
set text [string trim [sta::redirect_string_end]]
if {$text ne ""} {
    puts $text
}
if {$failed} {
    fault "[file tail $sdc_file]: $message"
    verdict
}
foreach line [split $text "\n"] {
    if {[regexp {not found|matches nothing|no clock} $line]} {
        fault "[file tail $sdc_file]: $line"
    }
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "clock %s: period %.3f ns, mean register arrival %.3f ns" $name [get_property $clock period] [mean_clock_arrival $name]]
}

# Worst slack, start and end of the paths that report_checks selects with these options
proc worst {delay args} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -group_path_count 1 -digits 3 {*}$args
    set text [sta::redirect_string_end]
    puts $text
    set found {}
    foreach path [lrange [split [string map {"Startpoint: " \x01} $text] \x01] 1 end] {
        if {[regexp {^(\S+)} $path -> start] && [regexp {Endpoint: (\S+)} $path -> end]
                && [regexp {(-?[0-9.]+)\s+slack} $path -> slack]} {
            if {$found eq "" || $slack < [lindex $found 0]} {
                set found [list $slack $start $end]
            }
        }
    }
    return $found
}

# Whole design
set summary {}
foreach {check delay} {setup max hold min} {
    set found [worst $delay]
    if {$found eq ""} {
        fault "overall $check: no constrained path"
        continue
    }
    lassign $found slack start end
    lappend summary [format "%-8s %-8s %-5s %8.3f %s %s" design all $check $slack $start $end]
    if {$slack < 0} {
        fault "overall $check slack $slack ns, $start -> $end"
    }
}
report_tns -max -digits 3
report_tns -min -digits 3

# Slice boundaries
set inside "^([join [lmap cell [get_cells -filter "ref_name == cid_slice" *] { get_full_name $cell }] |])/"
set top_clock_pins {}
foreach pin [all_registers -clock_pins] {
    if {![regexp $inside [get_full_name $pin]]} {
        lappend top_clock_pins $pin
    }
}
set top_data_pins {}
foreach pin [all_registers -data_pins] {
    if {![regexp $inside [get_full_name $pin]]} {
        lappend top_data_pins $pin
    }
}

# Port groups of the slice. slice_id is strapped by tie cells at the top, and the two clock ports carry the
# trees, so neither has a boundary path of its own.
set port_groups {
    sample  {^smp_}
    control {^ctl_}
    dump    {^dmp[01]_}
    ring    {^ring_(si|so|en|upd|cap)$}
    scan    {^(scan_in|scan_out)\[|^(scan_en|test_mode)$}
    reset   {^(rst_n|ring_rst_n)$}
}
set untimed_ports {^(clk|ring_clk)$|^slice_id\[}

# In shift mode the resets bypass their synchronizers and the constraints leave removal to the tester, so
# the reset group has no hold path there. It is reported as untimed; any other group without a path fails.
set untimed_checks {shift,reset,hold}

foreach slice $slices {
    set inputs [get_pins $slice/* -filter "direction == input"]
    set outputs [get_pins $slice/* -filter "direction == output"]
    set members [dict create]
    foreach pin [concat $inputs $outputs] {
        set port [regsub {^.*/} [get_full_name $pin] {}]
        set found {}
        dict for {group pattern} $port_groups {
            if {[regexp $pattern $port]} {
                lappend found $group
            }
        }
        if {[llength $found] == 1} {
            dict lappend members [lindex $found 0] $pin
        } elseif {[llength $found] > 1 || ![regexp $untimed_ports $port]} {
            fault "$slice/$port is in [llength $found] port groups"
        }
    }

    # The budgets are set for hops between registers of the two levels; the groups take every path
    # through their pins, from and to the top's ports too.
    set scopes [list \
        from-top [list -from $top_clock_pins -through $inputs] \
        to-top [list -through $outputs -to $top_data_pins]]
    dict for {group pattern} $port_groups {
        if {![dict exists $members $group]} {
            fault "$slice: no pin in port group $group"
            continue
        }
        puts "GROUP $slice $group [llength [dict get $members $group]] pins"
        lappend scopes $group [list -through [dict get $members $group]]
    }

    foreach {scope options} $scopes {
        foreach {check delay} {setup max hold min} {
            set found [worst $delay {*}$options]
            if {$found eq "" && "$mode,$scope,$check" in $untimed_checks} {
                lappend summary [format "%-8s %-8s %-5s %8s - -" $slice $scope $check untimed]
                continue
            }
            if {$found eq ""} {
                fault "$slice $scope $check: no constrained path"
                lappend summary [format "%-8s %-8s %-5s %8s - -" $slice $scope $check none]
                continue
            }
            lassign $found slack start end
            lappend summary [format "%-8s %-8s %-5s %8.3f %s %s" $slice $scope $check $slack $start $end]
            if {$slack < 0} {
                fault "$slice $scope $check slack $slack ns, $start -> $end"
            }
        }
    }
}

puts "SUMMARY mode $mode corner $corner"
foreach line $summary {
    puts "SLACK $line"
}
verdict
