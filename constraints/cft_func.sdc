source constraints/clocks_func.sdc

# functional operation holds the scan and clock-gate test enable low
set_case_analysis 0 [get_ports scan_en]

source constraints/derates.sdc
source constraints/environment.sdc

source /opt/signoff/sdc.tcl
source constraints/ingress.sdc
source constraints/egress.sdc
source constraints/register_port.sdc
source constraints/crossings.sdc
source constraints/resets.sdc

# Functional operation leaves the scan ports idle. They keep the egress budget so that every port
# stays constrained, and the chains begin and end near their pins.
set scan_port_delay 470
source constraints/scan.sdc
