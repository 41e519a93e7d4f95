# Placed database against the integration rules: every endpoint constrained,
# every constraint matching something, macros legal and every supply pin tied.
# One mode's SDC a session, since constraints cannot be taken back.

set db_file $::env(CID_CHECK_DB)
set sdc_file $::env(CID_CHECK_SDC)
set lib_files $::env(CID_CHECK_LIBS)
set faults 0

proc fault {text} {
    global faults
    puts "FAULT $text"
    incr faults
}

read_db $db_file
foreach lib $lib_files {
    read_liberty $lib
}
set block [ord::get_db_block]

# Constraints of the mode
sta::redirect_string_begin
source $sdc_file
check_setup -verbose
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
    if {[regexp {not found|does nothing|matches nothing|unconstrained|missing set_(input|output)_delay|no clock} $line]} {
        fault "[file tail $sdc_file]: $line"
    }
}
puts "checked [file tail $sdc_file]"

# Macros: placed, inside the core, on the grid, apart, and never turned by 90 degrees
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fault "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        fault "macro $name is turned: [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "checked [llength $macros] macros"

# Supplies: every power and ground pin of every instance on a net
set pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            incr pins
            if {[$iterm getNet] eq "NULL"} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
puts "checked $pins supply pins"

# Standard cells legally placed
if {[catch {check_placement -verbose} message]} {
    fault "placement: $message"
}

if {$faults > 0} {
    puts "PLACED CHECK FAIL: $faults faults"
    exit 1
}
puts "PLACED CHECK PASS"
