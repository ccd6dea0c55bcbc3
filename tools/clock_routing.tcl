# Clock net layers for the router

# Hold the clock tree to Metal4 and Metal5, and the leaves below Metal5
# The router's own clock layer range passes over nets that end at clock
# gates, whose clock pins it counts as register pins, so every net that
# carries the clock rule gets the range by name. Leaf nets, which carry no
# rule, stay off Metal5: a default-width clock wire there would have to keep
# twice the kit's spacing from the reserved tracks.
set tree_nets {}
set leaf_nets {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  if { [$net getNonDefaultRule] != "NULL" } {
    lappend tree_nets $net
  } else {
    lappend leaf_nets $net
  }
}
if { $tree_nets != {} } {
  set_net_routing -layers Metal4-Metal5 $tree_nets
}
if { $leaf_nets != {} } {
  set_net_routing -layers Metal2-Metal4 $leaf_nets
}
puts "Clock routing: [llength $tree_nets] tree nets on Metal4-Metal5, [llength $leaf_nets] leaf nets on Metal2-Metal4"
