# Good placement: one spare cell island

# Write a copy of a placed design with spare island 99 added as the ECO adds its islands: two NAND, two NOR, two
# inverters, two multiplexers, a buffer and a scan flop, every input on one of three tie cells of the island and every
# output open. The island is put at the core's middle, moved off the macros, and legalized with every other cell held
# in place. The flow check must pass it and name the spare pins. Generated, not committed.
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
set island 99
set spare_kinds {
  {nand2_0 sg13g2_nand2_1} {nand2_1 sg13g2_nand2_1} {nor2_0 sg13g2_nor2_1} {nor2_1 sg13g2_nor2_1}
  {inv_0 sg13g2_inv_1} {inv_1 sg13g2_inv_1} {mux2_0 sg13g2_mux2_1} {mux2_1 sg13g2_mux2_1}
  {buf_0 sg13g2_buf_1} {flop sg13g2_sdfrbpq_1}
}
set spare_ties 3

# Find the island's point
# The middle of the core is moved to the nearest edge of a macro's halo that it falls in.
set core [$block getCoreArea]
set halo [expr { 15 * [$block getDbUnitsPerMicron] }]
set x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set y [expr { ([$core yMin] + [$core yMax]) / 2 }]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr { [$box xMin] - $halo }]
  set y1 [expr { [$box yMin] - $halo }]
  set x2 [expr { [$box xMax] + $halo }]
  set y2 [expr { [$box yMax] + $halo }]
  if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
    set best {}
    foreach move [list [list [expr { $x1 - $x }] 0] [list [expr { $x2 - $x }] 0] \
      [list 0 [expr { $y1 - $y }]] [list 0 [expr { $y2 - $y }]]] {
      lassign $move dx dy
      if { $best == {} || abs($dx) + abs($dy) < abs([lindex $best 0]) + abs([lindex $best 1]) } {
        set best $move
      }
    }
    set x [expr { $x + [lindex $best 0] }]
    set y [expr { $y + [lindex $best 1] }]
  }
}

# Hold every cell of the design in place
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Add the ties and the spare cells
set ties {}
set added {}
for { set tie 0 } { $tie < $spare_ties } { incr tie } {
  set inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] "spare_${island}_tie_$tie"]
  set net [odb::dbNet_create $block "spare_${island}_tie_net_$tie"]
  [$inst findITerm L_LO] connect $net
  lappend ties $net
  lappend added $inst
}
set input 0
foreach kind $spare_kinds {
  lassign $kind suffix master
  set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${island}_$suffix"]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect [lindex $ties [expr { $input % $spare_ties }]]
      incr input
    }
  }
  lappend added $inst
}
foreach inst $added {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Put the supply pins on the design's supply nets
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { [dict exists $supplies $type] } {
      $iterm connect [dict get $supplies $type]
    }
  }
}

# Legalize the island and release the rest
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set um [expr { 1.0 / [$block getDbUnitsPerMicron] }]
puts [format "Case: island %d, %d cells with %d inputs on %d ties, at (%.2f %.2f)" $island [llength $added] $input \
  $spare_ties [expr { $x * $um }] [expr { $y * $um }]]
if { [file extension $::env(CASE_OUTPUT)] == ".odb" } {
  write_db $::env(CASE_OUTPUT)
} else {
  write_def $::env(CASE_OUTPUT)
}
