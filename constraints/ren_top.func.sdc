# Rename unit top level, functional mode

set core_period 937.0
set reg_period 4000.0

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test inputs held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Decode
set decode_in [get_ports {dec_valid dec_group[*]}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $decode_in
set_input_delay {*}$core -min 0 $decode_in
set_output_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports dec_ready]
set_output_delay {*}$core -min 0 [get_ports dec_ready]

# Dispatch
set dispatch_out [get_ports {dsp_valid dsp_group[*]}]
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $dispatch_out
set_output_delay {*}$core -min 0 $dispatch_out
set_input_delay {*}$core -max [expr {0.50 * $core_period}] [get_ports dsp_ready]
set_input_delay {*}$core -min 0 [get_ports dsp_ready]

# Issue tags
set_input_delay {*}$core -max [expr {0.55 * $core_period}] [get_ports {iss_tag[*]}]
set_input_delay {*}$core -min 0 [get_ports {iss_tag[*]}]

# Commit
set commit_in [get_ports {cmt_prev[*] cmt_flush}]
set_input_delay {*}$core -max [expr {0.45 * $core_period}] $commit_in
set_input_delay {*}$core -min 0 $commit_in

# Branch resolution
set branch_in [get_ports {bru_valid bru_mispredict bru_ckpt[*]}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $branch_in
set_input_delay {*}$core -min 0 $branch_in

# Register port
set port_in [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set port_out [get_ports {rp_ack rp_rdata[*]}]
set_input_delay {*}$reg -max [expr {0.40 * $reg_period}] $port_in
set_input_delay {*}$reg -min 0 $port_in
set_output_delay {*}$reg -max [expr {0.40 * $reg_period}] $port_out
set_output_delay {*}$reg -min 0 $port_out

# Scan, timed in functional mode too
# Chain 7 is the reg_clk chain, the others run on core_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_in [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $test_in
set_input_delay {*}$core -min 0 $test_in
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$reg -max [expr {0.40 * $reg_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg -max [expr {0.40 * $reg_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[7]}]

# Raw resets
# Each raw reset drives only the data pin of its own two-flop synchronizer. Bound the path to one
# period of that domain and drop hold, because the edge comes at any time.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay $reg_period -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Register port crossing
# Every path between the clocks ends on a synchronizer's first stage or on a register that a
# synchronized handshake qualifies. Bound them to one core_clk period, which is shorter than the two
# synchronizer stages in either direction, and drop hold, because the clocks have no phase relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
