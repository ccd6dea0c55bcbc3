# Cherenkov engine, scan shift mode

# Both clock pins at the shift rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ahb_hclk -period 40.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk ahb_hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk ahb_hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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

# Scan ports, a quarter of the shift period on each side
# Chains 0 to 7 shift on the core clock and chain 8 on the fabric clock, and scan_en reaches both.
set core_scan_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set fabric_scan_ports [get_ports {scan_in[8] scan_out[8]}]
foreach {edge ports} [list $core_edge $core_scan_ports $fabric_edge $fabric_scan_ports] {
    set_input_delay {*}$edge -max 10.0 [get_ports $ports -filter "direction == input"]
    set_input_delay {*}$edge -min 0.0 [get_ports $ports -filter "direction == input"]
    set_output_delay {*}$edge -max 10.0 [get_ports $ports -filter "direction == output"]
    set_output_delay {*}$edge -min 0.0 [get_ports $ports -filter "direction == output"]
}
set_input_delay {*}$core_edge -max 10.0 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$fabric_edge -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_edge -min 0.0 -add_delay [get_ports scan_en]

# Functional ports keep their functional budgets
set south_inputs [get_ports {track_valid track_data[*] pass_in[*]}]
set_input_delay {*}$core_edge -max 3.3 $south_inputs
set_input_delay {*}$core_edge -min 0.0 $south_inputs
set_output_delay {*}$core_edge -max 3.3 [get_ports track_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports track_ready]
set north_outputs [get_ports {result_valid result_data[*] pass_out[*]}]
set_output_delay {*}$core_edge -max 3.7 $north_outputs
set_output_delay {*}$core_edge -min 0.0 $north_outputs
set_input_delay {*}$core_edge -max 3.7 [get_ports result_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports result_ready]
set west_inputs [get_ports {hit_valid hit_data[*] hit_keep[*] hit_first hit_last hit_event[*]}]
set_input_delay {*}$core_edge -max 4.2 $west_inputs
set_input_delay {*}$core_edge -min 0.0 $west_inputs
set_output_delay {*}$core_edge -max 4.2 [get_ports hit_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports hit_ready]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_edge -max 8.0 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 8.0 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0.0 $ahb_outputs

# Resets
set reset_inputs [get_ports {core_rst_n ahb_hresetn}]
set_input_delay {*}$core_edge 0.0 [get_ports core_rst_n]
set_input_delay {*}$fabric_edge 0.0 [get_ports ahb_hresetn]
# Both resets are asynchronous inputs. In test mode each reaches every register of its domain straight from the pin, within one core period.
set_max_delay 8.3167 -ignore_clock_latency -from $reset_inputs
# The tester changes the resets only with the clocks stopped, so they have no hold check.
set_false_path -hold -from $reset_inputs

# Register bridge between the fabric and core clocks
# No chain crosses between the clocks, and capture across the bridge relies on its synchronizers as in functional mode, so the same one-period bound applies.
# The bound is set between registers only. scan_en is timed against both clocks, and it must keep the whole shift period into either domain.
set fabric_registers [all_registers -clock ahb_hclk]
set core_registers [all_registers -clock core_clk]
set_max_delay 8.3167 -ignore_clock_latency -from $fabric_registers -to $core_registers
# The same bound holds for acknowledge, ready and read data on their way back.
set_max_delay 8.3167 -ignore_clock_latency -from $core_registers -to $fabric_registers
# The tester drives the two clocks with no phase relation, so a hold check across the bridge has no meaning.
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
