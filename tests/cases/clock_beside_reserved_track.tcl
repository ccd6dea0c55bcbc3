# Bad floorplan: AHB clock pin beside a reserved Metal5 track

# Write a copy of a placed design in which the ahb_hclk pin moves one track
# down, next to a track reserved for the chip. A double-width clock wire
# there keeps 0.12 um to a chip wire on the reserved track where it needs
# 0.42, so the floorplan check must fail the Metal5 clearance. Generated,
# not committed.
if { [file extension $::env(CASE_INPUT)] == ".odb" } {
  read_db $::env(CASE_INPUT)
} else {
  foreach lef $::env(CASE_LEFS) {
    read_lef $lef
  }
  read_def $::env(CASE_INPUT)
}
set block [ord::get_db_block]
set bterm [$block findBTerm ahb_hclk]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step

# Replace the pin shape one track lower
set x0 [$box xMin]
set y0 [expr { [$box yMin] - $step }]
set x1 [$box xMax]
set y1 [expr { [$box yMax] - $step }]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
set index [expr { (($y0 + $y1) / 2 - $origin) / $step }]
puts "Case: ahb_hclk on Metal5 track $index ([expr { $index % 4 }] of each four)"
write_def $::env(CASE_OUTPUT)
