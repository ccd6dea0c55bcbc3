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

# Pad the clock tree's buffers and gates
# Neighbours close to a clock cell's pins push its via stacks sideways onto
# Metal2 and Metal3, which the clock routing rule forbids. The padding keeps
# them away, and legalization then spreads the tree's cells.
set clock_drivers {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend clock_drivers [[$iterm getInst] getName]
    }
  }
}
set clock_drivers [lsort -unique $clock_drivers]
set_placement_padding -instances [get_cells $clock_drivers] \
  -left $::env(CLOCK_CELL_PADDING) -right $::env(CLOCK_CELL_PADDING)
puts "Clock tree: [llength $clock_drivers] buffers and gates padded by $::env(CLOCK_CELL_PADDING) sites"
detailed_placement

# Keep the clock cells' pin columns clear of the supply straps
source flow/scripts/clock_first.tcl
::clear_strap_columns
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack
report_clock_skew
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -corner $corner -format end -group_path_count 1
}
report_tns
report_tns -min
