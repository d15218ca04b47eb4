# Rename slice, functional mode

set core_period 937.0

# Clock
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test inputs held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# Every slice input is captured by a register at the slice edge, and every output is driven by one.
# The top launches the broadcast and the tag station from registers and crosses up to 350 um of
# repeated M6 and M7 to the farthest slice, about 300 ps at SS with clock-to-output and derate. The
# commit lookups and offers return the same way to the top's registers through the OR chain in the
# band. Outside the slice each direction gets 60% of the period (562 ps), so the slice keeps
# 375 ps less the 28 ps uncertainty for its own pin-to-register or register-to-pin path, and the two
# sides add up to exactly one period.
set boundary_in [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$core -max [expr {0.60 * $core_period}] $boundary_in
set_input_delay {*}$core -min 0 $boundary_in
set_output_delay {*}$core -max [expr {0.60 * $core_period}] [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
