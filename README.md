# tex_l1

`tex_l1` is the texture L1 cache of a GPU compute unit, in ASAP7 at 900 MHz. It takes
two sector requests per cycle from the texture address unit and returns two 32-byte
sectors per cycle to the texture filter unit on credited lanes, in order within a wave
and free across waves. Misses go to L2 over a miss port and come back on a 256-bit fill
port. The cache holds 64 KB in eight hardened bank partitions (`tex_l1_bank`) in two
rows about a spine of shared logic, with 58 SRAM macros. Registers are reached over
AHB-Lite, and memory BIST is started from an IEEE 1149.1 TAP.

![placed top](runs/tex_l1_place_small.png)

The design is not signed off. Run R1 took both levels past placement: the clock trees
are built and repaired, the top routes globally without overflow, and the partition's
detailed route had not converged, so neither level has a GDS yet. Every open item of
the sign-off stands in `signoff/pending`. The RTL is frozen at commit 8ee7702
(specification, section RTL freeze), with a die of 641.0 x 262.0 um (167,942 um2) and
partitions of 135 x 92 um.

## Targets

Figures name their run and commit. The testbench, coverage and mutant figures come
from the sign-off command's runs of `bench`, `coverage` and `mutants`. The layout
figures of run R1 (`runs/tree_route_r1.rst`, commits 8ee7702 to 189913e) are after the
clock tree and hold repair, with placement parasitics, from `make measure` and the
flow's logs; run P2 figures are at placement. Slack that rests on the typical-only SRAM
models is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 900 MHz | setup WNS +30.0 ps (partition), -14.6 ps (top) after the tree, placement parasitics | run R1 |
| hold at the fast corner | met | met to the repair margin after the tree (8 ps partition, 10 ps top), 3,194 and 5,657 hold buffers | run R1 |
| hit latency, pin to pin | at most 12 cycles | 12 | bench run latency, 176196e |
| hit throughput | at least 62 bytes per cycle | 64.0 | bench run peak, 176196e |
| coverage | 90% of lines and branches | 100% and 99.8% (top), 100% and 100% (partition) | coverage, 0bb4de9 |
| mutants caught | 26 of 30 and 14 of 20 | 28 and 20 (top), 29 and 17 (partition) | mutants, 176196e |
| SLVT share of cells | at most 25% | 8.3% (partition), 8.7% (whole design) | run R1, `make measure-threshold` |
| partition starting utilization | 54% | 54.9% at the floorplan | run P2, `make measure-floorplan` |
| channels between partitions | at most 12 um | 11.88 um | `scripts/floorplan.py`, 8ee7702 |
| partition size | 22,000 cells, limit 44,000 | 21,486 placed at 32 miss entries; 26,063 after the tree and hold repair | runs P2 and R1 |
| top size | 16,000 cells, limit 48,000 synthesized logic | 39,905 synthesized, 45,174 placed, 55,709 after the tree and hold repair | run R1 |
| clock insertion and skew | none set | partition 156.6 to 259.8 ps; top registers 420.7 to 617.2 ps; across levels 297.7 ps of skew, slow corner | run R1, `make measure-clock` |
| static IR drop at 1.25 times peak | at most 3% per rail, shared as 2.5% top and 0.5% partition (2.0% and 0.4% at peak) | top 2.38% VDD, 2.05% VSS; partition 1.71% VDD, 1.67% VSS, over its share | run P2 databases, `make measure-ir`, 2462b45 |
| top global routing | no overflow | 0 at a 15% layer adjustment (46 edges in the east column at 25%) | run R1, 189913e |
| scan | full scan, 16 chains, no chain mixing clocks | partition 4 x 1,396 flops; top 16 chains of 53,980 flops (3,409 each on chains 0 to 12, 4,805 and 4,806 on 13 and 14, 52 hclk flops on 15), all shifted in simulation after the tree; 76 tck flops out | run R1, `make scan-sim` |
| routing and GDS | both levels | not reached: partition in detailed routing (2,224 violations after its third iteration); top through global routing | run R1 |
| sign-off | SIGNOFF PASS at both levels | not run whole yet | `signoff/pending` |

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
`lock`, `design`, `bench` and `mutants` at both levels, the partition's flow
through placement, the top's synthesis, the early sign-off run of each level, and
`scripts/check_floorplan.py` against the floorplan and scan targets.

| target | does |
|---|---|
| `make model` | builds and runs the Murphi protocol models in `model/` and their switched-off copies (about 9 minutes, outside CI) |
| `make bank-place`, `make top-place` | runs a level through synthesis, floorplan and placement under `build/` |
| `make bank-cts`, `bank-route`, `bank-eco`, `bank-final` | the partition's clock tree, routing, ECO on the routed database and GDS; `top-*` the same for the top |
| `make bank-views` | writes the routed partition's abstract and its timing views, one corner a session |
| `make handoff` | collects GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make timing-place` | reports slack and cell flavours of both placed levels |
| `make early` | `signoff run --early` on each level |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make pictures` | writes the placement pictures to `runs/` |
| `make signoff` | builds both levels to their hand-off views, runs the whole sign-off of each, then `make own-checks` |
| `make own-checks` | scan shift simulation of each level, the four-state simulation, flat timing and `make measure` |
| `make four-state`, `make scan-sim`, `make flat-timing`, `make measure` | the project's own checks, each first seen to fail on its case in `tests/cases/` |

`build/` holds every generated file and is not committed.

## Contents

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and models of the register-file macros |
| `tb/` | the top-level testbench, which also tests the partitions where they stand |
| `model/` | the Murphi protocol models and the Python reference model |
| `doc/` | specification, interface specification and design review |
| `constraints/` | one SDC per level, with the mode chosen when it is read |
| `flow/`, `scripts/`, `mk/` | flow settings and hooks by stage, floorplan and bump plan generator, the project's own checks and their make targets |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `runs/` | the table of runs, their records and the layout pictures |
| `tests/cases/` | inputs that the project's own checks must fail or pass on |
