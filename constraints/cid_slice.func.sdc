# cid_slice, functional mode

# Clocks
create_clock -name core_clk -period 7.41 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Functional mode: the test clock muxes at the top pass the functional clocks.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(CID_FLOW_SCAN_EN_FREE)]} {
    # Functional mode: every scan flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# 10 fF: the top's capture register pin and about 50 um of wire beside the slice edge
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set ring_clock [at_mean_arrival ring_clk]

# Scan enable
# In the flow scan_en stays free, so it is timed as a core input and its tree gets built and repaired.
if {[info exists ::env(CID_FLOW_SCAN_EN_FREE)]} {
    set_input_delay {*}$core_clock -max 2.0 [get_ports scan_en]
    set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
    # The ring domain's scan flops take scan_en too, as a control that holds still while they shift; that
    # crossing carries no bound.
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Beat inputs
set_input_delay {*}$core_clock -max 4.5 [get_ports smp_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports smp_*]

# Pass control
set_input_delay {*}$core_clock -max 4.5 [get_ports ctl_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports ctl_*]

# Dumps
set_output_delay {*}$core_clock -max 5.4 [get_ports dmp*]
set_output_delay {*}$core_clock -min 0.0 [get_ports dmp*]

# Slice id, tied at the top
set_input_delay {*}$core_clock -max 4.5 [get_ports slice_id*]
set_input_delay {*}$core_clock -min 0.0 [get_ports slice_id*]

# Scan chain ends
set_input_delay {*}$core_clock -max 4.5 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 5.4 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Ring
set_input_delay {*}$ring_clock -max 23.0 [get_ports ring_si]
set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_si]
set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_en ring_upd ring_cap}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_en ring_upd ring_cap}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports ring_so]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_so]

# Resets
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]
# rst_n is released by the top's synchronizer on core_clk: bound its wire to the 2.9 ns that the 4.5 ns input budget leaves.
set_max_delay 2.9 -ignore_clock_latency -from [get_ports rst_n]
# Removal is met at the synchronizer in the top.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is released by the top's synchronizer on ring_clk: bound its wire to the 24 ns that the 16 ns ring budget leaves.
set_max_delay 24.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# Removal is met at the synchronizer in the top.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# core_clk and ring_clk are asynchronous: each crossing goes through a synchronizer or a shadow held by the handshake, bounded by one core period.
set_max_delay 7.41 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# As above, ring to core.
set_max_delay 7.41 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The layout flow keeps hold on the crossings: in shift mode scan_clk drives both domains, and the flow times
# this mode alone.
# In shift mode the top's core and ring trees deliver scan_clk to the two clock ports up to 0.3 ns apart
# (block specification, Slice port budgets): the flow holds the crossings with 0.35 ns, the 0.05 ns hold
# uncertainty plus that skew.
if {[info exists ::env(CID_FLOW_SCAN_EN_FREE)]} {
    set_clock_uncertainty -hold 0.35 -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # As above, core to ring.
    set_clock_uncertainty -hold 0.35 -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
if {![info exists ::env(CID_FLOW_SCAN_EN_FREE)]} {
    # Asynchronous crossings have no hold relation.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
    # As above, ring to core.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
}
