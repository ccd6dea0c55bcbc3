# Chains, ties, and the reset and scan enable trees

source flow/scripts/post_global_place.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Trace a net back through buffers to the port that drives it
proc ::driving_port { net } {
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Take out the buffers and inverter pairs under a net, so that its loads hang on it again
# Timing-driven placement may have buffered the net already, with inverter
# pairs among the buffers. A load behind an odd number of inverters stops the
# flow, since the tree carries one polarity.
proc ::flatten_net { net } {
  set block [ord::get_db_block]
  set nets [list [list $net 0]]
  set repeaters {}
  set inner {}
  set loads {}
  while { $nets != {} } {
    set next {}
    foreach entry $nets {
      lassign $entry current inverted
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
          set output [[$inst findITerm [expr { [string match *inv* $master] ? "Y" : "X" }]] getNet]
          lappend repeaters $inst
          lappend inner $output
          lappend next [list $output [expr { $inverted ^ [string match *inv* $master] }]]
        } elseif { $inverted } {
          utl::error FLW 912 "[$inst getName] takes [$net getName] inverted."
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $repeaters {
    odb::dbInst_destroy $inst
  }
  foreach inner_net $inner {
    odb::dbNet_destroy $inner_net
  }
  return [llength $repeaters]
}

# Split nodes into groups of at most the fanout, by halving the longer side
proc ::split_nodes { nodes count fanout } {
  if { $count <= 1 } {
    return [list $nodes]
  }
  set xs [lmap node $nodes { lindex $node 1 }]
  set ys [lmap node $nodes { lindex $node 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $nodes]
  set first_count [expr { $count / 2 }]
  set second_count [expr { $count - $first_count }]
  set size [llength $sorted]
  set split [expr { int(round(double($size) * $first_count / $count)) }]
  set split [expr { max($size - $fanout * $second_count, min($fanout * $first_count, $split)) }]
  return [concat [::split_nodes [lrange $sorted 0 [expr { $split - 1 }]] $first_count $fanout] \
    [::split_nodes [lrange $sorted $split end] $second_count $fanout]]
}

# Build a buffer tree under a net, level by level from its loads
# Each level groups the nodes below it by place, at most the fanout to a
# group, and puts a buffer at the group's centre. The net's own driver takes
# the last level. The tree's buffers and nets are then kept from the repairs,
# which would otherwise string buffers along its longer nets.
proc ::build_tree { net name masters fanout } {
  set block [ord::get_db_block]
  set nodes {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      lappend nodes [list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  set loads [llength $nodes]
  set kept {}
  set level 0
  set buffers 0
  while { [llength $nodes] > $fanout } {
    incr level
    set master [[ord::get_db] findMaster [lindex $masters [expr { min($level, [llength $masters]) - 1 }]]]
    set count [expr { ([llength $nodes] + $fanout - 1) / $fanout }]
    set next {}
    set index 0
    foreach group [::split_nodes $nodes $count $fanout] {
      set buffer [odb::dbInst_create $block $master "${name}_${level}_$index"]
      set group_net [odb::dbNet_create $block "${name}_${level}_${index}_net"]
      set sum_x 0
      set sum_y 0
      foreach node $group {
        lassign $node iterm x y
        $iterm disconnect
        $iterm connect $group_net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr { $sum_x / [llength $group] - [$master getWidth] / 2 }]
      set y [expr { $sum_y / [llength $group] - [$master getHeight] / 2 }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend kept $buffer $group_net
      set input {}
      foreach iterm [$buffer getITerms] {
        if { [$iterm isOutputSignal] } {
          $iterm connect $group_net
        } elseif { [$iterm isInputSignal] } {
          set input $iterm
        }
      }
      lappend next [list $input [expr { $x + [$master getWidth] / 2 }] [expr { $y + [$master getHeight] / 2 }]]
      incr index
      incr buffers
    }
    set nodes $next
  }
  foreach node $nodes {
    [lindex $node 0] connect $net
  }
  foreach object [concat $kept [list $net]] {
    $object setDoNotTouch 1
  }
  puts "Trees: $name, $loads loads under [$net getName], $buffers buffers in $level levels"
}

# Find a reset's test-mode multiplexer from the reset and test_mode ports
proc ::reset_root { port } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_mux2_* [[$inst getMaster] getName]] } {
      continue
    }
    if { [::driving_port [[$inst findITerm S] getNet]] == "test_mode"
         && [::driving_port [[$inst findITerm A1] getNet]] == $port } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "Found [llength $found] test-mode multiplexers behind $port, not one."
  }
  return [[[lindex $found 0] findITerm X] getNet]
}

# Build the three trees
# Leaves drive up to 8 pins, the cell library's fanout limit, and stronger
# buffers take the longer wires of the upper levels.
set masters {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Keep the scan enable port's own input buffer as the tree's root
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads {}
foreach iterm [$scan_enable getITerms] {
  if { [$iterm isInputSignal] } {
    lappend port_loads $iterm
  }
}
set port_buffer [[lindex $port_loads 0] getInst]
if { [llength $port_loads] == 1 && [string match sg13g2_buf_* [[$port_buffer getMaster] getName]] } {
  set scan_enable [[$port_buffer findITerm X] getNet]
}
foreach root [list [::reset_root core_rst_n] [::reset_root ahb_hresetn] $scan_enable] \
    name {core_reset_tree fabric_reset_tree scan_enable_tree} {
  puts "Trees: $name, [::flatten_net $root] earlier buffers taken out"
  ::build_tree $root $name $masters 8
}

# Join the new buffers to the supplies
global_connect
