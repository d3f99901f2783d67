# tex_l1

`tex_l1` is the texture L1 cache of a GPU compute unit, in ASAP7 at 900 MHz. It takes
two sector requests per cycle from the texture address unit and returns two 32-byte
sectors per cycle to the texture filter unit on credited lanes, in order within a wave
and free across waves. Misses go to L2 over a miss port and come back on a 256-bit fill
port. The cache holds 64 KB in eight hardened bank partitions (`tex_l1_bank`) in two
rows about a spine of shared logic, with 58 SRAM macros. Registers are reached over
AHB-Lite, and memory BIST is started from an IEEE 1149.1 TAP.

![placed top](runs/tex_l1_place_small.png)

The design is not signed off. The flow stops after detailed placement at both levels,
RTL freeze has not been declared, and every
open item of the sign-off stands in `signoff/pending`.

## Targets

Figures come from commit e68288e: the testbench figures from the sign-off bench run
(`signoff run signoff/tex_l1.toml --only lock,design,bench`), the layout figures from
placement run P2 (`runs/place_p2.rst`), with placement parasitics and ideal clocks.
Slack that rests on the typical-only SRAM models is an estimate.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 900 MHz | setup WNS +171.0 ps (partition), +38.9 ps (top) at placement | run P2 |
| hold at the fast corner | met after repair | -9.9 ps (partition), +13.0 ps (top) before repair | run P2 |
| hit latency, pin to pin | at most 12 cycles | 12 | bench run latency |
| hit throughput | at least 62 bytes per cycle | 64.0 | bench run peak |
| SLVT share of cells | at most 25% | 9.0% (partition), 13.7% (top) | run P2 |
| partition starting utilization | 54% | 56% of the core after placement | run P2 |
| channels between partitions | at most 12 um | 11.976 um | `scripts/floorplan.py` |
| partition size | 22,000 cells, limit 44,000 | 21,486 placed at 32 miss entries | run P2 |
| top size | 16,000 cells, limit 48,000 synthesized logic | 39,819 synthesized, 45,317 placed | run P2 |
| static IR drop at 1.25 times peak | at most 3% per rail, 2.5% for the top | 2.38% VDD, 2.05% VSS at the top, partition share not measured | run P2, `runs/top_measure_p2.rst` |
| spine routing | no overflow | 0 at global route, busiest M4 cut 96.5% | run P2, `runs/top_measure_p2.rst` |
| scan | full scan, 16 chains | 4 chains a partition, 16 at the top, stitched at placement | run P2 |
| mutants caught | 26 of 30 and 14 of 20 | 28 and 20 (top), 29 and 17 (partition), commit fd9fd63 | `runs/mutants.rst` |
| sign-off | SIGNOFF PASS at both levels | not run whole; bench, design and lock pass | `signoff/pending` |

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
| `make bank-views` | writes the partition's abstract and its timing views, one corner a session |
| `make timing-place` | reports slack and cell flavours of both placed levels |
| `make early` | `signoff run --early` on each level |
| `make check-floorplan` | holds the placed levels to the floorplan and scan targets |
| `make pictures` | writes the placement pictures to `runs/` |
| `make signoff` | runs the whole sign-off of both levels |

`build/` holds every generated file and is not committed.

## Contents

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and models of the register-file macros |
| `tb/` | the top-level testbench, which also tests the partitions where they stand |
| `model/` | the Murphi protocol models and the Python reference model |
| `doc/` | specification, interface specification and design review |
| `constraints/` | one SDC per level, with the mode chosen when it is read |
| `flow/`, `scripts/` | flow settings and hooks by stage, floorplan and bump plan generator, floorplan check |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `runs/` | the table of runs, their records and the layout pictures |
| `tests/cases/` | inputs that the project's own checks must fail or pass on |
