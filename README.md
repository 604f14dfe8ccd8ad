# CFT, the cell format translator

CFT translates legacy fabric cells into next-generation fabric cells. It takes
one 64-byte legacy cell per cycle on its west edge, checks the header and
payload codes, looks up the destination in a 256-entry map, packs the payload
bytes of each of 24 contexts into a shared staging pool of sixteen SRAM
macros, and sends 256-byte cells with a new header and a CRC-32 trailer as four
64-byte beats on its east edge. A register port on its own 200 MHz clock loads
the map and reads the counters. The block is one flat ASAP7 design with a core
clock of 1.0625 GHz (941 ps) and 18 SRAM macros.

![Placed layout: staging macros in red along the north and south edges, flops in blue, other cells in green](runs/cft_placed.png)

The design is not signed off. It has been taken through detailed placement;
clock tree, routing, GDS and the full `signoff` run are still to come.

## Targets

Figures come from commit b1de60b for the layout (`make dplace`) and 8e95a10
for the RTL checks (`signoff run --only lock,design,bench,mutants,goals`).
Slack is setup slack at SS (0.63 V, 100 C) with 5% OCV, 30 ps uncertainty,
scan flops and clock gates, on ideal clocks and placement parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS with OCV | WNS +52.9 ps, TNS 0 after detailed placement | runs/first_placement.rst |
| Register port clock | 5 ns | WNS +2,385 ps after detailed placement | runs/first_placement.rst |
| Scan shift | 10 ns | not yet timed in the flow | |
| Hold | 5 ps uncertainty at FF | not yet run (no clock tree) | |
| Signal transition | 100 ps | 28 macro write-mask pins at up to 106 ps after placement | runs/first_placement.rst |
| Clock transition | 75 ps | not yet run (no clock tree) | |
| SLVT share | at most 25% of instances | 0.1% after placement | `build/cft/reports/dplace_summary.txt` |
| Outline | 1.3 times as tall as wide | 165.888 x 215.730 um die, ratio 1.3005 | floorplan |
| Utilization | 46% | 45.91% at floorplan (cells, taps and macros over the core) | floorplan |
| Pin sides | ingress west, egress east, the rest south | held by `scripts/check_floorplan.tcl` | `make check-floorplan` |
| Routing layers | signals M1 to M7, supply M8 and M9 | flow routes signals on M2 to M7 | `make check-floorplan` |
| Static IR drop | 3% per rail at SS | 2.46% VDD, 2.48% VSS, flow estimate only | runs/power_grid.rst |
| Sustained rate | 1.0 legacy cells per cycle | 1.0000 (lowest of the workload and adversarial runs) | bench |
| Latency | at most 13 cycles | 11 cycles | bench |
| Placed cells | about 48,000 planned, at most 96,000 | 80,538 | runs/first_synthesis.rst |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | signoff mutants |
| Coverage | 90% of lines and branches | 100% and 100% (not yet in CI) | signoff coverage |

## Status

Closed: the specification (`doc/`), the Murphi models of the messages and
the pipeline (`make model`), the reference model and the self-checking
testbench, the full RTL, the constraints for both modes, and the
flow through synthesis, floorplan, power grid, scan swap, global placement,
chain stitching (16 chains on `clk_core`, one on `clk_reg`) and detailed
placement, with placed timing met at SS.

Open: the clock tree with the macros' early clock, hold at FF, shift-mode
timing in the flow, routing, GDS, the full `signoff` run with its pending
list, the scan shift and four-state simulations, the B0 ECO, and the
transition misses on the staging macros' write-mask pins. The placed cell
count is far above the planned 48,000 (runs/first_synthesis.rst explains
why). The Murphi models run at reduced sizes and leave out what
`doc/protocol_models.rst` lists, the pipeline model's drain rate among them.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off's lock, design, bench, mutants and goals checks, the flow through global placement, the floorplan and scan check and its failing case, and the early sign-off run. `.ci/run` calls it. |
| `make bench` | Builds the testbench with Verilator and runs its twelve runs. |
| `make dplace` | The flow through detailed placement; each stage reruns only when the content of its inputs changes. |
| `make check-floorplan CHECK_DB=build/cft/6_dpl.odb` | Floorplan and scan targets on the stitched database. |
| `make picture` | The layout picture above, from the detailed placement. |
| `make model` | The Murphi protocol models (outside CI). |

`build/` may be a link to a scratch folder. `make ci` took 10 minutes on 8
threads from a clean checkout.

## Tools

The project needs `signoff` (1.6d or later), the sign-off command that judges
the design; only its SIGNOFF PASS counts as signed off. It also needs Yosys
with `read_slang`, OpenROAD with OpenSTA, Verilator 5, Python 3, the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and for
`make model` the Debian package `rumur` and a C compiler.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The design, one module per file |
| `tb/` | The testbench, and simulation models of the macros and the clock-gate cell |
| `model/` | The reference model used by the testbench |
| `protocol/` | Murphi models of the credit and message protocol and of the pipeline |
| `constraints/` | SDC by clock and interface, combined per mode in `cft_func.sdc` and `cft_shift.sdc` |
| `flow/` | Yosys synthesis and one OpenROAD script per stage, with `settings.tcl` by stage |
| `scripts/` | The floorplan and scan check and the layout picture |
| `signoff/` | The sign-off configuration and the specification's locked limits |
| `doc/` | Interface, plan, design review and integration notes |
| `runs/` | The table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs made to show that the project's own checks fail |
