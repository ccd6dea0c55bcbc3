# Detailed route set-up

source flow/scripts/rules.tcl

# Hand the clock nets their layers again
if { [info exists ::env(CLOCK_ROUTING_TCL)] && $::env(CLOCK_ROUTING_TCL) != "" } {
  source $::env(CLOCK_ROUTING_TCL)
}

# Route the clock nets first, then hold them for the signal nets
source flow/scripts/clock_first.tcl
::make_pin_stacks
::route_ruled_nets_first -output_drc $::env(REPORTS_DIR)/5_route_drc_clock.rpt -verbose 1
::hold_ruled_nets
