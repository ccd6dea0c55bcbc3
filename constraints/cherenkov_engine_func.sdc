# Cherenkov engine, functional mode

# Core clock
# The period is the grade's, the core clock's period in its design description. The build and sign-off give it as
# CORE_PERIOD (8.3167 ns for every grade of releases 1.0 to 2.1), and every one-period bound below takes the same figure.
if {![info exists ::env(CORE_PERIOD)]} {
    error "CORE_PERIOD, the grade's core clock period in ns, is not set"
}
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
create_clock -name ahb_hclk -period 20.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.6 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 0.05 [get_clocks ahb_hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {[info exists ::env(SDC_TEST_PORTS_FREE)] && $::env(SDC_TEST_PORTS_FREE)} {
    set test_ports_free 1
} else {
    set test_ports_free 0
}
if {!$test_ports_free} {
    # Hold test_mode and scan_en low, as every functional use of the block does.
    # The layout flow sets SDC_TEST_PORTS_FREE to leave both free, so that scan_en gets a buffer tree and the shift paths get hold repair.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Drivers and loads at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival ahb_hclk]

# South edge, track port and incoming pass-through bus
set south_inputs [get_ports {track_valid track_data[*] pass_in[*]}]
set_input_delay {*}$core_edge -max 3.3 $south_inputs
set_input_delay {*}$core_edge -min 0.0 $south_inputs
set_output_delay {*}$core_edge -max 3.3 [get_ports track_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports track_ready]

# North edge, results and outgoing pass-through bus
set north_outputs [get_ports {result_valid result_data[*] pass_out[*]}]
set_output_delay {*}$core_edge -max 3.7 $north_outputs
set_output_delay {*}$core_edge -min 0.0 $north_outputs
set_input_delay {*}$core_edge -max 3.7 [get_ports result_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports result_ready]

# West edge, hits from the deserializers
set west_inputs [get_ports {hit_valid hit_data[*] hit_keep[*] hit_first hit_last hit_event[*]}]
set_input_delay {*}$core_edge -max 4.2 $west_inputs
set_input_delay {*}$core_edge -min 0.0 $west_inputs
set_output_delay {*}$core_edge -max 4.2 [get_ports hit_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports hit_ready]

# East edge, AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_edge -max 8.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 8.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# East edge, scan ports
# Chains 0 to 7 shift on the core clock and chain 8 on the fabric clock.
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_scan_ports [get_ports {scan_in[8] scan_out[8]}]
set scan_outputs [get_ports {scan_out[*]}]
# The scan inputs keep the layout flow's budget here too. With scan_en held low no scan data pin is selected, but the timer still checks each one.
foreach {edge ports} [list $core_edge $core_scan_ports $fabric_edge $fabric_scan_ports] {
    set_input_delay {*}$edge -max 2.0 [get_ports $ports -filter "direction == input"]
    set_input_delay {*}$edge -min 0.0 [get_ports $ports -filter "direction == input"]
    set_output_delay {*}$edge -max 2.0 [get_ports $ports -filter "direction == output"]
    set_output_delay {*}$edge -min 0.0 [get_ports $ports -filter "direction == output"]
}
if {$test_ports_free} {
    set_input_delay {*}$core_edge -max 2.0 [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
    set_input_delay {*}$fabric_edge -max 2.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric_edge -min 0.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$core_edge 0.0 [get_ports test_mode]
    # test_mode changes only with both clocks stopped, so the flow bounds it like a reset, within one core period and without a recovery check.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports test_mode]
    # The same static input needs no hold check.
    set_false_path -hold -from [get_ports test_mode]
} else {
    # Only the tester reads the chain ends, in shift mode. In functional operation each carries the last flop of its chain to no reader.
    set_false_path -to $scan_outputs
}

# Core reset
set_input_delay {*}$core_edge 0.0 [get_ports core_rst_n]
# The core reset is asynchronous and bounded at one core period. It reaches the core's reset synchronizer, and in test mode every register of the core.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Assertion is asynchronous and release passes the synchronizer, so the core reset has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# Fabric reset
# The fabric reset rises synchronously to ahb_hclk, as AHB-Lite's HRESETn does, within the budget of the other AHB-Lite inputs. Its release is timed with recovery and removal into the fabric's reset synchronizer and into the bridge's catch flop, whose input can be 1 at the release.
set_input_delay {*}$fabric_edge -max 8.0 [get_ports ahb_hresetn]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports ahb_hresetn]

# Register bridge between the fabric and core clocks
# Request, acknowledge and ready levels cross through two-flop synchronizers, and held address, write data and read data are read only after their level. One core period bounds each path, so held data settles before its level leaves the synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# The same bound holds for acknowledge, ready and read data on their way back.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
# The two clocks have no phase relation, so a hold check across the bridge has no meaning.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
