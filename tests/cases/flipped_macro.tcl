# Bad floorplan: map bank A2 flipped

# Write a copy of a placed design in which bank A2 is mirrored (MX) in its
# place, so its pins face the north die edge instead of the core. The
# floorplan check must fail it on orientation. Generated, not committed.
if { [file extension $::env(CASE_INPUT)] == ".odb" } {
  read_db $::env(CASE_INPUT)
} else {
  foreach lef $::env(CASE_LEFS) {
    read_lef $lef
  }
  read_def $::env(CASE_INPUT)
}
set block [ord::get_db_block]

# Find the bank by master and name
set bank NULL
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "RM_IHPSG13_1P_512x32_c2_bm_bist" && [string match u_map_a_bank2?u_sram [$inst getName]] } {
    set bank $inst
  }
}
if { $bank == "NULL" } {
  utl::error FLW 851 "Bank A2 not found."
}

# Mirror it and keep its box
set box [$bank getBBox]
set x [$box xMin]
set y [$box yMin]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setLocation $x $y
$bank setPlacementStatus FIRM
puts "Case: [$bank getName] now [$bank getOrient] at ($x $y)"
write_def $::env(CASE_OUTPUT)
