# Detailed route set-up

source flow/scripts/rules.tcl

# Hand the clock nets their layers again
if { [info exists ::env(CLOCK_ROUTING_TCL)] && $::env(CLOCK_ROUTING_TCL) != "" } {
  source $::env(CLOCK_ROUTING_TCL)
}
