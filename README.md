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

Neither revision meets every requirement yet.

- A0 passes sign-off. The full `signoff run signoff/cft.toml --record` of the
  final database of commit 6573e8e ended SIGNOFF PASS (28 checks passed, the
  rest not applicable; 2 h 22 min on 5 threads, most of it the RTL check), with
  `signoff/pending` empty at the time. `signoff run signoff/cft.toml --release`
  on the same database and files (tree of ed83418) also ended SIGNOFF PASS,
  29 checks passed with the record check among them (about 3 h 50 min on
  6 threads beside other runs; its RTL check 14,150 s). The final database was
  rebuilt from the routed database of the flow of 6db79d8 (RTL of 829b775) by
  the post-route repair of 6573e8e (runs/repair_estimates.rst).
- A0 misses one requirement that sign-off does not judge: clock nets stay
  within 75 ps of transition. Nine clock-network pins read 75.3 to 94.6 ps at
  SS (`make clock-net-slew`, runs/clock_net_slew.rst): the root net from the
  `clk_core` pin, which drives 110 um of wire alone, and six first-level
  buffers of one gated subtree. Sign-off's electrical check holds these pins to
  the 100 ps signal limit, although the SDC sets 75 ps on the clock path, and
  its clock check reads only the registers' and macros' clock pins. So
  `signoff/pending` has a `tool:` row for it, and the project's own check
  stands in and fails. A fix in the post-route repair took all nine pins
  under 70 ps and kept setup (+8.1 ps) and hold (+0.2 ps at FF) in a run
  outside the flow (runs/clock_net_repair_trial.patch), but it is not in the
  flow yet and had no full sign-off run, so A0 is not signed off against the
  requirements.
- B0 is not signed off. Its ECO of commit 78e9053 on A0's final database
  changed 2.12% of A0's instances (3% allowed), left every register's cell as
  it was, and routed clean. Its full `signoff run signoff/cft_b0.toml --record`
  ended SIGNOFF OPEN: 28 checks passed and electrical is open (about
  2 h 35 min on 6 threads; its RTL check 9,108 s). Electrical fails on 21 pins over 75 ps at
  SS. Nine are the A0 clock-tree pins above, which B0 freezes. Twelve are
  signal pins on seven nets that the ECO left as they were; they rose 7 to
  14 ps with the routes around them (runs/b0_eco.rst). Both sets are rows in
  `signoff/pending`. The project's target check also fails on B0: its 96,093
  placed cells exceed the 96,000 ceiling, since the repair's 3% slew margin
  added 1,693 buffers.
- The clock tree misses its own skew target (102.3 ps among `clk_core`
  registers at SS against 50 ps).

The RTL was frozen at commit 9d513f1, so a later RTL change needs a reason from
a report, a review finding or a failing test.

## Targets

The A0 column is the full `signoff` run of the final database of 6573e8e
(RTL of 829b775), on 5 threads, with the project's target check, clock report
and clock-network check on the same database. The B0 column is the full
`signoff` run of B0's final database of 78e9053, on 6 threads, with
`make b0-targets` on the same database. Timing is sign-off's, with 5% OCV and
its own extraction.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Core clock | 941 ps at SS with OCV | setup +8.4 ps, TNS 0 (`context_pipeline.flush_closing_reg` to an input-buffer entry's clock-gate enable) | setup +8.7 ps, TNS 0 | `signoff` slack |
| Register port clock | 5 ns | met within the run above | - | `signoff` slack |
| Scan shift | 10 ns | setup +338.4 ps at SS in `shift` | +337.3 ps | `signoff` slack |
| Hold | 5 ps uncertainty in A0, 10 ps in B0 | +2.1 ps at FF, +4.9 ps at TT, +7.3 ps at SS, both modes | +0.1 ps at FF, +1.8 ps at TT, +8.1 ps at SS, both modes (-2.9 ps before the repair) | `signoff` slack |
| Signal transition | 100 ps in A0, 75 ps in B0 | 0 pins over 100 ps at any corner | **open**: 12 signal pins on 7 nets over 75 ps at SS, worst 82.2 ps (`_091552_/A`); 876 nets repaired to 72.75 ps | `signoff` electrical |
| Clock transition at register and macro clock pins | 75 ps, 60 ps at TT | 51.3 ps at TT, 0 of 16,418 pins over | the same, passed | `signoff` clocks |
| Clock transition on the rest of the clock network | 75 ps throughout | **open**: 9 of 27,495 pins over at SS, worst 94.6 ps at `clkbuf_0_clk_core/A`; 70.8 ps at TT, 70.5 ps at FF | **open**: the same 9 pins, frozen (95.1 ps in sign-off) | `make clock-net-slew`; `signoff` electrical for B0 |
| Register skew | tree target 50 ps at SS among `clk_core` registers | 102.3 ps at SS, 75.3 ps at TT, 59.7 ps at FF; register clock pins up to 60.1 ps at SS, 51.3 ps at TT | frozen | `make clock-report` |
| Macro clock lead | about 40 ps | 43.6 ps at SS, mean of 35 pins | frozen | `make clock-report` |
| Port-register skew | within 47.05 ps (5%) of the mean arrival | 31.7 ps from the mean at SS (1,061 registers); sign-off's check passed | frozen | `signoff` clocks |
| SLVT share | at most 25% of instances | 0.56% (523 of 94,045) | 0.86% (827 of 96,093) | `make check-targets`, `make b0-targets` |
| Hold-buffer area | under 10% of cell area after the ECO | 1.23% (1,756 delay cells) | 1.46% (2,111 delay cells) | `make check-targets`, `make b0-targets` |
| Placed cells | about 48,000 planned, at most 96,000 | 94,045 (1.96 times the plan) | **open**: 96,093 (2.00 times the plan), 93 over the ceiling | `make check-targets`, `make b0-targets` |
| Pin sides, routing layers | ingress west, egress east, the rest south; signals M1 to M7 | 0 of 1,147 pins misplaced; 0 nets above M7 | the same | `make check-targets` |
| B0 changes | at most 3% of A0's instances; registers, clock tree, macros and pins frozen | - | 2,048 added, 18 resized, 0 moved of 97,503 by the repair's count (2.12%); sign-off's goal passed at 2.21% (it also counts 11 cells moved); every register keeps its cell | B0 repair; `signoff` goals, frozen |
| Outline | 1.3 times as tall as wide, die at most 36,700 um2 | 167.62 x 217.89 um (36,522 um2), ratio 1.2999 | A0's | `signoff` placement |
| Utilization | 46% | 46.19% at the floorplan | - | `make check-targets` |
| Global-route overflow | none | 0 | - | flow report |
| Router and DRC | none | 0 router violations after 7 iterations (35 min); 0 after the repair's route; sign-off's DRC passed | 0 after the repair's route (one session); sign-off's DRC passed | `signoff` routing, drc |
| Power and static IR drop | 3% per rail at SS | 96.9 mW (58.9 mW in macros); 1.01% on VDD (6.4 mV), 1.08% on VSS (6.8 mV) | 97.2 mW; 1.08% (6.8 mV); passed |  `signoff` ir, power |
| LVS, equivalence | clean | passed | passed, with the frozen check | `signoff` lvs, equiv |
| Sustained rate | 1.0 legacy cells per cycle | 1.0000 | the same RTL | bench |
| Latency | at most 13 cycles | 11 cycles | - | bench |
| Mutants | 26 of 30, 14 of 20 | passed | passed | `signoff` mutants |
| Coverage | 90% of lines and branches | passed | passed | `signoff` coverage |
| Gate-level simulation | the bench on the netlists | 24 of 24 items passed | 24 of 24 items passed | `signoff` gatesim |

## Status

Closed: the specification (`doc/`), the Murphi models (`make model`), the
reference model and the self-checking testbench with directed runs for the
cases of the second review, the RTL, the constraints for both modes, the flow
from synthesis to GDS with the post-route repair, the hand-off views, and the
project's own checks: the scan shift simulation, the four-state reset
simulation, the targets that sign-off does not measure, the clock report by
group and the clock-network transition check, each seen to fail on a case in
`tests/cases/` or on A0's own database. A0's full sign-off run passed with
nothing pending at the time, and its target check passed.

Open, in the order planned:
- A0's clock-network transition (`make clock-net-slew` fails: 9 pins at SS,
  worst 94.6 ps) and the `tool:` row that carries it. The fix, a clock buffer
  beside a clock pin that drives its root net alone and a copy of a tree
  buffer that drives eight or more loads, is written
  (runs/clock_net_repair_trial.patch) and passed sign-off's timing checks and
  `make clock-net-slew` in a run outside the flow (runs/clock_net_slew.rst).
  It is to be committed into A0's post-route repair, and A0's full sign-off
  run and then B0 on top of it run again.
- B0's signal transition: 12 pins on 7 unchanged nets at 75.7 to 82.2 ps at SS
  after the ECO's route. The planned fix is a second repair round on B0's own
  extraction (runs/b0_eco.rst).
- B0's placed cells: 96,093 against the 96,000 ceiling (`make b0-targets`
  fails on it). The 3% slew margin added 1,693 buffers; the next B0 run must
  repair slew with fewer cells.
- `signoff run --release` on B0, once it passes, and the release tag v1.0.
  A0's release run passed, but A0 is to change for its clock-network fix.
- The clock tree's own skew target: 102.3 ps among `clk_core` registers at SS
  against 50 ps (`make clock-report`). The spread comes from two groups at the
  ends (runs/hold_cells_lead.rst): the earliest are the input buffer's port
  registers at the west edge, the latest the flops on long leaf wires of
  `write_rotator.gate_2`. Two trials aimed at it (delay buffers ahead of the
  early gates, runs/closure_pass.rst, 88.6 ps; the macro lead,
  runs/hold_cells_lead.rst, no change) missed it. Sign-off's own clock checks
  pass.
- `make signoff` runs B0's sign-off after A0's, and has not been run as one
  command from a clean checkout; its parts were run one by one on the same
  databases in the working session.

The block is flat, so its timing is that of one netlist and no timing across
levels is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off's lock, design, bench, coverage, mutants and goals checks, the flow through global placement, the floorplan and scan check, the early sign-off run and the four-state reset simulation, each own check with its failing case. `.ci/run` calls it. |
| `make signoff` | Everything from a clean checkout: A0's flow to the final database, the GDS and the hand-off views, the full `signoff` run, the scan shift simulation, the four-state simulation, the target check, the clock report and the clock-network transition check, then B0's ECO, views, sign-off run, target check and clock-network check. `SIGNOFF_ARGS=--release` applies the release bars to both runs. |
| `make bench` | Builds the testbench with Verilator and runs its twelve sign-off runs. |
| `make finish` | The flow to the final database; each stage reruns only when the content of its inputs changes. `make dplace`, `cts`, `grt`, `droute` and `eco` stop earlier. The `eco` stage repairs hold and transition on the routed database with sign-off's extraction of it, and `eco_route` routes the changed nets in a session of its own, restarted when the router stops on a pin without access. |
| `make gds views` | The GDS and the hand-off views (netlists, LEF abstract, SDC of both modes, and Liberty and SPEF at SS, TT and FF) of the final database, in `build/cft/views` and `build/cft/final.gds`. |
| `make b0`, `make b0-views`, `make b0-signoff` | The B0 ECO on A0's final database (`flow/eco_b0.tcl`: A0's repair script with the registers frozen), its GDS and views (`build/cft_b0/`), and its sign-off run with `signoff/cft_b0.toml`, `make b0-targets` and `make b0-clock-net-slew`. |
| `make pin-order` | The pin table of the integration notes (`doc/pin_order.csv`), written from the final database. |
| `make scan-shift`, `make reset-x` | The scan shift simulation of every chain of the final database, and the four-state reset simulation of the RTL. |
| `make check-targets`, `make clock-report`, `make clock-net-slew`, `make wire-cap-ratio` | The specification's targets that sign-off does not measure, clock latency and skew by group, the transition on every clock-network pin at SS, TT and FF on sign-off's parasitics, and sign-off's extracted wire capacitance against the repair's estimate, net by net. |
| `make scan-shift-case reset-x-case check-targets-case check-floorplan-case` | Each own check on a database or RTL made wrong for it, which it must fail. |
| `make picture` | A layout picture of the final database, or of `PICTURE_DB`; the one above is the latest pass's final database. |
| `make model` | The Murphi protocol models (outside CI). |

`build/` may be a link to a scratch folder. A clean-checkout `make ci`
took 28 minutes at low priority beside a detailed route, and 16 minutes alone
on 8 threads. The flow's stages, on 12 threads: synthesis 265 s, floorplan
20 s, power grid 133 s, scan 16 s, placement 519 s, stitching 16 s, detailed
placement 115 s, clock tree 521 s, global route 781 s and detailed route
2,344 s (flow of 6db79d8, from an empty build folder); the repair 809 s, its
route 1,804 s (two sessions, the first stopped on DRT-1231) and finish 28 s
(6573e8e). The views took 6 minutes (five sessions side by side), the full
`signoff` run 2 h 22 min on 5 threads (its RTL check 8,513 s), and B0's
repair 1,058 s, route 1,820 s and finish 27 s on 8 threads (78e9053), its views
7 minutes and its full `signoff` run about 2 h 35 min on 6 threads (its RTL check 9,108 s).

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
