# The resets are asynchronous at the pins and meet only the first stage of their synchronizers.
# Each is given its clock and a zero input delay so that the synchronizer is an endpoint, and is
# bounded to one cycle of that clock.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_reg 0 [get_ports rst_reg_n]

# core reset, asynchronous, bounded to one clk_core cycle
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_core_n]
# core reset, asynchronous, so no hold relation
set_false_path -hold -from [get_ports rst_core_n]
# register port reset, asynchronous, bounded to one clk_reg cycle
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_reg_n]
# register port reset, asynchronous, so no hold relation
set_false_path -hold -from [get_ports rst_reg_n]
