# Block outline and routing tracks

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the row site
set site_name CoreSite
if { [info exists ::env(PLACE_SITE)] } {
  set site_name $::env(PLACE_SITE)
}
set site NULL
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if { $site != "NULL" } {
    break
  }
}
if { $site == "NULL" } {
  utl::error FLW 801 "Site $site_name not found in the libraries."
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Hold the outline to the grids
# The die and core come from DIE_AREA and CORE_AREA. The die must fall on the
# routing tracks and be 1.6:1, and the core must be whole sites and rows from
# the origin, since the floorplan snaps a core that is not. A mistyped box
# then stops the flow here rather than in the checks.
set um [expr { 1.0 / $dbu }]
set die [$block getDieArea]
set core [$block getCoreArea]
set x_pitch [[$tech findLayer Metal2] getPitch]
set y_pitch [[$tech findLayer Metal1] getPitch]
foreach { name value pitch } [list "die width" [$die dx] $x_pitch "die height" [$die dy] $y_pitch \
    "core x" [$core xMin] $site_width "core width" [$core dx] $site_width \
    "core y" [$core yMin] $y_pitch "core height" [$core dy] $row_height] {
  if { $value % $pitch != 0 } {
    utl::error FLW 802 [format "The %s of %.3f um is off its %.3f um grid." $name [expr { $value * $um }] [expr { $pitch * $um }]]
  }
}
set given [lmap value $::env(CORE_AREA) { expr { round($value * $dbu) } }]
if { $given != [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] } {
  utl::error FLW 804 "The core was laid at [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr { $value * $um } }], not at CORE_AREA."
}
set aspect [expr { double([$die dx]) / [$die dy] }]
if { abs($aspect / 1.6 - 1) > 0.001 } {
  utl::error FLW 803 [format "The die is %.4f:1, not 1.6:1." $aspect]
}
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um, die %.4f:1" \
  [expr { [$core dx] * $um }] [expr { [$core dy] * $um }] \
  [expr { [$die dx] * $um }] [expr { [$die dy] * $um }] $aspect]

# Lay tracks on the cells' grid
# Every layer up to Metal5 gets the vertical layers' pitch in x and the
# horizontal layers' pitch in y, so pins and rows fall on tracks. The top
# metals keep the pitch and offset of the technology LEF.
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
set x_pitch [expr { $x_pitch * $um }]
set y_pitch [expr { $y_pitch * $um }]
foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" } {
    continue
  }
  if { [$layer getRoutingLevel] <= [[$tech findLayer Metal5] getRoutingLevel] } {
    make_tracks [$layer getName] -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
  } else {
    set pitch [expr { [$layer getPitch] * $um }]
    set offset [expr { [$layer getOffset] * $um }]
    make_tracks [$layer getName] -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
  }
}
