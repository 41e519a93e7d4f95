# cid_top, functional mode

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
# Functional mode: the test clock muxes pass clk and ring_clk, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(CID_FLOW_SCAN_EN_FREE)]} {
    # Functional mode: every scan flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# 10 fF: one input pin of the neighbouring block and a short wire to it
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

# Sample links
set sample_inputs [get_ports {smp?_valid smp?_first smp?_last smp?_i* smp?_q* smp?_hi* smp?_hq*}]
set_input_delay {*}$core_clock -max 2.6 $sample_inputs
set_input_delay {*}$core_clock -min 0.0 $sample_inputs
set_output_delay {*}$core_clock -max 2.6 [get_ports smp?_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports smp?_ready]

# Result
set_output_delay {*}$core_clock -max 3.7 [get_ports {res_valid res_data* res_fail}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {res_valid res_data* res_fail}]
set_input_delay {*}$core_clock -max 3.7 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]

# Scan chain ends
# The tester holds scan_in steady and ignores scan_out in this mode, so 1 ns each way only keeps the
# paths timed without pulling the chain ends across the die.
set_input_delay {*}$core_clock -max 1.0 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 1.0 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# Ring
set_input_delay {*}$ring_clock -max 16.0 [get_ports {ring_si ring_en ring_upd ring_cap}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_si ring_en ring_upd ring_cap}]
set_output_delay {*}$ring_clock -max 16.0 [get_ports ring_so]
set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_so]

# Test clock, which the clock muxes leave unused in this mode
set_input_delay {*}$core_clock -max 1.0 [get_ports scan_clk]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_clk]

# Resets
set_input_delay {*}$core_clock 0.0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0.0 [get_ports ring_rst_n]
# rst_n is asserted asynchronously and released through its synchronizer: bound the wire to the synchronizer by one core period.
set_max_delay 7.41 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes care of removal.
set_false_path -hold -from [get_ports rst_n]
# As rst_n, on the ring's reset.
set_max_delay 7.41 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizer takes care of removal.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# core_clk and ring_clk are asynchronous: each crossing goes through a synchronizer or a shadow held by the handshake, bounded by one core period.
set_max_delay 7.41 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# As above, ring to core.
set_max_delay 7.41 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The layout flow keeps hold on the crossings: in shift mode scan_clk drives both domains, and the flow times
# this mode alone.
if {![info exists ::env(CID_FLOW_SCAN_EN_FREE)]} {
    # Asynchronous crossings have no hold relation.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
    # As above, ring to core.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
}
