# Worst setup and hold slack of one level, mode and corner from the hand-off files alone

proc fail {text} {
    puts "HANDOFF CHECK FAIL $text"
    exit 1
}

set level $::env(CID_CHECK_LEVEL)
set libs $::env(CID_CHECK_LIBS)
set netlist $::env(CID_CHECK_NETLIST)
set spef $::env(CID_CHECK_SPEF)
set sdc_file $::env(CID_CHECK_SDC)
foreach file [concat $libs [list $netlist $spef $sdc_file]] {
    if {![file isfile $file]} {
        fail "missing input $file"
    }
}

# Any message while reading counts as a fault, since the SDC must stand without the sign-off command's procedures.
proc quietly {label args} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $args} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "$label: $message"
    }
    if {[regexp -line {^(Warning|Error|\[WARNING|\[ERROR).*} $text line]} {
        fail "$label: $line"
    }
}

foreach lib $libs {
    read_liberty $lib
}
quietly [file tail $netlist] read_verilog $netlist
quietly "link $level" link_design $level
quietly [file tail $spef] read_spef $spef
quietly [file tail $sdc_file] read_sdc $sdc_file

# The analysis that sign-off runs: on-chip variation, recovery and removal, clock gating checks
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {[llength [all_clocks]] == 0} {
    fail "no clock defined"
}
foreach {check delay} {setup max hold min} {
    sta::redirect_string_begin
    report_worst_slack -$delay -digits 6
    set text [sta::redirect_string_end]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        fail "no worst $check slack in: $text"
    }
    puts "SLACK $check $slack"
}
