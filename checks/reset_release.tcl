# Fabric reset release into the bridge

proc fail { message } {
  puts "Reset release: FAIL, $message"
  exit 2
}

# Check the inputs from the environment
foreach name {RELEASE_LIBS RELEASE_DB RELEASE_SDC RELEASE_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
foreach file [concat $::env(RELEASE_LIBS) $::env(RELEASE_DB) $::env(RELEASE_SDC)] {
  if { ![file exists $file] } {
    fail "$file not found"
  }
}
puts "Reset release: ahb_hresetn into the fabric's reset synchronizer and the catch flop, on $::env(RELEASE_DB)"

# Load the slow corner and the functional constraints
foreach lib $::env(RELEASE_LIBS) {
  read_liberty $lib
}
read_db $::env(RELEASE_DB)
read_sdc $::env(RELEASE_SDC)

# Find the flops by the nets that their outputs drive
set block [ord::get_db_block]
set endpoints {}
foreach net_name {u_ahb_bridge.caught u_ahb_reset_sync.stage1 u_ahb_reset_sync.stage2} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail "no net $net_name in the database"
  }
  set flop ""
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } {
      set flop [$term getInst]
    }
  }
  if { $flop == "" } {
    fail "net $net_name has no driver"
  }
  set reset_pin ""
  foreach term [$flop getITerms] {
    if { [[$term getMTerm] getName] == "RESET_B" } {
      set reset_pin "[$flop getName]/RESET_B"
    }
  }
  if { $reset_pin == "" } {
    fail "the flop driving $net_name ([[$flop getMaster] getName]) has no RESET_B pin"
  }
  lappend endpoints $net_name $reset_pin
}

# Require a recovery check at setup and a removal check at hold from the pin, against the clock's edges
set stream [open $::env(RELEASE_REPORT) w]
set failures 0
foreach {net_name pin} $endpoints {
  foreach {delay kind} {max recovery min removal} {
    sta::redirect_string_begin
    report_checks -from [get_ports ahb_hresetn] -to [get_pins $pin] -path_delay $delay -format full -digits 3
    set text [sta::redirect_string_end]
    puts $stream "== $net_name, $kind\n$text"
    if { ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack verdict] } {
      puts "Reset release: $net_name ($pin): no $kind path from ahb_hresetn"
      incr failures
    } elseif { [regexp {(max|min)_delay} $text exception] } {
      puts "Reset release: $net_name ($pin): the path from ahb_hresetn is bounded by a $exception, not a $kind check against ahb_hclk"
      incr failures
    } elseif { ![regexp "library $kind time" $text] } {
      puts "Reset release: $net_name ($pin): the path from ahb_hresetn is not a $kind check"
      incr failures
    } elseif { $verdict != "MET" } {
      puts "Reset release: $net_name ($pin): $kind slack $slack ns"
      incr failures
    } else {
      puts "Reset release: $net_name ($pin): $kind slack $slack ns"
    }
  }
}
close $stream

if { $failures > 0 } {
  fail "$failures of [llength $endpoints] checks missing or violated, see $::env(RELEASE_REPORT)"
}
puts "Reset release: PASS"
