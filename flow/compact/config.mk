# Compact four-lane layout settings
# The shared settings stand, and only what this layout changes follows.

include flow/config.mk

# Outline
# The core holds the placed netlist, spares and SRAMs at 65% utilization, on whole rows and sites from the die origin
# with release 1.0's margins, and the die is 1.6:1 on the track grid. The floorplan document derives both boxes from
# this layout's first placement.
export DIE_AREA = 0 0 2162.40 1351.56
export CORE_AREA = 22.56 11.34 2139.36 1341.90

# Map rows
# Both rows move west together, so that the track port fits east of bank B3 with its clearance. The west row end
# is then shorter than the shared minimum.
export MAP_ROW_SHIFT = 48.00
export MAP_ROW_END_MIN = 40

# Spare islands and pass-through regions, before the first global placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/compact/pre_place.tcl

# Reset and scan enable trees, after the chains are stitched
export POST_GLOBAL_PLACE_TCL = flow/compact/post_global_place.tcl

# Global route set-up, with TopMetal1 derated less
export PRE_GLOBAL_ROUTE_TCL = flow/compact/pre_global_route.tcl

# Floorplan check
# The check holds the outline to this grade's planned utilization.
export FLOORPLAN_UTILIZATION = 65
