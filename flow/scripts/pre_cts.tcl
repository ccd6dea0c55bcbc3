# Clock tree set-up

source flow/scripts/rules.tcl

# Ask for the early SRAM clocks
# Each SRAM clock pin gets a negative latency, which the tree builder turns
# into an early branch and then removes, so the memory is clocked ahead of
# the flops at its pins. That keeps read data clear of the capture edge and
# takes about the same amount off the SRAM input hold times.
set lead $::env(SRAM_CLOCK_LEAD)
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/A_CLK]
  if { $pin == "" } {
    utl::error FLW 901 "[$inst getName] has no pin A_CLK."
  }
  lappend sram_pins $pin
}
set_clock_latency [expr { -$lead }] $sram_pins
puts "Clock tree: [llength $sram_pins] SRAM clock pins asked $lead ns ahead of the tree"
