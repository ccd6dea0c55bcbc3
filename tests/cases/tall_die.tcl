# Bad outline: die taller than 1.6:1

# Write a copy of a placed design whose die is 42 um taller (100 Metal1
# tracks), still on the track grid and still around the core, so only its
# aspect ratio is wrong. The floorplan check must fail it on die_aspect.
# Generated, not committed.
if { [file extension $::env(CASE_INPUT)] == ".odb" } {
  read_db $::env(CASE_INPUT)
} else {
  foreach lef $::env(CASE_LEFS) {
    read_lef $lef
  }
  read_def $::env(CASE_INPUT)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set um [expr { 1.0 / [$block getDbUnitsPerMicron] }]

# Raise the die's upper edge by 100 tracks
set die [$block getDieArea]
set step [expr { 100 * [[$tech findLayer Metal1] getPitch] }]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr { [$die yMax] + $step }]]
set die [$block getDieArea]
puts [format "Case: die %.2f x %.2f um, %.4f:1" [expr { [$die dx] * $um }] [expr { [$die dy] * $um }] \
  [expr { double([$die dx]) / [$die dy] }]]
write_def $::env(CASE_OUTPUT)
