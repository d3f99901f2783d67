# tex_l1

`tex_l1` is the texture L1 cache of a GPU compute unit, in ASAP7 at 900 MHz. It takes
two sector requests per cycle from the texture address unit and returns two 32-byte
sectors per cycle to the texture filter unit on credited lanes, in order within a wave
and free across waves. Misses go to L2 over a miss port and come back on a 256-bit fill
port. The cache holds 64 KB in eight hardened bank partitions (`tex_l1_bank`) in two
rows about a spine of shared logic, with 58 SRAM macros. Registers are reached over
AHB-Lite, and memory BIST is started from an IEEE 1149.1 TAP.

![routed top](runs/tex_l1_route_small.png)

The design is not signed off. Run R21 (`runs/route_r21.rst`) rebuilt both levels from
an empty build with the files of commit ea8b1c4, whose RTL adds the reset shared with L2
(`cold_rst_n`). The partition passes its whole sign-off run (SIGNOFF PASS, 28 checks,
recorded in `runs/signoff.csv`). The top's whole sign-off run, on its routed database
before the ECO, read SIGNOFF FAIL with 23 checks passed. Five classes are open, each
with its figure in `signoff/pending`:

- routing, with the router's 52 markers left after its bounded iteration 7;
- LVS, with 2 shorts from those markers;
- slack, with setup -62.7 ps and hold -25.5 ps;
- clocks, with 2 port registers 4.8 ps over the port skew bound and tck's clock slew at
  132.6 ps;
- electrical, with 322 slew pins and `scan_out[16]` without a port buffer.

Two more failed for the way the run was named, not for the design: `levels` did not
find the partition's run, which stood in another folder, and `record` had no row for
the run's name. The ECO ran out of memory in its first run. Its second run, with
its routing bounded at iteration 5, gave a database that reads far worse (setup
-2.32 ns behind chains of hold cells at the L2 pins, and a short between VDD and VSS),
so R21's result is the routed database before the ECO. The figures below are R21's unless a row names another
run. The RTL was frozen at commit 8ee7702 (specification, section RTL freeze), and the
top's RTL has changed since with reasons in its commits. The die is 641.0 x 262.0 um
(167,942 um2) and a partition 135 x 92 um.

## Targets

Figures name their run and commit. Run R21's figures come from the whole sign-off run
of each level, built from the files of commit ea8b1c4 (the top's on its routed database
before the ECO, the partition's recorded in `runs/signoff.csv`), and from `make
scan-sim`, `make flat-timing`, `make measure-clock` and `make measure-threshold` on the
same databases. Rows that name R16 or R18 were not measured again. Slack that rests on
the typical-only SRAM models is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 900 MHz | partition setup +23.1 ps; top setup -62.7 ps at 55 endpoints (routed, before the ECO), fill data from the north pin registers to bank 4 | sign-off, R21 |
| hold at every corner | met | partition +2.5 ps; top -25.5 ps at 145 endpoints (fast), -10.1 ps at 20 (typical) and -1.0 ps at 1 (slow), before the ECO | sign-off, R21 |
| hit latency, pin to pin | at most 12 cycles | 12 | bench run latency, R21 (ea8b1c4) |
| hit throughput | at least 62 bytes per cycle | 64.0 | bench run peak, R21 (ea8b1c4) |
| peak workload | every bank hitting, a fill each cycle, both lanes busy. Counting each lane's requests from 0, request 2*k* + 1 of lane *i* misses in bank 4*i* + (*k* mod 4), and request 2*k* hits a loaded sector in bank 4*i* + ((*k* + 2) mod 4). Waves are random. | 2.00 returns, 1.00 fill and 1.00 L2 read per cycle | bench run workload, 910752e |
| coverage | 90% of lines and branches | 99.8% and 99.6% (top), 100% and 100% (partition) | coverage, R21 (ea8b1c4) |
| mutants caught | 26 of 30 and 14 of 20 | 28 and 20 (top), 30 and 17 (partition) | mutants, R21 (ea8b1c4) |
| gate-level simulation | every bench run on both netlists | all runs pass at both levels, BIST included, from random and all-ones starts | sign-off gatesim, R21 (top before the ECO) |
| SLVT share of cells | at most 25% | 16.5% (top) and 10.7% (whole design, 240,966 cells) | `make measure-threshold`, R21 before the ECO |
| partition starting utilization | 54% | 54.9% at the floorplan, 59.4% routed | run R3, `scripts/measure_floorplan.py` |
| channels between partitions | at most 12 um | 11.88 um | run R2, `make measure-floorplan` |
| partition size | 22,000 cells, limit 44,000 | 21,126 synthesized; 23,847 routed with tree, hold and repair cells, taps and fill left out | run R16, `make size-table` |
| top size | 16,000 cells, limit 48,000 synthesized logic | 41,748 synthesized (R16); 52,779 routed (R18), 243,555 for the whole design | runs R16 and R18, `make size-table` |
| clock insertion and skew | partition clock pins within 20 ps, boundary paths within 60 ps, at most 566 top hold buffers (the project's own) | routed top before the ECO (extracted): partition pins 5.5 ps apart (5.6 fast), boundary skew 81.1 ps slow and 62.5 ps fast, 1,639 hold cells | `make measure-clock`, R21 |
| static IR drop | at most 3% per rail, shared as 2.0% top and 0.4% partition at peak | partition 0.274% VDD and 0.202% VSS; top 1.81% VDD and 1.78% VSS, before the ECO, both over the workload run's peak window | sign-off ir, R21 |
| scan | full scan, no chain mixing clocks, within 10% of each other | partition 4 chains of 1,396 flops (R16); top 17 chains of 54,236 flops (R21 before the ECO), 16 of clk with 3,386 flops each and one of 60 hclk flops, shifted through in simulation of the netlist; tck flops out | `make scan-sim` |
| flat timing across the levels | met | slow corner setup -199.8 ps (175 endpoints), hold -3.3 ps (3); fast corner setup +123.4 ps, hold -36.3 ps (170) | `make flat-timing`, R21 before the ECO |
| routing and GDS | both levels, no violation | partition routed clean to GDS; top routed to GDS with the router's 52 markers left after iteration 7 (before the ECO) | R21 |
| memory BIST on the final netlists | every macro flagged when faulty | clean run done with no fail flag; a stuck bit in bank 3 data SRAM 1 and one in lane 1's return buffer 2 each flagged alone (R18 top, R16 partition) | `make bist-gatesim`, `runs/bist_gatesim.rst` |
| sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS, 28 checks (R21, ea8b1c4); top SIGNOFF FAIL on its routed database before the ECO (R21, ea8b1c4): 23 passed, 5 open (routing, lvs, slack, clocks, electrical), levels and record failed for the run's folder and name | `runs/signoff.csv`, `signoff/pending`, `runs/route_r21.rst` |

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
| `make bank-cts`, `bank-route`, `bank-eco`, `bank-final` | the partition's clock tree, routing, ECO on the routed database (repairs hold, slew, capacitance and clock slew, delays the clock leaves of port registers clocked over 45 ps before the mean of the clock's registers only with `ECO_EARLY_LEAVES=1`, buffers ports that meet logic straight, routes again the nets it touched and those at the router's leftover markers up to iteration 5, or leaves a clean database alone; `ECO_REPORT_ONLY=1` only reports) and GDS; `top-*` the same for the top |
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
