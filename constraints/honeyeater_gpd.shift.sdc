# Honeyeater-GPD scan shift mode (times in ps, loads in fF)

set shift_period 10000.0

# Clocks
# The tester drives both clock ports at the shift rate.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_ahb -period $shift_period [get_ports clk_ahb]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test ports
# Shift: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester drives the resets directly, past the synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models are characterized at typical only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ahb [at_mean_arrival clk_ahb]
set outside 3000

# Core side: page, cluster, reset and chains 0 to 14
set core_inputs [get_ports {rst_core_n page_valid page_data[*] page_tag[*] page_last cluster_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -max $outside $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {page_ready cluster_valid cluster_data[*] cluster_tag[*] cluster_kind cluster_count[*] cluster_last cluster_end cluster_error scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max $outside $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# AHB side: bus, interrupt, reset and chain 15
set ahb_inputs [get_ports {rst_ahb_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[15]}]
set_input_delay {*}$ahb -max $outside $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq scan_out[15]}]
set_output_delay {*}$ahb -max $outside $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# Clock crossings
# No chain crosses between the clocks, and behind the scan muxes the functional
# crossings carry no data in shift. They keep a bound of one shift period, since the
# tester's reset ports reach the other domain's synchronizers through the bypass, and
# no hold relation, since the two clocks come from separate tester channels.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
