# Detailed route set-up

source flow/scripts/rules.tcl

# Hand the clock nets their layers again
if { [info exists ::env(CLOCK_ROUTING_TCL)] && $::env(CLOCK_ROUTING_TCL) != "" } {
  source $::env(CLOCK_ROUTING_TCL)
}

# Cap the ends of the Metal5 reservations while the clock nets are routed
# The router clears an obstruction by the kit's spacing alone, so a clock jog
# beside a supply strap, where the reservations end, kept 0.21 um of the
# rule's 0.42. Each end is lengthened by the rule's extra spacing and half
# its extra width, as the keep-outs around the supply shapes are grown. The
# caps keep the reservation's height, since the clock wires along the tracks
# already take the middle track between two reservations.
source flow/scripts/clock_first.tcl
rename ::clock_keepouts ::clock_keepouts_of_supplies
proc ::clock_keepouts { } {
  set keepouts [::clock_keepouts_of_supplies]
  set block [ord::get_db_block]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set rule [[$block findNonDefaultRule $::clock_rule] getLayerRule $metal5]
  set margin [expr { [$rule getSpacing] - [$metal5 getSpacing] + ([$rule getWidth] - [$metal5 getWidth]) / 2 }]
  set die [$block getDieArea]
  set caps 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] != $metal5 || [$box getDY] != [$metal5 getWidth] } {
      continue
    }
    set y0 [$box yMin]
    set y1 [$box yMax]
    if { [$box xMin] > [$die xMin] } {
      lappend keepouts [odb::dbObstruction_create $block $metal5 [expr { [$box xMin] - $margin }] $y0 [$box xMin] $y1]
      incr caps
    }
    if { [$box xMax] < [$die xMax] } {
      lappend keepouts [odb::dbObstruction_create $block $metal5 [$box xMax] $y0 [expr { [$box xMax] + $margin }] $y1]
      incr caps
    }
  }
  puts "Clock first: $caps caps at the ends of the Metal5 reservations"
  return $keepouts
}

# Route the clock nets first, then hold them for the signal nets
::make_pin_stacks
::route_ruled_nets_first -output_drc $::env(REPORTS_DIR)/5_route_drc_clock.rpt -verbose 1
::hold_ruled_nets
