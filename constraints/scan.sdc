# chains 0 to 15 shift on clk_core, chain 16 on clk_reg
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs scan_in\[$chain\]
  lappend core_scan_outputs scan_out\[$chain\]
}

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $scan_port_delay [get_ports [concat scan_en $core_scan_inputs]]
set_input_delay {*}$outside -min 0 [get_ports [concat scan_en $core_scan_inputs]]
set_output_delay {*}$outside -max $scan_port_delay [get_ports $core_scan_outputs]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_outputs]

set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max $scan_port_delay -add_delay [get_ports {scan_en scan_in[16]}]
set_input_delay {*}$outside -min 0 -add_delay [get_ports {scan_en scan_in[16]}]
set_output_delay {*}$outside -max $scan_port_delay [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[16]}]
