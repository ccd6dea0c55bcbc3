# Clock gate lead over the registers

proc fail { message } {
  puts "Gate latency: FAIL, $message"
  exit 2
}

# Check the inputs from the environment
foreach name {LATENCY_LIBS LATENCY_DB LATENCY_SPEF LATENCY_SDC LATENCY_CLOCK LATENCY_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
foreach file [concat $::env(LATENCY_LIBS) $::env(LATENCY_DB) $::env(LATENCY_SPEF) $::env(LATENCY_SDC)] {
  if { ![file exists $file] } {
    fail "$file not found"
  }
}
set clock_name $::env(LATENCY_CLOCK)
puts "Gate latency: clock gates against the mean $clock_name register arrival of $::env(LATENCY_DB)"

# Load the routed layout with its tree
foreach lib $::env(LATENCY_LIBS) {
  read_liberty $lib
}
read_db $::env(LATENCY_DB)
read_spef $::env(LATENCY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null

# Take the mean register arrival
# The constraints' own measure is used, midway between early and late at
# every rising-edge register of the clock, with macros and gates left out.
set mean [mean_clock_arrival $clock_name]
if { ![string is double -strict $mean] || $mean <= 0 } {
  fail "no clock arrival at the $clock_name registers (mean $mean)"
}

# Measure each gate's clock pin the same way
set differences {}
set rows {}
set kinds [dict create]
foreach gate [get_cells -quiet *] {
  set lib_cell [get_lib_cells -of_objects $gate]
  if { [get_property $lib_cell is_clock_gate] != 1 } {
    continue
  }
  dict incr kinds [get_name $lib_cell]
  set pin ""
  foreach input [get_pins -of_objects $gate -filter "direction == input"] {
    if { [sta::is_clock $input] } {
      set pin $input
    }
  }
  if { $pin == "" } {
    fail "[get_full_name $gate] has no clock on its inputs"
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { $clocks != [list $clock_name] } {
    fail "[get_full_name $pin] is clocked by '$clocks', not $clock_name alone"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] || $late < $early } {
    fail "[get_full_name $pin] has no clock arrival ($early, $late)"
  }
  set difference [expr { ($early + $late) / 2 - $mean }]
  lappend differences $difference
  lappend rows [list $difference [get_full_name $gate] $early $late]
}

# Take the median and the earliest
if { [llength $differences] == 0 } {
  fail "the layout has no clock gate"
}
set sorted [lsort -real $differences]
set count [llength $sorted]
set middle [expr { $count / 2 }]
if { $count % 2 } {
  set median [lindex $sorted $middle]
} else {
  set median [expr { ([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2 }]
}
set earliest [lindex $sorted 0]
set latest [lindex $sorted end]

# Write the report
file mkdir [file dirname $::env(LATENCY_REPORT)]
set stream [open $::env(LATENCY_REPORT) w]
puts $stream "Clock gate latency against the registers of $clock_name"
puts $stream ""
puts $stream "Database:    $::env(LATENCY_DB)"
puts $stream "Parasitics:  $::env(LATENCY_SPEF), as written"
puts $stream "Constraints: $::env(LATENCY_SDC), propagated clocks, core period $::env(CORE_PERIOD) ns"
puts $stream "Liberty:     [join $::env(LATENCY_LIBS) {, }]"
puts $stream "Gates:       [join [lmap {name count} $kinds { string cat "$count $name" }] {, }]"
puts $stream ""
puts $stream "Arrivals are midway between early and late, rising edge, in ns. The difference is the gate's arrival"
puts $stream "less the mean arrival at the clock's registers."
puts $stream ""
puts $stream [format "Mean register arrival  %7.3f" $mean]
puts $stream [format "Median difference      %7.3f" $median]
puts $stream [format "Earliest difference    %7.3f" $earliest]
puts $stream [format "Latest difference      %7.3f" $latest]
puts $stream ""
puts $stream [format "%-60s %7s %7s %7s" gate early late diff]
foreach row [lsort -real -index 0 $rows] {
  lassign $row difference name early late
  puts $stream [format "%-60s %7.3f %7.3f %7.3f" $name $early $late $difference]
}
close $stream
puts [format "Gate latency: %d gates, median %.3f ns, earliest %.3f ns, latest %.3f ns against a mean register\
  arrival of %.3f ns; report in %s" $count $median $earliest $latest $mean $::env(LATENCY_REPORT)]
