# Extracted parasitics by corner

# Extract the routed wires and read them at each corner
# The kit's extraction rules hold a single model. Each corner gets a copy of
# the file with its capacitance scaled as the sign-off timing scales it:
# 1.12 at the slow corner, 1.0 at the typical one and 0.88 at the fast one.
# With one corner loaded, the copy is read for the whole session.
proc read_corner_parasitics { folder corners } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $folder/[current_design]_nominal.spef
  write_spef $nominal
  set stream [open $nominal]
  set text [read $stream]
  close $stream
  set unit [string first "*C_UNIT 1 PF" $text]
  if { $unit < 0 } {
    utl::error FLW 921 "$nominal has no *C_UNIT 1 PF line to scale."
  }
  set files {}
  foreach corner $corners {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    set file $folder/[current_design]_$corner.spef
    set stream [open $file w]
    puts -nonewline $stream [string replace $text $unit [expr { $unit + 11 }] "*C_UNIT $scale PF"]
    close $stream
    if { [llength $corners] > 1 } {
      read_spef -corner $corner $file
    } else {
      read_spef $file
    }
    lappend files $file
  }
  file delete $nominal
  return $files
}
