# Power of a saved stage on the activity of a simulation of its netlist

set out $::env(CID_POWER_OUT)
set stage $::env(CID_POWER_STAGE)

# Libraries, database and constraints
foreach lib $::env(CID_POWER_LIBS) {
    read_liberty $lib
}
read_db $::env(CID_POWER_DB)
read_sdc $::env(CID_POWER_SDC)
source $::env(CID_POWER_RC)

# The bench's clock against the constraints
set period $::env(CID_POWER_PERIOD_NS)
set clock_found 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq "clk"} {
            set clock_found 1
            set sdc_period [get_property $clock period]
            puts "clock [get_name $clock]: [format %.4f $sdc_period] ns in the constraints, $period ns in the bench"
            if {abs($period - $sdc_period) > 0.01 * $sdc_period} {
                puts "POWER FAIL: the bench ran clk at $period ns, the constraints at $sdc_period ns"
                exit 1
            }
        }
    }
}
if {!$clock_found} {
    puts "POWER FAIL: no clock on port clk in $::env(CID_POWER_SDC)"
    exit 1
}

# Clocks and parasitics
if {[scan $stage %d] >= 4} {
    set_propagated_clock [all_clocks]
}
if {[grt::have_routes]} {
    puts "parasitics: global routes"
    estimate_parasitics -global_routing
} else {
    puts "parasitics: placement"
    estimate_parasitics -placement
}

# Activity
read_vcd -nets -scope $::env(CID_POWER_SCOPE) $::env(CID_POWER_VCD)
report_activity_annotation -report_unannotated > $out/annotation.txt
set pins 0
set unannotated 0
set file [open $out/annotation.txt]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+(\d+)$} $line -> source count]} {
        incr pins $count
        if {$source eq "unannotated"} {
            set unannotated $count
        }
    }
}
close $file
if {$pins == 0} {
    puts "POWER FAIL: no pin counts in the annotation report"
    exit 1
}
set annotated_pct [expr {100.0 * ($pins - $unannotated) / $pins}]
puts [format "ANNOTATED %.2f %% of %d pins, %d unannotated (%.2f %%)" $annotated_pct $pins $unannotated \
    [expr {100.0 - $annotated_pct}]]

# Power by group
report_power -format json -digits 6 > $out/power.json
report_power -digits 4

# Power and loads of each instance
# The loads of the logic cells carry the forward walk that finds the unit of a gate. The database keeps
# the netlist's escapes in names, such as g_lane\[0\], and the tables drop them.
set scene [sta::cmd_scene]
set table [open $out/instances.tsv w]
set walk [open $out/loads.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $walk "instance\tkind\tloads"
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    lassign [sta::instance_power [sta::db_inst_to_sta $inst] $scene] internal switching leakage total
    puts $table "$name\t[$master getName]\t$internal\t$switching\t$leakage\t$total"
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isSequential]} {
        set kind register
    } elseif {[$master getType] ne "CORE"} {
        set kind physical
    } else {
        set kind logic
    }
    set loads {}
    if {$kind eq "logic"} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [string map {\\ {}} [[$load getInst] getName]]
                }
            }
        }
    }
    puts $walk "$name\t$kind\t[join $loads " "]"
}
close $table
close $walk

if {$annotated_pct < $::env(CID_POWER_MIN_ANNOTATED)} {
    puts "POWER FAIL: activity on [format %.2f $annotated_pct] % of the pins, below $::env(CID_POWER_MIN_ANNOTATED) %"
    exit 1
}
puts "POWER PASS"
