# Hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
source flow/scripts/parasitics.tcl
set folder $::env(VIEW_DIR)
file mkdir $folder
set design $::env(DESIGN_NAME)

# Load one corner alone, or the slow one for the physical views
# A session with several corners would give every Liberty view the slow
# corner's clock-to-output, which hides hold at the chip level.
set corner slow
if { [info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) != "" } {
  set corner $::env(VIEW_CORNER)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the functional constraints without the input drivers
# The drivers name the slow library, and a model written with them counts
# the driver into every input arc. The chip sets its own drivers.
unset -nocomplain ::env(SDC_TEST_PORTS_FREE)
set ::clock_tree_built 1
set stream [open $::env(FUNCTIONAL_SDC)]
set lines {}
foreach line [split [read $stream] \n] {
  if { ![regexp {^\s*set_driving_cell\s} $line] } {
    lappend lines $line
  }
}
close $stream
set model_sdc $::env(OBJECTS_DIR)/${design}_model.sdc
set stream [open $model_sdc w]
puts $stream [join $lines \n]
close $stream

# Write the physical views, or the corner's parasitics and timing model
if { ![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) == "" } {
  source $::env(FUNCTIONAL_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $folder/$design.sdc
  write_verilog -remove_cells [find_physical_only_masters] $folder/$design.v
  set ::env(ABSTRACT_LEF) $folder/$design.lef
  source flow/scripts/rules_abstract.tcl
  puts "Views: abstract, netlist and constraints in $folder"
} else {
  source $model_sdc
  set_propagated_clock [all_clocks]
  read_corner_parasitics $folder $corner
  write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "Views: $corner corner Liberty and parasitics in $folder"
}
