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

Release 1.0 (commit 723e422, listed under Releases below) is signed off: one
`make signoff SIGNOFF_ARGS=--release` from a clean checkout rebuilt A0 and B0
to GDS, ended SIGNOFF PASS for both configurations under the release bars, and
the project's own checks passed (runs/release_runs.rst). The register-skew
target of the plan is missed and listed in `signoff/pending`. Release 1.1
(commit eb29739) changes only B0's ECO and the order of `make signoff`, and is
signed off the same way: its clean `make signoff SIGNOFF_ARGS=--release` ended
with status 0 in 4 h 55 min, both sign-off runs ended SIGNOFF PASS, A0's
databases, views and GDS equal release 1.0's file by file, and the project's
own checks passed (runs/release_runs.rst).

- A0: the full `signoff run signoff/cft.toml --record` of the final database
  (RTL of 829b775, route of the flow of 6db79d8, post-route repair of
  903c7dc) ended SIGNOFF PASS, 28 checks passed and the rest not applicable
  (2 h 38 min on 5 threads beside B0's repair). `signoff run --release` on the
  same database ended SIGNOFF PASS, 29 passed with the record check among them
  (2 h 23 min on 6 threads, runs/release_runs.rst). The project's own checks
  pass on the same database: the targets, the scan shift simulation (16,414
  of 16,414 scan flops in chains), the clock report and the clock-network
  transition check (worst 69.3 ps at SS against 75 ps). The post-route
  repair of 903c7dc buffers the `clk_core` pin, whose root net read 94.6 ps
  before, and copies a loaded tree buffer (runs/clock_net_slew.rst).
  Sign-off holds clock-network pins to the 100 ps signal limit rather than
  the 75 ps clock limit of the SDC, so that part of the requirement rests on
  the project's own check, and `signoff/pending` keeps a `tool:` row for it.
- B0 of release 1.1: one repair round on sign-off's extraction of A0, with a
  4% margin on the nets of frozen registers, A0's route, and a trim of 21
  drivers to SLVT on sign-off's extraction of the routed database
  (runs/b0_eco.rst). Sign-off counts 1,759 cells added, 28 resized and 3
  moved, 1.90% of A0's instances. Its `signoff run --release` in the clean
  run ended SIGNOFF PASS, 29 passed with the frozen, goals and record checks
  among them (1 h 49 min on 6 threads), and `make b0-targets` and
  `make b0-clock-net-slew` passed on the same database.
- B0 of release 1.0: the ECO of e92ed38 repairs A0's final database in three rounds, each
  on sign-off's extraction of the round before, to the B0 rules (10 ps hold
  uncertainty, 75 ps transition). It changed 1.36% of A0's instances (3%
  allowed), kept every register's cell and routed clean (runs/b0_eco.rst).
  Its full `signoff run signoff/cft_b0.toml --record` ended SIGNOFF PASS, 29
  checks passed with the frozen check among them (2 h 25 min on 10 threads),
  and `signoff run --release` ended SIGNOFF PASS, 30 passed (2 h 29 min on 6
  threads). Sign-off's goal counts 1.42% changed (it also counts 3 cells
  moved). `make b0-targets` and `make b0-clock-net-slew` pass on the same
  database.
- The clock tree misses the plan's register skew: 105.0 ps among `clk_core`
  registers at SS against 50 ps. The spread lies between clock-gate groups,
  not inside them, and three trials missed the target, the last at 103.3 ps
  at the clock-tree stage (runs/clock_skew_balance.rst). It stands in
  `signoff/pending` with this figure and cause. Sign-off's clock checks pass.
- Clean rebuild: `make signoff SIGNOFF_ARGS=--release` ran from fresh clones
  of a408096 and of 23e90b7 (whose flow, constraints, Makefile and sign-off
  configurations are a408096's) into one build folder that started empty, in
  two working sessions. Every A0 and B0 database equals the signed-off build's
  (sha256), and the GDS differs only in its date stamps, so the figures below
  are the rebuild's as well. Its sign-off runs ended `SIGNOFF PASS cft: 29
  passed` and `SIGNOFF PASS cft_b0: 30 passed`, each with every figure equal
  to the release run's except the RTL simulation time. In the second session
  B0's first two rounds and its third repair were reused by restoring their
  dates, since B0's stages were then keyed by dates and not by content
  (runs/release_runs.rst).

The RTL was frozen at commit 9d513f1, so a later RTL change needs a reason from
a report, a review finding or a failing test.

## Releases

Each release is named by its commit. Release 1.0 is rebuilt by checking out
commit 723e422 and running `make signoff`, with `SIGNOFF_ARGS=--release` for
the release bars under which it was signed off. Commit 723e422 keeps the flow,
constraints, Makefile and sign-off configurations of a408096 and 23e90b7, the
commits from which the clean run of release 1.0 was made. Release 1.1 is
commit eb29739, and the commits after it change only documents and run
records.

| Version | Commit | What changed | Signed off by |
|---|---|---|---|
| 1.0 | 723e422 | The first release. | The clean `make signoff SIGNOFF_ARGS=--release`, run in two working sessions into a build folder that started empty, which ended with status 0. It built A0 and B0 to GDS and views, both sign-off runs ended SIGNOFF PASS with 29 and 30 checks passed, and the project's checks passed (runs/release_runs.rst). |
| 1.1 | eb29739 | B0's repair in one round, with a margin of 4% on the nets of frozen registers, and a trim of drivers to SLVT on the routed database in place of the second and third rounds. `make signoff` runs B0's chain, A0's checks and both sign-off runs side by side, and checks A0 against release 1.0. | The clean `make signoff SIGNOFF_ARGS=--release` of eb29739, run in one session into a build folder that started empty, which ended with status 0 in 4 h 55 min. Both sign-off runs ended SIGNOFF PASS with 28 and 29 checks passed, the lock check passed in the working folder, `make a0-identity` found A0 equal to release 1.0, and the project's checks passed (runs/release_runs.rst). |

## Targets

The A0 column is the full `signoff` run of A0's final database of 903c7dc
(RTL of 829b775, route of 6db79d8), on 5 threads, with the project's target
check, clock report and clock-network check on the same database. The clean
runs of releases 1.0 and 1.1 reproduced that A0 exactly, and their sign-off
runs and checks read the same figures. The B0 column is release 1.1's B0:
the `signoff run --release` of B0's final database in the clean run of
eb29739, on 6 threads, with `make b0-targets` and `make b0-clock-net-slew` on
the same database (runs/release_runs.rst, runs/b0_eco.rst). Timing is
sign-off's, with 5% OCV and its own extraction.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Core clock | 941 ps at SS with OCV | setup +8.1 ps, TNS 0 (`out_ready` to an egress skid's clock-gate enable) | setup +10.0 ps, TNS 0 | `signoff` slack |
| Register port clock | 5 ns | met within the run above | met within the run above | `signoff` slack |
| Scan shift | 10 ns | setup +338.4 ps at SS in `shift` | +337.3 ps | `signoff` slack |
| Hold | 5 ps uncertainty in A0, 10 ps in B0 | +0.2 ps at FF, +3.9 ps at TT, +4.7 ps at SS, both modes | +1.2 ps at FF, +7.1 ps at TT, +11.8 ps at SS, both modes | `signoff` slack |
| Signal transition | 100 ps in A0, 75 ps in B0 | 0 pins over 100 ps at any corner; worst 86.0 ps at SS | 0 pins over 75 ps at any corner; worst 74.97 ps at SS, 68.6 ps at TT, 69.2 ps at FF | `signoff` electrical |
| Clock transition at register and macro clock pins | 75 ps, 60 ps at TT | 51.3 ps at TT, 0 of 16,418 pins over | passed | `signoff` clocks |
| Clock transition on the rest of the clock network | 75 ps throughout | 0 of 27,507 pins over; worst 69.3 ps at SS, 66.3 ps at TT, 65.8 ps at FF (`clkbuf_0_clk_core/A`) | A0's tree, frozen: 0 pins over; worst 69.8 ps at SS, 66.7 ps at TT, 66.3 ps at FF | `make clock-net-slew`, `make b0-clock-net-slew` |
| Register skew | tree target 50 ps at SS among `clk_core` registers | **open**: 105.0 ps at SS, 75.4 ps at TT, 59.8 ps at FF | frozen | `make clock-report` |
| Macro clock lead | about 40 ps | 39.6 ps at SS, mean of 35 pins | frozen | `make clock-report` |
| Port-register skew | within 47.05 ps (5%) of the mean arrival | 31.5 ps from the mean at SS (1,061 registers); sign-off's check passed | frozen | `signoff` clocks |
| SLVT share | at most 25% of instances | 0.56% (523 of 94,024) | 0.78% (744 of 95,783) | `make check-targets`, `make b0-targets` |
| Hold-buffer area | under 10% of cell area after the ECO | 1.21% (1,727 delay cells) | 1.43% (2,066 delay cells) | `make check-targets`, `make b0-targets` |
| Placed cells | about 48,000 planned, at most 96,000 | 94,024 (1.96 times the plan) | 95,783 (2.00 times the plan) | `make check-targets`, `make b0-targets` |
| Pin sides, routing layers | ingress west, egress east, the rest south; signals M1 to M7 | 0 of 1,147 pins misplaced; 0 nets above M7 | the same | `make check-targets` |
| B0 changes | at most 3% of A0's instances; registers, clock tree, macros and pins frozen | - | 1,759 added and 7 resized by the repair (512 of the added on 255 register nets), 21 drivers swapped to SLVT by the trim; every register keeps its cell; sign-off's goal passed at 1.90% (1,759 added, 28 resized, 3 moved); its frozen check passed 6 of 6 items | B0 repair; `signoff` goals, frozen |
| Outline | 1.3 times as tall as wide, die at most 36,700 um2 | 167.62 x 217.89 um (36,522 um2), ratio 1.2999 | A0's | `signoff` placement |
| Utilization | 46% | 46.19% at the floorplan | - | `make check-targets` |
| Global-route overflow | none | 0 | - | flow report |
| Router and DRC | none | 0 router violations, 0 DRC violations in sign-off's DRC | 0 router violations; sign-off's DRC passed | `signoff` routing, drc |
| Power and static IR drop | 3% per rail at SS | 96.9 mW (58.9 mW in macros); 1.01% on VDD (6.4 mV), 1.08% on VSS (6.8 mV) | 97.2 mW (58.9 mW in macros); worst rail 1.08% (6.8 mV) |  `signoff` ir, power |
| LVS, equivalence | clean | passed | passed, and the frozen check passed 6 of 6 items | `signoff` lvs, equiv, frozen |
| Sustained rate | 1.0 legacy cells per cycle | 1.0000 | the same RTL | bench |
| Latency | at most 13 cycles | 11 cycles | the same RTL | bench |
| Mutants | 26 of 30, 14 of 20 | 30 of 30 and 20 of 20 caught | 30 of 30 and 20 of 20 caught (the same RTL and bench) | `signoff` mutants. The counts are those of `signoff run --only design,bench,coverage,mutants` at f5230cd, whose RTL and bench are the final ones (runs/exact_close_split.rst). |
| Coverage | 90% of lines and branches | 100% of lines (491 of 491), 100% of branches (292 of 292) | the same figures, from the same RTL and bench | `signoff` coverage, with the counts of the same run at f5230cd (runs/exact_close_split.rst) |
| Gate-level simulation | the bench on the netlists | 24 of 24 items passed | 24 of 24 items passed | `signoff` gatesim |

## Status

Closed: the specification (`doc/`), the Murphi models (`make model`), the
reference model and the self-checking testbench with directed runs for the
cases of the second review, the RTL, the constraints for both modes, the flow
from synthesis to GDS with the post-route repair, the hand-off views, and the
project's own checks: the scan shift simulation, the four-state reset
simulation, the targets that sign-off does not measure, the clock report by
group and the clock-network transition check, each seen to fail on a case in
`tests/cases/` or on an earlier database. The full sign-off runs, the release
runs and the clean `make signoff` of A0 and B0 passed, and their own checks
passed on the same databases.

Release 1.1 is signed off. Its B0 ECO runs one repair round with a margin of
4% on the nets of frozen registers, A0's route, and a trim that swaps the
drivers of the pins that the route takes over 75 ps to SLVT cells of the same
layout on sign-off's extraction of the routed database (runs/b0_eco.rst). It
added 1,759 cells, resized 7 and swapped 21 drivers, and left no pin over
75 ps. `make signoff` runs B0's chain beside A0's views and sign-off run, A0's
own checks once that run has extracted the parasitics, and B0's sign-off run
once B0's GDS is written. A0's outputs are checked against release 1.0's by
`make a0-identity` (runs/a0_release.sha256). The clean run of eb29739 ended
with status 0 in 4 h 55 min on an idle machine, with both sign-off runs at
SIGNOFF PASS and every own check passed (runs/release_runs.rst).

Open:
- B0's chain from A0's final database to B0's GDS took 1 h 29 min in the
  clean run, against the 45 minutes aimed at, 58 minutes of it in the route.
  Its route visits the whole die twice in each session and stopped three
  times on pins without access points (DRT-1231), on the same pins in every
  build, each stop costing a new session of about 14 minutes. A route of the
  changed nets alone was tried and not used (runs/b0_eco.rst).
- B0's worst transition is 74.97 ps at SS against 75 ps, so the trim leaves
  almost no margin.
- The plan's register skew, 105.0 ps at SS against 50 ps, missed by three
  trials and listed in `signoff/pending`
  (runs/clock_skew_balance.rst).
- The `tool:` row for sign-off's clock-network transition limit, for which
  `make clock-net-slew` stands in. It was tried again with signoff 1.6d, and
  the electrical check still passed 9 clock-network pins over 75 ps on an
  earlier database. On release 1.1's A0, with signoff 1.6d and OpenROAD
  26Q2, the timer still applies a `-clock_path` transition limit to no pin
  (runs/clock_net_slew.rst).
- The RTL check leaves 199 points to random simulation, all in the cones of
  four XOR trees (runs/rtl_check_points.rst), so each sign-off run lasts as
  long as its random part.

The block is flat, so its timing is that of one netlist and no timing across
levels is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off's lock, design, bench, coverage, mutants and goals checks, the flow through global placement, the floorplan and scan check, the early sign-off run and the four-state reset simulation, each own check with its failing case. `.ci/run` calls it. |
| `make signoff` | Everything from a clean checkout: A0's flow to the final database, then side by side B0's chain (`make b0-signoff`, logged in `build/cft_b0/logs/release.log`), A0's GDS, views and full `signoff` run (`build/cft/logs/signoff.log`), and A0's own checks once that run has extracted the parasitics (`make a0-checks`: identity with release 1.0, scan shift, four-state reset, targets, clock report, clock network). B0's sign-off run starts once B0's GDS is written, beside B0's views, target check and clock-network check. The threads of the parts side by side add up to at most 15. `SIGNOFF_ARGS=--release` applies the release bars to both runs. |
| `make bench` | Builds the testbench with Verilator and runs its twelve sign-off runs. |
| `make finish` | The flow to the final database; each stage reruns only when the content of its inputs changes, as do the views, the GDS and B0's stages. `make dplace`, `cts`, `grt`, `droute` and `eco` stop earlier. The `eco` stage repairs hold and transition on the routed database with sign-off's extraction of it, and `eco_route` routes the changed nets in a session of its own, restarted when the router stops on a pin without access. |
| `make gds views` | The GDS and the hand-off views (netlists, LEF abstract, SDC of both modes, and Liberty and SPEF at SS, TT and FF) of the final database, in `build/cft/views` and `build/cft/final.gds`. The section Hand-off views below says what the SPEF files hold. |
| `make b0`, `make b0-gds`, `make b0-views`, `make b0-signoff` | The B0 ECO on A0's final database (`flow/eco_b0.tcl`: A0's repair script with the registers frozen and a margin on their nets, A0's route, then `flow/eco_trim.tcl` on sign-off's extraction of the routed database), its GDS and views (`build/cft_b0/`), and its sign-off run with `signoff/cft_b0.toml`, `make b0-targets` and `make b0-clock-net-slew`. |
| `make a0-identity` | A0's databases, netlists, views and GDS against release 1.0's (`runs/a0_release.sha256`, written by `make a0-release-hashes`); SPEF files are compared without their `*DATE` line and the GDS without its time stamps. `make a0-identity-case` shows it failing on a changed list. |
| `make pin-order` | The pin table of the integration notes (`doc/pin_order.csv`), written from the final database. |
| `make scan-shift`, `make reset-x` | The scan shift simulation of every chain of the final database, and the four-state reset simulation of the RTL. |
| `make check-targets`, `make clock-report`, `make clock-net-slew`, `make wire-cap-ratio` | The specification's targets that sign-off does not measure, clock latency and skew by group, the transition on every clock-network pin at SS, TT and FF on sign-off's parasitics, and sign-off's extracted wire capacitance against the repair's estimate, net by net. |
| `make scan-shift-case reset-x-case check-targets-case check-floorplan-case` | Each own check on a database or RTL made wrong for it, which it must fail. |
| `make bench-case` | The testbench's `reset_core` run on a copy of the RTL whose flush event flag in `cft_context` has no reset, which it must fail on `FLUSHES` (outside CI, since it builds the testbench a second time). |
| `make picture` | A layout picture of the final database, or of `PICTURE_DB`; the one above is the latest pass's final database. |
| `make model` | The Murphi protocol models (outside CI). |

`build/` may be a link to a scratch folder. A clean-checkout `make ci`
took 23 minutes at low priority beside a sign-off run, and 16 minutes alone
on 8 threads.

Stage times of release 1.1's clean `make signoff SIGNOFF_ARGS=--release` of
eb29739, on an idle machine (runs/release_runs.rst). Its parts after A0's
final database run side by side within 15 threads:

| Part | Stages and wall times |
|---|---|
| A0 flow, 8 threads | synthesis 125 s, floorplan 10 s, power grid 66 s, scan 7 s, placement 267 s, stitching 7 s, detailed placement 65 s, clock tree 363 s, global route 531 s, detailed route 1,663 s, sign-off's extraction of the route about 3 min, repair 448 s, repair route 2,015 s (three sessions, two stopped on DRT-1231), finish 18 s; 1 h 36 min |
| A0 views, 2 threads | netlists and LEF 62 s, GDS 20 s, shift SDC 27 s, Liberty and SPEF at SS 134 s, TT 141 s, FF 161 s |
| A0 sign-off | `signoff run --release`, 5 threads: 1 h 52 min (rtl check 6,757 s) |
| A0 own checks | identity with release 1.0, scan shift, four-state reset, targets, clock report, clock network: all passed, 29 min after A0's sign-off run had started |
| B0 chain, 8 threads | sign-off's extraction of A0 about 7 min, repair 944 s, route 3,469 s (four sessions, three stopped on DRT-1231), extraction about 4 min, trim 173 s, finish 14 s, netlists and LEF 55 s, GDS 21 s; 1 h 29 min |
| B0 views and checks | shift SDC 32 s, SS 144 s, TT 149 s, FF 155 s; `make b0-targets` and `make b0-clock-net-slew` passed |
| B0 sign-off | `signoff run --release`, 6 threads: 1 h 49 min (rtl check 6,536 s) |
| Whole run | 4 h 55 min, status 0 |

## Hand-off views

`make views` writes A0's hand-off views into `build/cft/views`, and
`make b0-views` writes B0's into `build/cft_b0/views` (flow/views.mk,
flow/views.tcl).

| View | Files |
|---|---|
| Netlists | `cft.v`, and `cft_power.v` with the supply connections |
| Layout | `cft.def`, and the LEF abstract `cft.lef` |
| Constraints | `cft_func.sdc`, `cft_shift.sdc` |
| Timing models | `cft_SS.lib`, `cft_TT.lib`, `cft_FF.lib` |
| Parasitics | `cft_SS.spef`, `cft_TT.spef`, `cft_FF.spef` |

The three SPEF files are one extraction written three times. The ASAP7 kit
has one RC set, so each corner's session extracts the routed database with the
same rules, and the files differ only in their `*DATE` line. Integration must
not take them for corner extractions. Each Liberty model is timed with its own
corner's cell libraries on that one extraction.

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
