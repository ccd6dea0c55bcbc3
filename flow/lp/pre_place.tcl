# Spare islands, pass-through regions and the corner keep-out

source flow/compact/pre_place.tcl

# Keep cells off hit buffer 0's north-east corner
# The channel above the buffer opens to the core only east of this corner, so
# the nets of the channel's logic turn here, on the vertical tracks beside the
# buffer, which cells packed against it also take. The placer keeps every cell
# out of a blockage, whatever density it allows, so the keep-out is a plain one.
set corner_block [ord::get_db_block]
set corner_dbu [$corner_block getDbUnitsPerMicron]
set corner_buffer [$corner_block findInst u_hit_buffer0.u_sram]
if { $corner_buffer == "NULL" } {
  utl::error FLW 911 "Hit buffer 0 not found."
}
set corner_box [$corner_buffer getBBox]
set corner_width [expr { int(50 * $corner_dbu) }]
set corner_height [expr { int(40 * $corner_dbu) }]
set corner_x [$corner_box xMax]
set corner_y [expr { [$corner_box yMax] - $corner_height }]
odb::dbBlockage_create $corner_block $corner_x $corner_y [expr { $corner_x + $corner_width }] \
  [expr { $corner_y + 2 * $corner_height }]
puts [format "Corner keep-out: %.2f x %.2f um at (%.2f %.2f)" [expr { 1.0 * $corner_width / $corner_dbu }] \
  [expr { 2.0 * $corner_height / $corner_dbu }] [expr { 1.0 * $corner_x / $corner_dbu }] \
  [expr { 1.0 * $corner_y / $corner_dbu }]]
