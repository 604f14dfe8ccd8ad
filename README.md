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

The design is not signed off. The first full pass has been routed without a
router or DRC violation and run through the full `signoff` (runs/routed_pass.rst),
which ended SIGNOFF FAIL on hold at FF and TT, on signal slew and on the clocks
of a few registers. Every failing item stands in `signoff/pending`. The RTL was
frozen at commit 9d513f1, so a later RTL change needs a reason from a report, a
review finding or a failing test. Two have come since: the egress output
registers are gated in slices for a setup report (runs/out_ready_gates.rst),
and a flush now closes beside the cell instead of taking the lookup slot, with
a segment cut on a map change, for two review findings (S4 and S5 in the
design review). The routed pass predates the second change, which has passed
the bench, coverage (100% of lines and branches) and mutants (30 of 30, 20 of
20) at 27bbefc, but has not been through the flow yet.

## Targets

Layout and timing figures come from the routed pass: the RTL of fc47975
through the flow of b467d7a, signed off at b467d7a (runs/routed_pass.rst,
runs/signoff.csv). RTL checks come from the RTL of 27bbefc. The full run
ended SIGNOFF FAIL before `signoff/pending` had rows for its misses; a later
run of the slack, clocks and electrical checks on the same database, with the
rows, read OPEN for each, and every other check of the full run passed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 941 ps at SS with OCV | setup +17.6 ps, TNS 0 | `signoff`, runs/routed_pass.rst |
| Register port clock | 5 ns | met within the run above; worst `clk_reg` path not read separately | `signoff` |
| Scan shift | 10 ns | setup +382.7 ps at SS in `shift` | `signoff` |
| Hold | 5 ps uncertainty | -11.7 ps at FF (49 endpoints), -3.0 ps at TT, +2.8 ps at SS | `signoff`, listed in `signoff/pending` |
| Signal transition | 100 ps | 223 pins over at SS, worst 140 ps | `signoff`, listed |
| Clock transition | 75 ps, 60 ps at TT | 68.9 ps at TT on 9 register clock pins; 83.6 ps at SS at a macro clock pin | `signoff`, `make clock-report`, listed |
| Macro clock lead | about 40 ps | 9.5 ps at SS, 6.7 ps at FF, 7.6 ps at TT, mean of 35 pins | `make clock-report`, listed |
| Port-register skew | within 47.05 ps (5%) of the mean arrival | 55.6 ps on 1 of 1,059 port registers | `signoff`, listed |
| SLVT share | at most 25% of instances | 0.39% | `make check-targets` |
| Hold-buffer area | under 10% of cell area after the ECO | 4.11% (7,742 buffers) before any ECO | `make check-targets` |
| Placed cells | about 48,000 planned, at most 96,000 | 91,662 | `make check-targets` |
| B0 headroom | B0 changes within 3% of instances | 1.62% (1,315 nets of 75 to 100 ps, 169 hold endpoints under 5 ps at FF) | `make check-targets` |
| Outline | 1.3 times as tall as wide | 166.32 x 216.27 um die, core 162.0 x 211.95 um, ratio 1.3003 | `make check-targets`, `signoff` |
| Utilization | 46% | 45.94% at the floorplan, 55.93% in the final database | `make check-targets` |
| Pin sides | ingress west, egress east, the rest south | 0 of 1,147 pins misplaced | `make check-targets` |
| Routing layers | signals M1 to M7, supply M8 and M9 | 0 signal nets above M7, straps on M8 and M9 | `make check-targets` |
| Global-route overflow | none | 0 | runs/out_ready_gates.rst |
| Router and DRC | none | 0 router violations after 13 iterations, 0 DRC violations | `signoff` |
| Power and static IR drop | 3% per rail at SS | 93.7 mW, 1.08% (6.8 mV) | `signoff` |
| Sustained rate | 1.0 legacy cells per cycle | 1.0000, the lowest of the sign-off bench runs, `flush_rate` included | bench |
| Latency | at most 13 cycles | 11 cycles | bench |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff run --only mutants` |
| Coverage | 90% of lines and branches | 100% of lines and branches | `signoff run --only coverage` |
| Scan chains | 16 on `clk_core`, one on `clk_reg` | 17 chains, 0 mismatches in the shift simulation of the final database | `make scan-shift` |
| Four-state reset | no control output unknown after reset | passes | `make reset-x` |

## Status

Closed: the specification (`doc/`), the Murphi models (`make model`), the
reference model and the self-checking testbench with directed runs for the
cases of the second review, the RTL, the constraints for both modes, the flow
from synthesis to GDS with the hand-off views and `make signoff`, and the
project's own checks: the scan shift simulation, the four-state reset
simulation, the targets that sign-off does not measure and the clock report by
group, each seen to fail on a case in `tests/cases/`.

Open, each with its figure in `signoff/pending`:
- hold at FF and TT, lost in the flow's last legalization and incremental
  global route, with no ECO on the routed database yet;
- signal slew at SS on long shift nets and clock-gate test enables;
- clock slew at TT behind the input buffer's entry clock gates, and at the
  north macros' clock pins;
- one port register 55.6 ps from the mean clock arrival;
- the macros' clock lead, about 8 ps against the plan's 40 ps;
- the new flush pipeline through the flow, and the B0 ECO.

The block is flat, so its timing is that of one netlist and no timing across
levels is needed.

## Use

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off's lock, design, bench, coverage, mutants and goals checks, the flow through global placement, the floorplan and scan check, the early sign-off run and the four-state reset simulation, each own check with its failing case. `.ci/run` calls it. |
| `make signoff` | Everything from a clean checkout: the flow to the final database, the GDS and the hand-off views, the full `signoff` run, the scan shift simulation, the four-state simulation, the target check and the clock report. |
| `make bench` | Builds the testbench with Verilator and runs its twelve sign-off runs. |
| `make finish` | The flow to the final database; each stage reruns only when the content of its inputs changes. `make dplace`, `cts`, `grt` and `droute` stop earlier. |
| `make gds views` | The GDS and the hand-off views (netlists, LEF abstract, SDC, and Liberty and SPEF at SS and FF) of the final database. |
| `make scan-shift`, `make reset-x` | The scan shift simulation of every chain of the final database, and the four-state reset simulation of the RTL. |
| `make check-targets`, `make clock-report` | The specification's targets that sign-off does not measure, and clock latency and skew by group. |
| `make scan-shift-case reset-x-case check-targets-case check-floorplan-case` | Each own check on a database or RTL made wrong for it, which it must fail. |
| `make picture` | A layout picture of the final database, or of `PICTURE_DB`; the one above is of the routed pass. |
| `make model` | The Murphi protocol models (outside CI). |

`build/` may be a link to a scratch folder. `make ci` took 16 minutes on 8
threads from a clean checkout. In the routed pass the flow to global route took
about 21 minutes on 12 threads, detailed routing 3 h 58 min on 10 threads
(34.8 GB at its peak), and the full `signoff` run 51 minutes with `-j 8`.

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
