====
Runs
====

Each row is one flow run of a level, named by the stage it reached and the commit it
was built from. Slack is at the slow corner for setup and the fast corner for hold, with
placement parasitics. Rows P1 and P2 are at placement with ideal clocks, from ``make
timing-place`` (``flow/scripts/report_stage.tcl``), before any hold repair. Rows R1
are the flow's own report after the clock tree and hold repair, and rows R2 the
sign-off command's extracted timing of the routed levels, as are rows R3. The overflow is from
global routing, and DRC counts are the detailed router's. The macros' Liberty is
typical only and derated by 10%, so every slack here is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 12 9 9 9 10 10 11

   * - run
     - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells placed (cell area)
   * - P1
     - ``tex_l1_bank``
     - c1a4b18
     - detailed placement
     - +157.8
     - 0
     - -11.0
     - not routed
     - not routed
     - 21,251 (3,471 um2)
   * - P1
     - ``tex_l1``
     - c1a4b18
     - detailed placement
     - +28.0
     - 0
     - +13.8
     - not routed
     - not routed
     - 65,362 (11,332 um2)
   * - P2
     - ``tex_l1_bank``
     - e68288e
     - detailed placement
     - +171.0
     - 0
     - -9.9
     - not routed
     - not routed
     - 21,486 (3,492 um2)
   * - P2
     - ``tex_l1``
     - e68288e
     - detailed placement
     - +38.9
     - 0
     - +13.0
     - 0 (global route)
     - not routed
     - 45,317 (6,960 um2)
   * - R1
     - ``tex_l1_bank``
     - 8ee7702
     - detailed routing, not finished
     - +30.0 (after the tree)
     - 0
     - +8.0 after repair
     - 0 (global route)
     - 13,882, 2,719 and 2,224 after iterations 0 to 2
     - 26,063 after the tree (3,982 um2)
   * - R1
     - ``tex_l1``
     - 189913e
     - global routing
     - -14.6 (after the tree)
     - not read
     - +10.0 after repair
     - 46 at a 25% adjustment, 0 at 15%
     - not routed
     - 55,709 after the tree

   * - R2
     - ``tex_l1_bank``
     - a91c2af
     - detailed routing, 4 iterations, GDS and whole sign-off
     - +38.0 (sign-off, extracted)
     - 0
     - -0.35 (sign-off, fast)
     - 0 (global route)
     - 159 after iteration 3; sign-off 90 and 21 shorts
     - 26,595 routed (4,027 um2)
   * - R2
     - ``tex_l1``
     - 0f9b087
     - detailed routing, 2 iterations, GDS and whole sign-off
     - -163 (sign-off, extracted)
     - -6,578
     - -142 (sign-off, slow); -107 (fast)
     - 0 (global route)
     - 11,189 after iteration 1; sign-off 10,650 and 270 shorts
     - 56,765 routed (7,959 um2)

   * - R3
     - ``tex_l1_bank``
     - 998d53d
     - detailed routing to convergence, ECO, GDS and whole sign-off
     - +22.4 (sign-off, extracted)
     - 0
     - +0.87 (sign-off)
     - 0 (global route)
     - 0 after iteration 6; sign-off 0
     - 26,168 routed (3,989 um2)

   * - R4
     - ``tex_l1``
     - c248ebe (RTL of a821ffd)
     - tree and its repair; global routing stopped with overflow
     - -108.6 (flow, placement parasitics)
     - -4,414.7
     - +10.0 (flow, after hold repair with 10 ps of margin)
     - 22,465 (global route)
     - not routed
     - not counted

   * - R5
     - ``tex_l1``
     - ba7b673
     - tree and its repair; global routing stopped with overflow
     - -54.9 (flow, placement parasitics)
     - -2,673.3
     - +10.0 (flow, after hold repair with 10 ps of margin)
     - 11,271 after 10 extra iterations (global route)
     - not routed
     - not counted

   * - R6
     - ``tex_l1``
     - 1b92987
     - tree and its repair; global routing stopped with overflow
     - -130.1 (flow, placement parasitics)
     - -4,408.2
     - -8.5 (flow, after hold repair)
     - 10,247 after 5 extra iterations (global route)
     - not routed
     - not counted

   * - R7
     - ``tex_l1``
     - d110978
     - tree and its repair; global routing still in extra iterations
     - -75.7 (flow, placement parasitics)
     - not read
     - -47.1 (flow, after hold repair)
     - 11,752 after 5 extra iterations (global route)
     - not routed
     - not counted

   * - R8
     - ``tex_l1``
     - 28d886f
     - tree and its repair; global routing stopped with overflow
     - -68.0 (flow, placement parasitics)
     - not read
     - +4.4 (flow, after hold repair)
     - 23,762 after 5 extra iterations (global route)
     - not routed
     - not counted

   * - R9
     - ``tex_l1``
     - 2155090
     - tree and its repair; global routing stopped with overflow
     - -48.5 (flow, placement parasitics)
     - not read
     - +10.0 (flow, after hold repair)
     - 15,998 after 5, 3,989 after 25 extra iterations (global route)
     - not routed
     - not counted

   * - R10
     - ``tex_l1``
     - 8a0baaa
     - global routing failed after 30 extra iterations
     - -47.5 (flow, placement parasitics)
     - not read
     - +10.0 (flow, after hold repair)
     - 446 after 30 extra iterations (global route)
     - not routed
     - not counted

   * - R11
     - ``tex_l1``
     - 27da2c2
     - tree and hold repair (23,407 buffers); stopped
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not counted

   * - R12
     - ``tex_l1``
     - f78bec0
     - tree and its repair; global routing stopped with overflow
     - -51.1 (flow, placement parasitics)
     - not read
     - +10.0 (flow, after hold repair)
     - 531 after 20 extra iterations (global route)
     - not routed
     - not counted

   * - R13
     - ``tex_l1``
     - e19f7e9
     - tree and its repair; global routing stopped with overflow
     - -274.1 (flow, placement parasitics)
     - not read
     - +10.0 (flow, after hold repair)
     - 2,589 after 10 extra iterations (global route)
     - not routed
     - not counted

   * - R14
     - ``tex_l1``
     - dca0771
     - tree and its repair; global routing stopped with overflow
     - -34.2 (flow, placement parasitics)
     - not read
     - +10.0 (flow, after hold repair)
     - 876 after 15 extra iterations (global route); 0 after 25 with a 5% reserve on M5 to M7 (b64149d), without the repair at global routing
     - 5,416 after iteration 5 of detailed routing (stopped), 5,046 of them at the L2 fill pins
     - not counted

   * - R15
     - ``tex_l1_bank``
     - bfe5a7c
     - rebuilt to GDS on a new machine, signed off whole
     - +19.2 (sign-off)
     - 0
     - +4.3 (sign-off)
     - 0
     - 0
     - 3,877 um2 (sign-off)

   * - R15
     - ``tex_l1``
     - bfe5a7c
     - tree with hold repair by delay cells, global routing; detailed routing started
     - -38.3 (flow, placement parasitics)
     - not read
     - +10.0 (flow, after hold repair)
     - 0 after 25 extra iterations (global route)
     - see ``route_r15.rst``
     - not counted

   * - R16
     - ``tex_l1_bank``
     - d7d08ba
     - release run from an empty build, to GDS, signed off whole and with ``--release``
     - +23.1 (sign-off)
     - 0
     - +2.5 (sign-off)
     - 0
     - 0
     - 23,847 (3,847 um2)

   * - R16
     - ``tex_l1``
     - d7d08ba
     - release run from an empty build; tree, global routing, detailed routing killed for lack of memory in iteration 12
     - -36.2 (flow, placement parasitics)
     - not read
     - +10.0 (flow, after hold repair)
     - 0 after 24 extra iterations (global route)
     - 30 after iteration 11 of detailed routing, 29 of them M3 against VDD or VSS; no database kept
     - not counted

   * - R17
     - ``tex_l1``
     - 916cb74
     - R16's global-route database routed again in detail, bounded at 12 iterations; stopped in iteration 12
     - not read
     - not read
     - not read
     - as R16
     - 30 after iteration 11, as R16; no database kept
     - not counted
   * - R18
     - ``tex_l1``
     - abd6344
     - R16's global-route database routed in detail to iteration 11, then GDS without the ECO; whole sign-off run (extracted)
     - -727.6 (slow)
     - -127,800 (slow, 815 endpoints)
     - -298.6 (fast, 1,298 endpoints)
     - as R16
     - 30 after iteration 11, as R16
     - 52,779 (7,936.1 um2)
   * - R19
     - ``tex_l1``
     - 4ecedef
     - west column of register files beside the partitions, clock leaves of at most 12 sinks; macro placement to detailed routing; sign-off's timing classes alone on the routed database; an ECO whose repairs drew delay cells as wire buffers, not signed off
     - -100.0 (slow, extracted, before the ECO; -519.2 after it)
     - -4,594 (slow, 166 endpoints, before the ECO)
     - -50.7 (fast, 409 endpoints, before the ECO; -27.7 after it)
     - 0 after 6 extra iterations; 2 nets detoured (R18: 189)
     - 1 after iteration 11 (M3 spacing to VSS)
     - not counted
   * - R20
     - ``tex_l1_bank``
     - a87eb86
     - rebuilt from an empty build on a new machine, synthesis to GDS and views; the ECO found nothing to repair
     - +23.1 (the ECO's own extracted timing)
     - 0
     - +2.5
     - 0 (global route)
     - 0
     - not counted
   * - R20
     - ``tex_l1``
     - 86ba67e, routing bound 7a2dfd1
     - rebuilt from an empty build; clock taps aimed at the mean of all registers, taps for late ordinary registers, delay stages for early port-register leaves, the L2 request counter's logic beside its registers; synthesis to detailed routing; sign-off's timing, power and IR classes alone on the routed database; ECO stopped by DRT-1231 and started again
     - -90.5 (slow, extracted, before the ECO)
     - -2,224 (slow, 94 endpoints, before the ECO)
     - -57.5 (fast, 169 endpoints, before the ECO)
     - 0 after 7 extra iterations; 1 net detoured
     - 51 after iteration 7 (the bound; the first run's stubborn-tile iteration 8 was killed at 49 GB)
     - not counted
   * - R21
     - ``tex_l1_bank``
     - ea8b1c4
     - rebuilt from an empty build, synthesis to GDS and views; whole sign-off run, SIGNOFF PASS with power over the peak window
     - +23.1 (sign-off)
     - 0
     - +2.5
     - 0 (global route)
     - 0
     - not counted
   * - R21
     - ``tex_l1``
     - ea8b1c4, ECO 947ef41
     - reset shared with L2 and counts of owed reads by epoch; synthesis to detailed routing; finish and GDS before the ECO as a variant, with sign-off's whole run on it; the first ECO killed in routing iteration 6, the second bounded at iteration 5
     - -62.7 (slow, sign-off, before the ECO)
     - -1,127 (slow, 55 endpoints, before the ECO)
     - -25.5 (fast, 145 endpoints, before the ECO)
     - 0 after 11 extra iterations
     - 52 after iteration 7 (the bound)
     - not counted

Records of the runs that decided something:

- ``top_place_p1.rst``: the first placed top, over its size limit, which led to the grant
  protocol on the return lane.
- ``place_p2.rst``: both levels placed with the grant protocol, the current state.
- ``top_measure_p2.rst``: the spine's global-route overflow and the top's static IR
  drop on placement P2.
- ``mutants.rst``: the first mutant runs of the testbench.
- ``tree_route_r1.rst``: the first clock trees and routes, which decided the SRAM
  clocks, the chains after the tree, the partition's density and the column grid.
- ``route_r2.rst``: both levels routed to GDS and signed off whole, which decided the
  partition's routing resources and the top's placement density.
- ``worst_paths_r2.rst``: the worst setup and hold paths of both routed levels at
  sign-off.
- ``route_r3.rst``: the partition signed off, which decided the clock nets' spacing rule,
  the partition grid and the ECO's extraction.
- ``tree_r4.rst``: the top's clock trunk and L2 port registers (runs R4 to R7), which
  decided the request stage's enable multiplexers and the L2 port registers' places in
  the channels.
- ``route_r19.rst``: the west column of register files moved beside the partitions,
  and the clock leaves bounded, through detailed routing; the timing classes read on its
  routed database, and the ECO's new steps for port skew, clock slew and port buffers.
- ``bist_gatesim.rst``: memory BIST from the TAP on the final netlists of R18's top and
  R16's partition, clean and with a stuck bit in a partition SRAM and in a top register
  file.
- ``route_r15.rst``: R14's detailed routing, stalled at the L2 fill pins by hold buffers,
  and run R15, which decided the hold repair by delay cells and the port budgets counted
  from the finished tree.
- ``ir_maps.rst`` with ``tex_l1_bank_VDD_ir.png`` and ``tex_l1_bank_VSS_ir.png``: the
  partition's rails at 1.25 times peak from run R3's whole sign-off run, written by
  ``scripts/ir_maps.py --partition`` alone; the top's maps wait for a sign-off run of a
  routed top of this RTL.
- ``release_r16.rst``: the release run R16 from an empty build, its stage times, the
  partition signed off whole and with ``--release``, and the top's detailed routing down
  to 30 violations, killed for lack of memory, which decided the bound on its iterations
  and the ECO's routing of the nets at the router's leftover markers.
- ``route_r8.rst``: runs R8 to R14, which decided the scan chains' stitching after the L2
  port registers move, the keep-outs of the north strip and the channels, the moves off
  the partitions ahead of legalisation and the clock taps for late port registers.
- ``route_r21.rst``: both levels laid out again with the reset shared with L2, the
  partition signed off, the top's whole sign-off run before its ECO, and the ECO's
  routing bounded at iteration 5.
- ``route_r20.rst``: both levels rebuilt on a new machine, the clock taps aimed at
  sign-off's mean, which passed port skew, the top's drop within its share, and the
  bound on detailed routing at iteration 7.
- ``route_r18.rst``: the first routed top of the current RTL and its whole sign-off
  run, which found the detours of global routing at the register files of the east
  column.
