# SRAM placement and keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Synthesis flattens the wrappers into names such as u_map_a_bank0.u_sram.
# Change the separator here if the netlist writes another one.
set ::sram_separator "."
set ::sram_name_format "%s${::sram_separator}u_sram"
set map_master RM_IHPSG13_1P_512x32_c2_bm_bist
set hit_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Find the macros by master and name
set map_a {}
set map_b {}
set hit {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  for { set i 0 } { $i < 4 } { incr i } {
    if { $master == $map_master && $name == [format $::sram_name_format u_map_a_bank$i] } {
      dict set map_a $i $inst
    }
    if { $master == $map_master && $name == [format $::sram_name_format u_map_b_bank$i] } {
      dict set map_b $i $inst
    }
  }
  for { set i 0 } { $i < 2 } { incr i } {
    if { $master == $hit_master && $name == [format $::sram_name_format u_hit_buffer$i] } {
      dict set hit $i $inst
    }
  }
}
if { [dict size $map_a] != 4 || [dict size $map_b] != 4 || [dict size $hit] != 2 } {
  utl::error FLW 811 "Expected 4 + 4 map banks and 2 hit buffers, found\
    [dict size $map_a] + [dict size $map_b] and [dict size $hit]."
}

# Place each row of map banks with a gap centered on the core
# Banks 0 and 1 (and 2 and 3) stand 2.88 um apart, not abutted: the SRAM
# layout has Metal3 and NWell shapes on its side edges.
set bank_width [[[dict get $map_a 0] getMaster] getWidth]
set bank_height [[[dict get $map_a 0] getMaster] getHeight]
set gap [expr { 2 * $site_width * round(250.0 * $dbu / (2 * $site_width)) }]
set pair_spacing [expr { 6 * $site_width }]
set middle [expr { ([$core xMin] + [$core xMax]) / 2 }]

# Shift both rows west together where the grade's settings ask for it
# A narrow core leaves the track port too little room east of bank B3 with the
# gaps centered. The shift is a whole number of sites, so the banks stay on
# the site grid.
if { [info exists ::env(MAP_ROW_SHIFT)] } {
  set middle [expr { $middle - $site_width * round($::env(MAP_ROW_SHIFT) * $dbu / $site_width) }]
}
set bank_x [dict create \
  1 [expr { $middle - $gap / 2 - $bank_width }] \
  0 [expr { $middle - $gap / 2 - 2 * $bank_width - $pair_spacing }] \
  2 [expr { $middle + $gap / 2 }] \
  3 [expr { $middle + $gap / 2 + $bank_width + $pair_spacing }]]
set row_end [expr { [dict get $bank_x 0] - [$core xMin] }]
set row_end_min 100
if { [info exists ::env(MAP_ROW_END_MIN)] } {
  set row_end_min $::env(MAP_ROW_END_MIN)
}
if { $row_end < $row_end_min * $dbu } {
  utl::error FLW 812 "Core too narrow for the map rows: [expr { $row_end / $dbu }] um left at the row ends."
}

set um [expr { 1.0 / $dbu }]
for { set i 0 } { $i < 4 } { incr i } {
  set x [expr { [dict get $bank_x $i] * $um }]
  place_macro -macro_name [[dict get $map_a $i] getName] -orientation R0 -exact \
    -location [list $x [expr { ([$core yMax] - $bank_height) * $um }]]
  place_macro -macro_name [[dict get $map_b $i] getName] -orientation MX -exact \
    -location [list $x [expr { [$core yMin] * $um }]]
}

# Place the hit buffers on the west edge around a shared channel
# The channel is centered on the core and its edges fall on row boundaries.
# HB0 faces south (R0) and HB1 faces north (MX), both toward the channel.
set hit_height [[[dict get $hit 0] getMaster] getHeight]
set channel [expr { 200 * $dbu }]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set hb0_y [expr { [$core yMin] + $row_height * int(ceil(double($middle_y + $channel / 2 - [$core yMin]) / $row_height)) }]
set hb1_top [expr { [$core yMin] + $row_height * int(floor(double($middle_y - $channel / 2 - [$core yMin]) / $row_height)) }]
place_macro -macro_name [[dict get $hit 0] getName] -orientation R0 -exact \
  -location [list [expr { [$core xMin] * $um }] [expr { $hb0_y * $um }]]
place_macro -macro_name [[dict get $hit 1] getName] -orientation MX -exact \
  -location [list [expr { [$core xMin] * $um }] [expr { ($hb1_top - $hit_height) * $um }]]

# Report the placement
foreach inst [concat [dict values $map_a] [dict values $map_b] [dict values $hit]] {
  set box [$inst getBBox]
  puts [format "Macro %-24s %-3s (%8.2f %8.2f) (%8.2f %8.2f)" [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] * $um }] [expr { [$box yMin] * $um }] \
    [expr { [$box xMax] * $um }] [expr { [$box yMax] * $um }]]
}

# Build each keep-out from the macro's pin edge
# Every SRAM pin lies on the bottom edge of its LEF, so after R0 the pins
# face south and after MX north. The pin side gets a 40 um halo for the pin
# wiring. The other sides keep 4.8 um, so no cell abuts the SRAM's edge
# shapes, and the 2.88 um slot between paired banks stays empty.
set halo [expr { 40 * $dbu }]
set side [expr { 10 * $site_width }]
set keepouts {}
foreach inst [concat [dict values $map_a] [dict values $map_b] [dict values $hit]] {
  set box [$inst getBBox]
  set below $side
  set above $side
  if { [$inst getOrient] == "R0" } {
    set below $halo
  } elseif { [$inst getOrient] == "MX" } {
    set above $halo
  } else {
    utl::error FLW 813 "[$inst getName] has orientation [$inst getOrient]; only R0 and MX face the core."
  }
  lappend keepouts [list [expr { [$box xMin] - $side }] [expr { [$box yMin] - $below }] \
    [expr { [$box xMax] + $side }] [expr { [$box yMax] + $above }]]
}

# Cut the rows out of every keep-out
# A row that touches a keep-out loses the sites under it. Pieces shorter than
# 20 sites are dropped, since they would only collect stray cells.
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if { $ky1 <= [$box yMin] || $ky0 >= [$box yMax] } {
      continue
    }
    set next {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if { $kx1 <= $x0 || $kx0 >= $x1 } {
        lappend next $piece
        continue
      }
      set left [expr { $x0 + $site_width * (($kx0 - $x0) / $site_width) }]
      set right [expr { $x0 + $site_width * int(ceil(double($kx1 - $x0) / $site_width)) }]
      if { $left > $x0 } {
        lappend next [list $x0 $left]
      }
      if { $right < $x1 } {
        lappend next [list $right $x1]
      }
    }
    set pieces $next
  }
  if { [llength $pieces] == 1 && [lindex $pieces 0] == [list [$box xMin] [$box xMax]] } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  incr cut_rows
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set sites [expr { ($x1 - $x0) / $site_width }]
    if { $sites < 20 } {
      continue
    }
    odb::dbRow_create $block ${name}_$index $site $x0 $y $orient HORIZONTAL $sites $site_width
    incr index
  }
}
puts "Keep-outs: $cut_rows rows cut around [llength $keepouts] macros"
