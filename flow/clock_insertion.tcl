# Insertion delay of each clock at the level's own registers, one corner a session

proc fail {text} {
    puts "CLOCK INSERTION FAIL $text"
    exit 1
}

# Inputs, the sign-off export of the netlist with one corner's libraries and extraction
set level $::env(CID_CLOCK_LEVEL)
set corner $::env(CID_CLOCK_CORNER)
set netlist $::env(CID_CLOCK_NETLIST)
set sdc $::env(CID_CLOCK_SDC)
set spef $::env(CID_CLOCK_SPEF)
set libs $::env(CID_CLOCK_LIBS)
foreach file [list $netlist $sdc $spef {*}$libs] {
    if {![file isfile $file]} {
        fail "missing input $file"
    }
}

foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $level
read_spef $spef

# The committed constraints as sign-off reads them, on the built trees
unset -nocomplain ::env(CID_FLOW_SCAN_EN_FREE)
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    fail "[file tail $sdc]: $message"
}
set_propagated_clock [all_clocks]

# Rising-edge registers of the standard cells only: the SRAMs and the slices have their own clock trees,
# which their views carry. Each register counts midway between its early and late arrival, as the port
# budgets do; the smallest early and largest late arrival bound the spread with the derates. The arrival is
# read from the report of that clock's rising edge, since a pin's arrival property mixes the clocks.
foreach clock [all_clocks] {
    set name [get_name $clock]
    set head "($name ^) r "
    set count 0
    set sum 0.0
    set early_min ""
    set late_max ""
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![string match sg13g2_* [get_property [$pin instance] ref_name]]} {
            continue
        }
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            fail "$name: no rising arrival at [get_full_name $pin]"
        }
        incr count
        set sum [expr {$sum + ($early + $late) / 2.0}]
        if {$early_min eq "" || $early < $early_min} {
            set early_min $early
        }
        if {$late_max eq "" || $late > $late_max} {
            set late_max $late
        }
    }
    if {$count == 0} {
        fail "$name: no register of the standard cells"
    }
    puts [format "CLOCK INSERTION %s %s %s: %d registers, earliest %.3f ns, mean %.3f ns, latest %.3f ns" \
        $level $name $corner $count $early_min [expr {$sum / $count}] $late_max]
}
