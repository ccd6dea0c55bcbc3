# Worst path of each class at one corner

proc fail { message } {
  puts "Path classes: FAIL, $message"
  exit 2
}

# Check the inputs from the environment
if { ![info exists ::env(PATHS_MODE)] || $::env(PATHS_MODE) ni {routed placed} } {
  fail "PATHS_MODE is routed or placed"
}
set mode $::env(PATHS_MODE)
set inputs [dict get {
  routed {PATHS_SPEF PATHS_CAP_SCALE}
  placed {PATHS_RC PATHS_SRAM_LEAD PATHS_GATE_LATENCY}
} $mode]
foreach name [concat {PATHS_LIBS PATHS_DB PATHS_SDC PATHS_CORNER PATHS_DELAY PATHS_CLASSES PATHS_WORK PATHS_OUT} \
  $inputs] {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
set files [concat $::env(PATHS_LIBS) $::env(PATHS_DB) $::env(PATHS_SDC) $::env(PATHS_CLASSES)]
if { $mode == "routed" } {
  lappend files $::env(PATHS_SPEF)
} else {
  lappend files $::env(PATHS_RC)
  foreach name {PATHS_SRAM_LEAD PATHS_GATE_LATENCY} {
    if { ![string is double -strict $::env($name)] } {
      fail "$name '$::env($name)' is not a number of ns"
    }
  }
}
foreach file $files {
  if { ![file exists $file] } {
    fail "$file not found"
  }
}
set corner $::env(PATHS_CORNER)
set delay $::env(PATHS_DELAY)
if { $delay ni {max min} } {
  fail "PATHS_DELAY is max or min, not $delay"
}
puts "Path classes: $delay paths at the $corner corner of the $mode database $::env(PATHS_DB)"

# Load one corner
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)

if { $mode == "routed" } {
  # Scale the extracted capacitance to the corner
  # The final SPEF holds the nominal extraction, which the flow scales for each
  # corner in its C_UNIT line, so a copy with the corner's unit is read here.
  set stream [open $::env(PATHS_SPEF)]
  set text [read $stream]
  close $stream
  set unit [string first "*C_UNIT 1 PF" $text]
  if { $unit < 0 } {
    fail "$::env(PATHS_SPEF) has no *C_UNIT 1 PF line to scale"
  }
  file mkdir $::env(PATHS_WORK)
  set scaled [file join $::env(PATHS_WORK) ${corner}.spef]
  set stream [open $scaled w]
  puts -nonewline $stream [string replace $text $unit [expr { $unit + 11 }] "*C_UNIT $::env(PATHS_CAP_SCALE) PF"]
  close $stream
  unset text
  read_spef $scaled
  puts "  parasitics from $::env(PATHS_SPEF), capacitance scaled by $::env(PATHS_CAP_SCALE)"

  # Read the functional constraints against the built tree
  # The port budgets count from the registers' mean clock arrival only once the
  # constraints are told that the tree exists.
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  set_propagated_clock [all_clocks]
} else {
  # Estimate the wires from the placement
  source $::env(PATHS_RC)
  estimate_parasitics -placement
  puts "  parasitics estimated from placement with $::env(PATHS_RC)"

  # Read the functional constraints with ideal clocks
  # Before the tree the port budgets count from the clock edge.
  read_sdc $::env(PATHS_SDC)

  # Clock each SRAM ahead by the planned lead
  set sram_pins {}
  foreach instance [[ord::get_db_block] getInsts] {
    if { [[$instance getMaster] isBlock] } {
      set pin [get_pins -quiet [$instance getName]/A_CLK]
      if { $pin == "" } {
        fail "[$instance getName] has no pin A_CLK"
      }
      lappend sram_pins $pin
    }
  }
  set_clock_latency [expr { -$::env(PATHS_SRAM_LEAD) }] $sram_pins

  # Clock each gate ahead of the registers behind it
  # An ideal latency set on a pin carries on to the pins that it clocks, so
  # each gate's output is set back to 0 to leave its registers where they were.
  set gate_clocks {}
  set gate_outputs {}
  foreach cell [get_cells -quiet *] {
    if { [get_property [get_lib_cells -of_objects $cell] is_clock_gate] != 1 } {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin direction] == "output" } {
        lappend gate_outputs $pin
      } elseif { [sta::is_clock $pin] } {
        lappend gate_clocks $pin
      }
    }
  }
  if { [llength $gate_clocks] == 0 || [llength $gate_outputs] != [llength $gate_clocks] } {
    fail "[llength $gate_clocks] clock gate clock pins and [llength $gate_outputs] outputs found"
  }
  set_clock_latency $::env(PATHS_GATE_LATENCY) $gate_clocks
  set_clock_latency 0 $gate_outputs
  puts "  ideal clocks, [llength $sram_pins] SRAM clock pins at -$::env(PATHS_SRAM_LEAD) ns,\
    [llength $gate_clocks] clock gate clock pins at $::env(PATHS_GATE_LATENCY) ns"
}

# Keep the clocks apart
# The two clocks have no phase relation and the bridge synchronizes every
# level that crosses, so every class but the crossings keeps to the paths
# inside each clock. The crossings are timed with the groups lifted, against
# the constraints' bounds.
set groups {}
foreach clock [all_clocks] {
  lappend groups -group [get_name $clock]
}
proc keep_apart { apart } {
  if { $apart } {
    set_clock_groups -name clock_domains -asynchronous {*}$::groups
  } else {
    unset_clock_groups -asynchronous -name clock_domains
  }
  set ::apart $apart
}
keep_apart 1

# Index registers, macros, their pins, clock gates and ports by name
set macros [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  if { [[$instance getMaster] isBlock] } {
    dict set macros [$instance getName] 1
  }
}
proc is_macro { instance } {
  return [dict exists $::macros [get_full_name $instance]]
}
set registers [dict create]
foreach cell [all_registers -cells] {
  if { ![is_macro $cell] } {
    dict set registers [get_full_name $cell] $cell
  }
}
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  if { ![is_macro [$pin instance]] } {
    dict set data_pins [get_full_name $pin] $pin
  }
}
set async_pins [dict create]
foreach pin [all_registers -async_pins] {
  dict set async_pins [get_full_name $pin] $pin
}
set gate_pins [dict create]
foreach lib_cell [get_lib_cells */*] {
  if { [get_property $lib_cell is_clock_gate] != 1 } {
    continue
  }
  foreach cell [get_cells -quiet -filter "ref_name == [get_name $lib_cell]" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { ![sta::is_clock $pin] } {
        dict set gate_pins [get_full_name $pin] $pin
      }
    }
  }
}
set input_ports [dict create]
set output_ports [dict create]
foreach port [get_ports *] {
  switch [get_property $port direction] {
    input { dict set input_ports [get_full_name $port] $port }
    output { dict set output_ports [get_full_name $port] $port }
  }
}
puts "  [dict size $registers] registers, [dict size $data_pins] data pins, [dict size $async_pins] asynchronous pins,\
  [dict size $gate_pins] clock gate inputs, [dict size $input_ports] inputs, [dict size $output_ports] outputs"

# Resolve one side of a class
# Each selector is kind:pattern, or kind!pattern to take names out again;
# patterns know * and ? only. A pattern that matches nothing stops the run.
proc literal { pattern } {
  return [string map {\\ \\\\ [ \\[ ] \\]} $pattern]
}

proc resolve { class role selectors } {
  set kinds [dict get {
    from {reg registers port input_ports}
    through {}
    to {data data_pins async async_pins gate gate_pins port output_ports}
  } $role]
  set chosen [dict create]
  set removals {}
  foreach selector $selectors {
    if { ![regexp {^(\w+)([:!])(.+)$} $selector -> kind sign pattern] } {
      fail "class $class: selector '$selector' is not kind:pattern"
    }
    if { $sign == "!" } {
      lappend removals $kind $pattern
      continue
    }
    if { $kind == "pin" } {
      set found [get_pins -quiet [literal $pattern]]
      foreach pin $found {
        dict set chosen pin:[get_full_name $pin] $pin
      }
    } elseif { $kind == "clock" && $role != "through" } {
      set found [get_clocks -quiet [literal $pattern]]
      foreach clock $found {
        dict set chosen clock:[get_name $clock] $clock
      }
    } elseif { [dict exists $kinds $kind] } {
      set found {}
      dict for {name object} [set ::[dict get $kinds $kind]] {
        if { [string match [literal $pattern] $name] } {
          lappend found $object
          dict set chosen $kind:$name $object
        }
      }
    } else {
      fail "class $class: no $kind selector $role a path"
    }
    if { [llength $found] == 0 } {
      fail "class $class: $kind pattern '$pattern' ($role) matches nothing"
    }
  }
  foreach {kind pattern} $removals {
    set taken 0
    foreach key [dict keys $chosen $kind:*] {
      if { [string match [literal $pattern] [string range $key [string length $kind:] end]] } {
        dict unset chosen $key
        incr taken
      }
    }
    if { $taken == 0 } {
      fail "class $class: $kind exclusion '$pattern' ($role) takes out nothing"
    }
  }
  if { $selectors != {} && [dict size $chosen] == 0 } {
    fail "class $class: the $role selectors leave nothing"
  }
  return [dict values $chosen]
}

# Count the pins and ports of one side that case analysis or a tie holds constant
proc constant_count { objects } {
  set count 0
  foreach object $objects {
    if { [string match *_p_Port $object] } {
      set pin [sta::get_port_pin $object]
    } elseif { [string match *_p_Pin $object] } {
      set pin $object
    } else {
      continue
    }
    if { [sta::pin_sim_logic_value $pin] in {0 1} } {
      incr count
    }
  }
  return $count
}

# Clock arrival at the pins that launch a path from a register or macro
proc launch_latency { instance } {
  global delay
  set latency ""
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    if { [get_property $pin is_register_clock] != 1 || ![sta::is_clock $pin] } {
      continue
    }
    if { [catch { get_property $pin arrival_${delay}_rise } value] || ![string is double -strict $value]
      || abs($value) > 1e6 } {
      continue
    }
    if { $latency == "" || ($delay == "max" && $value > $latency) || ($delay == "min" && $value < $latency) } {
      set latency $value
    }
  }
  return $latency
}

# Name of a path's clock, or - where a port bound or max delay has none
proc name_of { clock } {
  if { $clock == "NULL" || $clock == "" || [catch { get_name $clock } name] } {
    return "-"
  }
  return $name
}

# Write one path: its end and every pin along it
proc write_path { stream class end } {
  set points [$end points]
  set first [[lindex $points 0] pin]
  set last [[lindex $points end] pin]
  if { [$first is_top_level_port] } {
    set start_kind port
    set launch 0
  } else {
    set instance [$first instance]
    set start_kind [expr { [is_macro $instance] ? "macro" : "register" }]
    # The timer's pin arrivals do not hold the latencies of ideal clocks, so
    # the placed database takes the launch latency from the path itself. A
    # bound that ignores the clock latency, as the bridge crossings' do, has
    # none at the capture either and times its path from the clock edge.
    if { $::mode == "placed" } {
      set launch [sta::time_sta_ui [$end source_clk_latency]]
    } elseif { [$end is_path_delay] && [$end target_clk_delay] == 0 } {
      set launch 0
    } else {
      set launch [launch_latency $instance]
    }
    if { $launch == "" } {
      fail "class $class: no clock arrival at the start [get_full_name $instance]"
    }
  }
  if { [$last is_top_level_port] } {
    set end_kind port
  } else {
    set end_kind [expr { [is_macro [$last instance]] ? "macro" : "register" }]
  }
  set fields [list path $class]
  foreach {key value} [list \
      slack [sta::time_sta_ui [$end slack]] \
      arrival [sta::time_sta_ui [$end data_arrival_time]] \
      required [sta::time_sta_ui [$end data_required_time]] \
      margin [sta::time_sta_ui [$end margin]] \
      capture [sta::time_sta_ui [$end target_clk_delay]] \
      capture_edge [sta::time_sta_ui [$end target_clk_time]] \
      crpr [sta::time_sta_ui [$end check_crpr]] \
      launch $launch \
      role [$end check_role] \
      group [$end path_group_name] \
      path_delay [$end is_path_delay] \
      output_delay [$end is_output_delay] \
      start [get_full_name $first] \
      start_kind $start_kind \
      start_clock [name_of [$end startpoint_clock]] \
      end [get_full_name $last] \
      end_kind $end_kind \
      end_clock [name_of [$end endpoint_clock]]] {
    lappend fields $key=$value
  }
  puts $stream [join $fields \t]
  foreach point $points {
    set pin [$point pin]
    if { [$pin is_top_level_port] } {
      set instance [get_full_name $pin]
      set cell port
      set kind port
    } else {
      set instance [get_full_name [$pin instance]]
      set lib_cell [get_lib_cells -of_objects [$pin instance]]
      set cell [get_name $lib_cell]
      if { [is_macro [$pin instance]] } {
        set kind macro
      } elseif { [get_property $lib_cell is_sequential] == 1 } {
        set kind register
      } elseif { [get_property $lib_cell is_buffer] == 1 || [get_property $lib_cell is_inverter] == 1 } {
        set kind repeater
      } else {
        set kind logic
      }
    }
    set direction [get_property $pin direction]
    set fanout 0
    if { [$pin is_top_level_port] && $direction == "input" } {
      set net [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
      set fanout [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
    } elseif { ![$pin is_top_level_port] && $direction == "output" } {
      set net [get_property $pin net]
      set fanout [expr { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1 }]
    }
    set location [sta::pin_location $pin]
    lassign $location x y
    if { [llength $location] != 2 } {
      fail "class $class: [get_full_name $pin] has no place"
    }
    puts $stream [join [list point $class [get_full_name $pin] $instance $cell $kind $direction \
      [format %.4f [sta::time_sta_ui [$point arrival]]] [format %.2f [expr { $x * 1e6 }]] \
      [format %.2f [expr { $y * 1e6 }]] $fanout] \t]
  }
}

# Time each class
set stream [open $::env(PATHS_CLASSES)]
set lines [split [string trim [read $stream]] \n]
close $stream
set out [open $::env(PATHS_OUT).part w]
puts $out [join [list corner $corner $delay] \t]
set classes 0
foreach line $lines {
  set fields [split $line \t]
  if { [llength $fields] != 5 } {
    fail "$::env(PATHS_CLASSES): '$line' has not five fields"
  }
  lassign $fields class from through to clocks
  if { $clocks ni {inside across} } {
    fail "$::env(PATHS_CLASSES): class $class keeps inside or across the clocks, not '$clocks'"
  }
  if { ($clocks == "across") == $apart } {
    keep_apart [expr { !$apart }]
  }
  set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set sides {}
  foreach role {from through to} {
    set selectors [expr { [set $role] == "-" ? {} : [split [set $role] " "] }]
    set objects [resolve $class $role $selectors]
    dict set sides $role $objects
    if { $objects != {} } {
      lappend options -$role $objects
    }
  }
  set starts [dict get $sides from]
  set ends [dict get $sides to]
  puts $out [join [list class $class [llength $starts] [constant_count $starts] [llength [dict get $sides through]] \
    [llength $ends] [constant_count $ends]] \t]
  set worst ""
  foreach end [find_timing_paths {*}$options] {
    if { $worst == "" || [$end slack] < [$worst slack] } {
      set worst $end
    }
  }
  if { $worst != "" } {
    write_path $out $class $worst
  } else {
    set loose [lindex [find_timing_paths {*}$options -unconstrained] 0]
    if { $loose != "" && [$loose is_unconstrained] } {
      set points [$loose points]
      puts $out [join [list unconstrained $class [get_full_name [[lindex $points 0] pin]] \
        [get_full_name [[lindex $points end] pin]]] \t]
    } else {
      puts $out [join [list none $class] \t]
    }
  }
  incr classes
}
puts $out [join [list done $classes] \t]
close $out
file rename -force $::env(PATHS_OUT).part $::env(PATHS_OUT)
puts "Path classes: $classes classes at the $corner corner in $::env(PATHS_OUT)"
