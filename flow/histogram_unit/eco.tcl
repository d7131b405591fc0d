# Port budgets follow the built tree, so the constraints are read again once
# it exists, then timing is repaired and the cells legalised.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
repair_timing_helper -setup -hold
detailed_placement
check_placement -verbose
global_connect
