# Honeyeater-GPD 1,200 MHz grade, functional mode (times in ps, loads in fF)

set core_period 833.33
set ahb_period 2500.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ahb -period $ahb_period [get_ports clk_ahb]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test ports
# Scan is off in functional mode. The layout flow sets ::scan_held to 0 so that
# repair also sees the shift paths through the scan muxes and clock gates.
if {![info exists ::scan_held] || $::scan_held} { set_case_analysis 0 [get_ports scan_en] }
# Reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports scan_mode]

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

# Page input from the L2 slice
set page_inputs [get_ports {page_valid page_data[*] page_tag[*] page_last}]
set_input_delay {*}$core -max 420 $page_inputs
set_input_delay {*}$core -min 0 $page_inputs
set_output_delay {*}$core -max 420 [get_ports page_ready]
set_output_delay {*}$core -min 0 [get_ports page_ready]

# Cluster output to the culling unit
set_input_delay {*}$core -max 515 [get_ports cluster_ready]
set_input_delay {*}$core -min 0 [get_ports cluster_ready]
set cluster_outputs [get_ports {cluster_valid cluster_data[*] cluster_tag[*] cluster_kind cluster_count[*] cluster_last cluster_end cluster_error}]
set_output_delay {*}$core -max 515 $cluster_outputs
set_output_delay {*}$core -min 0 $cluster_outputs

# AHB-Lite and interrupt
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb -max 1000 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$ahb -max 1000 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# Scan ports, held by the test controller at 30% of their chain's clock
set core_scan [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan
set_input_delay {*}$core -min 0 $core_scan
set_input_delay {*}$ahb -max [expr {0.3 * $ahb_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ahb -min 0 [get_ports {scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max [expr {0.3 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ahb -max [expr {0.3 * $ahb_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ahb -min 0 [get_ports {scan_out[15]}]

# Resets
# Both resets are asserted asynchronously. Each assertion must reach the reset pins and
# the gates on its domain's ready and valid outputs within one cycle of that domain's
# clock, and has no hold relation to either clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $ahb_period -from [get_ports rst_ahb_n]
set_false_path -hold -from [get_ports {rst_core_n rst_ahb_n}]

# Clock crossings
# clk_core and clk_ahb are asynchronous. Every crossing goes through a synchronizer or
# carries data held stable by a handshake, so each path only needs to settle within one
# core cycle, which keeps the data ahead of its synchronized request, and has no hold relation.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
