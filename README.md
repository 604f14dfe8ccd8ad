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

A0 is signed off: the full `signoff run signoff/cft.toml --record` of the
final database of commit 6573e8e ended SIGNOFF PASS (28 checks passed, the
rest not applicable; 2 h 22 min on 5 threads, most of it the RTL check), with
`signoff/pending` empty. The final database was rebuilt from the routed
database of the flow of 6db79d8 (RTL of 829b775; detailed route and the stages
before it have unchanged inputs) by the post-route repair of 6573e8e, which
now estimates the nets it changes and chains leaf buffers on a long clock
pin (runs/repair_estimates.rst). `signoff run --release` was not run on
either revision. B0's repair and route were rerun on this A0 database and
ended clean, but its views and its sign-off run were not run in the working
session, so B0 is not signed off. The clock tree misses its own skew target
(102.3 ps among `clk_core` registers at SS against 50 ps). The RTL was frozen
at commit 9d513f1, so a later RTL change needs a reason from a report, a
review finding or a failing test.

## Targets

The A0 column is the full `signoff` run of the final database of 6573e8e
(RTL of 829b775), on 5 threads, with the project's target check and clock
report on the same database. Timing is sign-off's, with 5% OCV and its own
extraction. The B0 column is the B0 repair's own figures and `make b0-targets`
on its final database; B0 has no sign-off run yet.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Core clock | 941 ps at SS with OCV | setup +8.4 ps, TNS 0 (`context_pipeline.flush_closing_reg` to an input-buffer entry's clock-gate enable) | +6.7 ps before the repair, no setup repair needed | `signoff` slack |
| Register port clock | 5 ns | met within the run above | - | `signoff` slack |
| Scan shift | 10 ns | setup +338.4 ps at SS in `shift` | - | `signoff` slack |
| Hold | 5 ps uncertainty in A0, 10 ps in B0 | +2.1 ps at FF, +4.9 ps at TT, +7.3 ps at SS, both modes | -2.9 ps before the repair; 358 endpoints repaired in its estimate | `signoff` slack; the B0 repair's report |
| Signal transition | 100 ps in A0, 75 ps in B0 | 0 pins over at any corner; worst 94.6 ps at SS (`clkbuf_0_clk_core/A`) | 481 nets found over 75 ps and repaired with no margin | `signoff` electrical |
| Clock transition | 75 ps, 60 ps at TT | 51.3 ps at TT, 0 of 16,418 pins over | frozen | `signoff` clocks |
| Register skew | tree target 50 ps at SS among `clk_core` registers | 102.3 ps at SS, 75.3 ps at TT, 59.7 ps at FF; register clock pins up to 60.1 ps at SS, 51.3 ps at TT | frozen | `make clock-report` |
| Macro clock lead | about 40 ps | 43.6 ps at SS, mean of 35 pins | frozen | `make clock-report` |
| Port-register skew | within 47.05 ps (5%) of the mean arrival | 31.7 ps from the mean at SS (1,061 registers); sign-off's check passed | frozen | `signoff` clocks |
| SLVT share | at most 25% of instances | 0.56% (523 of 94,045) | see `make b0-targets` | `make check-targets` |
| Hold-buffer area | under 10% of cell area after the ECO | 1.23% (1,756 delay cells) | `make b0-targets` not read on this B0 database | `make check-targets`, `make b0-targets` |
| Placed cells | about 48,000 planned, at most 96,000 | 94,045 (1.96 times the plan) | not read | `make check-targets` |
| Pin sides, routing layers | ingress west, egress east, the rest south; signals M1 to M7 | 0 of 1,147 pins misplaced; 0 nets above M7 | - | `make check-targets` |
| B0 changes | at most 3% of A0's instances | - | 1,183 added, 91 resized, 0 moved of 97,503 (1.31%) | B0 repair |
| Outline | 1.3 times as tall as wide, die at most 36,700 um2 | 167.62 x 217.89 um (36,522 um2), ratio 1.2999 | A0's | `signoff` placement |
| Utilization | 46% | 46.19% at the floorplan | - | `make check-targets` |
| Global-route overflow | none | 0 | - | flow report |
| Router and DRC | none | 0 router violations after 7 iterations (35 min); 0 after the repair's route; sign-off's DRC passed | 0 after the repair's route | `signoff` routing, drc |
| Power and static IR drop | 3% per rail at SS | 96.9 mW (58.9 mW in macros); 1.01% on VDD (6.4 mV), 1.08% on VSS (6.8 mV) | - | `signoff` ir, power |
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
from synthesis to GDS with the post-route repair, the hand-off views, and the
project's own checks: the scan shift simulation, the four-state reset
simulation, the targets that sign-off does not measure and the clock report
by group, each seen to fail on a case in `tests/cases/`. A0's full sign-off
run passed with nothing pending, and its target check passed.

Open:
- B0: its repair (1.31% of A0's instances changed) and route ran on the A0
  database that signed off, and the route ended clean in one session. Its
  views, its sign-off run with `signoff/cft_b0.toml` and its records are still
  to come, so B0 is not signed off.
- `signoff run --release` on both configurations, and the release tag.
- The clock tree's own skew target: 102.3 ps among `clk_core` registers at SS
  against 50 ps (`make clock-report`). The spread comes from two groups at the
  ends (runs/hold_cells_lead.rst): the earliest are the input buffer's port
  registers at the west edge, the latest the flops on long leaf wires of
  `write_rotator.gate_2`. Two trials aimed at it (delay buffers ahead of the
  early gates, runs/closure_pass.rst, 88.6 ps; the macro lead,
  runs/hold_cells_lead.rst, no change) missed it. Sign-off's own clock checks
  pass.
- `make signoff` now runs B0's sign-off after A0's, and has not been run as
  one command from a clean checkout; its parts were run one by one on the
  same databases in the working session.

The block is flat, so its timing is that of one netlist and no timing across
levels is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off's lock, design, bench, coverage, mutants and goals checks, the flow through global placement, the floorplan and scan check, the early sign-off run and the four-state reset simulation, each own check with its failing case. `.ci/run` calls it. |
| `make signoff` | Everything from a clean checkout: A0's flow to the final database, the GDS and the hand-off views, the full `signoff` run, the scan shift simulation, the four-state simulation, the target check and the clock report, then B0's ECO, views, sign-off run and target check. `SIGNOFF_ARGS=--release` applies the release bars to both runs. |
| `make bench` | Builds the testbench with Verilator and runs its twelve sign-off runs. |
| `make finish` | The flow to the final database; each stage reruns only when the content of its inputs changes. `make dplace`, `cts`, `grt`, `droute` and `eco` stop earlier. The `eco` stage repairs hold and transition on the routed database with sign-off's extraction of it, and `eco_route` routes the changed nets in a session of its own, restarted when the router stops on a pin without access. |
| `make gds views` | The GDS and the hand-off views (netlists, LEF abstract, SDC of both modes, and Liberty and SPEF at SS, TT and FF) of the final database, in `build/cft/views` and `build/cft/final.gds`. |
| `make b0`, `make b0-views`, `make b0-signoff` | The B0 ECO on A0's final database, its GDS and views (`build/cft_b0/`), and its sign-off run with `signoff/cft_b0.toml`. |
| `make pin-order` | The pin table of the integration notes (`doc/pin_order.csv`), written from the final database. |
| `make scan-shift`, `make reset-x` | The scan shift simulation of every chain of the final database, and the four-state reset simulation of the RTL. |
| `make check-targets`, `make clock-report`, `make wire-cap-ratio` | The specification's targets that sign-off does not measure, clock latency and skew by group, and sign-off's extracted wire capacitance against the repair's estimate, net by net. |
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
repair 894 s, route 1,758 s and finish 28 s on 8 threads.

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
