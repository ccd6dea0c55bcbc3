# Layer ranges of the nets that the antenna cure routes again

# Each net of ::antenna_cure_nets, a list of net and layer pairs, may use
# Metal2 up to its layer and no higher. A net that lies wholly at or below a
# layer joins its driver before that layer is etched, so the driver's
# diffusion carries the charge of every wire on it. A layer range for one net
# is a command of the router's own. The clock nets' ranges are given first
# (clock_routing.tcl), so these replace them for the named nets alone.
foreach entry $::antenna_cure_nets {
  lassign $entry net layer
  set_net_routing -layers Metal2-$layer [list $net]
}
puts "Antenna routing: [llength $::antenna_cure_nets] nets held at or below the layer that broke the rule"
