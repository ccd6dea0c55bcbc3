# Tie cell sharing

# The floorplan gives every constant input its own tie cell. Once global
# placement has put the cells near their loads, loads lying together share
# one tie, up to the library's fanout limit. SRAM pins are grouped along
# their macro's pin edge, other loads within one grid square. The shared ties
# and their nets are kept from later repairs, which would give every load its
# own tie again.
set tie_fanout 8
set tie_square 20.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set square [expr { round($tie_square * $dbu) }]

# Gather the loads of each tie master by group
foreach master_name {sg13g2_tielo sg13g2_tiehi} {
  set ties {}
  set groups [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }

    # Keep the spare islands' own ties
    if { [regexp {^spare_\d+_tie_\d+$} [$inst getName]] } {
      continue
    }
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    set net [$output getNet]
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    lappend ties $inst
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set box [$iterm getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      if { [[$load getMaster] isBlock] } {
        set key [list block [$load getName]]
        set order [expr { $x + $y }]
      } else {
        set key [list square [expr { $x / $square }] [expr { $y / $square }]]
        set order $x
      }
      dict lappend groups $key [list $order $x $y $iterm $inst]
    }
  }

  # Give each run of loads in a group one tie, the one nearest their middle
  set kept {}
  set moved 0
  dict for {key loads} $groups {
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
      set run [lrange $loads $first [expr { $first + $tie_fanout - 1 }]]
      set sum_x 0
      set sum_y 0
      foreach load $run {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set middle_x [expr { $sum_x / [llength $run] }]
      set middle_y [expr { $sum_y / [llength $run] }]
      set best ""
      set best_distance 0
      foreach load $run {
        set tie [lindex $load 4]
        if { [lsearch -exact $kept $tie] >= 0 } {
          continue
        }
        lassign [$tie getLocation] tie_x tie_y
        set distance [expr { abs($tie_x - $middle_x) + abs($tie_y - $middle_y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $tie
          set best_distance $distance
        }
      }
      if { $best eq "" } {
        set best [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "tie_share_[llength $kept]_$master_name"]
        $best setLocation $middle_x $middle_y
        $best setPlacementStatus PLACED
        set shared [odb::dbNet_create $block "tie_share_[llength $kept]_${master_name}_net"]
        foreach iterm [$best getITerms] {
          if { [$iterm isOutputSignal] } {
            $iterm connect $shared
          }
        }
      }
      lappend kept $best
      set net [[lindex [$best getITerms] 0] getNet]
      foreach iterm [$best getITerms] {
        if { [$iterm isOutputSignal] } {
          set net [$iterm getNet]
        }
      }
      foreach load $run {
        set iterm [lindex $load 3]
        if { [$iterm getNet] ne $net } {
          $iterm disconnect
          $iterm connect $net
          incr moved
        }
      }
    }
  }

  # Keep the shared ties as they are
  foreach inst $kept {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }

  # Remove the ties left without loads
  set removed 0
  foreach inst $ties {
    if { [lsearch -exact $kept $inst] >= 0 } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set net [$iterm getNet]
        $iterm disconnect
        if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "Tie sharing: $master_name, [llength $ties] cells, $moved loads moved, $removed removed, [llength $kept] kept"
}
