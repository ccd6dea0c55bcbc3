# Clock tree insertion delay and skew

# Inputs come from the environment, since openroad passes a script no
# arguments: CHECK_DEF, CHECK_LEFS, CHECK_LIBS (one corner), CHECK_CORNER,
# CHECK_SDC, CHECK_SPEF (optional), CHECK_RC (estimate without SPEF),
# CHECK_REPORT, CHECK_CLOCK (default core_clk), CHECK_SRAM_LEAD (the grade's
# planned SRAM clock lead in ns) and CHECK_SPARE_USED (optional), the list of
# spares in use, which count as logic.
set insertion_limit 3.5
set skew_limit 0.6

proc fail { message } {
  puts "Clock tree: FAIL, $message"
  exit 2
}

foreach name {CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_CORNER CHECK_SDC CHECK_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
if { ![info exists ::env(CHECK_SRAM_LEAD)] || ![string is double -strict $::env(CHECK_SRAM_LEAD)] } {
  fail "CHECK_SRAM_LEAD, the planned SRAM clock lead in ns, is not a number"
}
set sram_plan [expr { -$::env(CHECK_SRAM_LEAD) }]
set clock_name core_clk
if { [info exists ::env(CHECK_CLOCK)] && $::env(CHECK_CLOCK) != "" } {
  set clock_name $::env(CHECK_CLOCK)
}
set corner $::env(CHECK_CORNER)
puts "Clock tree: insertion delay and skew of $clock_name at the $corner corner,\
  limits $insertion_limit ns and $skew_limit ns"
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_SDC)] {
  if { ![file exists $file] } {
    fail "$file not found"
  }
}

# Load the layout and one corner
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
puts "  read $::env(CHECK_DEF)"
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) != "" && [file exists $::env(CHECK_SPEF)] } {
  read_spef $::env(CHECK_SPEF)
  puts "  parasitics from $::env(CHECK_SPEF)"
} elseif { [info exists ::env(CHECK_RC)] && [file exists $::env(CHECK_RC)] } {
  source $::env(CHECK_RC)
  estimate_parasitics -placement
  puts "  parasitics estimated from placement, no SPEF given"
} else {
  fail "neither a SPEF nor the layer RC settings were given"
}
set_propagated_clock [all_clocks]
if { [get_clocks -quiet $clock_name] == "" } {
  fail "the constraints define no clock $clock_name"
}
report_worst_slack -max > /dev/null

# Refuse a database without a tree
# The port net of a built tree drives buffers only.
set block [ord::get_db_block]
set port [$block findBTerm $clock_name]
if { $port == "NULL" || [$port getNet] == "NULL" } {
  fail "no port $clock_name"
}
set port_loads 0
foreach iterm [[$port getNet] getITerms] {
  set cell [sta::find_liberty_cell [[[$iterm getInst] getMaster] getName]]
  if { $cell == "NULL" || ![$cell is_buffer] && ![$cell is_inverter] } {
    incr port_loads
  }
}
if { $port_loads > 0 } {
  fail "$clock_name drives $port_loads pins other than buffers; the database has no clock tree"
}

# Collect the register and SRAM clock pins of the clock
set sinks {}
set srams {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
  lappend sinks $pin
}
foreach inst [$block getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if { $cell == "NULL" } {
      fail "no timing view of [[$inst getMaster] getName]"
    }
    set lport [$cell find_liberty_port [[$iterm getMTerm] getName]]
    if { $lport != "NULL" && [get_property $lport is_register_clock] } {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin != "" && [lsearch -exact [get_property [get_property $pin clocks] full_name] $clock_name] >= 0 } {
        lappend srams [list [$inst getName] $pin]
        if { [lsearch -exact $sinks $pin] < 0 } {
          lappend sinks $pin
        }
      }
    }
  }
}
if { [llength $sinks] == 0 } {
  fail "no register clock pins on $clock_name"
}

# Read the spares in use
set spares_used [dict create]
if { [info exists ::env(CHECK_SPARE_USED)] && $::env(CHECK_SPARE_USED) != "" } {
  set used_file $::env(CHECK_SPARE_USED)
  if { [catch { open $used_file } stream] } {
    fail "cannot read the list of spares in use $used_file"
  }
  set number 0
  foreach line [split [read $stream] \n] {
    incr number
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { ![regexp {^spare_[0-9]+_\w+$} $line] || [dict exists $spares_used $line] } {
      fail "$used_file:$number: '$line' is not a spare (spare_<island>_<kind>) listed once"
    }
    dict set spares_used $line 1
  }
  close $stream
  puts "  read $used_file: [dict size $spares_used] spares in use"
}

# Find the register clock pins that no clock reaches
# all_registers -clock leaves such registers out, so every leaf instance is read. A clock pin is a register clock
# (flop, latch, SRAM) or, on a cell with none, a clock input (clock gate). A spare flop whose clock pin is on a tie of
# its own island is unclocked by design and is named, not counted; every other unclocked clock pin is a failure.
set clock_ports [dict create]
set spare_lines {}
set unclocked {}
set iterator [sta::leaf_instance_iterator]
while { [$iterator has_next] } {
  set inst [$iterator next]
  set cell [$inst liberty_cell]
  if { $cell == "NULL" } {
    continue
  }
  set cell_name [get_name $cell]
  if { ![dict exists $clock_ports $cell_name] } {
    set registers {}
    set inputs {}
    set ports [$cell liberty_port_iterator]
    while { [$ports has_next] } {
      set lport [$ports next]
      if { [get_property $lport is_register_clock] } {
        lappend registers [get_name $lport]
      } elseif { [get_property $lport is_clock] && [get_property $lport direction] == "input" } {
        lappend inputs [get_name $lport]
      }
    }
    $ports finish
    dict set clock_ports $cell_name [expr { $registers != {} ? $registers : $inputs }]
  }
  foreach port [dict get $clock_ports $cell_name] {
    set pin [$inst find_pin $port]
    if { $pin == "NULL" || [get_property $pin clocks] != "" } {
      continue
    }
    set name [get_full_name $inst]
    set reason ""
    if { [regexp {^spare_([0-9]+)_\w+$} $name -> island] } {
      set net [[sta::sta_to_db_pin $pin] getNet]
      set ties {}
      if { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] } {
            lappend ties [$iterm getInst]
          }
        }
      }
      if { [dict exists $spares_used $name] } {
        set reason "a spare in use, which counts as logic"
      } elseif { [llength $ties] != 1 || ![regexp "^spare_${island}_tie_\[0-9\]+\$" [[lindex $ties 0] getName]]
        || ![string match sg13g2_tie* [[[lindex $ties 0] getMaster] getName]] } {
        set where [expr { $net == "NULL" ? "on no net" : "on [$net getName]" }]
        set reason "a spare whose $port is $where, not on a tie of island $island"
      } else {
        lappend spare_lines "spare $name/$port ($cell_name) unclocked: $port on [$net getName], a tie of island $island;\
          unclocked by design, not a register of any clock"
        continue
      }
    }
    lappend unclocked [list "$name/$port" $cell_name $reason]
  }
}
$iterator finish

# Measure arrivals from the clock pin
set origin [get_property [sta::get_port_pin [get_ports $clock_name]] arrival_max_rise]
if { $origin == "" } {
  fail "no arrival at the port $clock_name"
}
set latest ""
set earliest ""
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival == "" } {
    fail "no arrival at [get_full_name $pin]"
  }
  set arrival [expr { $arrival - $origin }]
  set iterm [sta::sta_to_db_pin $pin]
  set arrivals([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) $arrival
  if { $latest == "" || $arrival > [lindex $latest 0] } {
    set latest [list $arrival [get_full_name $pin]]
  }
  if { $earliest == "" || $arrival < [lindex $earliest 0] } {
    set earliest [list $arrival [get_full_name $pin]]
  }
}
set insertion [lindex $latest 0]
set skew [expr { [lindex $latest 0] - [lindex $earliest 0] }]
set lines {}
lappend lines "corner $corner"
lappend lines "clock $clock_name"
lappend lines "design $::env(CHECK_DEF)"
lappend lines [format "clock pins %d, of them SRAM %d" [llength $sinks] [llength $srams]]
lappend lines [format "unclocked spare flops %d, not counted" [llength $spare_lines]]
lappend lines {*}$spare_lines
lappend lines [format "unclocked register clock pins %d" [llength $unclocked]]
foreach entry $unclocked {
  lassign $entry pin cell_name reason
  lappend lines "unclocked $pin ($cell_name), no clock reaches it[expr { $reason == "" ? "" : ", $reason" }]"
}
lappend lines [format "latest %.3f ns at %s" {*}$latest]
lappend lines [format "earliest %.3f ns at %s" {*}$earliest]
lappend lines [format "insertion %.3f ns, limit %.1f" $insertion $insertion_limit]
lappend lines [format "skew %.3f ns, limit %.1f" $skew $skew_limit]

# Compare each SRAM with the flops at its pins
# The flops are found through at most a few levels of logic on each side.
set search_depth 8
proc register_master { master } {
  global register_masters
  set name [$master getName]
  if { ![info exists register_masters($name)] } {
    set register_masters($name) 0
    set cell [sta::find_liberty_cell $name]
    if { $cell != "NULL" && ![$master isBlock] } {
      foreach mterm [$master getMTerms] {
        set lport [$cell find_liberty_port [$mterm getName]]
        if { $lport != "NULL" && [get_property $lport is_register_clock] } {
          set register_masters($name) [$mterm getName]
        }
      }
    }
  }
  return $register_masters($name)
}

proc pin_flops { sram depth } {
  set flops {}
  set seen {}
  set backward {}
  set forward {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lappend backward $net
    } elseif { [$iterm isOutputSignal] } {
      lappend forward $net
    }
  }
  for { set level 0 } { $level < $depth && [llength $backward] > 0 } { incr level } {
    set next {}
    foreach net $backward {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" || [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      set inst [$driver getInst]
      set clock_pin [register_master [$inst getMaster]]
      if { $clock_pin != 0 } {
        lappend flops "[$inst getName]/$clock_pin"
      } elseif { ![$inst isBlock] } {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set backward $next
  }
  for { set level 0 } { $level < $depth && [llength $forward] > 0 } { incr level } {
    set next {}
    foreach net $forward {
      foreach load [$net getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set inst [$load getInst]
        set clock_pin [register_master [$inst getMaster]]
        if { $clock_pin != 0 } {
          lappend flops "[$inst getName]/$clock_pin"
        } elseif { ![$inst isBlock] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" && ![dict exists $seen [$output getNet]] } {
              dict set seen [$output getNet] 1
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set forward $next
  }
  return [lsort -unique $flops]
}

foreach entry [lsort -index 0 $srams] {
  lassign $entry name pin
  set values {}
  foreach flop [pin_flops [$block findInst $name] $search_depth] {
    if { [info exists arrivals($flop)] } {
      lappend values $arrivals($flop)
    }
  }
  set iterm [sta::sta_to_db_pin $pin]
  set own $arrivals([[$iterm getInst] getName]/[[$iterm getMTerm] getName])
  if { [llength $values] == 0 } {
    lappend lines [format "sram %s clock %.3f ns, no flops of %s at its pins" $name $own $clock_name]
    continue
  }
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  lappend lines [format "sram %s clock %.3f ns, %d flops at its pins %.3f to %.3f ns, %+.3f ns from their mean (plan %+.2f)" \
    $name $own [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr { $own - $mean }] $sram_plan]
}

# Write the report and judge the limits
set failures {}
if { $insertion > $insertion_limit } {
  lappend failures [format "insertion %.3f ns over %.1f" $insertion $insertion_limit]
}
if { $skew > $skew_limit } {
  lappend failures [format "skew %.3f ns over %.1f" $skew $skew_limit]
}
if { $unclocked != {} } {
  set names [lmap entry [lrange $unclocked 0 4] { lindex $entry 0 }]
  set more [expr { [llength $unclocked] > 5 ? ", ..." : "" }]
  lappend failures "[llength $unclocked] register clock pins reach no clock: [join $names {, }]$more"
}
lappend lines "violations [llength $failures]"
file mkdir [file dirname $::env(CHECK_REPORT)]
set stream [open $::env(CHECK_REPORT) w]
foreach line $lines {
  puts $stream $line
  puts "  $line"
}
close $stream
if { [llength $failures] > 0 } {
  puts "Clock tree: FAIL at $corner, [join $failures {, }]"
  exit 1
}
puts "Clock tree: PASS at $corner"
exit 0
