# Port slacks of the block or of its timing model

# Read the block's database with its parasitics, or the model in a one-instance wrapper
set side $::env(COMPARE_SIDE)
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
if { $side == "block" } {
  read_db $::env(COMPARE_DB)
  read_spef $::env(COMPARE_SPEF)
} else {
  read_verilog $::env(COMPARE_NETLIST)
  link_design $::env(COMPARE_TOP)
}
read_sdc $::env(COMPARE_SDC)

# Leave out port paths between the two clocks
# The bridge bounds them at one core period without clock latency, and a
# model's arcs already hold the latency of the clock that they check
# against, so only the block itself can time them.
set groups {}
foreach clock [all_clocks] {
  lappend groups -group [get_name $clock]
}
set_clock_groups -asynchronous {*}$groups

# Write each port's worst setup and hold slack
set stream [open $::env(COMPARE_OUT) w]
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if { $side == "model" && [get_pins -quiet "$::env(COMPARE_INSTANCE)/$name"] == {} } {
    puts $stream "$name missing"
    continue
  }
  if { $direction in {power ground} } {
    puts $stream "$name supply"
    continue
  }
  if { [sta::is_clock_src [sta::get_port_pin $port]] } {
    puts $stream "$name clock"
    continue
  }
  set line [list $name $direction]
  foreach delay {max min} {
    if { $direction == "input" } {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    }
    set worst none
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if { $worst == "none" || $slack < $worst } {
        set worst $slack
      }
    }
    lappend line $delay $worst
  }
  puts $stream [join $line]
  incr ports
}
close $stream
puts "View compare: $side, $ports ports in $::env(COMPARE_OUT)"
