# Bad placement: one tie cell for every tied pin

# Write a copy of a placed design in which each load of a shared tie gets a
# tie cell of its own, next to the shared one, as the flow's own tie repair
# leaves it. The floorplan check must fail it on tie sharing. Generated, not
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

# Split every shared tie
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [lsearch -exact {sg13g2_tielo sg13g2_tiehi} [$master getName]] < 0 } {
    continue
  }
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  set net [$output getNet]
  if { $net == "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  lassign [$inst getLocation] x y
  foreach load [lrange $loads 1 end] {
    set name "case_tie_$added"
    set tie [odb::dbInst_create $block $master $name]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set own [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$tie getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect $own
      }
    }
    $load disconnect
    $load connect $own
    incr added
  }
}
puts "Case: $added tie cells added, one for each tied pin"
write_def $::env(CASE_OUTPUT)
