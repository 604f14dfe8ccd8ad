# Crossings between clk_reg and clk_core. Each is a two-flop synchronizer or data held stable while
# a synchronized request or acknowledge qualifies it, so each is bounded to one cycle of the
# capturing clock and has no hold relation.

# request level into the core synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_cells reg_port.access_request_reg] -to [get_pins reg_port.request_sync.first_stage_reg*/D]
# request level into the core synchronizer, no hold relation
set_false_path -hold -from [get_cells reg_port.access_request_reg] -to [get_pins reg_port.request_sync.first_stage_reg*/D]
# access fields, held from launch until the acknowledge, qualified in the core by the synchronized request
set_max_delay -ignore_clock_latency 941 -from [get_cells {reg_port.access_write_reg reg_port.access_address_reg* reg_port.access_data_reg*}] -to [get_clocks clk_core]
# access fields, held while the core samples them, so no hold relation
set_false_path -hold -from [get_cells {reg_port.access_write_reg reg_port.access_address_reg* reg_port.access_data_reg*}] -to [get_clocks clk_core]
# register port's view of the core reset flag, returned to the core through the echo synchronizer
set_max_delay -ignore_clock_latency 941 -from [get_cells reg_port.reset_flag_sync.second_stage_reg*] -to [get_pins reg_port.echo_sync.first_stage_reg*/D]
# echo of the core reset flag, no hold relation
set_false_path -hold -from [get_cells reg_port.reset_flag_sync.second_stage_reg*] -to [get_pins reg_port.echo_sync.first_stage_reg*/D]
# done level into the register port's synchronizer
set_max_delay -ignore_clock_latency 5000 -from [get_cells reg_port.access_done_reg] -to [get_pins reg_port.done_sync.first_stage_reg*/D]
# done level into the register port's synchronizer, no hold relation
set_false_path -hold -from [get_cells reg_port.access_done_reg] -to [get_pins reg_port.done_sync.first_stage_reg*/D]
# core reset flag into the register port's synchronizer
set_max_delay -ignore_clock_latency 5000 -from [get_cells reg_port.core_reset_flag_reg] -to [get_pins reg_port.reset_flag_sync.first_stage_reg*/D]
# core reset flag into the register port's synchronizer, no hold relation
set_false_path -hold -from [get_cells reg_port.core_reset_flag_reg] -to [get_pins reg_port.reset_flag_sync.first_stage_reg*/D]
# read data, held in the core once done is raised, qualified in clk_reg by the synchronized done
set_max_delay -ignore_clock_latency 5000 -from [get_cells reg_port.read_data_reg*] -to [get_cells reg_rdata_reg*]
# read data, held while clk_reg samples it, so no hold relation
set_false_path -hold -from [get_cells reg_port.read_data_reg*] -to [get_cells reg_rdata_reg*]
