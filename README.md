# tex_l1

`tex_l1` is the texture L1 cache of a GPU compute unit, in ASAP7 at 900 MHz. It takes
two sector requests per cycle from the texture address unit and returns two 32-byte
sectors per cycle to the texture filter unit on credited lanes, in order within a wave
and free across waves. Misses go to L2 over a miss port and come back on a 256-bit fill
port. The cache holds 64 KB in eight hardened bank partitions (`tex_l1_bank`) in two
rows about a spine of shared logic, with 58 SRAM macros. Registers are reached over
AHB-Lite, and memory BIST is started from an IEEE 1149.1 TAP.

![routed top](runs/tex_l1_route_small.png)

The design is not signed off. The partition passes its whole sign-off run: run R3
(`runs/route_r3.rst`), run R15, rebuilt from committed files at commit bfe5a7c
(SIGNOFF PASS, 28 checks, recorded in `runs/signoff.csv`), and run R16, the release
run `make signoff` from an empty build at commit d7d08ba (SIGNOFF PASS with 29 checks,
and again with `--release`, `runs/release_r16.rst`). The top's last whole sign-off
run is R2's (`runs/route_r2.rst`). Runs R4 to R14 (`runs/tree_r4.rst`,
`runs/route_r8.rst`) rebuilt the top with the partitions' clock trunk, the L2 port
registers beside their pins, the scan chains stitched after they move, keep-outs in the
north strip and outer channels, and clock taps for late port registers. R14 reached
global routing with no overflow, but its detailed routing stalled at 5,416 violations,
nearly all among hold buffers at the L2 fill pins (`runs/route_r15.rst`). R15 repairs
hold with delay cells (1,277 inserted by its tree step against R14's 6,210) and has a scan chain of its
own for the `hclk` flops; it reached global routing with no overflow and its detailed
routing read 39,350 violations after iteration 0, with the later iterations not read.
R16's detailed routing of the same flow fell from 40,021 violations after iteration 0 to
30 after iteration 11, and was then killed for lack of memory in its first stubborn-tile
iteration, so no routed top of this RTL exists yet. R17 repeated those counts exactly on 10 threads,
but its bound let the router begin the same iteration, and it was stopped there. The
top's routing now stops after iteration 11. Every open item of the top stands in
`signoff/pending` with its figure. The RTL was frozen at commit 8ee7702 (specification,
section RTL freeze), and the top's RTL has changed since with reasons in its commits.
The die is 641.0 x 262.0 um (167,942 um2) and a partition 135 x 92 um.

## Targets

Figures name their run and commit. The testbench, coverage and mutant figures come
from the sign-off command's runs of `bench`, `coverage` and `mutants`. Partition
figures of run R3 come from its whole sign-off run (recorded at 998d53d in
`runs/signoff.csv`) and from the project's scripts on the same database. Top figures
of run R2 come from its whole sign-off run (recorded at 75b90c2) and from `make measure
MEASURE_STAGE=6_final` on the R2 databases. Partition figures of run R16 come from its whole sign-off run (commit d7d08ba, whose
figures match those recorded for R15) and from `make size-table`. Top figures of run R16
come from the flow's log, `make measure-clock`, `make check-floorplan` and `make
size-table` on its tree, placed and synthesized databases (commit d7d08ba).
Slack that rests on the typical-only SRAM models is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 900 MHz | partition setup +23.1 ps (R16); top setup -163 ps at 166 endpoints (R2) | sign-off |
| hold at every corner | met | partition +2.5 ps (R16); top -142 ps at 1,965 endpoints (slow) and 2,174 (fast), partition outputs to the return stations (R2) | sign-off |
| hit latency, pin to pin | at most 12 cycles | 12 | bench run latency, 910752e |
| hit throughput | at least 62 bytes per cycle | 64.0 | bench run peak, 910752e |
| peak workload | every bank hitting, a fill each cycle, both lanes busy | 2.00 returns, 1.00 fill and 1.00 L2 read per cycle | bench run workload, 910752e |
| coverage | 90% of lines and branches | 100% and 99.8% (top), 100% and 100% (partition) | coverage, 0bb4de9 |
| mutants caught | 26 of 30 and 14 of 20 | 28 and 20 (top), 29 and 17 (partition) | mutants, 176196e |
| gate-level simulation | every bench run on both netlists | all runs pass at both levels, BIST included, from random and all-ones starts | sign-off gatesim, partition R3, top R2 |
| SLVT share of cells | at most 25% | 8.4% (partition, R3); 9.9% (top) and 8.5% (whole design, 269,525 cells) in R2 | `scripts/check_threshold.py` |
| partition starting utilization | 54% | 54.9% at the floorplan, 59.4% routed | run R3, `scripts/measure_floorplan.py` |
| channels between partitions | at most 12 um | 11.88 um | run R2, `make measure-floorplan` |
| partition size | 22,000 cells, limit 44,000 | 21,126 synthesized; 23,847 routed with tree, hold and repair cells, taps and fill left out | run R16, `make size-table` |
| top size | 16,000 cells, limit 48,000 synthesized logic | 41,748 synthesized (R16); routed count waits for the routed top | run R16, `make size-table` |
| clock insertion and skew | partition clock pins within 20 ps, boundary paths within 60 ps, at most 566 top hold buffers (the project's own) | partition registers 252.2 to 318.4 ps (R3); top after its tree (R16, slow corner): partition pins 0.0 ps apart, boundary skew 201.8 ps (124.5 ps fast), 2,566 hold cells; port registers of clk 692.0 to 773.7 ps with taps, none over 55.6 ps from their mean (flow's own timing) | `make measure-clock`, `flow/scripts/clock_taps.tcl` |
| static IR drop | at most 3% per rail, shared as 2.0% top and 0.4% partition at peak | partition 0.274% VDD, 0.201% VSS (R3), 0.274% and 0.202% (R16); top 4.71% VDD, 5.60% VSS (R2) | sign-off ir |
| scan | full scan, no chain mixing clocks, within 10% of each other | partition 4 chains of 5,584 flops (R3) and top 16 chains of 53,980 flops (R2) shifted through in simulation of the final netlists; 76 tck flops out; the top now has 17 chains, 16 of clk with 3,384 or 3,385 flops (0.03% apart, R16 placement) and one of hclk | `make scan-sim`, `scripts/check_floorplan.py` |
| flat timing across the levels | met | slow corner setup -169.1 ps (169 endpoints), hold -47.6 ps (560); fast corner setup +50.7 ps, hold -60.6 ps (1,276) | run R2, `make flat-timing` |
| routing and GDS | both levels, no violation | partition routed clean to GDS (R3 and R16); top 11,189 violations after 2 iterations (R2) | runs R2 and R3 |
| memory BIST on the final netlists | every macro flagged when faulty | clean run done with no fail flag, a stuck data bit in bank 3 flagged alone (R3 netlists) | `make bist-gatesim`, `runs/bist_gatesim.rst` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 29 checks, and SIGNOFF PASS with `--release` (R16, d7d08ba); top 19 pass, 12 open in R2 | `runs/signoff.csv`, `signoff/pending` |

## Hand-off views

`make handoff` writes each level's views from its final database, one corner a session
for Liberty and SPEF and one mode a session for SDC. The partition's were built from run
R16's final database by the release run (commit d7d08ba). The top has no final database of its
current RTL, so its views are not built.

| view | path | corner or mode | run |
|---|---|---|---|
| layout | `build/handoff/tex_l1_bank/tex_l1_bank.gds` | - | R16 |
| abstract | `build/handoff/tex_l1_bank/tex_l1_bank.lef` | - | R16 |
| netlist | `build/handoff/tex_l1_bank/tex_l1_bank.v` | - | R16 |
| timing | `build/handoff/tex_l1_bank/tex_l1_bank_{slow,typical,fast}.lib` | slow, typical, fast | R16 |
| parasitics | `build/handoff/tex_l1_bank/tex_l1_bank_{slow,typical,fast}.spef` | slow, typical, fast (the kit has one set of extraction rules, so the three differ only in their date line) | R16 |
| constraints | `build/handoff/tex_l1_bank/tex_l1_bank_{func,shift,capture}.sdc` | func, shift, capture | R16 |
| top views | `build/handoff/tex_l1/` | all | not built |

## Protocol models

The Murphi models in `model/` check the message protocol, the lane unit and a bank's
tag and miss state at their smallest colliding sizes, for ownership, data, order and
deadlock. At commit 176196e, `make model` ran all four to the end without error and
with liveness holding: messages 1,197,501 states in 112 s, messages_spread 1,310,873
in 147 s, lane 99,600 in 29 s and bank_state 174,775 in 47 s, on two threads. Each of
the five copies with one rule switched off reports its counterexample, and each
counterexample is a directed sequence in the bench runs order, misses and reset_core.
What the models leave out is listed in the specification, section Protocol models.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's
sign-off, and OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 and rumur (for
`make model`). `.ci/run` installs what else it calls.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off checks
`lock`, `design`, `bench`, `coverage` and `mutants` at both levels, `make bench-cases`, the partition's flow
through placement, the top's synthesis, the early sign-off run of each level, and
`scripts/check_floorplan.py` against the floorplan and scan targets.

| target | does |
|---|---|
| `make model` | builds and runs the Murphi protocol models in `model/` and their switched-off copies (about 9 minutes, outside CI) |
| `make bank-place`, `make top-place` | runs a level through synthesis, floorplan and placement under `build/` |
| `make bank-cts`, `bank-route`, `bank-eco`, `bank-final` | the partition's clock tree, routing, ECO on the routed database (repairs hold, slew, capacitance and clock slew, routes again the nets it touched and those at the router's leftover markers, or leaves a clean database alone; `ECO_REPORT_ONLY=1` only reports) and GDS; `top-*` the same for the top |
| `make bank-views` | writes the routed partition's abstract and its timing views, one corner a session, timed with the extracted parasitics (`VIEWS_STAGE=4_cts` or `3_place` for an earlier stage) |
| `make handoff` | collects GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make handoff-check` | holds every hand-off view to being present, not empty and of its level, after refusing a level with an empty abstract |
| `make ir-maps` | draws each rail's static drop at 1.25 times peak at both levels from the sign-off runs' node voltages to `runs/`, with the table `runs/ir_maps.rst` |
| `make ir-shares` | holds each level's drop in its sign-off report to its share of the IR limit, and their sum to the limit |
| `make bump-table` | writes each bump's net, position and current at peak to `build/handoff/bumps.rst`, and the plan over the floorplan to `runs/tex_l1_bumps.png` |
| `make timing-place` | reports slack and cell flavours of both placed levels |
| `make early` | `signoff run --early` on each level |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make pictures` | writes the placement pictures to `runs/`, or the routed ones with `PICTURE_STAGE=6_final` |
| `make signoff` | rebuilds both levels to GDS with their ECOs and hand-off views, then runs the whole sign-off of each level and the checks of `make own-checks`. Work that does not depend on other work runs beside it on fixed thread counts, and each item's log and exit status go to `build/release` |
| `make own-checks` | scan shift simulation of each level, the four-state simulation, flat timing and `make measure` |
| `make four-state`, `make scan-sim`, `make flat-timing`, `make measure` | the project's own checks, each first seen to fail on its case in `tests/cases/` |
| `make bench-cases` | runs the testbench's reset run on `tests/cases/bench_reset_with_fills_owed.args`, which asserts `rst_n` with fills owed, and requires its epoch rule monitor to fail it |

`build/` holds every generated file and is not committed.

## Contents

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and models of the register-file macros |
| `tb/` | the top-level testbench, which also tests the partitions where they stand |
| `model/` | the Murphi protocol models and the Python reference model |
| `doc/` | specification, interface specification and design review |
| `doc/integration.rst` | integration notes: pins, clocks, port budgets, resets, power, test and hand-off views |
| `constraints/` | one SDC per level, with the mode chosen when it is read |
| `flow/`, `scripts/`, `mk/` | flow settings and hooks by stage, floorplan and bump plan generator, the project's own checks and their make targets |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `runs/` | the table of runs, their records and the layout pictures |
| `tests/cases/` | inputs that the project's own checks must fail or pass on |
