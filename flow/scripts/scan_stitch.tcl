# Scan chain stitching

set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set core_chains 8
set fabric_chain 8

set block [ord::get_db_block]

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        set next [$cell findITerm CLK]
        if {$next eq "NULL"} {
            set next [$cell findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        if {[string match *inv* $master]} {
            set inverted [expr {!$inverted}]
        }
        set net [$next getNet]
    }
    return ""
}

# The centre of an instance in microns
proc centre {inst} {
    set box [$inst getBBox]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

# Order units along a U: out along the lower half of a band, back along the upper half
# Each unit is {unit x y}. Each half is snaked in an odd number of rows, so both chain ends face the start side.
proc order_band {units east_first} {
    set count [llength $units]
    if {$count == 0} {
        return {}
    }
    set by_y [lsort -real -index 2 $units]
    set half [expr {($count + 1) / 2}]
    set ordered {}
    foreach part [list [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]] direction [list $east_first [expr {!$east_first}]] {
        set size [llength $part]
        if {$size == 0} {
            continue
        }
        set xs [lmap unit $part {lindex $unit 1}]
        set ys [lmap unit $part {lindex $unit 2}]
        set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
        set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
        set rows [expr {max(1, int(round($height / sqrt(3.0 * $width * $height / $size))))}]
        if {$rows % 2 == 0} {
            incr rows
        }
        set per_row [expr {int(ceil(double($size) / $rows))}]
        set row_direction $direction
        for {set row 0} {$row < $rows} {incr row} {
            set sorted [lsort -real -index 1 [lrange $part [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
            if {$row_direction} {
                set sorted [lreverse $sorted]
            }
            lappend ordered {*}[lmap unit $sorted {lindex $unit 0}]
            set row_direction [expr {!$row_direction}]
        }
    }
    return $ordered
}

# Collect the scan flops by clock
set flops {}
set unplaced 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]

    # Leave out spare flops, which are tied off and unclocked until a metal fix uses them
    if {$root eq "" && [regexp {^spare_\d+_flop$} [$inst getName]]} {
        incr spare_flops
        continue
    }
    if {$root eq ""} {
        error "scan_stitch: no clock port found behind [$inst getName]"
    }
    lassign $root port inverted
    if {$inverted} {
        error "scan_stitch: [$inst getName] takes the falling edge of $port, which needs a lockup the chains don't have"
    }
    set domain([$inst getName]) $port
    dict lappend flops $port $inst
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "scan_stitch: $unplaced scan flops are not placed; stitching needs a global placement first"
}
if {$spare_flops > 0} {
    puts "scan_stitch: $spare_flops spare flops left out of the chains"
}
foreach port {core_clk ahb_hclk} {
    if {![dict exists $flops $port]} {
        error "scan_stitch: no flops on $port"
    }
}
foreach port [dict keys $flops] {
    if {$port ni {core_clk ahb_hclk}} {
        error "scan_stitch: flops on the clock $port belong to no chain"
    }
}

# The driver behind a pin, through buffers and inverters
proc source_cell {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
            return $cell
        }
        set iterm [$cell findITerm A]
    }
    return ""
}

# Keep each synchronizer's first stage right before its second stage
# A first stage takes a flop of the other clock, or a constant in a reset synchronizer, and feeds one flop alone.
# It then feeds nothing but its second stage in shift too, and never ends a chain.
set synchronizers 0
foreach inst [concat {*}[dict values $flops]] {
    set name [$inst getName]
    set source [source_cell [$inst findITerm D]]
    if {$source eq ""} {
        continue
    }
    set source_name [$source getName]
    set foreign [expr {[info exists domain($source_name)] && $domain($source_name) ne $domain($name)}]
    set constant [regexp {^sg13g2_tie} [[$source getMaster] getName]]
    if {!$foreign && !$constant} {
        continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    set next_name [$next getName]
    if {[[$load getMTerm] getName] eq "D" && [info exists domain($next_name)] && $domain($next_name) eq $domain($name)} {
        set successor($name) $next
        set linked($next_name) 1
        incr synchronizers
    }
}
puts "scan_stitch: $synchronizers synchronizer first stages kept before their second stages"

# Make units: lone flops, and the two stages of each synchronizer
set units {}
foreach port [dict keys $flops] {
    set unit_list($port) {}
    foreach inst [dict get $flops $port] {
        set name [$inst getName]
        if {[info exists linked($name)]} {
            continue
        }
        set members [list $inst]
        if {[info exists successor($name)]} {
            lappend members $successor($name)
        }
        set unit [llength $units]
        lappend units $members
        lappend unit_list($port) [list $unit {*}[centre $inst]]
    }
}

# Split the core units into bands by height, each band as long as the others in flops
set core_flops [llength [dict get $flops core_clk]]
set band 0
set band_flops 0
set bands [lrepeat $core_chains {}]
foreach entry [lsort -real -index 2 $unit_list(core_clk)] {
    if {$band_flops >= double($core_flops) * ($band + 1) / $core_chains && $band < $core_chains - 1} {
        incr band
    }
    lset bands $band [linsert [lindex $bands $band] end $entry]
    incr band_flops [llength [lindex $units [lindex $entry 0]]]
}

# Give the bands to the chains in the order of their scan input pins, where these are placed
set chain_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port scan_in\[$chain\]"
    }
    set pin_y $chain
    set bpins [$bterm getBPins]
    if {[llength $bpins] > 0 && [[lindex $bpins 0] getPlacementStatus] ne "NONE"} {
        set box [[lindex $bpins 0] getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend chain_order [list $chain $pin_y]
}
set chain_order [lmap entry [lsort -real -index 1 $chain_order] {lindex $entry 0}]

# Scan ports sit on the east edge, so each chain starts and ends at its band's east end
set chains [dict create]
foreach chain $chain_order band_units $bands {
    dict set chains $chain [order_band $band_units 1]
}
dict set chains $fabric_chain [order_band $unit_list(ahb_hclk) 1]

# Place a new port buffer next to its pin, inside the core
proc place_by_port {block inst bterm} {
    set core [$block getCoreArea]
    set x [expr {([$core xMin] + [$core xMax]) / 2}]
    set y [expr {([$core yMin] + [$core yMax]) / 2}]
    set bpins [$bterm getBPins]
    if {[llength $bpins] > 0 && [[lindex $bpins 0] getPlacementStatus] ne "NONE"} {
        set box [[lindex $bpins 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Add a buffer between a net and a new net
proc add_buffer {block name input} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $output
    return $buffer
}

# Remove buffers, inverters and tie cells that drive nothing any more, back from a net
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv|tielo|tiehi)} [[$inst getMaster] getName]]} {
            return
        }
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
    }
}

# The net behind a scan input, after its port buffer
proc scan_input_net {block chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $bterm connect $net
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    if {[llength $loads] > 0} {
        error "scan_stitch: scan_in\[$chain\] already has loads"
    }
    set buffer [add_buffer $block "scan_in_buffer_$chain" $net]
    place_by_port $block $buffer $bterm
    return [[$buffer findITerm X] getNet]
}

# The output net of a flop, made if the flop has none
proc output_net {block inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Wire the chains
set report {}
foreach chain [lsort -integer [dict keys $chains]] {
    set order {}
    foreach unit [dict get $chains $chain] {
        lappend order {*}[lindex $units $unit]
    }
    if {[llength $order] == 0} {
        error "scan_stitch: chain $chain has no flops"
    }

    # Feed each scan data pin from the previous flop, the first from the scan input
    set net [scan_input_net $block $chain]
    set length 0.0
    set previous ""
    foreach inst $order {
        set iterm [$inst findITerm SCD]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
        if {$previous ne ""} {
            lassign [centre $previous] x0 y0
            lassign [centre $inst] x1 y1
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set net [output_net $block $inst]
        set previous $inst
    }

    # Drive the scan output from the last flop through a port buffer, in place of the RTL's constant
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
        $bterm disconnect
        remove_dead_drivers $old_net
    }
    set buffer [add_buffer $block "scan_out_buffer_$chain" $net]
    place_by_port $block $buffer $bterm
    $bterm connect [[$buffer findITerm X] getNet]

    set clock [expr {$chain == $fabric_chain ? "ahb_hclk" : "core_clk"}]
    puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um between flops, from %s to %s" \
        $chain $clock [llength $order] $length [[lindex $order 0] getName] [[lindex $order end] getName]]
    lappend report [list $chain $clock [lmap inst $order {$inst getName}]]
}

# Connect the supplies of the new buffers
global_connect

# Write the chains for the scan checks
set folder [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set file [open $folder/scan_chains.txt w]
foreach entry $report {
    lassign $entry chain clock names
    puts $file "chain $chain clock $clock length [llength $names] in scan_in\[$chain\] out scan_out\[$chain\]"
    foreach name $names {
        puts $file "  $name"
    }
}
close $file
