# Clock tree hook: port budgets against the built tree, then timing repair

set ::clock_tree_built 1
read_sdc $::env(CID_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
