# Rename unit top level, scan shift mode

set shift_period 10000.0

# Clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs select shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The checkpoint macro has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# Scan chains
# Chain 7 is the reg_clk chain, the others run on core_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.40 * $shift_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.40 * $shift_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$reg -max [expr {0.40 * $shift_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg -max [expr {0.40 * $shift_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[7]}]

# Core interfaces
set core_in [get_ports {dec_valid dec_group[*] dsp_ready iss_tag[*] cmt_prev[*] cmt_flush bru_valid bru_mispredict bru_ckpt[*] scan_en scan_mode}]
set core_out [get_ports {dec_ready dsp_valid dsp_group[*]}]
set_input_delay {*}$core -max [expr {0.40 * $shift_period}] $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max [expr {0.40 * $shift_period}] $core_out
set_output_delay {*}$core -min 0 $core_out

# Register port
set port_in [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set port_out [get_ports {rp_ack rp_rdata[*]}]
set_input_delay {*}$reg -max [expr {0.40 * $shift_period}] $port_in
set_input_delay {*}$reg -min 0 $port_in
set_output_delay {*}$reg -max [expr {0.40 * $shift_period}] $port_out
set_output_delay {*}$reg -min 0 $port_out

# Raw resets
# Each raw reset drives only the data pin of its own two-flop synchronizer. Bound the path to one
# shift period and drop hold, because the edge comes at any time.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $shift_period -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Register port crossing
# Chains are stitched per clock, so no shift path joins the two clocks. The functional crossings
# keep a bound of one shift period, and hold is dropped because the two clock pins have no
# phase relation.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
