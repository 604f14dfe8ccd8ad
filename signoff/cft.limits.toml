kind = "block"
kit = "asap7"

# ceiling: twice the planned 48,000 placed cells; the placed count is the project's own figure
cells = 96000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.100

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

# ingress, link layer abutting on the west
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# egress, east neighbor across a channel
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop at the slow corner, with the stated macro powers
[power]
mode = "func"
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeregfile_32x46 = 0.5

# sustained rate, lowest over the runs that print accepted_per_cycle
[[goal]]
figure = "bench_min_accepted_per_cycle"
min = 1.0

# arrival to first beat without contention, highest over the runs that print latency_cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# outline at 46% utilization: the frozen netlist, taps and macros give a 166.3 x 216.3 um die
# (35,970 um2); 2% is left for the netlist changes that reports, reviews or tests still call for
[[goal]]
figure = "die_area_um2"
max = 36700
