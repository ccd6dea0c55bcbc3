# Low-power four-lane layout settings
# Release 2.0's slot and settings stand, and only what this layout adds follows.

include flow/compact/config.mk

# Spare islands, pass-through regions and the corner keep-out, before the first global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/lp/pre_place.tcl

# Global route set-up, with Metal2 derated less than the shared setting
export PRE_GLOBAL_ROUTE_TCL = flow/lp/pre_global_route.tcl

# Detailed route set-up, with the clock nets kept the rule's spacing from the ends of the Metal5 reservations
export PRE_DETAIL_ROUTE_TCL = flow/lp/pre_detail_route.tcl
