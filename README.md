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
and again with `--release`, `runs/release_r16.rst`). Runs R4 to R16 rebuilt the top
with the partitions' clock trunk, the L2 port registers beside their pins, the scan
chains stitched after they move, keep-outs in the north strip and outer channels, clock
taps for late port registers, hold repair with delay cells and a scan chain of its own
for the `hclk` flops (`runs/tree_r4.rst`, `runs/route_r8.rst`, `runs/route_r15.rst`,
`runs/release_r16.rst`). Run R18 (`runs/route_r18.rst`, commit abd6344) is the first
routed top of the current RTL. Its detailed routing stopped after iteration 11 with 30
markers, and the top's whole sign-off run read it without an ECO: SIGNOFF FAIL, with
17 checks passed, six failed only on old pending rows that they no longer need (now
removed), and six open with their figures: routing, LVS (2 shorts), IR (VDD 2.46%
against 2.0%), slack, clocks and electrical. The cause of most of its misses is recorded: global routing cleared its overflow at the
register files of the east column by detours of up to 475 um, on data nets to the
register files' pins and on the clock of lane 1's output registers, and nothing timed
those nets before detailed routing. Run R19 (`runs/route_r19.rst`, commit 4ecedef)
moved the west column of register files beside the partitions and bounded the clock
leaves at 12 sinks. In R19 the detoured nets fell from 189 to 2, and detailed routing
ended with 1 marker. Sign-off's timing classes alone, on R19's routed database before
any ECO, read setup -100.0 ps, hold -50.7 ps, 22 port registers of lane 1 over the port
skew bound and 19 clock pins over 60 ps (against R18's -727.6 ps, -298.6 ps, 690 and
847). Its ECO ran to a routed database with no violation, but its repairs had drawn
delay cells as wire buffers, since the ECO's session set no list of cells not to use
(setup -519.2 ps); that was fixed. Run R20 (`runs/route_r20.rst`) rebuilt both levels
on a new machine, with the top's flow at commit 86ba67e. Its clock taps aim at the mean
of all registers, as sign-off counts port skew. Late ordinary registers get taps too,
and leaves of early port registers get delay stages. The L2 request counter's logic
stands beside its registers. Detailed routing is bounded at iteration 7 (51 markers),
since the router's first stubborn-tile iteration ran out of memory. Sign-off's classes
alone, on R20's routed database before any ECO, read:

- port skew passing at every corner;
- setup -90.5 ps (`l2_req_ready` to the L2 request counter) and hold -57.5 ps;
- 18 clock pins over 60 ps;
- static drop of 1.81% on VDD and 1.78% on VSS, within the top's 2.0% share.

R20's ECO stopped on a pin without an access point. That is handled now, and the ECO is
running again. GDS, the whole sign-off run and the own checks of R20 have not run.
The figures below are still R18's whole run, except the IR maps (`runs/ir_maps.rst`),
which are R20's partial runs. Every open item of the top stands in
`signoff/pending` with its figure. The RTL was frozen at commit 8ee7702 (specification,
section RTL freeze), and the top's RTL has changed since with reasons in its commits.
The die is 641.0 x 262.0 um (167,942 um2) and a partition 135 x 92 um.

## Targets

Figures name their run and commit. The testbench, coverage and mutant figures come
from the sign-off command's runs of `bench`, `coverage` and `mutants`. Partition
figures of run R3 come from its whole sign-off run (recorded at 998d53d in
`runs/signoff.csv`) and from the project's scripts on the same database. Top figures
of run R18 come from its whole sign-off run (commit abd6344, recorded in
`runs/signoff.csv`) and from `make measure`, `make scan-sim`, `make flat-timing`, `make
bist-gatesim` and `make size-table` on its final database, with the partition at R16's. Partition figures of run R16 come from its whole sign-off run (commit d7d08ba, whose
figures match those recorded for R15) and from `make size-table`. Top synthesis figures of run R16 come from `make size-table` (commit d7d08ba).
Slack that rests on the typical-only SRAM models is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 900 MHz | partition setup +23.1 ps (R16); top setup -727.6 ps at 815 endpoints (R18, routed, no ECO), at the register files' write data over detoured nets | sign-off |
| hold at every corner | met | partition +2.5 ps (R16); top -298.6 ps at 1,298 endpoints (fast) and -263.3 ps at 657 (slow), lane 1's output registers behind a detoured clock (R18) | sign-off |
| hit latency, pin to pin | at most 12 cycles | 12 | bench run latency, 910752e |
| hit throughput | at least 62 bytes per cycle | 64.0 | bench run peak, 910752e |
| peak workload | every bank hitting, a fill each cycle, both lanes busy. Counting each lane's requests from 0, request 2*k* + 1 of lane *i* misses in bank 4*i* + (*k* mod 4), and request 2*k* hits a loaded sector in bank 4*i* + ((*k* + 2) mod 4). Waves are random. | 2.00 returns, 1.00 fill and 1.00 L2 read per cycle | bench run workload, 910752e |
| coverage | 90% of lines and branches | 100% and 99.8% (top), 100% and 100% (partition) | coverage, 0bb4de9 |
| mutants caught | 26 of 30 and 14 of 20 | 28 and 20 (top), 29 and 17 (partition) | mutants, 176196e |
| gate-level simulation | every bench run on both netlists | all runs pass at both levels, BIST included, from random and all-ones starts | sign-off gatesim, partition R16, top R18 |
| SLVT share of cells | at most 25% | 16.5% (top) and 10.8% (whole design, 243,555 cells), R18 top with R16 partition | `make measure-threshold` |
| partition starting utilization | 54% | 54.9% at the floorplan, 59.4% routed | run R3, `scripts/measure_floorplan.py` |
| channels between partitions | at most 12 um | 11.88 um | run R2, `make measure-floorplan` |
| partition size | 22,000 cells, limit 44,000 | 21,126 synthesized; 23,847 routed with tree, hold and repair cells, taps and fill left out | run R16, `make size-table` |
| top size | 16,000 cells, limit 48,000 synthesized logic | 41,748 synthesized (R16); 52,779 routed (R18), 243,555 for the whole design | runs R16 and R18, `make size-table` |
| clock insertion and skew | partition clock pins within 20 ps, boundary paths within 60 ps, at most 566 top hold buffers (the project's own) | routed top (R18, extracted): partition pins 11.9 ps apart (8.7 fast), boundary skew 234.7 ps slow and 205.6 ps fast, 2,566 hold cells | `make measure-clock` |
| static IR drop | at most 3% per rail, shared as 2.0% top and 0.4% partition at peak | partition 0.274% VDD, 0.202% VSS (R16); top 2.46% VDD (17.2 mV, beside the east column's register files) and 1.98% VSS (R18, the sign-off run's drop analysis) | sign-off ir |
| scan | full scan, no chain mixing clocks, within 10% of each other | partition 4 chains of 1,396 flops (R16); top 17 chains of 54,219 flops (R18), 16 of clk with 3,384 or 3,385 flops and one of 60 hclk flops, shifted through in simulation of the final netlists; tck flops out | `make scan-sim` |
| flat timing across the levels | met | slow corner setup -727.6 ps (914 endpoints), hold -263.3 ps (655); fast corner setup -303.7 ps (122), hold -298.6 ps (1,314) | run R18 with the R16 partition, `make flat-timing` |
| routing and GDS | both levels, no violation | partition routed clean to GDS (R3 and R16); top routed to GDS with the router's 30 markers left after iteration 11 (R18) | runs R16 and R18 |
| memory BIST on the final netlists | every macro flagged when faulty | clean run done with no fail flag; a stuck bit in bank 3 data SRAM 1 and one in lane 1's return buffer 2 each flagged alone (R18 top, R16 partition) | `make bist-gatesim`, `runs/bist_gatesim.rst` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 29 checks, and SIGNOFF PASS with `--release` (R16, d7d08ba); top SIGNOFF FAIL in R18 (abd6344): 17 passed, 6 failed only on their stale pending rows, now removed (structure, equiv, macros, rtl, drc, levels), 6 open | `runs/signoff.csv`, `signoff/pending`, `runs/route_r18.rst` |

## Hand-off views

`make handoff` writes each level's views from its final database, one corner a session
for Liberty and SPEF and one mode a session for SDC. The partition's were built from run
R16's final database by the release run (commit d7d08ba). The top's were built from run
R18's final database (commit abd6344), which is routed but not signed off, and `make
handoff-check` passed on both levels.

| view | path | corner or mode | run |
|---|---|---|---|
| layout | `build/handoff/tex_l1_bank/tex_l1_bank.gds` | - | R16 |
| abstract | `build/handoff/tex_l1_bank/tex_l1_bank.lef` | - | R16 |
| netlist | `build/handoff/tex_l1_bank/tex_l1_bank.v` | - | R16 |
| timing | `build/handoff/tex_l1_bank/tex_l1_bank_{slow,typical,fast}.lib` | slow, typical, fast | R16 |
| parasitics | `build/handoff/tex_l1_bank/tex_l1_bank_{slow,typical,fast}.spef` | slow, typical, fast (the kit has one set of extraction rules, so the three differ only in their date line) | R16 |
| constraints | `build/handoff/tex_l1_bank/tex_l1_bank_{func,shift,capture}.sdc` | func, shift, capture | R16 |
| top views | `build/handoff/tex_l1/` (GDS, LEF, netlist, Liberty and SPEF at three corners, SDC of three modes) | all | R18, not signed off |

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
| `make bank-cts`, `bank-route`, `bank-eco`, `bank-final` | the partition's clock tree, routing, ECO on the routed database (repairs hold, slew, capacitance and clock slew, delays the clock leaves of port registers clocked over 45 ps before the mean of the clock's registers, buffers ports that meet logic straight, routes again the nets it touched and those at the router's leftover markers, or leaves a clean database alone; `ECO_REPORT_ONLY=1` only reports) and GDS; `top-*` the same for the top |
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
| `make bench-cases` | runs the testbench's `stale_fill` run on a copy of the RTL patched by `tests/cases/bench_stale_fill_no_wait.patch`, whose initialization no longer waits for stale reads, and requires the run to fail |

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
