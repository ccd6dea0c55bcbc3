# Antenna cure on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/parasitics.tcl

# Load the result of the routed-design ECO at both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

read_corner_parasitics $::env(OBJECTS_DIR) $::env(CORNERS)
puts "Antenna cure: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# List the nets over a ratio, each with the lowest layer on which it breaks one
proc ::antenna_violations { report } {
  set count [check_antennas -report_file $report]
  if { ![file exists $report] } {
    utl::error FLW 971 "The antenna check wrote no report to $report."
  }
  set stream [open $report]
  set lowest [dict create]
  set net ""
  set layer ""
  foreach line [split [read $stream] \n] {
    if { [regexp {^Net:\s+(\S+)} $line -> net] } {
      set layer ""
      continue
    }
    if { [regexp {^\s+Layer:\s+(\S+)} $line -> layer] } {
      continue
    }
    if { [string match *VIOLATED* $line] } {
      if { $net == "" || $layer == "" } {
        utl::error FLW 972 "A violation in $report names no net or layer: $line"
      }
      set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
      if { ![dict exists $lowest $net] || $level < [lindex [dict get $lowest $net] 1] } {
        dict set lowest $net [list $layer $level]
      }
    }
  }
  close $stream
  if { ($count > 0) != ([dict size $lowest] > 0) } {
    utl::error FLW 973 "The antenna check counts $count violations and $report names [dict size $lowest] nets."
  }
  return $lowest
}

# Give each net a top layer
# A net is routed again with the layer that broke the rule as its top layer. Lying wholly at or below that layer,
# it joins its driver before the layer is etched, so the driver's diffusion carries the charge. This serves where the
# router's own cure cannot, as on a wire in an SRAM's halo with no row near it for a diode. A net with the clock rule
# belongs to the clock-first cure, and a net over the ratio on Metal2 has no lower layer to go to.
set violations [::antenna_violations $::env(REPORTS_DIR)/antenna_before.log]
puts "Antenna cure: [dict size $violations] nets over a ratio"
set ::antenna_cure_nets {}
dict for {name entry} $violations {
  lassign $entry layer level
  set net [$block findNet $name]
  if { [$net getNonDefaultRule] != "NULL" } {
    utl::error FLW 974 "$name carries the clock rule and breaks the antenna rule on $layer; the clock-first cure owns it."
  }
  if { $level <= [[$tech findLayer Metal2] getRoutingLevel] } {
    utl::error FLW 975 "$name breaks the antenna rule on $layer, below which there is no layer to route it on."
  }
  puts "Antenna cure: $name is routed again on Metal2 to $layer"
  lappend ::antenna_cure_nets [list $net $layer]
}

if { $::antenna_cure_nets != {} } {
  # Route the nets again, each at or below its layer
  global_route -start_incremental
  foreach entry $::antenna_cure_nets {
    set net [lindex $entry 0]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(CLOCK_ROUTING_TCL)
  source $::env(ANTENNA_ROUTING_TCL)
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_antenna.rpt

  # Hold the ruled clock nets, so the router cannot move them
  source flow/scripts/rules.tcl
  source flow/scripts/clock_first.tcl
  ::hold_ruled_nets
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_antenna_drc.rpt -verbose 1
  ::release_ruled_nets
}

# Check the result, and stop on any net still over a ratio
set left [::antenna_violations $::env(REPORTS_DIR)/antenna_after.log]
if { [dict size $left] > 0 } {
  utl::error FLW 976 "[dict size $left] nets still break an antenna rule after the cure: [dict keys $left]"
}
puts "Antenna cure: no net over a ratio"

# Time the result on freshly extracted wires
read_corner_parasitics $::env(OBJECTS_DIR) $::env(CORNERS)
puts "Antenna cure: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(RESULTS_DIR)/6_0_antenna.odb

# Write the layout for the clock wire step
write_def $::env(RESULTS_DIR)/6_0_antenna.def
