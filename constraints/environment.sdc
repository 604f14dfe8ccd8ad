# ingress
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {in_valid in_data[*]}]
set_load 4 [get_ports in_credit]

# egress
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports out_ready]
set_load 10 [get_ports {out_valid out_first out_data[*]}]

# register port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_load 6 [get_ports {reg_ack reg_rdata[*]}]

# scan
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]
set_load 6 [get_ports {scan_out[*]}]

# clocks and resets
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg rst_core_n rst_reg_n}]
