# CFT, the cell format translator

CFT translates legacy fabric cells into next-generation fabric cells. It takes
one 64-byte legacy cell per cycle on its west edge, checks the header and
payload codes, looks up the destination in a 256-entry map, packs the payload
bytes of each of 24 contexts into a shared staging pool of sixteen SRAM
macros, and sends 256-byte cells with a new header and a CRC-32 trailer as four
64-byte beats on its east edge. A register port on its own 200 MHz clock loads
the map and reads the counters. The block is one flat ASAP7 design with a core
clock of 1.0625 GHz (941 ps) and 18 SRAM macros.

![Routed layout: staging macros in red along the north and south edges, flops in blue, other cells in green](runs/cft_routed.png)

The design is not signed off. The routed figures below come from the routed
pass of an earlier RTL (fc47975, runs/routed_pass.rst), which ended SIGNOFF
FAIL on hold, signal slew and the clocks of a few registers. The current RTL
(829b775) adds the flush beside the cell, the segment cut on a map change and
the bad mark of a packet split with no bytes to cut (runs/exact_close_split.rst).
Its latest pass (flow of 9355688, runs/hold_cells_lead.rst) builds the macros'
clock lead, takes hold buffers from the kit's delay cells (1,711 at global
route, against 4,293 in the closure pass and 7,742 in the routed pass), keeps
clock nets off M2 and M3 and pads every cell by one site. It routed clean
in 4 h 14 min on 12 threads; the router's last iterations worked on one spot, where the
copies of the ready queue's entry clock gates and their clock nets stand
together. The post-route repair ran on that database and stopped in its
detailed route after 2 h 07 min, on a pin-access stop (DRT-1231) that its retry
did not catch (runs/route_repair_stop.rst), so no repaired database and no full
sign-off run exist yet. The same record shows that the router, run again on
the clean routed database with nothing changed, makes about 3,000 M2 and M1
spacing violations of its own in a first iteration of 42 to 47 minutes, and these
are most of what the repair's route was left fixing. 3,031 of those 3,045
violations involve the clock nets that carry the tree's double-spacing rule. Sign-off's timing checks
alone on the routed database, before the repair, read
setup -9.4 ps at SS on one clock-gate enable, hold -4.8 ps at FF on 11
endpoints and -1.1 ps at TT on one, 60 signal pins over 100 ps at SS (32 of
them macro pins tied low by one tie cell, which the repair stage now splits),
two register clock pins over 60 ps at TT, and the port registers within their
limit. The repair stage and the B0 ECO stage are in the flow; the repair
routed clean only on the earlier routed database (runs/post_route_repair.rst).
Every failing item of the last sign-off run stands in `signoff/pending`. The
RTL was frozen at commit 9d513f1, so a later RTL change needs a reason from a
report, a review finding or a failing test.

## Targets

The routed column comes from the routed pass: the RTL of fc47975 through the
flow of b467d7a, signed off at b467d7a (runs/routed_pass.rst,
runs/signoff.csv). Its full run ended SIGNOFF FAIL before `signoff/pending`
had rows for its misses; a later run of the slack, clocks and electrical checks
on the same database, with the rows, read OPEN for each, and every other check
of the full run passed. The current column is the flow's own figure at global
route for the RTL of 829b775 and the flow of 9355688 (runs/hold_cells_lead.rst),
with clock figures from `make clock-report` on that global-routed database,
and RTL checks at f5230cd. A dash means not measured at that stage.

| Target | Specification | Routed pass | Current RTL at global route | Run |
|---|---|---|---|---|
| Core clock | 941 ps at SS with OCV | setup +17.6 ps, TNS 0 | -10.1 ps, TNS -35.4 ps | `signoff`; flow report |
| Register port clock | 5 ns | met within the run above | - | `signoff` |
| Scan shift | 10 ns | setup +382.7 ps at SS in `shift` | - | `signoff` |
| Hold | 5 ps uncertainty | -11.7 ps at FF (49 endpoints), -3.0 ps at TT, +2.8 ps at SS | -5.1 ps at FF (18 endpoints) | `signoff`, listed in `signoff/pending`; flow report |
| Signal transition | 100 ps | 223 pins over at SS, worst 140 ps | 1 net over 100 ps (the clock root buffer's input, 106 ps) | `signoff`, listed; `make check-targets` |
| Clock transition | 75 ps, 60 ps at TT (tree target 65 ps at SS, 55 ps at TT) | 68.9 ps at TT on 9 register clock pins; 83.6 ps at SS at a macro clock pin | 74.0 ps at SS and 65.2 ps at TT on `clk_core` register pins, 83.6 ps at SS on one `clk_reg` pin, 40.0 ps at the macros | `signoff`, `make clock-report`, listed |
| Register skew | tree target 50 ps at SS among `clk_core` registers | 100 ps | 91.5 ps; routed: 96.9 ps | `make clock-report` |
| Macro clock lead | about 40 ps | 9.5 ps at SS, mean of 35 pins | 43.7 ps at SS, mean of 35 pins (21.9 to 66.8); routed: 40.1 ps at SS, 25.7 ps at FF, 30.9 ps at TT | `make clock-report` |
| Port-register skew | within 47.05 ps (5%) of the mean arrival | 55.6 ps on 1 of 1,059 port registers | 42.8 ps first to last at SS, the clock report's estimate | `signoff`, listed; `make clock-report` |
| SLVT share | at most 25% of instances | 0.39% | 0.49% | `make check-targets` |
| Hold-buffer area | under 10% of cell area after the ECO | 4.11% (7,742 buffers) | 1.21% (1,711 delay cells) | `make check-targets` |
| Placed cells | about 48,000 planned, at most 96,000 | 91,662 | 93,483 | `make check-targets` |
| B0 headroom | B0 changes within 3% of instances | 1.62% (1,315 nets of 75 to 100 ps, 169 hold endpoints under 5 ps at FF) | 0.89% (757 nets over 75 ps, 73 endpoints) | `make check-targets` |
| Outline | 1.3 times as tall as wide, die at most 36,700 um2 | 166.32 x 216.27 um (35,970 um2), ratio 1.3003 | 167.62 x 217.89 um (36,522 um2), ratio 1.2999 | `make check-targets`, `signoff` placement |
| Utilization | 46% | 45.94% at the floorplan, 55.93% in the final database | 46.19% at the floorplan, 57% at global route | `make check-targets` |
| Pin sides | ingress west, egress east, the rest south | 0 of 1,147 pins misplaced | 0 of 1,147 | `make check-targets` |
| Routing layers | signals M1 to M7, supply M8 and M9 | 0 signal nets above M7, straps on M8 and M9 | - | `make check-targets` |
| Global-route overflow | none | 0 | 0 | flow report |
| Router and DRC | none | 0 router violations after 13 iterations, 0 DRC violations | 0 router violations after 9 iterations (4 h 14 min on 12 threads); sign-off's DRC not run | `signoff`; runs/hold_cells_lead.rst |
| Power and static IR drop | 3% per rail at SS | 93.7 mW, 1.08% (6.8 mV) | - (straps back at the routed pass's 5.4 um) | `signoff`; `make ir` |
| Sustained rate | 1.0 legacy cells per cycle | 1.0000 | 1.0000, the lowest of the sign-off bench runs | bench |
| Latency | at most 13 cycles | 11 cycles | 11 cycles | bench |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 100% of lines and branches | 100% (491 of 491 lines, 292 of 292 branches) | `signoff run --only coverage` |
| Scan chains | 16 on `clk_core`, one on `clk_reg` | 17 chains, 0 mismatches in the shift simulation of the final database | 17 chains stitched, 0 flops off a chain (floorplan check) | `make scan-shift`; `make check-floorplan` |
| Four-state reset | no control output unknown after reset | passes | passes | `make reset-x` |

## Status

Closed: the specification (`doc/`), the Murphi models (`make model`), the
reference model and the self-checking testbench with directed runs for the
cases of the second review, the RTL, the constraints for both modes, the flow
from synthesis to GDS with the hand-off views and `make signoff`, and the
project's own checks: the scan shift simulation, the four-state reset
simulation, the targets that sign-off does not measure and the clock report by
group, each seen to fail on a case in `tests/cases/`.

Open, each with its figure in `signoff/pending` where sign-off measured it:
- the post-route repair and a full sign-off run of the current RTL's routed
  database: the repair's route stopped in iteration 2 on DRT-1231 (the retry's
  match is fixed), and the router's own spacing violations on reloading a
  routed database make each repair route cost about 50 minutes an iteration
  (runs/route_repair_stop.rst);
- the router's run time: 4 h 14 min on 12 threads, against the 2-hour
  target. Its last iterations work on the ready queue's gate copies and their
  clock nets (runs/hold_cells_lead.rst), which the next run is to change;
- hold at FF and TT, lost in the flow's last legalization and incremental
  global route (-5.1 ps at FF at global route), for the repair to take back;
- signal slew at SS, repaired at global route with a 20% margin but never yet
  on extracted wires;
- the clock tree: 91.5 ps of register skew at global route against the tree's
  50 ps, register clock pins up to 74.0 ps at SS and 65.2 ps at TT, and the
  `clk_reg` reset synchronizer's clock pin at 83.6 ps, the last two for the
  repair's leaf buffers;
- 93,483 placed cells at global route against the ceiling of 96,000, before
  the repair;
- the B0 ECO run, the B0 sign-off and the hand-off views of both revisions,
  which wait for the repaired A0 database.

The block is flat, so its timing is that of one netlist and no timing across
levels is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off's lock, design, bench, coverage, mutants and goals checks, the flow through global placement, the floorplan and scan check, the early sign-off run and the four-state reset simulation, each own check with its failing case. `.ci/run` calls it. |
| `make signoff` | Everything from a clean checkout: the flow to the final database, the GDS and the hand-off views, the full `signoff` run, the scan shift simulation, the four-state simulation, the target check and the clock report. |
| `make bench` | Builds the testbench with Verilator and runs its twelve sign-off runs. |
| `make finish` | The flow to the final database; each stage reruns only when the content of its inputs changes. `make dplace`, `cts`, `grt`, `droute` and `eco` stop earlier. The `eco` stage repairs hold and transition on the routed database with sign-off's extraction of it. |
| `make gds views` | The GDS and the hand-off views (netlists, LEF abstract, SDC of both modes, and Liberty and SPEF at SS, TT and FF) of the final database, in `build/cft/views` and `build/cft/final.gds`. |
| `make b0`, `make b0-views`, `make b0-signoff` | The B0 ECO on A0's final database, its GDS and views (`build/cft_b0/`), and its sign-off run with `signoff/cft_b0.toml`. |
| `make pin-order` | The pin table of the integration notes (`doc/pin_order.csv`), written from the final database. |
| `make scan-shift`, `make reset-x` | The scan shift simulation of every chain of the final database, and the four-state reset simulation of the RTL. |
| `make check-targets`, `make clock-report` | The specification's targets that sign-off does not measure, and clock latency and skew by group. |
| `make scan-shift-case reset-x-case check-targets-case check-floorplan-case` | Each own check on a database or RTL made wrong for it, which it must fail. |
| `make picture` | A layout picture of the final database, or of `PICTURE_DB`; the one above is the latest pass's routed database, before the post-route repair. |
| `make model` | The Murphi protocol models (outside CI). |

`build/` may be a link to a scratch folder. `make ci` took 16 minutes on 8
threads from a clean checkout. In the latest pass (9355688, 12 threads) the
stages took: power grid 66 s, scan 8 s, placement 262 s, stitching 6 s,
detailed placement 56 s, clock tree 318 s, global route 403 s; synthesis took
158 s in the closure pass. Detailed routing of the routed pass took 3 h 58 min
on 10 threads (34.8 GB at its peak), and its full `signoff` run 51 minutes
with `-j 8`.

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
