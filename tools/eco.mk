# Router options of the metal-only ECO

# Antennas on the rerouted nets are cured by metal bridges alone, since a diode would change the base layers
PNR_METAL_ROUTE_ARGS = -bridge_antennas

# Layer ranges of the antenna cure (flow/scripts/antenna_eco.tcl)
# The cure routes a net again below the layer whose antenna ratio it broke, in the router's own command.
PNR_ANTENNA_ROUTING = tools/antenna_routing.tcl
