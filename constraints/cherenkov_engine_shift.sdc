# Cherenkov engine, scan shift mode

# Both clock pins at the shift rate, high from 20 to 30 ns of the 40 ns tester cycle
# The tester forces every input at 0 ns and strobes every output at 15 ns, before the clocks rise at 20 ns, so each
# cycle is force, strobe, pulse. The port budgets below follow from that cycle (specification, section "Clocking").
create_clock -name core_clk -period 40.0 -waveform {20.0 30.0} [get_ports core_clk]
create_clock -name ahb_hclk -period 40.0 -waveform {20.0 30.0} [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk ahb_hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ahb_hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional core clock period
# The one-period bounds below are the grade's functional core clock period, CORE_PERIOD, as in functional mode.
if {![info exists ::env(CORE_PERIOD)]} {
    error "CORE_PERIOD, the grade's core clock period in ns, is not set"
}
set core_period $::env(CORE_PERIOD)

# Test mode
# Hold test_mode high, as the tester does through shift and capture, so that the resets come straight from their pins.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.05 [all_outputs]
set_max_fanout 8 [current_design]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival ahb_hclk]

# Every input, scan and functional alike, changes at the force, 20 ns after the rising edge of the cycle before, and
# stays until the next force. Every output is needed from the strobe, 35 ns after the rising edge that launches it, and
# may change right after that edge. Chains 0 to 7 shift on the core clock and chain 8 on the fabric clock; the fabric
# bus ports are timed on the fabric clock and every other port on the core clock.
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    track_valid track_data[*] pass_in[*] result_ready hit_valid hit_data[*] hit_keep[*] hit_first hit_last hit_event[*]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] track_ready result_valid result_data[*] pass_out[*] hit_ready}]
set fabric_inputs [get_ports {scan_in[8] ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
    ahb_hready}]
set fabric_outputs [get_ports {scan_out[8] ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
foreach {edge inputs outputs} [list $core_edge $core_inputs $core_outputs $fabric_edge $fabric_inputs $fabric_outputs] {
    set_input_delay {*}$edge -max 20.0 $inputs
    set_input_delay {*}$edge -min 0.0 $inputs
    set_output_delay {*}$edge -max 10.0 $outputs
    set_output_delay {*}$edge -min 0.0 $outputs
}
# scan_en reaches both domains and is forced like every other input.
set_input_delay {*}$core_edge -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric_edge -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_edge -min 0.0 -add_delay [get_ports scan_en]

# Resets
set reset_inputs [get_ports {core_rst_n ahb_hresetn}]
set_input_delay {*}$core_edge 0.0 [get_ports core_rst_n]
set_input_delay {*}$fabric_edge 0.0 [get_ports ahb_hresetn]
# Both resets are asynchronous inputs. In test mode each reaches every register of its domain straight from the pin, within one core period.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
# The tester changes the resets only with the clocks stopped, so they have no hold check.
set_false_path -hold -from $reset_inputs

# Register bridge between the fabric and core clocks
# No chain crosses between the clocks, and capture across the bridge relies on its synchronizers as in functional mode, so the same one-period bound applies.
# The bound is set between registers only. scan_en is timed against both clocks, with its input budget into either domain.
set fabric_registers [all_registers -clock ahb_hclk]
set core_registers [all_registers -clock core_clk]
set_max_delay $core_period -ignore_clock_latency -from $fabric_registers -to $core_registers
# The same bound holds for acknowledge, ready and read data on their way back.
set_max_delay $core_period -ignore_clock_latency -from $core_registers -to $fabric_registers
# The two clocks never pulse in the same capture cycle: each capture procedure of the test protocol pulses one clock
# and holds the other at 0, and the protocol check fails one that pulses both. Shift pulses both, but then every scan
# flop takes its chain neighbour, which no chain takes across the clocks. So no register of one clock samples a path
# from the other clock in a cycle in which that clock launched, and a hold check across the bridge has no event.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
