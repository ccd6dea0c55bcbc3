# Bad stitching: one scan flop outside its chain

# Write a copy of a placed design in which the flop in the middle of chain 2
# is taken out of the chain: the next flop takes its scan input, and its own
# scan input is left open. It keeps its place, name and clock. The floorplan
# check must fail it on scan_chains. Generated, not committed.
if { [file extension $::env(CASE_INPUT)] == ".odb" } {
  read_db $::env(CASE_INPUT)
} else {
  foreach lef $::env(CASE_LEFS) {
    read_lef $lef
  }
  read_def $::env(CASE_INPUT)
}
set block [ord::get_db_block]

# Find the scan input that a net reaches, through single-input cells
proc ::next_scan_input { net } {
  set queue [list $net]
  set seen {}
  while { $queue != {} } {
    set queue [lassign $queue current]
    if { $current in $seen } {
      continue
    }
    lappend seen $current
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "SCD" } {
        return $iterm
      }
      set inputs 0
      set output "NULL"
      foreach other [$inst getITerms] {
        if { [$other isInputSignal] } {
          incr inputs
        } elseif { [$other isOutputSignal] && [$other getNet] != "NULL" } {
          set output [$other getNet]
        }
      }
      if { $inputs == 1 && $output != "NULL" } {
        lappend queue $output
      }
    }
  }
  return "NULL"
}

# Walk chain 2 to its middle flop
set net [[$block findBTerm "scan_in\[2\]"] getNet]
set length 0
set flops {}
while { 1 } {
  set scan_input [::next_scan_input $net]
  if { $scan_input == "NULL" } {
    break
  }
  set flop [$scan_input getInst]
  lappend flops [list $flop $scan_input]
  set net [[$flop findITerm Q] getNet]
}
if { [llength $flops] < 10 } {
  puts "Case: chain 2 holds [llength $flops] flops, too few to edit"
  exit 1
}
set middle [expr { [llength $flops] / 2 }]
lassign [lindex $flops $middle] loose loose_input
lassign [lindex $flops [expr { $middle + 1 }]] following following_input

# Let the next flop take the loose flop's scan input
set input_net [$loose_input getNet]
$following_input disconnect
$following_input connect $input_net
$loose_input disconnect
puts "Case: [$loose getName] taken out of chain 2 at place $middle of [llength $flops]"
write_def $::env(CASE_OUTPUT)
