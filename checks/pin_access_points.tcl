# Pin access points of the ruled clock pins

# Find the access points again
# A database that was read back from DEF holds no access points, so the
# router's pin access step is run on it here and the result is not saved.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set stored 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [llength [$iterm getPrefAccessPoints]] > 0 } {
      incr stored
    }
  }
  if { $stored > 0 } {
    break
  }
}
puts "Pin access: the database [expr { $stored > 0 ? "holds" : "holds no" }] access points"
if { $stored == 0 } {
  pin_access
}

# Write every access point of every pin on a net with a non-default rule
# Points are relative to the lower left corner of the placed cell.
set out [open $::env(CHECK_ACCESS_OUT) w]
puts $out "stored [expr { $stored > 0 }]"
set pins 0
set points 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    lassign [$inst getLocation] x y
    set preferred {}
    foreach ap [$iterm getPrefAccessPoints] {
      lappend preferred [$ap getPoint]
    }
    puts $out "pin [$net getName] [$inst getName] $pin [[$inst getMaster] getName] [$inst getOrient] $x $y"
    incr pins
    set seen [dict create]
    foreach ap [$iterm getAccessPoints] {
      set point [$ap getPoint]
      set key "$point [[$ap getLayer] getName]"
      if { [dict exists $seen $key] } {
        continue
      }
      dict set seen $key 1
      set flag [expr { $point in $preferred }]
      puts $out "ap $point [[$ap getLayer] getName] [$ap getLowType] [$ap getHighType] $flag"
      incr points
    }
  }
}
puts $out "end $pins $points"
close $out
puts "Pin access: $pins pins of ruled nets, $points access points, written to $::env(CHECK_ACCESS_OUT)"
if { $pins == 0 || $points == 0 } {
  error "no access points found"
}
