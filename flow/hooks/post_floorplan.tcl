# Floorplan hook: scan flops, then keep-out, macros, pins and guide regions from the plan

# The swap makes each flop anew, which would drop it from any region made before.
set hook_dir [file dirname [file normalize [info script]]]
source $hook_dir/scan_swap.tcl
source $hook_dir/floorplan_lib.tcl
source $::env(CID_PLAN_DIR)/place.tcl
