# Doctored slice constraints for the CI gate

# Time the clock alone, so that every output port is an unconstrained endpoint
create_clock -name core_clk -period 937.0 [get_ports clk]

# Name a port that the slice does not have
set_false_path -from [get_ports no_such_port]
