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

The design is not signed off. The first full pass has taken it through the
clock tree and global routing; its detailed routing was stopped unconverged
after 3 hours, so the full `signoff` run is still to come. The misses found so far
stand in `signoff/pending`. The RTL is frozen at commit 9d513f1: a later RTL
change needs a reason from a report, a review finding or a failing test. One
has come since, for a setup report: the egress output registers are gated in
slices (runs/out_ready_gates.rst).

## Targets

Layout figures come from the first full pass, the RTL of fa42baf through the
flow scripts of 1950adf (runs/first_full_pass.rst), unless a later commit is
named. They are the flow's own figures at global route, on wires estimated
from the routes, and the project's checks on that database; no sign-off
layout or timing figures exist yet. RTL checks come from 048a3cd.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS with OCV | WNS -14.8 ps, TNS -14.8 ps at global route, on `out_ready` into a clock-gate enable; +15.2 ps, TNS 0 with the output gates in slices (RTL and flow of fc47975) | runs/first_full_pass.rst, runs/out_ready_gates.rst |
| Register port clock | 5 ns | +2,385 ps after detailed placement; not read separately after the tree | runs/first_placement.rst |
| Scan shift | 10 ns | not yet timed: the sign-off run has not been reached | |
| Hold | 5 ps uncertainty at FF | -4.6 ps at global route, 88 endpoints below 0; -10.2 ps with the output gates in slices | `make check-targets`, runs/out_ready_gates.rst |
| Signal transition | 100 ps | 16 nets above 100 ps at global route | `make check-targets` |
| Clock transition | 75 ps, 60 ps at TT | 385 ps at SS at the macro clock pins; 98 ps there and on the `clk_reg` tree with the clock gates sized (556e01d) | runs/clock_tree_and_chains.rst |
| Macro clock lead | about 40 ps | 23 ps at SS, 46 ps at FF, 38 ps at TT, mean of 35 pins; 1 ps at SS with the clock gates sized (556e01d) | `make clock-report` |
| Port-register skew | within 30 ps or 5% of the mean arrival | 69 ps at SS over 1,026 port registers; 56 ps with the clock gates sized (556e01d) | `make clock-report` |
| SLVT share | at most 25% of instances | 0.24% at global route | `make check-targets` |
| Hold-buffer area | under 10% of cell area after the ECO | 8.52% (16,594 buffers); 3.40% (6,324 buffers) with the chains ordered after the tree (556e01d) | `make check-targets` |
| Placed cells | about 48,000 planned, at most 96,000 | 100,156 at global route; 90,403 with the chains ordered after the tree (556e01d) | `make check-targets` |
| B0 headroom | B0 changes within 3% of instances | 1.59% (745 nets of 75 to 100 ps, 851 hold endpoints under 5 ps at FF) | `make check-targets` |
| Outline | 1.3 times as tall as wide | 165.888 x 215.730 um die, ratio 1.3005 | `make check-targets` |
| Utilization | 46% | 45.91% at the floorplan; 57.4% at global route | `make check-targets` |
| Pin sides | ingress west, egress east, the rest south | 0 of 1,147 pins misplaced | `make check-targets` |
| Routing layers | signals M1 to M7, supply M8 and M9 | power straps on M8 and M9; signal layers not measured until detailed routing ends | `make check-targets` |
| Global-route overflow | none | 0 | runs/first_full_pass.rst |
| Router DRC | none | detailed routing stopped unconverged, 1,823 violations in its fourth iteration | runs/first_full_pass.rst |
| Static IR drop | 3% per rail at SS | 2.46% VDD, 2.48% VSS, flow estimate on the placed database; sign-off's not run | runs/power_grid.rst |
| Sustained rate | 1.0 legacy cells per cycle | 1.0000, the lowest of the sign-off bench runs; 0.9892 in `flush_rate`, a listed miss | bench |
| Latency | at most 13 cycles | 11 cycles | bench |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run --only mutants` at 048a3cd and on the RTL of fc47975 |
| Coverage | 90% of lines and branches | 100% of 472 lines and 100% of 280 branches | `signoff run --only coverage` at 048a3cd; passed on the RTL of fc47975 |
| Scan chains | 16 on `clk_core`, one on `clk_reg` | 16,347 flops in 17 chains, 0 mismatches in the shift simulation of the clock-tree database of 556e01d | `make scan-shift` |
| Four-state reset | no control output unknown after reset | passes at 9d513f1; failed before it on `out_first` and `out_data` | `make reset-x` |

## Status

Closed: the specification (`doc/`), the Murphi models (`make model`), the
reference model and the self-checking testbench with directed runs for the
cases of a second review of the plan, the RTL (frozen), the constraints for
both modes, and the project's own checks: the scan shift simulation, the
four-state reset simulation, the targets that sign-off does not measure and
the clock report by group, each seen to fail on a case in `tests/cases/`. The
flow from synthesis to GDS, the hand-off views and `make signoff` are written,
but have run only as far as global route; the GDS merge and the views have run
on the placed database.

Open, each with its figure in `signoff/pending` and runs/first_full_pass.rst:
- detailed routing and everything after it: the first pass's router was
  stopped unconverged after 3 hours, so there is no final database, GDS or
  sign-off run yet;
- hold after the last legalization, -4.6 ps at global route in the first
  pass and -10.2 ps with the current RTL and flow;
- clock transition at the macro clock pins and on the `clk_reg` tree (98 ps),
  and the skew of the port registers from the mean arrival (56 ps at SS);
- the macros' clock lead, 1 ps at SS with the current flow against the plan's
  40 ps;
- the placed cell count of the first pass, 100,156 against 96,000 (90,403
  with the chains ordered after the tree);
- the sustained rate with flushes, 0.9892 cells per cycle in `flush_rate`,
  which needs the flush state in flops so that a flush takes no lookup slot;
- the B0 ECO, and the rule for a map entry rewritten under an open segment,
  from the second review of the plan.

The clock-gate sizing and the chain order after the tree
(runs/clock_tree_and_chains.rst) and the output gates in slices
(runs/out_ready_gates.rst) came after the first pass and have been run to
global route, not yet through detailed routing. The block is flat, so its timing is that of one
netlist and no timing across levels is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off's lock, design, bench, coverage, mutants and goals checks, the flow through global placement, the floorplan and scan check, the early sign-off run and the four-state reset simulation, each own check with its failing case. `.ci/run` calls it. |
| `make signoff` | Everything from a clean checkout: the flow to the final database, the GDS and the hand-off views, the full `signoff` run, the scan shift simulation, the four-state simulation, the target check and the clock report. |
| `make bench` | Builds the testbench with Verilator and runs its twelve sign-off runs and `flush_rate`, a listed miss. |
| `make finish` | The flow to the final database; each stage reruns only when the content of its inputs changes. `make dplace`, `cts`, `grt` and `droute` stop earlier. |
| `make gds views` | The GDS and the hand-off views (netlists, LEF abstract, SDC, and Liberty and SPEF at SS and FF) of the final database. |
| `make scan-shift`, `make reset-x` | The scan shift simulation of every chain of the final database, and the four-state reset simulation of the RTL. |
| `make check-targets`, `make clock-report` | The specification's targets that sign-off does not measure, and clock latency and skew by group. |
| `make scan-shift-case reset-x-case check-targets-case check-floorplan-case` | Each own check on a database or RTL made wrong for it, which it must fail. |
| `make picture` | A layout picture of the final database, or of `PICTURE_DB`; the one above is of the detailed placement. |
| `make model` | The Murphi protocol models (outside CI). |

`build/` may be a link to a scratch folder. `make ci` took 13 minutes on 8
threads from a clean checkout at 048a3cd. In the first full pass the clock
tree took about 10 minutes and global routing about 25 on 8 threads, and
detailed routing ran for 3 hours without converging.

## Tools

The project needs `signoff` (1.6d or later), the sign-off command that judges
the design; only its SIGNOFF PASS counts as signed off. It also needs Yosys
with `read_slang`, OpenROAD with OpenSTA, Verilator 5, Icarus Verilog,
KLayout's Python module (`$PYTHON_EXE`), Python 3, `bc`, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and for `make model` the
Debian package `rumur` and a C compiler.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The design, one module per file |
| `tb/` | The testbench, the scan shift and four-state benches, and simulation models of the macros and the clock-gate cell |
| `model/` | The reference model used by the testbench |
| `protocol/` | Murphi models of the credit and message protocol and of the pipeline |
| `constraints/` | SDC by clock and interface, combined per mode in `cft_func.sdc` and `cft_shift.sdc` |
| `flow/` | Yosys synthesis and one OpenROAD script per stage, with `settings.tcl` by stage |
| `scripts/` | The project's own checks, the GDS merge and the layout picture |
| `signoff/` | The sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | Interface, plan, design review and integration notes |
| `runs/` | The table of runs, a record of each run that decided something, and runs/signoff.csv |
| `tests/cases/` | Inputs made to show that the project's own checks fail |
