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

The design is not signed off. Its latest pass (RTL of 829b775, flow of
6db79d8, runs/clock_rule_route.rst) builds the clock tree without the
double-spacing rule on clock nets, routes clean in 35 minutes on 12 threads
(4 h 14 min with the rule), and repairs the routed database on sign-off's own
parasitics in a post-route stage whose route took 15 minutes. The full
`signoff` run of its final database reported every check but its RTL check,
which was still running when the working session ended, so the run has no
verdict line. Setup and hold are met at every corner in both modes, and the
DRC, LVS, routing, IR and function checks passed. Two items are open: four
signal pins over 100 ps at SS, and one clock pin at 61.5 ps at TT against
60 ps. The setup and hold rows of `signoff/pending`, which the run found met,
are removed. The clock tree also misses its own skew target (102.3 ps among
`clk_core` registers at SS against 50 ps). The B0 ECO was started on that
database: its repair changed 1.13% of A0's instances, and its route ended
clean after one restart, but its views and sign-off run were not run in the
working session. The RTL was frozen at commit 9d513f1, so a later RTL change needs
a reason from a report, a review finding or a failing test.

## Targets

The A0 column is the full `signoff` run of the final database of the flow of
6db79d8 (RTL of 829b775), run on 6 threads, with the project's target check
and clock report on the same database. Timing is sign-off's, with 5% OCV and
its own extraction. The B0 column is the B0 repair's own figures on A0's
final database; B0 has no sign-off run yet.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Core clock | 941 ps at SS with OCV | setup +8.1 ps, TNS 0 (`out_ready` into an output slice's clock-gate enable) | +6.5 ps before the repair, no setup repair needed | `signoff` slack |
| Register port clock | 5 ns | met within the run above | - | `signoff` slack |
| Scan shift | 10 ns | setup +338.4 ps at SS in `shift` | - | `signoff` slack |
| Hold | 5 ps uncertainty in A0, 10 ps in B0 | +2.8 ps at FF, +4.7 ps at TT, +6.1 ps at SS, both modes | -2.1 ps at FF before the repair, +3.0 ps in the repair's estimate after it (365 delay cells) | `signoff` slack; the B0 repair's report |
| Signal transition | 100 ps in A0, 75 ps in B0 | 4 pins over at SS, worst 147.3 ps; none at TT or FF | 495 nets repaired for 75 ps with no margin | `signoff` electrical, listed |
| Clock transition | 75 ps, 60 ps at TT | 61.5 ps at TT on 1 of 16,418 clock pins | frozen | `signoff` clocks, listed |
| Register skew | tree target 50 ps at SS among `clk_core` registers | 102.3 ps at SS, 75.4 ps at TT, 59.7 ps at FF; register clock pins up to 60.1 ps at SS | frozen | `make clock-report` |
| Macro clock lead | about 40 ps | 43.5 ps at SS, mean of 35 pins (19.4 to 64.1) | frozen | `make clock-report` |
| Port-register skew | within 47.05 ps (5%) of the mean arrival | 45.6 ps first to last at SS (1,026 registers); sign-off's check passed | frozen | `signoff` clocks; `make clock-report` |
| SLVT share | at most 25% of instances | 0.70% (659 of 93,894) | - | `make check-targets` |
| Hold-buffer area | under 10% of cell area after the ECO | 1.24% (1,757 delay cells) | 1.49% (2,122 delay cells) | `make check-targets`, `make b0-targets` |
| Placed cells | about 48,000 planned, at most 96,000 | 93,894 (1.96 times the plan), 57.0% utilization | - | `make check-targets` |
| Pin sides, routing layers | ingress west, egress east, the rest south; signals M1 to M7 | 0 of 1,147 pins misplaced; 0 nets above M7 | - | `make check-targets` |
| B0 changes | at most 3% of A0's instances | - | 1,018 added, 83 resized, 0 moved of 97,352 (1.13%) | B0 repair |
| Outline | 1.3 times as tall as wide, die at most 36,700 um2 | 167.62 x 217.89 um (36,522 um2), ratio 1.2999 | A0's | `signoff` placement |
| Utilization | 46% | 46.19% at the floorplan | - | `make check-targets` |
| Global-route overflow | none | 0 | - | flow report |
| Router and DRC | none | 0 router violations after 7 iterations (35 min), 0 after the repair's route; sign-off's DRC passed | - | `signoff` routing, drc |
| Power and static IR drop | 3% per rail at SS | 96.8 mW; 1.01% on VDD (6.4 mV), 1.08% on VSS (6.8 mV) | - | `signoff` ir |
| LVS, equivalence | clean | passed | - | `signoff` lvs, equiv |
| Sustained rate | 1.0 legacy cells per cycle | 1.0000 | - | bench |
| Latency | at most 13 cycles | 11 cycles | - | bench |
| Mutants | 26 of 30, 14 of 20 | passed | - | `signoff` mutants |
| Coverage | 90% of lines and branches | passed | - | `signoff` coverage |
| Gate-level simulation | the bench on the netlists | 24 of 24 items passed | - | `signoff` gatesim |

## Status

Closed: the specification (`doc/`), the Murphi models (`make model`), the
reference model and the self-checking testbench with directed runs for the
cases of the second review, the RTL, the constraints for both modes, the flow
from synthesis to GDS with the post-route repair, the hand-off views and
`make signoff`, and the project's own checks: the scan shift simulation, the
four-state reset simulation, the targets that sign-off does not measure and
the clock report by group, each seen to fail on a case in `tests/cases/`.
Setup and hold at every corner of both modes, and the router's run time
against its 2-hour target, are met in the latest pass.

Open, each with its figure in `signoff/pending`:
- four signal pins over 100 ps at SS. Three sit on the output of one delay
  cell that the repair's hold step put at a flop's output for a long scan
  hop, and the repair does not repair slew again after its hold step;
- one clock pin, the `clk_reg` reset synchronizer's, at 61.5 ps at TT after
  its own leaf buffer;
- the clock tree's own targets: 102.3 ps of skew among `clk_core` registers
  at SS against 50 ps, and the reset synchronizer's pin at 72.7 ps at SS
  against 65 ps (`make clock-report`);
- the two pending rows for setup and hold, which the run found met and
  which are removed in this commit; the run that found them met read them as
  rows to remove, so its slack check failed on that alone;
- B0: its repair (1.13% of A0's instances changed) and route ran, the
  route clean after one restart on a pin without access (DRT-1231), and the
  B0 final database was written (runs/b0_eco.rst). Its views, its sign-off
  run, and `signoff run --release` for both revisions are still to come.

The block is flat, so its timing is that of one netlist and no timing across
levels is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off's lock, design, bench, coverage, mutants and goals checks, the flow through global placement, the floorplan and scan check, the early sign-off run and the four-state reset simulation, each own check with its failing case. `.ci/run` calls it. |
| `make signoff` | Everything from a clean checkout: the flow to the final database, the GDS and the hand-off views, the full `signoff` run, the scan shift simulation, the four-state simulation, the target check and the clock report. |
| `make bench` | Builds the testbench with Verilator and runs its twelve sign-off runs. |
| `make finish` | The flow to the final database; each stage reruns only when the content of its inputs changes. `make dplace`, `cts`, `grt`, `droute` and `eco` stop earlier. The `eco` stage repairs hold and transition on the routed database with sign-off's extraction of it, and `eco_route` routes the changed nets in a session of its own, restarted when the router stops on a pin without access. |
| `make gds views` | The GDS and the hand-off views (netlists, LEF abstract, SDC of both modes, and Liberty and SPEF at SS, TT and FF) of the final database, in `build/cft/views` and `build/cft/final.gds`. |
| `make b0`, `make b0-views`, `make b0-signoff` | The B0 ECO on A0's final database, its GDS and views (`build/cft_b0/`), and its sign-off run with `signoff/cft_b0.toml`. |
| `make pin-order` | The pin table of the integration notes (`doc/pin_order.csv`), written from the final database. |
| `make scan-shift`, `make reset-x` | The scan shift simulation of every chain of the final database, and the four-state reset simulation of the RTL. |
| `make check-targets`, `make clock-report` | The specification's targets that sign-off does not measure, and clock latency and skew by group. |
| `make scan-shift-case reset-x-case check-targets-case check-floorplan-case` | Each own check on a database or RTL made wrong for it, which it must fail. |
| `make picture` | A layout picture of the final database, or of `PICTURE_DB`; the one above is the latest pass's final database. |
| `make model` | The Murphi protocol models (outside CI). |

`build/` may be a link to a scratch folder. A clean-checkout `make ci`
took 28 minutes at low priority beside a detailed route, and 16 minutes alone
on 8 threads. In the latest pass (6db79d8, 12 threads) the stages took:
synthesis 265 s, floorplan 20 s, power grid 133 s, scan 16 s, placement 519
s, stitching 16 s, detailed placement 115 s, clock tree 521 s, global route
781 s, detailed route 2,344 s, the repair 773 s and its route 1,745 s (two
sessions, the first stopped on DRT-1231), finish 22 s; the views took 15
minutes, and the full `signoff` run on 6 threads, beside the B0 repair, had
reported every check but its RTL check after 61 minutes.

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
