source constraints/clocks_shift.sdc

# shift holds the scan enable, and with it every clock gate's test enable, high
set_case_analysis 1 [get_ports scan_en]

source constraints/derates.sdc
source constraints/environment.sdc

source /opt/signoff/sdc.tcl

# tester budget for the scan ports
set scan_port_delay 4000
source constraints/scan.sdc

source constraints/ingress.sdc
source constraints/egress.sdc
source constraints/register_port.sdc
source constraints/crossings.sdc
source constraints/resets.sdc
