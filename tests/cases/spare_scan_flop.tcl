# Good placement: one spare island

# Write a copy of a placed design with a spare scan flop and its tie cell
# added, the flop's every input on the tie and its output open, placed in free
# sites near the middle of the core with one free site on each side of the
# flop. The floorplan check must pass it and count the spare. Generated, not
# committed.
if { [file extension $::env(CASE_INPUT)] == ".odb" } {
  read_db $::env(CASE_INPUT)
} else {
  foreach lef $::env(CASE_LEFS) {
    read_lef $lef
  }
  read_def $::env(CASE_INPUT)
}
set block [ord::get_db_block]
set db [ord::get_db]
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set tie_master [$db findMaster sg13g2_tielo]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set flop_sites [expr { [$flop_master getWidth] / $site_width }]
set tie_sites [expr { [$tie_master getWidth] / $site_width }]
set needed [expr { 1 + $flop_sites + 1 + $tie_sites }]

# Mark the taken sites of every row
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] $row
}
set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
    continue
  }
  set box [$inst getBBox]
  dict for {y row} $rows {
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      set x0 [lindex [$row getOrigin] 0]
      dict lappend taken $y [list [expr { ([$box xMin] - $x0) / $site_width }] \
        [expr { ([$box xMax] - $x0 + $site_width - 1) / $site_width }]]
    }
  }
}

# Take the free run nearest the core's middle
set core [$block getCoreArea]
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set best {}
dict for {y row} $rows {
  set x0 [lindex [$row getOrigin] 0]
  set free 0
  set used [lsort -integer -index 0 [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]]
  lappend used [list [$row getSiteCount] [$row getSiteCount]]
  foreach span $used {
    lassign $span start end
    if { $start - $free >= $needed } {
      set x [expr { $x0 + ($free + 1) * $site_width }]
      set distance [expr { abs($x - $middle_x) + abs($y - $middle_y) }]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $row $x]
      }
    }
    set free [expr { max($free, $end) }]
  }
}
if { $best == {} } {
  puts "Case: no free run of $needed sites"
  exit 1
}
lassign $best distance row x
set y [lindex [$row getOrigin] 1]

# Add the island
set flop [odb::dbInst_create $block $flop_master spare_case_flop]
set tie [odb::dbInst_create $block $tie_master spare_case_tie_0]
$flop setOrient [$row getOrient]
$flop setLocation $x $y
$flop setPlacementStatus PLACED
$tie setOrient [$row getOrient]
$tie setLocation [expr { $x + ($flop_sites + 1) * $site_width }] $y
$tie setPlacementStatus PLACED
set low [odb::dbNet_create $block spare_case_low]
foreach iterm [$tie getITerms] {
  if { [$iterm isOutputSignal] } {
    $iterm connect $low
  }
}
set tied 0
foreach iterm [$flop getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm connect $low
    incr tied
  }
}
set um [expr { 1.0 / [$block getDbUnitsPerMicron] }]
puts [format "Case: spare_case_flop with %d inputs on spare_case_tie_0 at (%.2f %.2f) in row %s" $tied \
  [expr { $x * $um }] [expr { $y * $um }] [$row getName]]
write_def $::env(CASE_OUTPUT)
