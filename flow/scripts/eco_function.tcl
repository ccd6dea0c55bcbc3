# Functional ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/parasitics.tcl

# Load the routed design of the base grade
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the supply connections again
# The database was read back from DEF after the base's last step, which drops them, and new and fill cells need them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Time the extracted wires before the change
read_corner_parasitics $::env(OBJECTS_DIR) $::env(CORNERS)
puts "ECO: before the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Note every cell's master, place and nets
set before [dict create]
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# Netlist patch from the target netlist
source $::env(ECO_PATCH)
remove_fillers
global_route -start_incremental

proc ::eco_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 931 "ECO: net $name is not in the layout."
  }
  return $net
}

proc ::eco_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 932 "ECO: instance $name is not in the layout."
  }
  return $inst
}

proc ::eco_create { name master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 933 "ECO: no master $master_name."
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc ::eco_loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      incr count
    }
  }
  return $count
}

proc ::eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ::eco_driver_point { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [::eco_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  return {}
}

proc ::eco_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Create the new nets, gates and registers
set new_insts {}
foreach item [concat $eco_gates $eco_flops] {
  lassign $item name master
  lappend new_insts [::eco_create $name $master]
}
set new_nets [dict create]
foreach item [concat $eco_connections $eco_rewired] {
  set kind [lindex $item end-1]
  if { $kind == "new" } {
    set name [lindex [lindex $item end] 0]
    if { ![dict exists $new_nets $name] } {
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
  }
}
puts "ECO: [llength $eco_gates] gates, [llength $eco_flops] registers and [dict size $new_nets] nets created"

# Place each new register beside the nearest register of its own array
foreach item $eco_flops {
  lassign $item name master
  set inst [::eco_inst $name]
  if { ![regexp {^(.*)\\\[([0-9]+)\\\](\$.*)$} $name -> stem bit tail] } {
    utl::error FLW 934 "ECO: register $name has no bit index."
  }
  set sibling "NULL"
  for { set index [expr { $bit - 1 }] } { $index >= 0 && $sibling == "NULL" } { incr index -1 } {
    set sibling [$block findInst "$stem\\\[$index\\\]$tail"]
  }
  if { $sibling == "NULL" } {
    utl::error FLW 935 "ECO: register $name has no placed register of its array."
  }
  $inst setLocation {*}[$sibling getLocation]
  $inst setPlacementStatus PLACED
}

# Place each gate at the middle of what it connects to
# A few rounds let the gates of a cone settle between its registers and the layout nets that it reads.
set points [dict create]
foreach item $eco_flops {
  dict set points [lindex $item 0] [::eco_center [::eco_inst [lindex $item 0]]]
}
foreach item $eco_rewired {
  dict set points [lindex $item 0] [::eco_center [::eco_inst [lindex $item 0]]]
}
set start_x 0
set start_y 0
dict for {name point} $points {
  set start_x [expr { $start_x + [lindex $point 0] }]
  set start_y [expr { $start_y + [lindex $point 1] }]
}
set start [list [expr { $start_x / [dict size $points] }] [expr { $start_y / [dict size $points] }]]
foreach item $eco_gates {
  dict set points [lindex $item 0] $start
}
set pins_of [dict create]
foreach item [concat $eco_connections $eco_rewired] {
  set kind [lindex $item end-1]
  set nets [lindex $item end]
  if { $kind == "new" } {
    dict lappend pins_of "new:[lindex $nets 0]" [lindex $item 0]
  }
}
for { set round 0 } { $round < 8 } { incr round } {
  foreach item $eco_gates {
    set name [lindex $item 0]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach connection $eco_connections {
      if { [lindex $connection 0] != $name } {
        continue
      }
      lassign $connection inst pin kind nets
      if { $kind == "new" } {
        foreach other [dict get $pins_of "new:[lindex $nets 0]"] {
          if { $other != $name && [dict exists $points $other] } {
            set point [dict get $points $other]
            set sum_x [expr { $sum_x + [lindex $point 0] }]
            set sum_y [expr { $sum_y + [lindex $point 1] }]
            incr count
          }
        }
      } else {
        set best {}
        foreach candidate $nets {
          set point [::eco_driver_point [::eco_net $candidate]]
          if { $point != {} && ($best == {} || [::eco_distance $point [dict get $points $name]] < [::eco_distance $best [dict get $points $name]]) } {
            set best $point
          }
        }
        if { $best != {} } {
          set sum_x [expr { $sum_x + [lindex $best 0] }]
          set sum_y [expr { $sum_y + [lindex $best 1] }]
          incr count
        }
      }
    }
    if { $count > 0 } {
      dict set points $name [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach item $eco_gates {
  set inst [::eco_inst [lindex $item 0]]
  $inst setLocation {*}[dict get $points [lindex $item 0]]
  $inst setPlacementStatus PLACED
}

# Clock leaves for the new registers
# The order queue is clocked by ungated branches of core_clk whose leaves are full, so the new registers get leaf
# buffers of their own, hung on the branch nets above the queue's leaves that have room. A leaf behind a clock gate
# would write a register only when its gate opens.
set max_fanout 8
set queue_leaves {}
set parents {}
foreach inst [$block getInsts] {
  if { ![string match "u_engine_control.order*" [$inst getName]] || [lsearch -exact $new_insts $inst] >= 0 } {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if { [lsearch -exact $queue_leaves $clock] < 0 } {
    lappend queue_leaves $clock
    foreach iterm [$clock getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        if { ![string match "sg13g2_buf_*" [[$driver getMaster] getName]] } {
          utl::error FLW 936 "ECO: the order queue's leaf [$clock getName] is driven by [[$driver getMaster] getName], not a buffer."
        }
        set parent [[$driver findITerm A] getNet]
        if { [lsearch -exact $parents $parent] < 0 } {
          lappend parents $parent
        }
      }
    }
  }
}
set flops_left {}
foreach item $eco_flops {
  lappend flops_left [::eco_inst [lindex $item 0]]
}
set flops_left [lsort -command {apply {{a b} {
  set pa [::eco_center $a]
  set pb [::eco_center $b]
  expr { [lindex $pa 1] != [lindex $pb 1] ? [lindex $pa 1] - [lindex $pb 1] : [lindex $pa 0] - [lindex $pb 0] }
}}} $flops_left]
set leaf_buffers {}
set ruled_touched {}
set leaf_index 0
while { $flops_left != {} } {
  set group [lrange $flops_left 0 [expr { $max_fanout - 1 }]]
  set flops_left [lrange $flops_left $max_fanout end]
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [::eco_center $inst] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set middle [list [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]]
  set best "NULL"
  foreach parent $parents {
    if { [::eco_loads $parent] >= $max_fanout } {
      continue
    }
    if { $best == "NULL" || [::eco_distance [::eco_driver_point $parent] $middle] < [::eco_distance [::eco_driver_point $best] $middle] } {
      set best $parent
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 937 "ECO: no branch above the order queue's leaves has room for another leaf buffer."
  }
  set buffer [::eco_create "clkbuf_eco_${leaf_index}_core_clk" sg13g2_buf_4]
  set leaf [odb::dbNet_create $block "clknet_eco_${leaf_index}_core_clk"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $leaf
  foreach inst $group {
    [$inst findITerm CLK] connect $leaf
  }
  $buffer setLocation {*}$middle
  $buffer setPlacementStatus PLACED
  lappend leaf_buffers $buffer
  lappend new_insts $buffer
  if { [lsearch -exact $ruled_touched $best] < 0 } {
    lappend ruled_touched $best
  }
  puts "ECO: leaf buffer [$buffer getName] on [$best getName] clocks [llength $group] new registers"
  incr leaf_index
}

# Spare cell islands
# Islands stand on a grid of seven by seven points over the core, moved off the SRAMs, so every point of the
# core's logic lies within about 200 um of one. Each holds two NAND, two NOR, two inverters, two multiplexers, a
# buffer and a scan flop, with inputs on three tie cells of its own and outputs open. The flop is neither clocked
# nor stitched.
set spare_kinds {
  {nand2_0 sg13g2_nand2_1} {nand2_1 sg13g2_nand2_1} {nor2_0 sg13g2_nor2_1} {nor2_1 sg13g2_nor2_1}
  {inv_0 sg13g2_inv_1} {inv_1 sg13g2_inv_1} {mux2_0 sg13g2_mux2_1} {mux2_1 sg13g2_mux2_1}
  {buf_0 sg13g2_buf_1} {flop sg13g2_sdfrbpq_1}
}
set spare_ties 3
set grid 7
set core [$block getCoreArea]
set halo [expr { 15 * $dbu }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
}
set spares {}
set island 0
for { set row 0 } { $row < $grid } { incr row } {
  for { set column 0 } { $column < $grid } { incr column } {
    set x [expr { [$core xMin] + int(($column + 0.5) * [$core dx] / $grid) }]
    set y [expr { [$core yMin] + int(($row + 0.5) * [$core dy] / $grid) }]
    foreach box $macros {
      lassign $box x1 y1 x2 y2
      if { $x > $x1 && $x < $x2 && $y > $y1 && $y < $y2 } {
        set moves [list [list [expr { $x1 - $x }] 0] [list [expr { $x2 - $x }] 0] [list 0 [expr { $y1 - $y }]] [list 0 [expr { $y2 - $y }]]]
        set best {}
        foreach move $moves {
          lassign $move dx dy
          set nx [expr { $x + $dx }]
          set ny [expr { $y + $dy }]
          if { $nx <= [$core xMin] || $nx >= [$core xMax] || $ny <= [$core yMin] || $ny >= [$core yMax] } {
            continue
          }
          if { $best == {} || abs($dx) + abs($dy) < abs([lindex $best 0]) + abs([lindex $best 1]) } {
            set best $move
          }
        }
        set x [expr { $x + [lindex $best 0] }]
        set y [expr { $y + [lindex $best 1] }]
      }
    }
    set ties {}
    for { set tie 0 } { $tie < $spare_ties } { incr tie } {
      set inst [::eco_create "spare_${island}_tie_$tie" sg13g2_tielo]
      set net [odb::dbNet_create $block "spare_${island}_tie_net_$tie"]
      [$inst findITerm L_LO] connect $net
      lappend ties $net
      lappend spares $inst
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set input 0
    foreach kind $spare_kinds {
      lassign $kind suffix master
      set inst [::eco_create "spare_${island}_$suffix" $master]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect [lindex $ties [expr { $input % $spare_ties }]]
          incr input
        }
      }
      lappend spares $inst
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr island
  }
}
puts "ECO: [llength $spares] spare cells in $island islands"

# Legalize the new cells, with every other cell held in place
source flow/scripts/rules.tcl
set_placement_padding -instances [get_cells [lmap inst $leaf_buffers { $inst getName }]] \
  -left $::env(CLOCK_CELL_PADDING) -right $::env(CLOCK_CELL_PADDING)
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Read the layout nets that the patch shares, each from the nearest equal net with room under the fanout limit
set over 0
proc ::eco_pick { nets point } {
  set best "NULL"
  set fallback "NULL"
  foreach name $nets {
    set net [::eco_net $name]
    set driver [::eco_driver_point $net]
    if { $driver == {} } {
      continue
    }
    if { $fallback == "NULL" || [::eco_distance $driver $point] < [::eco_distance [::eco_driver_point $fallback] $point] } {
      set fallback $net
    }
    if { [::eco_loads $net] >= $::max_fanout } {
      continue
    }
    if { $best == "NULL" || [::eco_distance $driver $point] < [::eco_distance [::eco_driver_point $best] $point] } {
      set best $net
    }
  }
  if { $best == "NULL" } {
    incr ::over
    return $fallback
  }
  return $best
}
set ::max_fanout $max_fanout
set ::over 0
foreach item $eco_connections {
  lassign $item name pin kind nets
  set inst [::eco_inst $name]
  if { $kind == "new" } {
    set net [dict get $new_nets [lindex $nets 0]]
  } else {
    set net [::eco_pick $nets [::eco_center $inst]]
  }
  [$inst findITerm $pin] connect $net
}

# Give the changed registers their new data inputs, and sweep what no longer has a load
set removed_insts 0
set swept {}
foreach item $eco_rewired {
  lassign $item name pin old kind nets
  set inst [::eco_inst $name]
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if { $kind == "new" } {
    set net [dict get $new_nets [lindex $nets 0]]
  } else {
    set net [::eco_pick $nets [::eco_center $inst]]
  }
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch 0
  lappend swept $old_net
}
while { $swept != {} } {
  set net [lindex $swept 0]
  set swept [lrange $swept 1 end]
  if { [::eco_loads $net] > 0 } {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    if { [[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$inst getMaster] getName]] } {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    puts "ECO: removing [$inst getName] ([[$inst getMaster] getName]), which drives nothing now"
    odb::dbInst_destroy $inst
    incr removed_insts
    foreach input $inputs {
      $input setDoNotTouch 0
      lappend swept $input
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
puts "ECO: $removed_insts cells removed, $::over connections over the fanout limit"

# Stitch each new register into the chain of the nearest register of the queue
# The new register goes in ahead of its neighbour: the neighbour's scan input net now feeds the new register, whose
# output becomes the neighbour's scan input.
set chain_flops {}
foreach leaf $queue_leaves {
  foreach iterm [$leaf getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] != "NULL" } {
      lappend chain_flops [$iterm getInst]
    }
  }
}
foreach item $eco_flops {
  set inst [::eco_inst [lindex $item 0]]
  set point [::eco_center $inst]
  set next "NULL"
  foreach flop $chain_flops {
    if { $next == "NULL" || [::eco_distance [::eco_center $flop] $point] < [::eco_distance [::eco_center $next] $point] } {
      set next $flop
    }
  }
  set scan_input [$next findITerm SCD]
  set feed [$scan_input getNet]
  set output [[$inst findITerm Q] getNet]
  if { $output == "NULL" } {
    set output [odb::dbNet_create $block "eco_scan_[llength $chain_flops]_[$inst getId]"]
    [$inst findITerm Q] connect $output
  }
  $scan_input disconnect
  $scan_input connect $output
  [$inst findITerm SCD] connect $feed
  set enable "NULL"
  foreach flop $chain_flops {
    set net [[$flop findITerm SCE] getNet]
    if { [::eco_loads $net] >= $max_fanout } {
      continue
    }
    if { $enable == "NULL" || [::eco_distance [::eco_driver_point $net] $point] < [::eco_distance [::eco_driver_point $enable] $point] } {
      set enable $net
    }
  }
  if { $enable == "NULL" } {
    utl::error FLW 938 "ECO: no scan enable net of the queue's registers has room for [$inst getName]."
  }
  [$inst findITerm SCE] connect $enable
  puts "ECO: [$inst getName] stitched ahead of [$next getName]"
}

# Find the nets whose pins changed or moved
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location nets
    set now {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        lappend now [$net getName]
      }
    }
    if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] && $now == $nets } {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name record} $before {
  if { [$block findInst $name] != "NULL" } {
    continue
  }
  foreach net_name [lindex $record 2] {
    set net [$block findNet $net_name]
    if { $net != "NULL" } {
      dict set touched $net_name $net
    }
  }
}
puts "ECO: $added cells added, $removed_insts removed, [dict size $touched] nets to route again"

# Route the touched nets again
# The branch nets that gained a leaf buffer carry the clock rule, so they are routed first and alone, with every
# routed clock net held. The signal nets follow with all clock nets held.
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
if { [info exists ::env(CLOCK_ROUTING_TCL)] && $::env(CLOCK_ROUTING_TCL) != "" } {
  source $::env(CLOCK_ROUTING_TCL)
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
source flow/scripts/clock_first.tcl
set ::stacked_pins [dict create]
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" || [dict exists $touched [$net getName]] } {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set ::stacked_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
}
::hold_ruled_nets
::make_pin_stacks
::route_ruled_nets_first -output_drc $::env(REPORTS_DIR)/6_0_eco_clock_drc.rpt -verbose 1
::release_ruled_nets
::hold_ruled_nets
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
::release_ruled_nets

# Cure antennas on the rerouted nets
for { set round 1 } { $round <= 3 } { incr round } {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$round.log]
  puts "ECO: antenna round $round, $violations nets over the ratio"
  if { $violations == 0 } {
    break
  }
  repair_antennas
  ::hold_ruled_nets
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
  ::release_ruled_nets
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill the rows again and connect the new cells
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Time the result on freshly extracted wires
read_corner_parasitics $::env(OBJECTS_DIR) $::env(CORNERS)
puts "ECO: after the change"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_def $::env(RESULTS_DIR)/6_0_eco.def
