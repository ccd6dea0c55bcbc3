# Spare islands and pass-through regions

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set um [expr { 1.0 / $dbu }]
set core [$block getCoreArea]

# Spare islands
# Islands stand on a grid of eight by five points over the core, moved off the
# SRAMs and their keep-outs, so every logic cell lies within about 300 um of
# one. Each holds release 1.2's kinds in one row, inputs on three tie cells of
# its own and outputs open. The flop is neither clocked nor stitched. The
# islands are fixed before the first global placement, so the placer works
# around them.
set spare_kinds {
  {tie_0 sg13g2_tielo} {nand2_0 sg13g2_nand2_1} {nor2_0 sg13g2_nor2_1} {inv_0 sg13g2_inv_1} {mux2_0 sg13g2_mux2_1}
  {tie_1 sg13g2_tielo} {flop sg13g2_sdfrbpq_1} {buf_0 sg13g2_buf_1}
  {tie_2 sg13g2_tielo} {nand2_1 sg13g2_nand2_1} {nor2_1 sg13g2_nor2_1} {inv_1 sg13g2_inv_1} {mux2_1 sg13g2_mux2_1}
}
set columns 8
set rows 5
set spare_ties 3

# Measure an island's row: the flop keeps a free site on each side
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set island_width [expr { 2 * $site_width }]
foreach kind $spare_kinds {
  set master [$db findMaster [lindex $kind 1]]
  if { $master == "NULL" } {
    utl::error FLW 901 "Spare master [lindex $kind 1] not found."
  }
  incr island_width [$master getWidth]
}

# Collect the rows, cut around the SRAM keep-outs by the macro placement
set row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_pieces [list $row [$box xMin] [$box yMin] [$box xMax]]
}

# Place each island in the row piece nearest its grid point
set taken {}
set island 0
set spares {}
for { set row_index 0 } { $row_index < $rows } { incr row_index } {
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { [$core xMin] + int(($column + 0.5) * [$core dx] / $columns) }]
    set y [expr { [$core yMin] + int(($row_index + 0.5) * [$core dy] / $rows) }]
    set best {}
    foreach piece $row_pieces {
      lassign $piece row x0 y0 x1
      if { $x1 - $x0 < $island_width } {
        continue
      }
      set left [expr { min(max($x - $island_width / 2, $x0), $x1 - $island_width) }]
      set left [expr { $x0 + $site_width * (($left - $x0) / $site_width) }]
      set overlap 0
      foreach span [expr { [dict exists $taken $y0] ? [dict get $taken $y0] : {} }] {
        if { $left < [lindex $span 1] && [lindex $span 0] < $left + $island_width } {
          set overlap 1
        }
      }
      if { $overlap } {
        continue
      }
      set distance [expr { abs($left + $island_width / 2 - $x) + abs($y0 - $y) }]
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $row $left $y0]
      }
    }
    if { $best == {} } {
      utl::error FLW 902 "No row has room for spare island $island."
    }
    lassign $best distance row left bottom
    dict lappend taken $bottom [list $left [expr { $left + $island_width }]]

    # Create the ties first, then the cells on them, left to right
    set ties {}
    for { set tie 0 } { $tie < $spare_ties } { incr tie } {
      set net [odb::dbNet_create $block "spare_${island}_tie_net_$tie"]
      lappend ties $net
    }
    set position $left
    set input 0
    foreach kind $spare_kinds {
      lassign $kind suffix master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "spare_${island}_$suffix"]
      if { $suffix == "flop" } {
        incr position $site_width
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $position $bottom
      $inst setPlacementStatus FIRM
      incr position [$master getWidth]
      if { $suffix == "flop" } {
        incr position $site_width
      }
      if { [regexp {^tie_(\d+)$} $suffix -> tie] } {
        [$inst findITerm L_LO] connect [lindex $ties $tie]
      } else {
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm connect [lindex $ties [expr { $input % $spare_ties }]]
            incr input
          }
        }
      }
      lappend spares $inst
    }
    puts [format "Spares: island %d at (%.2f %.2f), %.0f um from its grid point" $island \
      [expr { $left * $um }] [expr { $bottom * $um }] [expr { $distance * $um }]]
    incr island
  }
}

# Keep the spares from the repairs
# The flop stays free, since the tree builder stops on a flop that cannot be
# touched.
foreach inst $spares {
  if { ![string match *_flop [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
global_connect
puts "Spares: [llength $spares] cells in $island islands"

# Pass-through regions
# Stage 1 is fenced in the south gap and stage 2 in the north gap, so the die
# crossing falls on the register-to-register stage. Each fence is centred on
# its gap, about as wide as the pins above it, and filled to about half, and
# it leaves a strip at the pin edge free for the port buffers and the clock
# root, which join no fence. The rest of each gap stays open to the result
# port's logic and to the wires that cross the gap's mouth.
set map_master RM_IHPSG13_1P_512x32_c2_bm_bist
set banks {north {} south {}}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $map_master } {
    set box [$inst getBBox]
    dict lappend banks [expr { [$inst getOrient] == "R0" ? "north" : "south" }] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set fence_width [expr { 312 * $site_width }]
set pin_strip [expr { 20 * $dbu }]
set fill 0.5
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set flop_area [expr { double([$flop_master getWidth] + 2 * $site_width) * [$flop_master getHeight] }]
set row_height [$site getHeight]
set fence_height [expr { $row_height * int(ceil(144 * $flop_area / $fill / $fence_width / $row_height)) }]
foreach stage {1 2} half {south north} {
  set row [lsort -integer -index 0 [dict get $banks $half]]
  set gap_x0 [lindex $row 1 1]
  set gap_x1 [lindex $row 2 0]
  set x0 [expr { [$core xMin] + $site_width * ((($gap_x0 + $gap_x1 - $fence_width) / 2 - [$core xMin]) / $site_width) }]
  set x1 [expr { $x0 + $fence_width }]
  if { $half == "south" } {
    set y0 [expr { [$core yMin] + $row_height * int(ceil(double($pin_strip) / $row_height)) }]
    set y1 [expr { $y0 + $fence_height }]
  } else {
    set y1 [expr { [$core yMax] - $row_height * int(ceil(double($pin_strip) / $row_height)) }]
    set y0 [expr { $y1 - $fence_height }]
  }
  set region [odb::dbRegion_create $block pass_stage$stage]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region pass_stage$stage]
  set members 0
  set prefix [string cat u_pass_through.stage $stage {\[}]
  foreach inst [$block getInsts] {
    if { [string first $prefix [$inst getName]] == 0 } {
      $group addInst $inst
      incr members
    }
  }
  if { $members != 144 } {
    utl::error FLW 903 "Pass-through stage $stage has $members flops, not 144."
  }
  puts [format "Regions: %d stage %d flops fenced in the %s gap, (%.2f %.2f) to (%.2f %.2f)" $members $stage $half \
    [expr { $x0 * $um }] [expr { $y0 * $um }] [expr { $x1 * $um }] [expr { $y1 * $um }]]
}
