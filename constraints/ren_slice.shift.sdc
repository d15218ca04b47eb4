# Rename slice, scan shift mode

set shift_period 10000.0

# Clock
create_clock -name core_clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test inputs select shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The checkpoint macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Drivers and loads
# Leave out the drivers when the slice's timing views are written (timing_view set to 1), because
# the abstract would otherwise carry the driver's delay into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Boundary budgets
# The slice chains are joined at the top, from a top register or from another slice's scan output,
# so the top's shift budgets (40% each way) apply at the slice pins too and two slices in a row fit.
set boundary_in [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$core -max [expr {0.40 * $shift_period}] $boundary_in
set_input_delay {*}$core -min 0 $boundary_in
set_output_delay {*}$core -max [expr {0.40 * $shift_period}] [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
