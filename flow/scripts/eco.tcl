# Routed-design ECO

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/parasitics.tcl

# Load the routed design at both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the extracted wires
read_corner_parasitics $::env(OBJECTS_DIR) $::env(CORNERS)
puts "ECO: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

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

# Repair slew, load, setup and hold on the extracted wires
# Hold is padded past zero, since the flow's estimate and the extraction
# differ by a few tens of picoseconds at the fast corner.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Place new and resized cells, and leave the others where they are
source flow/scripts/rules.tcl
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
       && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Find the nets whose pins changed or moved
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master == [[$inst getMaster] getName] && $location == [$inst getLocation] } {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name record} $before {
  if { [$block findInst $name] != "NULL" || [lindex $record 2] == {} } {
    continue
  }
  incr removed
  foreach net_name [lindex $record 2] {
    set net [$block findNet $net_name]
    if { $net != "NULL" } {
      dict set touched $net_name $net
    }
  }
}
puts "ECO: $changed cells added, resized or moved, $removed removed, [dict size $touched] nets to route again"

# Route the touched nets again
dict for {name net} $touched {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
if { [info exists ::env(CLOCK_ROUTING_TCL)] && $::env(CLOCK_ROUTING_TCL) != "" } {
  source $::env(CLOCK_ROUTING_TCL)
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# Hold the untouched clock nets, so the router cannot move them
if { [dict size $touched] > 0 } {
  source flow/scripts/clock_first.tcl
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
puts "ECO: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Write the layout for the clock wire step
write_def $::env(RESULTS_DIR)/6_0_eco.def
