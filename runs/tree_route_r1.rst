=====================================================
Clock trees and routing R1 of both levels (8ee7702)
=====================================================

R1 is the first run of both levels past placement. It decided how the SRAMs are
clocked, how the chains are stitched after the tree, the partition's placement density
and the grid that the partition columns stand on.

SRAM clocks
-----------

The tree builder put the six SRAMs of the partition on a macro tree of their own. With
their clock pins hung instead on the nearest leaf of the register tree, the data SRAMs
sat 54 um from that leaf and were clocked 80 ps after the fill registers that write
them, at the fast corner::

   245.64 ^ g_data[0].u_ram.u_macro/clk (fakeram_256x128)
    50.00  library hold time
   -86.75  slack (VIOLATED)   g_data[0].u_ram.u_macro/wd_in[22]

Hold repair then ran out of buffers (RSZ-0060 after 4,884 hold buffers, worst still
-68.8 ps). Each SRAM now has a buffer of its own at its clock pin, fed three stages
above its nearest leaf (``SRAM_CLOCK_LEVELS``), so that it is clocked ahead of its
registers. That eases hold at its inputs and setup on its read paths, which end at
clock gates clocked early in the tree.

.. list-table::
   :header-rows: 1

   * - SRAM clock, partition, placement parasitics
     - worst setup (ps)
     - worst SRAM input hold before repair (ps)
     - hold buffers
   * - on the nearest leaf
     - not reached
     - -86.7
     - RSZ-0060 at 4,884
   * - own buffer, one stage above the leaf
     - +58.6
     - -39.0
     - not run
   * - own buffer, two stages above
     - +32.8
     - met after repair
     - 4,709
   * - own buffer, three stages above
     - +36.8
     - met after repair
     - 4,597

Chains after the tree
---------------------

Chains stitched by location before the tree join flops on different leaves, so most
shift paths needed hold buffers. ``flow/scripts/scan_reorder.tcl`` stitches each chain
again leaf by leaf after the tree, keeping its flops, its scan input and its last flop.
In the partition, 1,990 scan inputs moved, hold endpoints fell from 4,704 to 2,556 and
the hold buffers from 7,946 to 3,800 (with the hold margin lowered from 15 to 8 ps at
the same time).

Partition density
-----------------

At a placement density of 0.62 the partition's first detailed route had 14,779
violations after its first iteration (34 minutes on 8 threads), most of them on M2::

   Viol/Layer     M2     M3     M4
   Short        1325    554    301
   eolKeepOut   3240    763    561

The second iteration still had 10,082 at 60% after 26 minutes, and the run was
stopped. The rerun with 3,800 hold buffers instead of 7,946 had 15,549 after its first
iteration, so the buffers were not the cause. The partition now places at 0.50 with
one site of padding each side. Its detailed route converges, but slowly, on 8 threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - minutes
   * - 0
     - 13,882
     - 35
   * - 1
     - 2,719
     - 45
   * - 2
     - 2,224
     - 40

The run was still in its fourth iteration when R1 was recorded, so the partition has
no routed database, GDS or views yet. Where the remaining violations lie has not been
read; the detailed router writes its report only at the end.

Top columns
-----------

Global routing of the top stopped at pin access::

   [ERROR DRT-0073] No access point for u_bank1/bist_done (tex_l1_bank).

The partition columns stood on the M5 pitch, 146.976 um apart, so the M3 pins of
columns 1 and 2 lay off the top's M3 tracks. The columns now stand on 0.144 um, a
common multiple of the M3 and M5 pitches, 146.88 um apart, which narrows each channel
from 11.976 to 11.88 um.

Top tree
--------

The first top tree put scan_in[15] against clk while chain 15 now holds hclk flops, so
the clk to hclk crossing bound of 1 ns failed by 402 ps; chain 15's ports are now timed
against hclk. With the chains stitched again by leaf, the top's hold buffers fell from
11,723 to 5,657 and its worst setup after repair, with placement parasitics, is -14.6
ps.

Top global route
----------------

The top's global route overflowed on 46 edges (29 on M6, 13 on M4, the rest on M2,
M3 and M7) with the platform's 25% layer adjustment, all in the east column between
the lanes' register files, where the placement picture shows the lanes' cells packed.
A rerun with 15% set in ``FASTROUTE_TCL`` gave the same resources and overflow,
because the floorplan stores that setting. Set ahead of global routing instead, 15%
gave no overflow (M2 34.9%, M4 34.9% and M6 24.6% used).

Not checked in R1
-----------------

No level was routed in detail to the end, so there is no GDS, no extracted timing, no
whole sign-off run and no ECO on a routed database. Setup and hold after the tree are
from placement parasitics only.
