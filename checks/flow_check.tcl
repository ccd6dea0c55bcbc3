# Flow checks on a placed database

set mode $::env(CHECK_MODE)
set failures 0
proc fail {message} {
    incr ::failures
    puts "flow_check: FAIL $message"
}
puts "flow_check: mode $mode, constraints $::env(CHECK_SDC), database $::env(CHECK_ODB)"

# Read the slow corner and the database
foreach liberty $::env(CHECK_LIBS) {
    read_liberty $liberty
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Note each query of the constraints file that finds nothing
# Every query command is wrapped. Only calls from the file's own top level count, not those of the procedures that it sources.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    set original [namespace origin $command]
    proc ::$command {args} [string map [list ORIGINAL $original] {
        set result [ORIGINAL {*}$args]
        if {[llength $result] == 0 && "-quiet" ni $args && [info level] == 1} {
            lappend ::empty_queries "[lindex [info level 0] 0] $args"
        }
        return $result
    }]
}

# Read the constraints as the mode reads them
if {$mode eq "flow"} {
    set ::env(SDC_TEST_PORTS_FREE) 1
} else {
    unset -nocomplain ::env(SDC_TEST_PORTS_FREE)
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    fail "the constraints stop with: $message"
}
foreach query $empty_queries {
    fail "a constraint matches nothing, $query"
}

# Read the spares in use, which are judged as logic
set spares_used [dict create]
if {[info exists ::env(CHECK_SPARE_USED)] && $::env(CHECK_SPARE_USED) ne ""} {
    set used_file $::env(CHECK_SPARE_USED)
    if {[catch {open $used_file} stream]} {
        fail "cannot read the list of spares in use $used_file"
    } else {
        set number 0
        foreach line [split [read $stream] "\n"] {
            incr number
            set name [string trim $line]
            if {$name eq "" || [string index $name 0] eq "#"} {
                continue
            }
            if {[llength [regexp -all -inline {\S+} $name]] != 1} {
                fail "$used_file:$number: '$name' is not one instance name"
            } elseif {![regexp {^spare_[0-9]+_\w+$} $name]} {
                fail "$used_file:$number: $name is not a spare (spare_<island>_<kind>)"
            } elseif {[dict exists $spares_used $name]} {
                fail "$used_file:$number: $name is listed twice"
            } elseif {[$block findInst $name] eq "NULL"} {
                fail "$used_file:$number: $name is not in the database"
            } else {
                dict set spares_used $name 1
            }
        }
        close $stream
        puts "flow_check: [dict size $spares_used] spares in use from $used_file, judged as logic"
    }
}

# Return whether a spare cell stands as the ECO leaves it, and what was found
# Such a cell has every input on a tie net of its own island and every output open.
proc judge_spare {name} {
    set block [ord::get_db_block]
    regexp {^spare_([0-9]+)_} $name -> island
    if {[dict exists $::spares_used $name]} {
        return [list 0 "a spare in use, judged as logic"]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        return [list 0 "not in the database"]
    }
    set tied {}
    set open {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                return [list 0 "its input $pin is on no net"]
            }
            set drivers {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lappend drivers [$other getInst]
                }
            }
            set driver [lindex $drivers 0]
            if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0
                || ![regexp "^spare_${island}_tie_\[0-9\]+\$" [$driver getName]]
                || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
                return [list 0 "its input $pin is on [$net getName], not on a tie of island $island"]
            }
            lappend tied $pin
        } elseif {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                return [list 0 "its output $pin drives [$net getName]"]
            }
            lappend open $pin
        }
    }
    set master [[$inst getMaster] getName]
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "NULL"} {
        return [list 0 "$master has no timing view"]
    }
    set flop 0
    foreach mterm [[$inst getMaster] getMTerms] {
        set port [$cell find_liberty_port [$mterm getName]]
        if {$port ne "NULL" && [get_property $port is_register_clock]} {
            set flop 1
        }
    }
    set found "inputs [join $tied {, }] on tie nets of island $island, [join $open {, }] open"
    if {$flop} {
        return [list 1 "spare flop $name ($master): $found; unclocked by design, not a register of any clock"]
    }
    return [list 1 "spare gate $name ($master): $found; unconstrained by design, drives nothing"]
}

# Check that every endpoint and port is constrained
# A clean check_setup prints nothing. Each warning gives a count and then its pins, one to an indented line. Pins of
# unclocked registers and unconstrained endpoints on spare cells as the ECO leaves them are named with the reason and
# pass. Every other pin of those two warnings fails, and so does every other warning or line.
with_output_to_variable setup_report {check_setup -verbose}
puts $setup_report
set sections {}
set kind ""
set header {^Warning: There (?:is|are) ([0-9]+) (unclocked register/latch pins?|unconstrained endpoints?)\.$}
foreach line [split $setup_report "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp $header $line -> count kind]} {
        lappend sections [list $kind $count {}]
    } elseif {![string match " *" $line]} {
        fail "check_setup: [regsub {^Warning: } $line {}]"
        set kind other
    } elseif {$kind eq ""} {
        fail "check_setup: unparsed line '$line'"
    } elseif {$kind ne "other"} {
        if {![regexp {^ +(\S+)$} $line -> pin]} {
            fail "check_setup: unparsed line '$line' under $kind"
            continue
        }
        lset sections end 2 end+1 $pin
    }
}
set spare_pins 0
set spare_cells [dict create]
foreach section $sections {
    lassign $section kind count pins
    set kind [regsub {s$} $kind {}]
    if {[llength $pins] != $count} {
        fail "check_setup: the warning of ${kind}s counts $count and lists [llength $pins]"
    }
    foreach pin $pins {
        if {![regexp {^(spare_[0-9]+_\w+)/(\w+)$} $pin -> name]} {
            fail "check_setup: $kind $pin"
            continue
        }
        if {![dict exists $spare_cells $name]} {
            dict set spare_cells $name [judge_spare $name]
        }
        lassign [dict get $spare_cells $name] spare reason
        if {!$spare} {
            fail "check_setup: $kind $pin, a spare name but $reason"
            continue
        }
        puts "flow_check: spare pin $pin, $kind: $reason"
        incr spare_pins
    }
}
set spare_count 0
dict for {name judged} $spare_cells {
    incr spare_count [lindex $judged 0]
}
puts "flow_check: $spare_pins spare pins on $spare_count spare cells pass as unclocked or unconstrained by design,\
    none counted as a register"

# Check the macros: placed and fixed, inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [string tolower [$inst getPlacementStatus]], not fixed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fail "macro $name has the orientation [$inst getOrient], not R0 or MX"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "flow_check: [llength $macros] macros"

# Check that every supply pin is on a supply net with block pins
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        } elseif {[$net getSigType] ne $type} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on the [string tolower [$net getSigType]] net [$net getName]"
        }
    }
}
set supply_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supply_nets $net
        if {[llength [$net getBTerms]] == 0} {
            fail "supply net [$net getName] has no block pin"
        }
    }
}
puts "flow_check: $supply_pins supply pins on [llength $supply_nets] supply nets"

# Count the instances as placed
set counts [dict create]
foreach inst [$block getInsts] {
    dict incr counts [string tolower [[$inst getMaster] getType]]
}
puts "flow_check: [llength [$block getInsts]] instances ([join [lmap {type count} $counts {format "%s %d" $type $count}] {, }])"

# Check that the grid reaches every macro supply pin
# A pin counts as reached where a via of its net lands on one of the pin's own shapes. Vias are sorted into columns by x.
set column [expr {10 * [$block getDbUnitsPerMicron]}]
set via_boxes [dict create]
foreach net $supply_nets {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
                for {set x [expr {[$sbox xMin] / $column}]} {$x <= [$sbox xMax] / $column} {incr x} {
                    dict lappend via_boxes [$net getName],$layer,$x $box
                }
            }
        }
    }
}
foreach inst $macros {
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set reached 0
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {$reached || [$shape getTechLayer] eq "NULL"} {
                    continue
                }
                set pin [$shape getBox]
                $transform apply $pin
                for {set x [expr {[$pin xMin] / $column}]} {$x <= [$pin xMax] / $column && !$reached} {incr x} {
                    set key [[$iterm getNet] getName],[[$shape getTechLayer] getName],$x
                    if {![dict exists $via_boxes $key]} {
                        continue
                    }
                    foreach box [dict get $via_boxes $key] {
                        lassign $box x0 y0 x1 y1
                        if {$x0 < [$pin xMax] && $x1 > [$pin xMin] && $y0 < [$pin yMax] && $y1 > [$pin yMin]} {
                            set reached 1
                            break
                        }
                    }
                }
            }
        }
        if {!$reached} {
            fail "the grid does not reach supply pin [$inst getName]/[$mterm getName]"
        }
    }
}

if {$failures > 0} {
    puts "flow_check: $mode: $failures failures"
    exit 1
}
puts "flow_check: $mode: pass"
