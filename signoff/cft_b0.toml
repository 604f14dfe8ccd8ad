include = "signoff/cft.limits.toml"
design = "design.json"
patience = 3

# Budgets for ports and modes that the specification's limits leave open.
# Functional ports in shift keep their functional budgets; scan ports in func
# are idle and take the egress budget, the tightest of the chip's neighbours.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# clock and reset pins are driven like every other pin
[[timing.port]]
name = "clk_*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
driver = "BUFx4_ASAP7_75t_R"

# A routed database of a repair round is judged with -D routed=... and its own --out.
[vars]
routed = "build/cft_b0/final.odb"

[files]
synth = "build/cft/synth.v"
odb = "$routed"
gds = "build/cft_b0/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cft_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cft_b0_shift.sdc"]

# B0 is an ECO on the signed A0 database: no register, pin, clock-tree cell or outline may change,
# so the B0 netlist is proved against A0's with registers paired by name.
[frozen]
start = "build/cft/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "hold and transition rules of B0 applied by an ECO of at most 3% of A0's instances"

# instances added, resized or moved by the ECO, against A0's count
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added)"
max = 3.0

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["reg_port.access_request_reg", "reg_port.access_done_reg", "reg_port.core_reset_flag_reg", "reg_port.reset_flag_sync.second_stage_reg[0]"]
reason = "request and done levels of the four-phase handshake, and the core-reset flag and its echo, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["reg_reset_sync.first_stage_reg"]
reason = "asynchronous reset input, asserted and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_reset_sync.first_stage_reg"]
reason = "asynchronous reset input, asserted and released through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_port.access_write_reg", "reg_port.access_address_reg*", "reg_port.access_data_reg*"]
reason = "held from one launch to the next, and sampled in the core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["reg_port.read_data_reg*"]
to = ["reg_rdata_reg*"]
reason = "held from the done level until the next access starts, and taken in clk_reg only with the synchronized done"

[power]
workload = "test=workload"
