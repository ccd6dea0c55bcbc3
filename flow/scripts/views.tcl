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
set block [ord::get_db_block]

# Write the physical views and the constraints, or a corner's parasitics and timing model
if { ![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) == "" } {
  # Write the constraints of both modes as the block was signed off with them
  unset -nocomplain ::env(SDC_TEST_PORTS_FREE)
  set ::clock_tree_built 1
  source $::env(FUNCTIONAL_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $folder/${design}_func.sdc
  set_mode shift
  source $::env(VIEW_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $folder/${design}_shift.sdc

  # Derive the constraints of the timing models
  # The models take the functional constraints with scan_en free, as the
  # layout flow times it, so that the scan ports get arcs. The input drivers
  # are left out, because a model written with them counts the driver into
  # every input arc, and the chip sets its own drivers.
  set stream [open $::env(FUNCTIONAL_SDC)]
  set lines {}
  foreach line [split [read $stream] \n] {
    if { ![regexp {^\s*set_driving_cell\s} $line] } {
      lappend lines $line
    }
  }
  close $stream
  set model_source $::env(OBJECTS_DIR)/${design}_model_source.sdc
  set stream [open $model_source w]
  puts $stream [join $lines \n]
  close $stream

  # Read them with port delays from the clock pins and no exceptions on ports
  # A black box has no register pins to count port delays from. Every
  # exception that starts at a port (the one-period bounds of the resets and
  # their hold exclusions) is taken back, so that the resets are timed at the
  # asynchronous pins that they reach. test_mode stays low as in functional
  # operation, since in test mode the fabric reset also reaches a data pin.
  set_mode model
  set ::env(SDC_TEST_PORTS_FREE) 1
  set ::clock_tree_built 0
  source $model_source
  foreach port [all_inputs] {
    unset_path_exceptions -from $port
  }
  set_case_analysis 0 [get_ports test_mode]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $folder/${design}_model.sdc

  # Write the netlist without physical-only cells
  # Those with a signal pin and a Liberty view stay, so that the antenna
  # diodes named in the parasitics are in the netlist too.
  set removed {}
  foreach name [find_physical_only_masters] {
    set master [[ord::get_db] findMaster $name]
    if { ![has_signal_pins $master] || [get_lib_cells -quiet $name] == {} } {
      lappend removed $name
    }
  }
  write_verilog -remove_cells $removed $folder/$design.v

  # Write the abstract with the reserved Metal5 tracks open
  set ::env(ABSTRACT_LEF) $folder/$design.lef
  source flow/scripts/rules_abstract.tcl

  # Open the top routing layer over the supply straps
  # The straps are the block's VDD and VSS pins. The obstruction keeps the
  # layer's spacing from each of them, so a via from the chip's straps above
  # lands with no obstruction in reach, and no chip wire fits between.
  set top [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
  set gap [$top getSpacing]
  set die [$block getDieArea]
  set straps {}
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if { [$box getTechLayer] == $top } {
            lappend straps [list [expr { [$box xMin] - $gap }] [expr { [$box yMin] - $gap }] \
              [expr { [$box xMax] + $gap }] [expr { [$box yMax] + $gap }]]
          }
        }
      }
    }
  }
  if { [llength $straps] == 0 } {
    utl::error FLW 932 "No VDD or VSS pin on [$top getName]."
  }
  # Take the straps of one column together
  # The grid's channel repair can leave a strap in pieces along a column, as
  # beside the compact grade's shortest row end.
  set columns [dict create]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    dict lappend columns [list $x0 $x1] [list $y0 $y1]
  }
  set rects {}
  set x [$die xMin]
  foreach column [lsort -integer -index 0 [dict keys $columns]] {
    lassign $column x0 x1
    if { $x0 > $x } {
      lappend rects [list $x [$die yMin] $x0 [$die yMax]]
    }
    foreach band [::open_complement [dict get $columns $column] [$die yMin] [$die yMax]] {
      lappend rects [list $x0 [lindex $band 0] $x1 [lindex $band 1]]
    }
    set x $x1
  }
  if { $x < [$die xMax] } {
    lappend rects [list $x [$die yMin] [$die xMax] [$die yMax]]
  }

  # Swap the layer's obstruction in the abstract
  set um [expr { 1.0 / [$block getDbUnitsPerMicron] }]
  set stream [open $::env(ABSTRACT_LEF)]
  set lines [split [read $stream] \n]
  close $stream
  set output {}
  set in_obs 0
  set skipping 0
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
      set skipping 0
    } elseif { $in_obs && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer] } {
      set skipping [expr { $layer == [$top getName] }]
      if { $skipping } {
        lappend output $line
        foreach rect $rects {
          lassign $rect x0 y0 x1 y1
          lappend output [format "%s  RECT %.3f %.3f %.3f %.3f ;" $indent \
            [expr { $x0 * $um }] [expr { $y0 * $um }] [expr { $x1 * $um }] [expr { $y1 * $um }]]
        }
        continue
      }
    } elseif { $skipping } {
      continue
    }
    lappend output $line
  }
  set stream [open $::env(ABSTRACT_LEF) w]
  puts -nonewline $stream [join $output \n]
  close $stream
  puts "Views: [$top getName] open over [llength $straps] straps, [llength $rects] obstructions"
  puts "Views: abstract, netlist and constraints of both modes in $folder"
} else {
  # Write the timing model from the constraints of the physical step
  read_sdc $folder/${design}_model.sdc
  read_corner_parasitics $folder $corner
  write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib

  # Check that the resets reach asynchronous pins alone
  # Their setup and hold arcs are renamed recovery and removal after this
  # step, which is only right if no path from them ends at a data pin.
  foreach port $::env(VIEW_RESETS) {
    set roles {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay min_max -group_path_count 1 \
                   -endpoint_path_count 1] {
      lappend roles [$end check_role]
    }
    if { $roles == {} || [lsort -unique $roles] ni {recovery removal {recovery removal}} } {
      utl::error FLW 931 "Reset $port reaches checks [lsort -unique $roles], not only recovery and removal."
    }
    puts "Views: $port reaches recovery and removal checks alone"
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "Views: $corner corner Liberty and parasitics in $folder"
}
