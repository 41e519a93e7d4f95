# cid_top, scan shift mode

# Clocks
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
# Shift mode: the test clock muxes pass scan_clk to both trees, and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# 10 fF: one input pin of the neighbouring block and a short wire to it
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# Scan chain ends
set_input_delay {*}$scan_clock -max 20.0 [get_ports scan_in*]
set_input_delay {*}$scan_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_clock -max 20.0 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0.0 [get_ports scan_out*]

# Functional inputs, which reach no register while the chains shift
set idle_inputs [get_ports {smp?_valid smp?_first smp?_last smp?_i* smp?_q* smp?_h* res_ready ring_si ring_en ring_upd ring_cap}]
set_input_delay {*}$scan_clock -max 20.0 $idle_inputs
set_input_delay {*}$scan_clock -min 0.0 $idle_inputs

# Functional clocks, which the clock muxes leave unused in this mode
set_input_delay {*}$scan_clock -max 1.0 [get_ports {clk ring_clk}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {clk ring_clk}]

# Register outputs, which shift with their chains
set_output_delay {*}$scan_clock -max 20.0 [get_ports {smp?_ready res_valid res_data* res_fail ring_so}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {smp?_ready res_valid res_data* res_fail ring_so}]

# Resets
set_input_delay {*}$scan_clock 0.0 [get_ports {rst_n ring_rst_n}]
# In test mode rst_n bypasses its synchronizer and is held inactive during shift: bound it as in functional mode.
set_max_delay 7.41 -ignore_clock_latency -from [get_ports rst_n]
# Removal is met by the tester, which releases the reset long before shift.
set_false_path -hold -from [get_ports rst_n]
# As rst_n, on the ring's reset.
set_max_delay 7.41 -ignore_clock_latency -from [get_ports ring_rst_n]
# Removal is met by the tester, which releases the reset long before shift.
set_false_path -hold -from [get_ports ring_rst_n]
