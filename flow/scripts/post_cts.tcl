# Clock tree follow-up

# Rule the new tree nets and pad the cells again
source flow/scripts/rules.tcl

# Time the ports against the built tree
# The constraints count port delays from the mean register arrival, which
# exists only now, so they are read again before any repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack
report_clock_skew
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}
report_tns
report_tns -min
