# Bad clocking: one logic flop with its clock pin cut

# Write a copy of a design in which the first logic flop by name, one that is not a spare (spare_*), has its clock pin
# taken off its net. Every other pin keeps its net. The flow check and the clock tree report must fail it by name. The
# flop's name, without the escapes of the database, as the timer prints it, goes to a file beside the copy, with the
# extension .flop. Generated, not committed.
if { [file extension $::env(CASE_INPUT)] == ".odb" } {
  read_db $::env(CASE_INPUT)
} else {
  foreach lef $::env(CASE_LEFS) {
    read_lef $lef
  }
  read_def $::env(CASE_INPUT)
}
set block [ord::get_db_block]

# Find the flop
# Flops are the kit's D flip-flops, sg13g2_dfrbp* and sg13g2_sdfrbp*, whose clock pin is CLK.
set flops {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if { [string match sg13g2_*dfrbp* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] \
    && $clock != "NULL" && [$clock getNet] != "NULL" } {
    lappend flops [list [$inst getName] $inst]
  }
}
if { $flops == {} } {
  puts "Case: no clocked logic flop"
  exit 1
}
lassign [lindex [lsort -index 0 $flops] 0] name flop
set name [string map {\\ {}} $name]

# Cut its clock pin
set clock [$flop findITerm CLK]
set net [[$clock getNet] getName]
$clock disconnect
puts "Case: $name ([[$flop getMaster] getName]) CLK taken off $net"
set stream [open "[file rootname $::env(CASE_OUTPUT)].flop" w]
puts $stream $name
close $stream
if { [file extension $::env(CASE_OUTPUT)] == ".odb" } {
  write_db $::env(CASE_OUTPUT)
} else {
  write_def $::env(CASE_OUTPUT)
}
