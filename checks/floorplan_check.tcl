# Floorplan and scan target check

set ::failures 0
set ::passes 0
set ::unchecked 0

# Print one item and count it
proc ::report { name ok detail } {
  if { $ok } {
    incr ::passes
    puts [format "  PASS  %-28s %s" $name $detail]
  } else {
    incr ::failures
    puts [format "  FAIL  %-28s %s" $name $detail]
  }
}

proc ::not_checked { name reason } {
  incr ::unchecked
  puts [format "  ----  %-28s not checked: %s" $name $reason]
}

# Print the totals and fail on any failed item
proc ::finish { } {
  puts "Floorplan check: $::passes passed, $::failures failed, $::unchecked not checked"
  if { $::failures > 0 } {
    exit 1
  }
  exit 0
}

# Stop when the check cannot run
proc ::abort { message } {
  puts "  FAIL  $message"
  puts "Floorplan check: could not run"
  exit 2
}

# Targets from the floorplan plan
set halo_um 40.0
set gap_um {240.0 260.0}
set row_end_min_um 150.0
set utilization_target 52.0
set utilization_tolerance 4.0
set die_aspect 1.6
set die_aspect_tolerance 0.001
set pin_pitch_tracks 2
set chain_count 9
set map_master RM_IHPSG13_1P_512x32_c2_bm_bist
set hit_master RM_IHPSG13_1P_512x64_c2_bm_bist
set separator "."
set clock_ports {core_clk ahb_hclk}
set clock_rule clock_double
set tie_masters {sg13g2_tielo sg13g2_tiehi}
set tie_fanout 8
set tie_mean_min 4.0
set spare_pattern spare_*

# Read the flow settings
# openroad passes no arguments to a script, so the inputs come from the
# environment: CHECK_DESIGN (placed .odb or .def), CHECK_CONFIG (default
# flow/config.mk), and CHECK_SCAN, CHECK_FEEDS, CHECK_ABSTRACT, CHECK_FINAL and
# CHECK_SPARE_USED as the floorplan document describes.
puts "Floorplan check"
if { ![info exists ::env(FLOW_HOME)] } {
  ::abort "FLOW_HOME is not set"
}
if { ![info exists ::env(CHECK_DESIGN)] } {
  ::abort "CHECK_DESIGN is not set"
}
set design_file $::env(CHECK_DESIGN)
if { ![file readable $design_file] } {
  ::abort "cannot read $design_file"
}
set config_file flow/config.mk
if { [info exists ::env(CHECK_CONFIG)] } {
  set config_file $::env(CHECK_CONFIG)
}
if { ![file exists $config_file] } {
  ::abort "configuration $config_file not found"
}
set hooks {POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL POST_MACRO_PLACE_TCL PRE_TAPCELL_TCL POST_TAPCELL_TCL
  PRE_PDN_TCL PDN_TCL POST_PDN_TCL PRE_GLOBAL_PLACE_SKIP_IO_TCL PRE_IO_PLACEMENT_TCL PRE_GLOBAL_PLACE_TCL
  PRE_DETAIL_PLACE_TCL PRE_REPAIR_TIMING_POST_PLACE_TCL PRE_CTS_TCL POST_CTS_TCL
  PRE_GLOBAL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL}
set names [concat {TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES ADDITIONAL_LIBS RESULTS_DIR
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS MAP_ROW_SHIFT MAP_ROW_END_MIN FLOORPLAN_UTILIZATION} $hooks]
set targets {}
foreach name $names {
  lappend targets print-$name
}
if { [catch { exec make -s -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=[file normalize $config_file] {*}$targets } output] } {
  ::abort "make could not read $config_file: [lindex [split $output \n] end]"
}
set config [dict create]
foreach line [split $output \n] {
  if { [regexp {^([A-Z0-9_]+): ?(.*)$} $line -> name value] } {
    dict set config $name [string trim $value]
  }
}
foreach name $names {
  if { ![dict exists $config $name] } {
    ::abort "make printed no value for $name"
  }
}
puts "  read $config_file"

# Take a grade's own outline targets
# A grade whose settings shift the map rows or plan another utilization is
# held to those; the shift then also moves the gaps and the clock pin.
set row_shift 0
if { [dict get $config MAP_ROW_SHIFT] != "" } {
  set row_shift [dict get $config MAP_ROW_SHIFT]
}
if { [dict get $config MAP_ROW_END_MIN] != "" } {
  set row_end_min_um [dict get $config MAP_ROW_END_MIN]
}
if { [dict get $config FLOORPLAN_UTILIZATION] != "" } {
  set utilization_target [dict get $config FLOORPLAN_UTILIZATION]
}

# Load the design and its libraries
if { [file extension $design_file] == ".odb" } {
  read_db $design_file
} else {
  foreach lef [concat [dict get $config TECH_LEF] [dict get $config SC_LEF] [dict get $config ADDITIONAL_LEFS]] {
    read_lef $lef
  }
  read_def $design_file
}
foreach lib [concat [dict get $config LIB_FILES] [dict get $config ADDITIONAL_LIBS]] {
  read_liberty $lib
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set um [expr { 1.0 / $dbu }]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
puts "  read $design_file"

# Outline

puts "Outline"
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] && [$master getType] != "CORE_SPACER" && ![string match *decap* [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
::report utilization [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }] \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), target %.0f%% +/- %.0f" \
    $utilization [expr { $cell_area * $um * $um }] [expr { $macro_area * $um * $um }] $utilization_target \
    $utilization_tolerance]
set aspect [expr { double([$die dx]) / [$die dy] }]
::report die_aspect [expr { abs($aspect / $die_aspect - 1) <= $die_aspect_tolerance }] \
  [format "die %.2f x %.2f um, %.4f:1, target %.1f:1 +/- %.1f%%" [expr { [$die dx] * $um }] [expr { [$die dy] * $um }] \
    $aspect $die_aspect [expr { 100 * $die_aspect_tolerance }]]
set x_pitch [[$tech findLayer Metal2] getPitch]
set y_pitch [[$tech findLayer Metal1] getPitch]
::report die_on_tracks [expr { [$die xMin] == 0 && [$die yMin] == 0 && [$die dx] % $x_pitch == 0 && [$die dy] % $y_pitch == 0 }] \
  [format "die from the origin in %.2f x %.2f um track steps" [expr { $x_pitch * $um }] [expr { $y_pitch * $um }]]
::report core_in_die [expr { [$core xMin] >= [$die xMin] && [$core yMin] >= [$die yMin] && [$core xMax] <= [$die xMax] && [$core yMax] <= [$die yMax] }] \
  [format "core %.2f x %.2f um at (%.2f, %.2f), %.3f:1" [expr { [$core dx] * $um }] [expr { [$core dy] * $um }] \
    [expr { [$core xMin] * $um }] [expr { [$core yMin] * $um }] [expr { double([$core dx]) / [$core dy] }]]

# Macros

puts "Macros"
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set pattern [string map [list . {\.}] "^u_(map_a_bank|map_b_bank|hit_buffer)(\\d)$separator"]u_sram\$
  if { [regexp $pattern $name -> kind index] } {
    set expected [expr { $kind == "hit_buffer" ? $hit_master : $map_master }]
    ::report "master $kind$index" [expr { $master == $expected }] "$name is $master"
    dict set macros $kind$index $inst
  }
}
set expected_macros {map_a_bank0 map_a_bank1 map_a_bank2 map_a_bank3 map_b_bank0 map_b_bank1 map_b_bank2 map_b_bank3 hit_buffer0 hit_buffer1}
set found [lsort [dict keys $macros]]
::report macro_count [expr { $found == [lsort $expected_macros] }] "[llength $found] SRAMs found by master and name"
if { $found != [lsort $expected_macros] } {
  ::finish
}

# Find each macro's pin edge from its signal pins
proc ::pin_edge { inst } {
  set box [$inst getBBox]
  set sides [dict create south 0 north 0 west 0 east 0]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    set gaps [dict create south [expr { [$pin yMin] - [$box yMin] }] north [expr { [$box yMax] - [$pin yMax] }] \
      west [expr { [$pin xMin] - [$box xMin] }] east [expr { [$box xMax] - [$pin xMax] }]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    dict incr sides $nearest
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

set expected_orient [dict create map_a R0 map_b MX hit_buffer0 R0 hit_buffer1 MX]
set expected_edge [dict create map_a south map_b north hit_buffer0 south hit_buffer1 north]
dict for {key inst} $macros {
  set kind [expr { [string match map_a* $key] ? "map_a" : [string match map_b* $key] ? "map_b" : $key }]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set edge [::pin_edge $inst]
  set ok [expr { $orient == [dict get $expected_orient $kind] && $edge == [dict get $expected_edge $kind] }]
  ::report "orientation $key" $ok "$orient, pins face $edge, expected [dict get $expected_orient $kind] facing [dict get $expected_edge $kind]"
  set on_grid [expr { ([$box xMin] - [$core xMin]) % $site_width == 0 && [$box yMin] % 5 == 0 \
    && [$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  ::report "placed $key" $on_grid [format "(%.2f %.2f) %s, site grid in x, inside the core" \
    [expr { [$box xMin] * $um }] [expr { [$box yMin] * $um }] [$inst getPlacementStatus]]
}

# Check that no two macros overlap and that rows sit flush
set boxes {}
dict for {key inst} $macros {
  lappend boxes [list $key [$inst getBBox]]
}
set overlaps 0
for { set i 0 } { $i < [llength $boxes] } { incr i } {
  for { set j [expr { $i + 1 }] } { $j < [llength $boxes] } { incr j } {
    set a [lindex $boxes $i 1]
    set b [lindex $boxes $j 1]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      incr overlaps
    }
  }
}
::report macro_overlap [expr { $overlaps == 0 }] "$overlaps overlapping pairs"
set flush 1
foreach i {0 1 2 3} {
  set flush [expr { $flush && [[[dict get $macros map_a_bank$i] getBBox] yMax] == [$core yMax] \
    && [[[dict get $macros map_b_bank$i] getBBox] yMin] == [$core yMin] }]
}
foreach i {0 1} {
  set flush [expr { $flush && [[[dict get $macros hit_buffer$i] getBBox] xMin] == [$core xMin] }]
}
::report macro_edges $flush "map rows flush with the north and south core edges, hit buffers with the west edge"

# Gaps and the clock pin

puts "Gaps"
set core_middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
set middle [expr { $core_middle - round($row_shift * $dbu) }]
set shift_text [expr { $row_shift == 0 ? "the core's middle" : [format "%.2f um west of the core's middle" $row_shift] }]
set gaps [dict create]
foreach row {map_a map_b} {
  set left [[[dict get $macros ${row}_bank1] getBBox] xMax]
  set right [[[dict get $macros ${row}_bank2] getBBox] xMin]
  set width [expr { ($right - $left) * $um }]
  set offset [expr { ($left + $right) / 2 - $middle }]
  dict set gaps $row [list $left $right]
  ::report "gap $row" [expr { $width >= [lindex $gap_um 0] && $width <= [lindex $gap_um 1] && abs($offset) <= $site_width
      && $left < $core_middle && $right > $core_middle }] \
    [format "%.2f um wide, center %.2f um from %s, the core's middle inside it" $width [expr { $offset * $um }] $shift_text]
  set west [expr { ([[[dict get $macros ${row}_bank0] getBBox] xMin] - [$core xMin]) * $um }]
  set east [expr { ([$core xMax] - [[[dict get $macros ${row}_bank3] getBBox] xMax]) * $um }]
  ::report "row ends $row" [expr { min($west, $east) >= $row_end_min_um
      && abs($east - $west - 2 * $row_shift) <= $site_width * $um }] \
    [format "%.2f um west, %.2f um east, %s and at least %.0f um" $west $east \
      [expr { $row_shift == 0 ? "equal" : [format "%.2f um apart" [expr { 2 * $row_shift }]] }] $row_end_min_um]
}
set clock_pin [$block findBTerm core_clk]
if { $clock_pin == "NULL" } {
  ::report clock_pin 0 "no port core_clk"
} else {
  set box [$clock_pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set inside {}
  dict for {key inst} $macros {
    set macro [$inst getBBox]
    if { $x >= [$macro xMin] && $x <= [$macro xMax] && [$macro yMin] == [$core yMin] } {
      lappend inside $key
    }
  }
  set ok [expr { $inside == {} && [$box yMin] == [$die yMin] && abs($x - $middle) <= 4 * $site_width }]
  ::report clock_pin $ok [format "core_clk at x %.2f um on the south edge, %.2f um from %s%s" \
    [expr { $x * $um }] [expr { ($x - $middle) * $um }] $shift_text [expr { $inside == {} ? ", in the gap" : ", inside $inside" }]]
}

# Keep-outs

# Look for cells and rows in the macros and their pin-side halos
puts "Keep-outs"
set halo [expr { round($halo_um * $dbu) }]
set keepouts {}
dict for {key inst} $macros {
  set box [$inst getBBox]
  if { [::pin_edge $inst] == "south" } {
    lappend keepouts [list $key [$box xMin] [expr { [$box yMin] - $halo }] [$box xMax] [$box yMin]]
  } else {
    lappend keepouts [list $key [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $halo }]]
  }
}
set intruders 0
set rows_inside 0
foreach inst [$block getInsts] {
  if { [$inst isBlock] || [$inst getPlacementStatus] == "NONE" } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout [concat $keepouts $boxes] {
    if { [llength $keepout] == 2 } {
      set k [lindex $keepout 1]
      set rect [list [$k xMin] [$k yMin] [$k xMax] [$k yMax]]
    } else {
      set rect [lrange $keepout 1 4]
    }
    lassign $rect x0 y0 x1 y1
    if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
      incr intruders
      break
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign [lrange $keepout 1 4] x0 y0 x1 y1
    if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
      incr rows_inside
    }
  }
}
::report halos [expr { $intruders == 0 && $rows_inside == 0 }] \
  "$intruders cells on a macro or in its ${halo_um} um pin-side halo, $rows_inside rows in a halo"

# Pins

puts "Pins"
set map_a_right [lindex [lsort -integer [lmap key {map_b_bank0 map_b_bank1 map_b_bank2 map_b_bank3} {
  [[dict get $macros $key] getBBox] xMax }]] end]
set channel [list [[[dict get $macros hit_buffer1] getBBox] yMax] [[[dict get $macros hit_buffer0] getBBox] yMin]]

# Return the edge, layer and center of a placed port
proc ::pin_place { bterm } {
  set bpins [$bterm getBPins]
  if { $bpins == {} } {
    return {}
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  set x [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
  set y [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
  if { [$shape yMin] == [$die yMin] } {
    set edge south
  } elseif { [$shape yMax] == [$die yMax] } {
    set edge north
  } elseif { [$shape xMin] == [$die xMin] } {
    set edge west
  } elseif { [$shape xMax] == [$die xMax] } {
    set edge east
  } else {
    set edge inside
  }
  return [list $edge [[$shape getTechLayer] getName] $x $y [expr { [$shape getDX] < [$shape getDY] ? [$shape getDX] : [$shape getDY] }]]
}

set interfaces {
  {pass_out  {pass_out*}                         north Metal4 gap_a}
  {result    {result_*}                          north Metal4 gap_a}
  {pass_in   {pass_in*}                          south Metal4 gap_b}
  {clock     {core_clk core_rst_n}               south Metal4 gap_b}
  {track     {track_*}                           south Metal4 east_of_b3}
  {hit       {hit_*}                             west  Metal3 channel}
  {ahb_clock {ahb_hclk}                          east  Metal5 any}
  {ahb       {ahb_*}                             east  Metal3 any}
  {test      {scan_* test_mode}                  east  Metal3 any}
}
set claimed {}
set places [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    dict set places [$bterm getName] [::pin_place $bterm]
  }
}
foreach interface $interfaces {
  lassign $interface label patterns edge layer region
  set members {}
  dict for {name place} $places {
    foreach pattern $patterns {
      if { [string match $pattern $name] && $name ni $claimed } {
        lappend members $name
        lappend claimed $name
        break
      }
    }
  }
  set wrong {}
  foreach name $members {
    lassign [dict get $places $name] pin_edge pin_layer x y
    set ok [expr { $pin_edge == $edge && $pin_layer == $layer }]
    switch $region {
      gap_a { set ok [expr { $ok && $x > [lindex [dict get $gaps map_a] 0] && $x < [lindex [dict get $gaps map_a] 1] }] }
      gap_b { set ok [expr { $ok && $x > [lindex [dict get $gaps map_b] 0] && $x < [lindex [dict get $gaps map_b] 1] }] }
      east_of_b3 { set ok [expr { $ok && $x > $map_a_right }] }
      channel { set ok [expr { $ok && $y > [lindex $channel 0] && $y < [lindex $channel 1] }] }
    }
    if { !$ok } {
      lappend wrong $name
    }
  }
  ::report "pins $label" [expr { $members != {} && $wrong == {} }] \
    "[llength $members] ports on the $edge edge, $layer, $region[expr { $wrong == {} ? "" : ", wrong: [lrange $wrong 0 4]" }]"
}
set unclaimed {}
dict for {name place} $places {
  if { $name ni $claimed || $place == {} } {
    lappend unclaimed $name
  }
}
::report pins_all [expr { $unclaimed == {} }] "[dict size $places] signal ports[expr { $unclaimed == {} ? " placed by interface" : ", left over: [lrange $unclaimed 0 4]" }]"

# Check that pass-through bit i enters and leaves at the same x
set straight 0
set bent {}
dict for {name place} $places {
  if { [regexp {^pass_in\[(\d+)\]$} $name -> bit] && [dict exists $places "pass_out\[$bit\]"] } {
    if { [lindex $place 2] == [lindex [dict get $places "pass_out\[$bit\]"] 2] } {
      incr straight
    } else {
      lappend bent $bit
    }
  }
}
::report pass_through_aligned [expr { $straight > 0 && $bent == {} }] "$straight bits straight north[expr { $bent == {} ? "" : ", bent: [lrange $bent 0 4]" }]"

# Check the pin pitch on every edge and layer
set by_edge [dict create]
dict for {name place} $places {
  if { $place == {} } {
    continue
  }
  lassign $place pin_edge pin_layer x y
  set along [expr { $pin_edge in {north south} ? $x : $y }]
  dict lappend by_edge "$pin_edge $pin_layer" $along
}
set tight {}
dict for {key positions} $by_edge {
  lassign $key pin_edge pin_layer
  set grid [$block findTrackGrid [$tech findLayer $pin_layer]]
  set step [expr { $pin_edge in {north south} ? [lindex [$grid getGridPatternX 0] 2] : [lindex [$grid getGridPatternY 0] 2] }]
  set positions [lsort -integer $positions]
  for { set i 1 } { $i < [llength $positions] } { incr i } {
    if { [lindex $positions $i] - [lindex $positions [expr { $i - 1 }]] < $pin_pitch_tracks * $step } {
      lappend tight $key
      break
    }
  }
}
::report pin_pitch [expr { $tight == {} }] "at least $pin_pitch_tracks tracks between pins on each edge[expr { $tight == {} ? "" : ", closer on: $tight" }]"

# Gather the Metal5 shapes, counting any wire above TopMetal1 on the way
set top [$tech findLayer TopMetal1]
set metal5 [$tech findLayer Metal5]
proc ::add_shape { list_name net x0 y0 x1 y1 } {
  upvar 1 $list_name shapes
  lappend shapes [list $net $x0 $y0 $x1 $y1]
}
set shapes {}
set wires_above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via == "NULL" } {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] vx vy
        foreach layer_box [$via getBoxes] {
          if { [$layer_box getTechLayer] == $metal5 } {
            ::add_shape shapes $net [expr { $vx + [$layer_box xMin] }] [expr { $vy + [$layer_box yMin] }] \
              [expr { $vx + [$layer_box xMax] }] [expr { $vy + [$layer_box yMax] }]
          }
        }
      } elseif { [$box getTechLayer] == $metal5 } {
        ::add_shape shapes $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          set via [$shape getVia]
          if { $via == "NULL" } {
            set via [$shape getTechVia]
          }
          set vx [expr { ([$shape xMin] + [$shape xMax]) / 2 }]
          set vy [expr { ([$shape yMin] + [$shape yMax]) / 2 }]
          foreach layer_box [$via getBoxes] {
            if { [$layer_box getTechLayer] == $metal5 } {
              set bbox [$via getBBox]
              set cx [expr { $vx - ([$bbox xMin] + [$bbox xMax]) / 2 }]
              set cy [expr { $vy - ([$bbox yMin] + [$bbox yMax]) / 2 }]
              ::add_shape shapes $net [expr { $cx + [$layer_box xMin] }] [expr { $cy + [$layer_box yMin] }] \
                [expr { $cx + [$layer_box xMax] }] [expr { $cy + [$layer_box yMax] }]
            }
          }
        } elseif { [$shape getTechLayer] == $metal5 } {
          ::add_shape shapes $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        } elseif { [[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel] } {
          incr wires_above
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box getTechLayer] == $metal5 } {
        ::add_shape shapes [$bterm getNet] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}


# Routing layers

puts "Layers"
set max_layer [$tech findLayer [dict get $config MAX_ROUTING_LAYER]]
::report max_routing_layer [expr { $max_layer != "NULL" && [$max_layer getRoutingLevel] <= [$top getRoutingLevel] }] \
  "MAX_ROUTING_LAYER = [dict get $config MAX_ROUTING_LAYER], TopMetal2 left to the chip"
set above $wires_above
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel] } {
        incr above
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getRoutingLevel] > [$top getRoutingLevel] } {
    incr above
  }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel] } {
        incr above
      }
      if { [$bterm getSigType] in {POWER GROUND} } {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
::report top_metal2 [expr { $above == 0 }] "$above shapes above TopMetal1"
set supply_layers [lsort -unique $supply_layers]
::report supply_pins [expr { $supply_layers == {TopMetal1} }] "supply pins on {$supply_layers}"

# Rule set-up

puts "Rules"

# Return whether a hook file sources a script, directly or through others
proc ::hook_sources { file script config depth } {
  if { $depth > 3 || ![file readable $file] } {
    return 0
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach line [split $text \n] {
    if { ![regexp {^\s*(?:log_cmd\s+)?source\s+(.+?)\s*$} $line -> path] } {
      continue
    }
    regsub -all {\[file dirname \[info script\]\]} $path [file dirname $file] path
    while { [regexp {\$(?:::)?env\(([A-Z0-9_]+)\)} $path -> name] } {
      set value [expr { [dict exists $config $name] ? [dict get $config $name] : [expr { [info exists ::env($name)] ? $::env($name) : "" }] }]
      regsub {\$(?:::)?env\([A-Z0-9_]+\)} $path $value path
    }
    set path [string trim $path "\"{}"]
    if { [file tail $path] == $script } {
      return 1
    }
    if { [::hook_sources $path $script $config [expr { $depth + 1 }]] } {
      return 1
    }
  }
  return 0
}

# Return whether a hook variable reaches a script
proc ::hooked { config hook script } {
  set value [dict get $config $hook]
  if { $value == "" } {
    return 0
  }
  if { [file tail $value] == $script } {
    return 1
  }
  return [::hook_sources $value $script $config 0]
}

foreach {script needed} {
  floorplan.tcl {POST_FLOORPLAN_TCL}
  macro_place.tcl {MACRO_PLACEMENT_TCL}
  pdn.tcl {PDN_TCL}
  rules.tcl {POST_PDN_TCL PRE_GLOBAL_PLACE_TCL PRE_DETAIL_PLACE_TCL PRE_CTS_TCL POST_CTS_TCL PRE_GLOBAL_ROUTE_TCL}
} {
  set missing {}
  foreach hook $needed {
    if { ![::hooked $config $hook $script] } {
      lappend missing $hook
    }
  }
  ::report "hooks $script" [expr { $missing == {} }] \
    "sourced in [join $needed {, }][expr { $missing == {} ? "" : "; missing in: $missing" }]"
}
set pin_hooks {}
foreach hook {POST_MACRO_PLACE_TCL PRE_TAPCELL_TCL POST_TAPCELL_TCL PRE_PDN_TCL POST_PDN_TCL} {
  if { [dict exists $config $hook] && [::hooked $config $hook pin_place.tcl] } {
    lappend pin_hooks $hook
  }
}
::report "hooks pin_place.tcl" [expr { $pin_hooks != {} }] "sourced after macro placement in {$pin_hooks}"
set fill_only 1
foreach cell [dict get $config FILL_CELLS] {
  if { ![string match *fill* $cell] } {
    set fill_only 0
  }
}
::report fill_cells $fill_only "FILL_CELLS = [dict get $config FILL_CELLS], plain fill only in the padding"

# Rule 1, clock routing

# Return whether an instance pin is a register's clock pin
proc ::register_clock { iterm } {
  set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
  if { $cell == "NULL" } {
    return 0
  }
  set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
  return [expr { $port != "NULL" && [get_property $port is_register_clock] }]
}
set rule [$block findNonDefaultRule $clock_rule]
if { $rule == "NULL" } {
  ::report clock_rule 0 "no non-default rule $clock_rule"
} else {
  set wrong {}
  foreach name {Metal4 Metal5} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if { $layer_rule == "NULL" || [$layer_rule getWidth] != 2 * [$layer getWidth] || [$layer_rule getSpacing] != 2 * [$layer getSpacing] } {
      lappend wrong $name
    }
  }
  ::report clock_rule [expr { $wrong == {} }] "$clock_rule at twice the kit's width and spacing on Metal4 and Metal5[expr { $wrong == {} ? "" : ", wrong on $wrong" }]"
}
set clock_range [list [$block getMinLayerForClock] [$block getMaxLayerForClock]]
if { [file extension $design_file] != ".odb" } {
  ::not_checked clock_layers "a DEF does not carry the clock layer range, give the .odb"
} else {
  ::report clock_layers [expr { $clock_range == [list [[$tech findLayer Metal4] getRoutingLevel] [$metal5 getRoutingLevel]] }] \
    "clock tree layer range $clock_range (Metal4 to Metal5)"
}
set tree 0
set without {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if { [::register_clock $iterm] } {
      set leaf 1
      break
    }
  }
  if { !$leaf } {
    incr tree
    if { $rule == "NULL" || [$net getNonDefaultRule] != $rule } {
      lappend without [$net getName]
    }
  }
}
if { $tree == 0 } {
  ::not_checked clock_tree_nets "no clock tree in this database yet"
} else {
  ::report clock_tree_nets [expr { $without == {} }] "$tree nets from the pins to the last buffer level[expr { $without == {} ? " carry $clock_rule" : ", without it: [lrange $without 0 4]" }]"
}
set narrow {}
foreach name $clock_ports {
  set bterm [$block findBTerm $name]
  if { $bterm != "NULL" && [dict get $places $name] != {} } {
    lassign [dict get $places $name] pin_edge pin_layer x y width
    if { $width < 2 * [[$tech findLayer $pin_layer] getWidth] } {
      lappend narrow $name
    }
  }
}
::report clock_pin_width [expr { $narrow == {} }] "clock pins at double width[expr { $narrow == {} ? "" : ", narrow: $narrow" }]"

# Rule 2, cell spacing
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { ![$master isCore] } {
      continue
    }
    set cell [sta::find_liberty_cell [$master getName]]
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { ($cell != "NULL" && [$cell test_cell] != "NULL") || $signals >= 5 } {
      lappend padded [$master getName]
    }
  }
}
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$inst getPlacementStatus] == "NONE" } {
    continue
  }
  set box [$inst getBBox]
  set kind [expr { [$master getType] == "CORE_SPACER" && ![string match *decap* [$master getName]] ? "fill" : "cell" }]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$master getName] $kind]
}
set checked 0
set crowded {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $cells $i] x0 x1 name
    if { $name ni $padded } {
      continue
    }
    incr checked
    for { set j [expr { $i - 1 }] } { $j >= 0 } { incr j -1 } {
      lassign [lindex $cells $j] left_x0 left_x1 left_name left_type
      if { $left_type != "fill" } {
        break
      }
    }
    for { set k [expr { $i + 1 }] } { $k < $count } { incr k } {
      lassign [lindex $cells $k] right_x0 right_x1 right_name right_type
      if { $right_type != "fill" } {
        break
      }
    }
    if { ($j >= 0 && $x0 - $left_x1 < $site_width) || ($k < $count && $right_x0 - $x1 < $site_width) } {
      lappend crowded "$name at ([expr { $x0 * $um }] [expr { $y * $um }])"
    }
  }
}
::report cell_spacing [expr { $checked > 0 && $crowded == {} }] \
  "[llength $padded] masters padded, $checked instances, [llength $crowded] without a free site each side[expr { $crowded == {} ? "" : ": [lrange $crowded 0 2]" }]"

# Rule 3, Metal5 tracks
lassign [[$block findTrackGrid $metal5] getGridPatternY 0] origin count step
set min_width [$metal5 getWidth]
set min_spacing [$metal5 getSpacing]
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [$box getTechLayer] == $top && [$box getDY] > [$box getDX] } {
        lappend straps [list [expr { [$box xMin] - $min_spacing }] [expr { [$box xMax] + $min_spacing }]]
      }
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]
set reservations [dict create]
set misshapen 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] != $metal5 } {
    continue
  }
  set center [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set index [expr { ($center - $origin) / $step }]
  if { ($center - $origin) % $step != 0 || $index % 4 != 0 || [$box getDY] != $min_width } {
    incr misshapen
    continue
  }
  dict lappend reservations $index [list [$box xMin] [$box xMax]]
}
set expected_tracks 0
set incomplete {}
set under_strap 0
for { set i 0 } { $i < $count } { incr i 4 } {
  set y [expr { $origin + $i * $step }]
  if { $y - $min_width / 2 < [$die yMin] || $y + $min_width / 2 > [$die yMax] } {
    continue
  }
  incr expected_tracks
  if { ![dict exists $reservations $i] } {
    lappend incomplete $i
    continue
  }
  set covered 0
  foreach segment [dict get $reservations $i] {
    lassign $segment x0 x1
    set covered [expr { $covered + $x1 - $x0 }]
    foreach strap $straps {
      if { $x0 < [lindex $strap 1] && [lindex $strap 0] < $x1 } {
        incr under_strap
      }
    }
  }
  set open 0
  foreach strap $straps {
    set open [expr { $open + [lindex $strap 1] - [lindex $strap 0] }]
  }
  if { $covered + $open < [$die dx] } {
    lappend incomplete $i
  }
}
# The flow's last report deletes routing obstructions, so a final layout has none
if { [info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL) == 1 && [dict size $reservations] == 0 && $misshapen == 0 } {
  ::not_checked metal5_reservation "final layout, whose routing obstructions the flow removes; metal5_clearance and abstract_tracks hold the reserved tracks"
} else {
  ::report metal5_reservation [expr { $expected_tracks > 0 && $incomplete == {} && $misshapen == 0 && $under_strap == 0 }] \
    "[dict size $reservations] of $expected_tracks tracks reserved (every fourth), $misshapen misshapen, $under_strap under a strap, [llength $incomplete] incomplete"
}

# Measure each shape's clearance to the chip wires on reserved tracks
# A chip wire is taken at the kit's default width. Block shapes need the
# kit's spacing for their width and run length; clock shapes need twice the
# minimum spacing.
set clock_nets {}
foreach name $clock_ports {
  set bterm [$block findBTerm $name]
  if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
    lappend clock_nets [$bterm getNet]
  }
}
set violations {}
set worst_block {}
set worst_clock {}
set reach [expr { 4 * $step }]
foreach entry $shapes {
  lassign $entry net x0 y0 x1 y1
  set clock [expr { [$net getSigType] == "CLOCK" || $net in $clock_nets || ($rule != "NULL" && [$net getNonDefaultRule] == $rule) }]
  set width [expr { min($x1 - $x0, $y1 - $y0) }]
  set first [expr { int(ceil(double($y0 - $reach - $origin) / ($step * 4))) * 4 }]
  for { set i [expr { max($first, 0) }] } { $origin + $i * $step <= $y1 + $reach } { incr i 4 } {
    if { ![dict exists $reservations $i] } {
      continue
    }
    set ty [expr { $origin + $i * $step }]
    set r0 [expr { $ty - $min_width / 2 }]
    set r1 [expr { $ty + $min_width / 2 }]
    foreach segment [dict get $reservations $i] {
      lassign $segment s0 s1
      if { $s1 < $x0 - $reach || $s0 > $x1 + $reach } {
        continue
      }
      set dx [expr { max(0, max($s0 - $x1, $x0 - $s1)) }]
      set dy [expr { max(0, max($r0 - $y1, $y0 - $r1)) }]
      set run [expr { max(0, min($x1, $s1) - max($x0, $s0)) }]
      set required [$metal5 getSpacing [expr { max($width, $min_width) }] $run]
      if { $clock } {
        set required [expr { max($required, 2 * $min_spacing) }]
      }
      set distance [expr { $dx == 0 ? $dy : $dy == 0 ? $dx : sqrt($dx * $dx + $dy * $dy) }]
      set slack [expr { $distance - $required }]
      if { $clock } {
        if { $worst_clock == {} || $slack < [lindex $worst_clock 0] } {
          set worst_clock [list $slack $distance [$net getName]]
        }
      } elseif { $worst_block == {} || $slack < [lindex $worst_block 0] } {
        set worst_block [list $slack $distance [$net getName]]
      }
      if { $slack < 0 } {
        lappend violations [format "%s at (%.2f %.2f) %.3f um from track %d, needs %.3f" \
          [$net getName] [expr { $x0 * $um }] [expr { $y0 * $um }] [expr { $distance * $um }] $i [expr { $required * $um }]]
      }
    }
  }
}
# Describe the closest shape of a kind
proc ::clearance_text { worst } {
  if { $worst == {} } {
    return "none near"
  }
  return [format "closest %.3f um (%s)" [expr { [lindex $worst 1] / 1000.0 }] [lindex $worst 2]]
}
::report metal5_clearance [expr { $violations == {} }] \
  "[llength $shapes] Metal5 shapes, block [::clearance_text $worst_block], clock [::clearance_text $worst_clock][expr { $violations == {} ? "" : "; [llength $violations] too close: [lindex $violations 0]" }]"

# Hold the abstract's Metal5 obstructions to the same clearance
if { ![info exists ::env(CHECK_ABSTRACT)] || $::env(CHECK_ABSTRACT) == "none" } {
  ::not_checked abstract_tracks "no LEF abstract given (CHECK_ABSTRACT)"
} elseif { ![file readable $::env(CHECK_ABSTRACT)] } {
  ::report abstract_tracks 0 "cannot read $::env(CHECK_ABSTRACT)"
} else {
  set stream [open $::env(CHECK_ABSTRACT)]
  set text [read $stream]
  close $stream
  set in_obs 0
  set layer ""
  set rule_width 0
  set blocked 0
  set obs_rects 0
  foreach line [split $text \n] {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    } elseif { $in_obs && [regexp {^\s*LAYER\s+(\S+)(.*);} $line -> layer rest] } {
      set rule_width 0
      regexp {DESIGNRULEWIDTH\s+([0-9.]+)} $rest -> rule_width
    } elseif { $in_obs && $layer == "Metal5" && [regexp {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> ax0 ay0 ax1 ay1] } {
      incr obs_rects
      set ox0 [expr { round($ax0 * $dbu) }]
      set oy0 [expr { round($ay0 * $dbu) }]
      set ox1 [expr { round($ax1 * $dbu) }]
      set oy1 [expr { round($ay1 * $dbu) }]
      set width [expr { $rule_width > 0 ? round($rule_width * $dbu) : min($ox1 - $ox0, $oy1 - $oy0) }]
      set first [expr { max(0, int(ceil(double($oy0 - $reach - $origin) / ($step * 4))) * 4) }]
      for { set i $first } { $origin + $i * $step <= $oy1 + $reach } { incr i 4 } {
        if { ![dict exists $reservations $i] } {
          continue
        }
        set ty [expr { $origin + $i * $step }]
        set dy [expr { max(0, max($ty - $min_width / 2 - $oy1, $oy0 - $ty - $min_width / 2)) }]
        foreach segment [dict get $reservations $i] {
          lassign $segment s0 s1
          if { $s1 <= $ox0 || $s0 >= $ox1 } {
            continue
          }
          set run [expr { min($ox1, $s1) - max($ox0, $s0) }]
          if { $dy < [$metal5 getSpacing [expr { max($width, $min_width) }] $run] } {
            incr blocked
          }
        }
      }
    }
  }
  ::report abstract_tracks [expr { $obs_rects > 0 && $blocked == 0 }] \
    "$obs_rects Metal5 obstructions in [file tail $::env(CHECK_ABSTRACT)], $blocked reserved segments blocked"
}

# Feed points

puts "Power"
set feed_file [file join [dict get $config RESULTS_DIR] feed_points.toml]
if { [info exists ::env(CHECK_FEEDS)] } {
  set feed_file $::env(CHECK_FEEDS)
}
if { $feed_file == "none" } {
  ::not_checked feed_points "no feed point list (CHECK_FEEDS=none)"
} elseif { ![file readable $feed_file] } {
  ::report feed_points 0 "cannot read $feed_file"
} else {
  set stream [open $feed_file]
  set net ""
  set points 0
  set off {}
  while { [gets $stream line] >= 0 } {
    regexp {^sources\.(\S+)\s*=} $line -> net
    if { [regexp {\["(\S+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y] } {
      incr points
      set px [expr { round($x * $dbu) }]
      set py [expr { round($y * $dbu) }]
      set hit 0
      set bterm [$block findBTerm $net]
      if { $bterm != "NULL" } {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if { [[$box getTechLayer] getName] == $layer && [$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax] } {
              set hit 1
            }
          }
        }
      }
      if { !$hit } {
        lappend off "$net ($x $y)"
      }
    }
  }
  close $stream
  ::report feed_points [expr { $points > 0 && $off == {} }] \
    "$points points in [file tail $feed_file], [llength $off] off their net's TopMetal1 pins[expr { $off == {} ? "" : ": [lrange $off 0 2]" }]"
}

# Tie cells
# Ties are shared by loads that lie together, up to the fanout limit. Grouping
# by place leaves some groups short, so the mean must reach half the limit.

puts "Ties"
set ties 0
set tie_loads 0
set over {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $tie_masters [[$inst getMaster] getName]] < 0 } {
    continue
  }
  incr ties
  set loads 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  incr tie_loads $loads
  if { $loads > $tie_fanout } {
    lappend over "[$inst getName] ($loads)"
  }
}
if { $ties == 0 } {
  ::not_checked tie_sharing "no tie cell in the design"
} else {
  set mean [expr { double($tie_loads) / $ties }]
  ::report tie_sharing [expr { $over == {} && $mean >= $tie_mean_min }] \
    "$ties ties for $tie_loads pins, [format %.1f $mean] each (at least $tie_mean_min), [llength $over] over $tie_fanout[expr { $over == {} ? "" : ": [lrange $over 0 2]" }]"
}

# Scan chains

puts "Scan"
set scan_mode required
if { [info exists ::env(CHECK_SCAN)] } {
  set scan_mode $::env(CHECK_SCAN)
}

# Read the spares in use, whose flops count as logic flops
set spares_used [dict create]
if { [info exists ::env(CHECK_SPARE_USED)] && $::env(CHECK_SPARE_USED) != "" } {
  set used_file $::env(CHECK_SPARE_USED)
  if { [catch { open $used_file } stream] } {
    ::abort "cannot read the list of spares in use $used_file"
  }
  set number 0
  foreach line [split [read $stream] \n] {
    incr number
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { ![regexp {^spare_[0-9]+_\w+$} $line] } {
      ::abort "$used_file:$number: '$line' is not a spare (spare_<island>_<kind>)"
    }
    if { [$block findInst $line] == "NULL" } {
      ::abort "$used_file:$number: $line is not in the design"
    }
    dict set spares_used $line 1
  }
  close $stream
  puts "  read $used_file: [dict size $spares_used] spares in use"
}

# Return the scan role of an instance pin: in, enable, out or none
proc ::scan_role { iterm } {
  set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
  if { $cell == "NULL" || [$cell test_cell] == "NULL" } {
    return none
  }
  set port [[$cell test_cell] find_liberty_port [[$iterm getMTerm] getName]]
  if { $port == "NULL" } {
    return none
  }
  set role [sta::LibertyPort_scan_signal_type $port]
  return [dict get {input in enable enable output out output_inverted out_inverted none none} $role]
}

# Find the scan flops and scan ports reached from a net through buffers
proc ::scan_loads { net } {
  set found {}
  set queue [list $net]
  set seen {}
  while { $queue != {} } {
    set queue [lassign $queue current]
    if { $current in $seen } {
      continue
    }
    lappend seen $current
    foreach bterm [$current getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if { [::scan_role $iterm] == "in" } {
        lappend found [list flop $inst]
      } elseif { $cell != "NULL" && ([$cell is_buffer] || [$cell is_inverter]) } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Trace a clock pin back through buffers and clock gates to its port
proc ::clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "undriven"
    }
    set inst [$driver getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      set port [expr { $cell == "NULL" ? "NULL" : [$cell find_liberty_port [[$iterm getMTerm] getName]] }]
      if { ($cell != "NULL" && ([$cell is_buffer] || [$cell is_inverter])) || ($port != "NULL" && [get_property $port is_clock]) } {
        set next [$iterm getNet]
        break
      }
    }
    if { $next == "NULL" } {
      return "cell [$inst getName]"
    }
    set net $next
  }
  return "too deep"
}

set scan_flops {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [::scan_role $iterm] == "in" } {
      lappend scan_flops $inst
      break
    }
  }
}
set stitched 0
foreach bterm [$block getBTerms] {
  if { [string match scan_in* [$bterm getName]] && [$bterm getNet] != "NULL" } {
    foreach load [::scan_loads [$bterm getNet]] {
      if { [lindex $load 0] == "flop" } {
        set stitched 1
      }
    }
  }
}
if { $scan_mode == "none" } {
  ::not_checked scan_chains "CHECK_SCAN=none, [llength $scan_flops] scan flops"
} elseif { !$stitched } {
  ::report scan_chains 0 "no scan_in port reaches a scan flop ([llength $scan_flops] scan flops); set CHECK_SCAN=none before stitching"
} else {
  set chained {}
  set problems {}
  set domains [dict create]
  for { set k 0 } { $k < $chain_count } { incr k } {
    set port [$block findBTerm "scan_in\[$k\]"]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      lappend problems "scan_in\[$k\] missing"
      continue
    }
    set net [$port getNet]
    set length 0
    set roots {}
    while { 1 } {
      set loads [::scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set ports [lsearch -all -inline -index 0 $loads port]
      set ends [lsearch -all -inline -glob -index 1 $ports scan_out*]
      if { [llength $flops] == 0 && [llength $ends] == 1 } {
        if { [lindex $ends 0 1] != "scan_out\[$k\]" } {
          lappend problems "chain $k ends at [lindex $ends 0 1]"
        }
        break
      }
      if { [llength $flops] != 1 || [llength $ends] != 0 } {
        lappend problems "chain $k forks or ends after $length flops"
        break
      }
      set flop [lindex $flops 0 1]
      if { $flop in $chained } {
        lappend problems "chain $k loops at [$flop getName]"
        break
      }
      lappend chained $flop
      incr length
      set next "NULL"
      set inverted "NULL"
      foreach iterm [$flop getITerms] {
        set role [::scan_role $iterm]
        if { $role == "out" && [$iterm getNet] != "NULL" } {
          set next [$iterm getNet]
        }
        if { $role == "out_inverted" && [$iterm getNet] != "NULL" } {
          set inverted [$iterm getNet]
        }
        if { [::register_clock $iterm] && [$iterm getNet] != "NULL" } {
          lappend roots [::clock_root [$iterm getNet]]
        }
      }
      if { $next == "NULL" } {
        set next $inverted
      }
      if { $next == "NULL" } {
        lappend problems "chain $k stops at [$flop getName]"
        break
      }
      set net $next
    }
    set roots [lsort -unique $roots]
    dict set domains $k [list $length $roots]
    if { [llength $roots] > 1 } {
      lappend problems "chain $k crosses clocks {$roots}"
    }
  }

  # Skip the spare flops, which are kept unclocked and out of every chain for later metal-only changes. A stitched
  # spare would change the chain lengths and a clocked one would load the clock tree, so either is a problem.
  set in_chain [dict create]
  foreach flop $chained {
    dict set in_chain [$flop getName] 1
  }
  set loose {}
  set spares 0
  set used_flops 0
  foreach flop $scan_flops {
    set name [$flop getName]
    if { [dict exists $spares_used $name] } {
      incr used_flops
    }
    if { ![string match $spare_pattern $name] || [dict exists $spares_used $name] } {
      if { ![dict exists $in_chain $name] } {
        lappend loose $name
      }
      continue
    }
    incr spares
    if { [dict exists $in_chain $name] } {
      lappend problems "spare $name in a chain"
    }
    foreach iterm [$flop getITerms] {
      if { [::register_clock $iterm] && [$iterm getNet] != "NULL" && [::clock_root [$iterm getNet]] in $clock_ports } {
        lappend problems "spare $name clocked"
      }
    }
  }
  puts "  $spares spare flops ($spare_pattern) skipped: kept for later metal-only changes, neither clocked nor stitched, since a stitched spare would change the chain lengths and a clocked one would load the clock tree"
  if { [info exists used_file] } {
    puts "  $used_flops spare flops in use counted as logic flops"
  }
  set summary {}
  dict for {k entry} $domains {
    lappend summary "$k:[lindex $entry 0]/[join [lindex $entry 1] +]"
  }
  ::report scan_chains [expr { $problems == {} && $loose == {} }] \
    "[dict size $domains] chains (flops/clock: [join $summary {, }]), [llength $loose] scan flops outside a chain[expr { $loose == {} ? "" : " ([lrange $loose 0 2])" }], $spares spare flops skipped[expr { $problems == {} ? "" : "; [lrange $problems 0 3]" }]"
}

::finish
