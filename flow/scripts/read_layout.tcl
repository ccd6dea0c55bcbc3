# Layout from DEF

# Read the views and the layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Save it as the database of the stage
set block [ord::get_db_block]
puts "Layout: [llength [$block getInsts]] instances and [llength [$block getNets]] nets from $::env(LAYOUT_DEF)"
write_db $::env(LAYOUT_DB)
