# Detailed placement hook: setup repair on the legal placement, with ideal clocks

# Repair before legalization put new cells over macros and into slivers beside them, and legalizing then moved
# them up to 500 um off their paths.
# The repair also pads hold, which under ideal clocks only adds delay cells at SRAM inputs that the tree's
# skew decides later, so hold is left out in this session; the saved constraints are not touched.
set_false_path -hold -to [all_clocks]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
