# Floorplan hook: keep-out, macros and pins from the plan, then scan flops

set hook_dir [file dirname [file normalize [info script]]]
source $hook_dir/floorplan_lib.tcl
source $::env(CID_PLAN_DIR)/place.tcl
source $hook_dir/scan_swap.tcl
