# cid_slice, scan shift mode, with the skew budget between its two clock ports

# Clocks
# The top's core and ring trees bring scan_clk to the two clock ports up to 0.3 ns apart, either way, so each
# port gets a clock of its own and the paths between them carry that skew on top of the clocks' uncertainty.
create_clock -name scan_clk -period 50.0 [get_ports clk]
create_clock -name scan_ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.52 -from [get_clocks scan_clk] -to [get_clocks scan_ring_clk]
set_clock_uncertainty -setup 0.52 -from [get_clocks scan_ring_clk] -to [get_clocks scan_clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks scan_clk] -to [get_clocks scan_ring_clk]
set_clock_uncertainty -hold 0.35 -from [get_clocks scan_ring_clk] -to [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Shift mode: the test clock muxes at the top pass scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# 10 fF: the top's capture register pin and about 50 um of wire beside the slice edge
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival scan_clk]
set ring_clock [at_mean_arrival scan_ring_clk]

# Scan chain ends
# Stitching by location decides in which domain a chain starts, so each chain's input counts from the port clock
# of the first register it reaches (the slice's ring node is the ring domain). Every chain ends in the core domain.
proc scan_in_loads {port} {
    set loads {}
    set nets [get_nets -quiet [get_full_name $port]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -of_objects $net -filter "direction==input"] {
                set cell [get_cells -of_objects $pin]
                if {[regexp {^sg13g2_(s?df|dl)} [get_property $cell ref_name]]} {
                    lappend loads [get_full_name $cell]
                } else {
                    lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
                }
            }
        }
        set nets $next
    }
    return $loads
}

foreach port [get_ports scan_in*] {
    set clock $core_clock
    foreach name [scan_in_loads $port] {
        if {[string match u_ring.* $name]} {
            set clock $ring_clock
        }
    }
    set_input_delay {*}$clock -max 22.0 $port
    set_input_delay {*}$clock -min 0.0 $port
}
set_output_delay {*}$core_clock -max 22.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Functional inputs, which reach no register while the chains shift
set_input_delay {*}$core_clock -max 22.0 [get_ports {smp_* ctl_* slice_id*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {smp_* ctl_* slice_id*}]
set_input_delay {*}$ring_clock -max 22.0 [get_ports {ring_si ring_en ring_upd ring_cap}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_si ring_en ring_upd ring_cap}]

# Register outputs, which shift with their chains
set_output_delay {*}$core_clock -max 22.0 [get_ports dmp*]
set_output_delay {*}$core_clock -min 0.0 [get_ports dmp*]
set_output_delay {*}$ring_clock -max 22.0 [get_ports ring_so]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_so]

# Resets
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]
# rst_n comes straight from its port in test mode and is held inactive during shift: bound its wire as in functional mode.
set_max_delay 2.9 -ignore_clock_latency -from [get_ports rst_n]
# Removal is met by the tester, which releases the reset long before shift.
set_false_path -hold -from [get_ports rst_n]
# As rst_n, on the ring's reset.
set_max_delay 24.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# Removal is met by the tester, which releases the reset long before shift.
set_false_path -hold -from [get_ports ring_rst_n]
