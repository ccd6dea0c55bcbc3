# Clock nets routed ahead of the signal nets

# Router options of the clock-first passes
# The tool settings give them, since they are the router's own. These passes
# leave the router's antenna cure out, because the ruled nets' antennas are
# cured below with diodes and bridges that keep the clock rule.
proc ::clock_first_route_args {} {
  if { ![info exists ::env(CLOCK_FIRST_ROUTE_ARGS)] } {
    utl::error FLW 958 "CLOCK_FIRST_ROUTE_ARGS is not set; the tool settings give it."
  }
  return $::env(CLOCK_FIRST_ROUTE_ARGS)
}

# Route the ruled clock nets alone
# Every other signal net is made special for the run, so the router leaves
# it unrouted and treats its pins as fixed shapes. The ruled nets then find
# their double-spaced tracks in a layout that holds only the grid, the pins
# and their own pin stacks, with keep-outs around the supply shapes and
# Metal5 tracks only midway between the reserved ones. Antennas on them are
# cured with diodes alone, since the router's own cure moves wire to other
# layers or over TopMetal1, and nets that still step aside are routed again.
proc ::route_ruled_nets_first { args } {
  set block [ord::get_db_block]
  set others {}
  set ruled 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getNonDefaultRule] != "NULL" } {
      incr ruled
      continue
    }
    $net setSpecial
    lappend others $net
  }
  set keepouts [::clock_keepouts]
  ::metal5_middle_tracks 1
  puts "Clock first: routing $ruled ruled clock nets alone, [llength $others] other nets held back,\
    [llength $keepouts] keep-outs around supply shapes and SRAM obstructions"
  detailed_route {*}$args {*}[::clock_first_route_args]
  ::repair_ruled_steps {*}$args {*}[::clock_first_route_args]

  # Cure antennas with diodes, route the diodes in, and mend the steps that this leaves
  # The cure returns the count of diodes that it has added so far.
  set before 0
  for { set round 1 } { $round <= 3 } { incr round } {
    set result [repair_antennas -diode_only]
    set diodes [expr { [string is integer -strict $result] ? $result : [llength $result] }]
    puts "Clock first: antenna round $round, $diodes diodes on ruled nets so far"
    if { $diodes <= $before } {
      break
    }
    set before $diodes
    ::make_pin_stacks
    detailed_route {*}$args {*}[::clock_first_route_args]
    ::repair_ruled_steps {*}$args {*}[::clock_first_route_args]
  }

  # Bridge what diodes could not cure
  # A diode goes to one pin of a net, so a second gate far along a long
  # Metal4 trunk can stay over the ratio. A bridge lifts the trunk to Metal5
  # there, which the clock rule allows. A bridge over a Metal5 trunk would
  # go up to TopMetal1, which the rule forbids, so TopMetal1 is blocked
  # while bridges are made; such a pin is left to the hand-placed diodes.
  set left [check_antennas]
  if { $left > 0 } {
    set die [$block getDieArea]
    set top_block [odb::dbObstruction_create $block [[$block getTech] findLayer TopMetal1] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    repair_antennas -jumper_only
    detailed_route {*}$args {*}[::clock_first_route_args]
    ::repair_ruled_steps {*}$args {*}[::clock_first_route_args]
    odb::dbObstruction_destroy $top_block
    set left [check_antennas]
  }
  if { $left > 0 } {
    ::place_diodes [::antenna_pins]
    ::make_pin_stacks
    detailed_route {*}$args {*}[::clock_first_route_args]
    ::repair_ruled_steps {*}$args {*}[::clock_first_route_args]
    set left [check_antennas]
  }
  puts "Clock first: $left antenna violations left on ruled nets"

  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  ::metal5_middle_tracks 0
  foreach net $others {
    $net clearSpecial
  }
}

# Keep the ruled nets clear of supply shapes and SRAM obstructions
# Around every supply shape and SRAM obstruction on Metal4 and Metal5 the
# keep-out adds the rule's extra spacing and half its extra width, so a
# tapered clock piece can still be widened to the rule there.
proc ::clock_keepouts { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ndr [$block findNonDefaultRule $::clock_rule]
  set keepouts {}
  foreach name {Metal4 Metal5} {
    set layer [$tech findLayer $name]
    set rule [$ndr getLayerRule $layer]
    set extra_spacing [expr { [$rule getSpacing] - [$layer getSpacing] }]
    set extra_width [expr { ([$rule getWidth] - [$layer getWidth]) / 2 }]
    dict set margins $name [expr { $extra_spacing + $extra_width }]
  }
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set boxes [$sbox getViaBoxes]
        } else {
          set boxes [list $sbox]
        }
        foreach box $boxes {
          set layer [$box getTechLayer]
          if { $layer == "NULL" || ![dict exists $margins [$layer getName]] || [$layer getType] != "ROUTING" } {
            continue
          }
          set margin [dict get $margins [$layer getName]]
          lappend keepouts [odb::dbObstruction_create $block $layer [expr { [$box xMin] - $margin }] \
            [expr { [$box yMin] - $margin }] [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
        }
      }
    }
  }

  # Treat the SRAMs' own obstructions and supply pins alike
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set transform [$inst getTransform]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {POWER GROUND} } {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if { $layer == "NULL" || ![dict exists $margins [$layer getName]] } {
        continue
      }
      set margin [dict get $margins [$layer getName]]
      set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      lappend keepouts [odb::dbObstruction_create $block $layer [expr { [$rect xMin] - $margin }] \
        [expr { [$rect yMin] - $margin }] [expr { [$rect xMax] + $margin }] [expr { [$rect yMax] + $margin }]]
    }
  }
  return $keepouts
}

# Hold the routed clock nets while the rest are routed
# Each ruled net's wiring is detached from the net, which is made special so
# the router leaves it alone, and its shapes become routing obstructions.
# On Metal4 and Metal5 the obstruction covers the wire at the rule's width
# plus the kit's spacing, so other nets keep the rule's doubled spacing even
# where the wire is later widened. Lower layers are covered as drawn.
proc ::hold_ruled_nets { { skip {} } { widen 1 } } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ndr [$block findNonDefaultRule $::clock_rule]
  set wide_layers {Metal4 Metal5}
  set ::held_wires {}
  set ::held_obstructions {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net getNonDefaultRule] == "NULL" || $wire == "NULL" || [$net getName] in $skip } {
      continue
    }

    # Cover every shape of the wire
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set boxes [[$shape getVia] getBoxes]
        } else {
          set boxes [$via getBoxes]
        }
        lassign [$shape getViaXY] x y
        foreach box $boxes {
          ::hold_box $block [$box getTechLayer] [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
            [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }] [expr { $widen ? $wide_layers : {} }] $ndr 0
        }
      } else {
        set box [$shape getBox]
        ::hold_box $block [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [expr { $widen ? $wide_layers : {} }] $ndr 1
      }
    }
    $wire detach
    $net setSpecial
    lappend ::held_wires [list $net $wire]
  }
  puts "Clock first: [llength $::held_wires] clock nets held under [llength $::held_obstructions] obstructions"
}

# Cover one shape, widened to the rule on the clock layers
proc ::hold_box { block layer x1 y1 x2 y2 wide_layers ndr segment } {
  if { [$layer getType] == "ROUTING" && [$layer getName] in $wide_layers } {
    set spacing [$layer getSpacing]
    if { $segment } {
      set rule [$ndr getLayerRule $layer]
      set half [expr { [$rule getWidth] / 2 }]
      if { $y2 - $y1 > $x2 - $x1 } {
        set center [expr { ($x1 + $x2) / 2 }]
        set x1 [expr { min($x1, $center - $half) }]
        set x2 [expr { max($x2, $center + $half) }]
      } else {
        set center [expr { ($y1 + $y2) / 2 }]
        set y1 [expr { min($y1, $center - $half) }]
        set y2 [expr { max($y2, $center + $half) }]
      }
    }
    set x1 [expr { $x1 - $spacing }]
    set y1 [expr { $y1 - $spacing }]
    set x2 [expr { $x2 + $spacing }]
    set y2 [expr { $y2 + $spacing }]
  }
  lappend ::held_obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
}

# Give the held clock nets their wiring back
proc ::release_ruled_nets { } {
  foreach obstruction $::held_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach held $::held_wires {
    lassign $held net wire
    $net clearSpecial
    $wire attach $net
  }
  puts "Clock first: [llength $::held_wires] clock nets released, [llength $::held_obstructions] obstructions removed"
  set ::held_wires {}
  set ::held_obstructions {}
}

# Give every ruled clock pin a straight via stack up to Metal4
# The stack stands on a Metal4 track, over the pin's Metal1 shape, with its
# Metal1 pad inside the shape where one fits. Where the first via cannot sit
# on a Metal3 track, a Metal2 piece of under half a track takes the stack
# there, well inside the reach that the clock routing check gives a pin.
# Made before routing, the stack keeps the track above the pin for the pin's
# own net.
proc ::make_pin_stacks { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pitch [[$tech findLayer Metal4] getPitch]
  set row_pitch [[$tech findLayer Metal3] getPitch]
  set via1_tall [$tech findVia Via1_YY]
  set via1_wide [$tech findVia Via1_XY]
  set via2 [$tech findVia Via2_YX]
  set via3 [$tech findVia Via3_XY]
  set metal1 [$tech findLayer Metal1]
  if { ![info exists ::stacked_pins] } {
    set ::stacked_pins [dict create]
  }
  set stacks 0
  set missed {}
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] == "NULL" } {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if { [dict exists $::stacked_pins $name] } {
        continue
      }
      set point [::pin_stack_point $iterm $pitch $row_pitch $metal1 [::strap_bands]]
      if { $point == {} } {
        lappend missed $name
        continue
      }
      dict set ::stacked_pins $name 1
      lappend points $point
    }
    if { $points == {} } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
    } else {
      set encoder [odb::dbWireEncoder]
      $encoder append $wire
    }
    foreach point $points {
      lassign $point x y kind
      $encoder newPath $metal1 ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia [expr { $kind == "tall" ? $via1_tall : $via1_wide }]
      set track [expr { $row_pitch * round(double($y) / $row_pitch) }]
      if { $track != $y } {
        $encoder addPoint $x $track
      }
      $encoder addTechVia $via2
      $encoder addTechVia $via3
      incr stacks
    }
    $encoder end
  }
  puts "Pin stacks: $stacks straight stacks made, [llength $missed] pins without a place for one"
  foreach name [lrange $missed 0 19] {
    puts "Pin stacks: no place on $name"
  }
}

# Find a stack place on a pin: x on a Metal4 track, the Metal1 pad inside the pin
# A pad may stand up to 10 nm over the pin's edge where nothing else fits,
# as on the antenna diode.
proc ::pin_stack_point { iterm pitch row_pitch metal1 { bands {} } } {
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set best {}
  set best_score -1
  set overhang [expr { round(0.01 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] != $metal1 } {
        continue
      }
      set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      set x1 [$rect xMin]
      set y1 [$rect yMin]
      set x2 [$rect xMax]
      set y2 [$rect yMax]
      foreach { kind half_x half_y } {tall 105 145 wide 145 105} {
        for { set x [expr { $pitch * int(ceil(double($x1 + $half_x - $overhang) / $pitch)) }] } \
            { $x + $half_x <= $x2 + $overhang } { incr x $pitch } {
          if { $y2 - $y1 < 2 * $half_y } {
            continue
          }
          set low [expr { $y1 + $half_y }]
          set high [expr { $y2 - $half_y }]
          set track [expr { $row_pitch * int(ceil(double($low) / $row_pitch)) }]
          if { $track <= $high } {
            set y $track
            set score 2
          } else {
            set y [expr { ($low + $high) / 2 }]
            set score 1
          }
          if { ![::in_bands $x $bands] } {
            incr score 4
          }
          if { $x - $half_x < $x1 || $x + $half_x > $x2 } {
            incr score -1
          }
          if { $score > $best_score } {
            set best [list $x $y $kind]
            set best_score $score
          }
        }
      }
    }
  }
  return $best
}

# Columns beside the supply straps
# Each TopMetal1 strap has via stacks down to the rails, so a clock stack
# within the rule's width and spacing of the strap cannot run straight up.
proc ::strap_bands { } {
  if { [info exists ::strap_band_list] } {
    return $::strap_band_list
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set metal4 [$tech findLayer Metal4]
  set rule [[$block findNonDefaultRule $::clock_rule] getLayerRule $metal4]
  set margin [expr { [$rule getWidth] / 2 + [$rule getSpacing] }]
  set top [$tech findLayer TopMetal1]
  set bands {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [$sbox getTechLayer] != $top } {
          continue
        }
        lappend bands [list [expr { [$sbox xMin] - $margin }] [expr { [$sbox xMax] + $margin }]]
      }
    }
  }
  set ::strap_band_list [lsort -unique -integer -index 0 $bands]
  return $::strap_band_list
}

proc ::in_bands { x bands } {
  foreach band $bands {
    lassign $band low high
    if { $x > $low && $x < $high } {
      return 1
    }
  }
  return 0
}

# Move clock cells whose pins would stack up beside a strap
# Each ruled cell whose best stack place on some pin lies in a strap's band
# is shifted by the fewest sites that clear every pin, then the rows are
# legalized again. Returns the number of pins still in a band.
proc ::clear_strap_columns { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pitch [[$tech findLayer Metal4] getPitch]
  set row_pitch [[$tech findLayer Metal3] getPitch]
  set metal1 [$tech findLayer Metal1]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set bands [::strap_bands]
  set cells [dict create]
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] == "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || [$inst isFixed] } {
        continue
      }
      dict lappend cells [$inst getName] $iterm
    }
  }

  # Shift each blocked cell to the nearest clear place
  set moved 0
  dict for {name iterms} $cells {
    set inst [$block findInst $name]
    if { [::pins_clear $iterms $pitch $row_pitch $metal1 $bands] } {
      continue
    }
    lassign [$inst getLocation] x y
    foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
      $inst setLocation [expr { $x + $step * $site_width }] $y
      if { [::pins_clear $iterms $pitch $row_pitch $metal1 $bands] } {
        incr moved
        break
      }
      $inst setLocation $x $y
    }
  }
  detailed_placement

  # Count what is left
  set left 0
  dict for {name iterms} $cells {
    foreach iterm $iterms {
      lassign [::pin_stack_point $iterm $pitch $row_pitch $metal1 $bands] px
      if { $px == {} || [::in_bands $px $bands] } {
        incr left
      }
    }
  }
  puts "Clock columns: [dict size $cells] clock cells, $moved moved off the strap bands, $left pins still in a band"
  return $left
}

proc ::pins_clear { iterms pitch row_pitch metal1 bands } {
  foreach iterm $iterms {
    lassign [::pin_stack_point $iterm $pitch $row_pitch $metal1 $bands] x
    if { $x == {} || [::in_bands $x $bands] } {
      return 0
    }
  }
  return 1
}

# Lay Metal5 tracks only midway between the reserved tracks, or all of them
# A ruled wire on Metal5 must keep twice the kit's spacing from a chip wire
# on a reserved track, which only the middle track of the three between two
# reservations allows. With those tracks alone, every Metal5 wire and via of
# the ruled nets lands there. The full grid is laid again for the others.
proc ::metal5_middle_tracks { middle } {
  set block [ord::get_db_block]
  set metal5 [[ord::get_db_tech] findLayer Metal5]
  set grid [$block findTrackGrid $metal5]
  if { $middle } {
    set ::metal5_patterns [list [$grid getGridPatternX 0] [$grid getGridPatternY 0]]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $metal5]
  lassign $::metal5_patterns x_pattern y_pattern
  $grid addGridPatternX {*}$x_pattern
  lassign $y_pattern origin count step
  if { $middle } {
    $grid addGridPatternY [expr { $origin + 2 * $step }] [expr { ($count - 3) / 4 + 1 }] [expr { 4 * $step }]
  } else {
    $grid addGridPatternY $origin $count $step
  }
}

# Route again the ruled nets that step aside, with the nets beside them
# A ruled net whose wiring holds a Metal2 or Metal3 piece longer than a via
# pad has lost the straight stack at some pin, most often to another ruled
# net that took the Metal4 track beside it. Both nets lose their wiring and
# get their stacks again, and are routed while every other ruled net is held
# as drawn, since the router keeps the rule's spacing between ruled nets.
proc ::repair_ruled_steps { args } {
  for { set round 1 } { $round <= 3 } { incr round } {
    set victims [::ruled_nets_with_steps]
    if { $victims == {} } {
      puts "Clock first: no ruled net steps aside"
      return
    }
    set redo [lsort -unique [concat $victims [::column_blockers $victims]]]
    puts "Clock first: round $round, [llength $victims] ruled nets step aside, routing [llength $redo] nets again"
    set block [ord::get_db_block]
    foreach name $redo {
      set net [$block findNet $name]
      odb::dbWire_destroy [$net getWire]
      foreach iterm [$net getITerms] {
        dict unset ::stacked_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    ::make_pin_stacks
    ::hold_ruled_nets $redo 0
    detailed_route {*}$args
    ::release_ruled_nets
  }
  set left [::ruled_nets_with_steps]
  puts "Clock first: [llength $left] ruled nets still step aside after three rounds"
}

# Names of the ruled nets with Metal2 or Metal3 wiring away from their pins
# As in the clock routing check, a piece belongs to a pin's via stack when it
# lies within the pin's shape grown by the layer's pitch or minimum-area
# length, whichever is longer.
proc ::ruled_nets_with_steps { } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set metal1 [$tech findLayer Metal1]
  foreach name {Metal2 Metal3} {
    set layer [$tech findLayer $name]
    set reach($name) [expr { max([$layer getPitch], round(double([$layer getArea]) / [$layer getWidth])) }]
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net getNonDefaultRule] == "NULL" || $wire == "NULL" } {
      continue
    }

    # Collect the pin shapes of the net
    set zones {}
    foreach iterm [$net getITerms] {
      set transform [[$iterm getInst] getTransform]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] != $metal1 } {
            continue
          }
          set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          $transform apply $rect
          lappend zones [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }

    # Look for a lower piece outside every grown pin shape
    $iterator begin $wire
    while { [$iterator next $shape] } {
      if { [$shape isVia] } {
        continue
      }
      set name [[$shape getTechLayer] getName]
      if { $name ni {Metal2 Metal3} } {
        continue
      }
      set box [$shape getBox]
      set grow $reach($name)
      set inside 0
      foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if { [$box xMin] >= $x0 - $grow && [$box xMax] <= $x1 + $grow
             && [$box yMin] >= $y0 - $grow && [$box yMax] <= $y1 + $grow } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

# Names of the ruled nets with wiring within the rule's reach of a victim's pin stacks
proc ::column_blockers { victims } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set metal4 [$tech findLayer Metal4]
  set rule [[$block findNonDefaultRule $::clock_rule] getLayerRule $metal4]
  set reach_x [expr { [$rule getWidth] + [$rule getSpacing] }]
  set reach_y [[$tech findLayer Metal1] getPitch]
  set reach_y [expr { 4 * $reach_y }]
  set pitch [$metal4 getPitch]
  set row_pitch [[$tech findLayer Metal3] getPitch]
  set metal1 [$tech findLayer Metal1]
  set points {}
  foreach name $victims {
    foreach iterm [[$block findNet $name] getITerms] {
      set point [::pin_stack_point $iterm $pitch $row_pitch $metal1 [::strap_bands]]
      if { $point != {} } {
        lappend points [list $name {*}[lrange $point 0 1]]
      }
    }
  }
  set layers [lmap name {Metal2 Metal3 Metal4 Metal5} { $tech findLayer $name }]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set blockers {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { [$net getNonDefaultRule] == "NULL" || $wire == "NULL" || [$net getName] in $victims } {
      continue
    }
    $iterator begin $wire
    set hit 0
    while { !$hit && [$iterator next $shape] } {
      if { [$shape isVia] || [$shape getTechLayer] ni $layers } {
        continue
      }
      set box [$shape getBox]
      foreach point $points {
        lassign $point victim x y
        if { [$box xMin] < $x + $reach_x && [$box xMax] > $x - $reach_x
             && [$box yMin] < $y + $reach_y && [$box yMax] > $y - $reach_y } {
          set hit 1
          break
        }
      }
    }
    if { $hit } {
      lappend blockers [$net getName]
    }
  }
  return $blockers
}

# Pins that break an antenna rule, as net and instance/pin pairs
proc ::antenna_pins { } {
  set report [file join $::env(REPORTS_DIR) clock_antennas.log]
  check_antennas -report_file $report
  set stream [open $report]
  set pins {}
  set net ""
  set pin ""
  foreach line [split [read $stream] \n] {
    if { [regexp {^Net:\s+(\S+)} $line -> net] } {
      continue
    }
    if { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } {
      continue
    }
    if { [string match *VIOLATED* $line] && [list $net $pin] ni $pins } {
      lappend pins [list $net $pin]
    }
  }
  close $stream
  return $pins
}

# Place a diode under the Metal4 trunk of each pin that the cure left over the ratio
# A diode helps only where it joins the pin's wire below Metal5, so it goes in
# a row under the Metal4 wire that runs over the pin's stack, with its own
# stack on that wire's track. It keeps a free site on each side, for the cell
# spacing rule.
proc ::place_diodes { pins } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set metal4 [$tech findLayer Metal4]
  set pitch [$metal4 getPitch]
  set row_pitch [[$tech findLayer Metal3] getPitch]
  set metal1 [$tech findLayer Metal1]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set placed 0
  foreach entry $pins {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    if { $net == "NULL" || $inst == "NULL" || [$net getWire] == "NULL" } {
      puts "Clock first: no diode for $pin_name on $net_name, not found"
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
    lassign [::pin_stack_point $iterm $pitch $row_pitch $metal1] px py

    # Find the Metal4 wire over the pin's stack, joined piece by piece along its column
    lassign [::metal4_column $net $px $py $row_pitch] low high
    if { $high - $low < 2 * $row_pitch } {
      # Take a trunk one track beside the stack, which a Metal4 jog at the pin joins
      # The router may end the stack a track off the pin and run the trunk from there.
      # A diode under the stack alone would join the pin only through Metal5.
      set beside {}
      $iterator begin [$net getWire]
      while { [$iterator next $shape] } {
        if { [$shape isVia] || [$shape getTechLayer] != $metal4 } {
          continue
        }
        set box [$shape getBox]
        set middle [expr { ([$box xMin] + [$box xMax]) / 2 }]
        if { $middle != $px && abs($middle - $px) <= $pitch && [$box yMin] <= $py + $row_pitch
             && [$box yMax] >= $py - $row_pitch } {
          lappend beside $middle
        }
      }
      foreach middle [lsort -unique -integer $beside] {
        lassign [::metal4_column $net $middle $py $row_pitch] side_low side_high
        if { $side_high - $side_low > $high - $low } {
          lassign [list $middle $side_low $side_high] px low high
        }
      }
    }
    set trunk [list [expr { $px - 1 }] $low [expr { $px + 1 }] $high]
    if { $high - $low < 2 * $row_pitch } {
      puts "Clock first: no Metal4 wire over the stack of $pin_name"
      continue
    }

    # Take the free place nearest the pin under it
    set left [expr { $px - $pitch }]
    set near {}
    foreach other [$block getInsts] {
      set box [$other getBBox]
      if { [$box xMax] > $left - 2 * $site_width && [$box xMin] < $left + [$master getWidth] + 2 * $site_width
           && [$box yMax] > [lindex $trunk 1] && [$box yMin] < [lindex $trunk 3] } {
        lappend near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set spot {}
    set best {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if { [$box yMin] < [lindex $trunk 1] || [$box yMax] > [lindex $trunk 3] || ($left - [$box xMin]) % $site_width != 0 } {
        continue
      }
      set area [list [expr { $left - $site_width }] [$box yMin] [expr { $left + [$master getWidth] + $site_width }] [$box yMax]]
      if { [lindex $area 0] < [$box xMin] || [lindex $area 2] > [$box xMax] || ![::area_free $near $area] } {
        continue
      }
      set distance [expr { abs([$box yMin] - $py) }]
      if { $best == {} || $distance < $best } {
        set best $distance
        set spot [list $left [$box yMin] [$row getOrient]]
      }
    }
    if { $spot == {} } {
      puts "Clock first: no free place for a diode under the trunk of $pin_name"
      continue
    }
    set diode [odb::dbInst_create $block $master "clock_antenna_$placed"]
    $diode setOrient [lindex $spot 2]
    $diode setLocation [lindex $spot 0] [lindex $spot 1]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr placed
  }
  global_connect
  puts "Clock first: $placed diodes placed by hand on [llength $pins] pins"
}

# Extent in y of a net's Metal4 wire in the column at x, grown piece by piece from y
proc ::metal4_column { net x y row_pitch } {
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set column {}
  $iterator begin [$net getWire]
  while { [$iterator next $shape] } {
    if { [$shape isVia] || [$shape getTechLayer] != $metal4 } {
      continue
    }
    set box [$shape getBox]
    if { [$box xMin] < $x && [$box xMax] > $x } {
      lappend column [list [$box yMin] [$box yMax]]
    }
  }
  set low $y
  set high $y
  set grown 1
  while { $grown } {
    set grown 0
    foreach piece $column {
      lassign $piece y0 y1
      if { $y0 <= $high + $row_pitch && $y1 >= $low - $row_pitch && ($y0 < $low || $y1 > $high) } {
        set low [expr { min($low, $y0) }]
        set high [expr { max($high, $y1) }]
        set grown 1
      }
    }
  }
  return [list $low $high]
}

proc ::area_free { boxes area } {
  lassign $area x0 y0 x1 y1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0 } {
      return 0
    }
  }
  return 1
}
