Runs R8 to R14: scan chains, the north strip and channels, and clock taps
========================================================================

R8 to R11 rebuilt the top from its placement around the signed-off partition (run R3),
with the RTL of commit a821ffd as synthesized for R7. Each was judged after its tree and
at global routing; a run that global routing could not clear was stopped there. The
figures are the flow's own (slow corner for setup, both corners for hold, placement
parasitics after the tree, global-route parasitics after repair at global routing).

Scan chains and the overflow over the north partitions (R8)
-----------------------------------------------------------

R7 read 11,752 overflow after five extra iterations of global routing, 9,505 of it
vertical over the north partitions. On R7's tree database the nets there led from the
spine to the fill's pin registers in the north strip and back, through repair's wire
buffers::

   <- wire31381 BUFx6f_ASAP7_75t_L 355.104 162.0 net net31376
   <- wire31382 BUFx6f_ASAP7_75t_L 321.786 162.27 net net31377
   <- u_fill_port.fill_data\[97\]$_DFF_P_ SDFHx1_ASAP7_75t_L 298.782 161.46 net _07568_
   -> wire31380 BUFx6f_ASAP7_75t_L 385.074 259.2
   -> wire31379 BUFx6f_ASAP7_75t_L 417.258 259.2
   -> u_fill_port.pin_data\[97\]$_DFF_P_ SDFHx1_ASAP7_75t_L 451.494 254.34

Of the 487 flops in the north strip, 250 had their scan input driven from the spine.
The chains were stitched by location after global placement without ports, and the L2
port registers moved to their pins only after that. The re-stitch after the tree could
not mend it: its walk stopped at the first buffered scan input, so most of each chain
kept its old order. Commit 28d886f stitches the chains after the move and walks
through repair's buffers; on R7's database the fixed walk left 20 scan inputs with more
than 50 um of vertical run.

R8 (that commit) placed 5,482 hold buffers after the tree (R7 9,382), with setup -68.0
ps and hold +4.4 ps. Global routing still read 23,762 overflow after five extra
iterations, now 22,236 of it over bank 3, east-west, where the partition leaves no
layer in that direction. Placement had legalised the inverters behind the east
column's fill registers, and repair's buffers, into the 1.8 um strip above bank 3.

The strip and the channels (R9 to R11)
--------------------------------------

Commit f8406ec blocked the strip above each north partition (R9, with the taps of 58cbc1e and the moves of 2155090). Repair puts its buffers on
each net's Steiner tree, so R9's detailed placement then failed on 518 buffers over the
partitions, more than 27 um from any row. ``flow/scripts/evacuate.tcl`` moves such a
cell, before every legalisation, to the free point past one of its obstacle's edges.
R9 took the nearest edge; it put the east column's fill inverters in the channel west
of bank 3, and global routing read 15,998 overflow after five extra iterations, 11,246
after ten.

R10 (8a0baaa) packed each port register's inverter with its register and took the edge that
keeps a cell's nets shortest. Global placement itself then stood the register files'
write-data buffers and the east column's fill inverters in the channels west of banks
3 and 7, level with their loads::

   net21627:
      u_lane1.g_buffer\[3\].u_buffer.u_macro/wdata_in[8] fakeregfile_64x64 631.53 36.912
      place21631/Y BUFx10_ASAP7_75t_L 450.846 46.71 drv

Global routing read 11,892 overflow after five extra iterations and 446 after thirty,
the rest east-west in the spine's east end (x 550 to 600 um), and stopped.

R11 (c410613 to 27da2c2) blocked the outer channels too, their north ends aside, for
the whole flow. The clock tree builder had put buffers there to reach the fill
registers at the channels' north ends; moved out, they left 41 long clock wires
(``Inserted 79 buffers in 41 nets``), the top registers on boundary paths arrived at
1,060 ps (R9 708 ps), the trunk took 9 delay stages, and hold repair inserted 23,407
buffers. R11 was stopped there.

R12 (f78bec0) blocks the outer channels for global placement only and lifts the
blockages afterwards. Its tree was as R9's (boundary registers at 695.8 ps, 3,137 hold
buffers inserted, setup -51.1 ps), and nothing crossed a partition any more. Global
routing read 3,286 overflow after five extra iterations, 2,548 after ten, 789 after 15
and 531 after 20, all of it at x 585 to 600 um, where the spine meets the east column.
The nets there join the lanes' wave logic on both sides of the west column of register
files, which global placement stood both in the spine and between the east column's
two columns of register files::

   _01415_: SI@615 118:u_lane1.g_wave\[3\].u_wave.head QN@613 117:u_lane1.g_wave\[2\].u_wave.head A@613 117:_60423_ A1@586 117:_41130_ A@586 117:_41105_
   net20946: A@587 109:_65736_ A1@612 102:_57385_ B@612 102:_57384_ ... Y@605 110:place20950

Over a register file only M5 to M7 run, and M6 alone east and west. A variant at
placement density 0.36 read 507 after 20 iterations. Lowering the reserve of M5 to M7
from 15% to 5% or 10% on R12's tree database (``UPPER_LAYER_ADJUSTMENT``) read 1,105 (5%)
and 1,201 (10%) after 20 iterations, and 1,297 after 25 at 10%, no better. Each was stopped before
its thirtieth iteration.

R13 (e19f7e9) also blocked the middle of the east column during global placement, so
that the lanes' logic would stand in the spine and only the register files' own pins
cross the west column. The logic crowded the spine's east end instead: setup read
-274.1 ps after the tree (R12 -51.1), 6,757 hold buffers were inserted, and global
routing read 6,991 overflow after five extra iterations and 2,589 after ten, the most
east-west at x 550 to 600 um. A variant at placement density 0.36 read 9,232 and 2,709.
Both were stopped.

R14 (dca0771) keeps R12's flow and turns the west column of register files from MY to
R0, so that their pins face the spine (design review, row L7). After the tree setup read
-34.2 ps (R12 -51.1), 6,210 hold buffers were inserted, and the taps held clk's port
registers at 671.5 to 751.1 ps, none over 55.6 ps from their mean of 718.6 ps. Global
routing read 6,255 overflow after five extra iterations, 1,025 after ten and 876 after
15, now most of it east-west over the west column of register files (x 590 to 600 um, y
100 to 160 um), where only M6 runs in that direction; it was stopped there to try the
upper layers' reserve on its tree database.

R14's placement (``tex_l1_place_r14.png``, drawn by ``flow/scripts/save_picture.tcl`` from
its placed database) shows the outer channels empty but at their north ends, the
request stage in the middle channel, and the lanes' logic dense in the spine's east
end and in the east column.

.. image:: tex_l1_place_r14.png

Global routing again on R14's tree database, with the reserve of M5 to M7 lowered from
15% (commit b64149d)::

   5%:   5,581 after 5 extra iterations, 623 after 10, 279 after 15, 15 after 20, 0 after 25
   none: 5,274 after 5 extra iterations, 279 after 10, 122 after 15, 1 after 20

At 5% the final report read no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5             1969444        282707           14.35%             0 /  0 /  0
   M6             1645763        367601           22.34%             0 /  0 /  0
   M7             1279786         32609            2.55%             0 /  0 /  0
   Total         11365127       2702081           23.78%             0 /  0 /  0

The repair that follows global routing then stopped: ``repair_design`` legalises its own
buffers as it goes, inside the command, where ``evacuate.tcl`` does not reach, and two
of its wire buffers found no row (``DPL-0036``). With no reserve its repair ran, but at
about 1,000 of 61,527 nets every two minutes, and was stopped. Global routing at 5% was
therefore run once more without the repair (``SKIP_INCREMENTAL_REPAIR=1``): no overflow
after 25 iterations, in 11.5 minutes. Detailed routing of that database was started
at the end of the session (10 threads, iterations 0 to 20). Iteration 0 took 19.2
minutes with a peak of 22.4 GB and left 44,669 violations (R2 47,914)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    661      0    449      0    547      0     31      0
   EOL                  0   1584      0    569      0    510      0    307      0    104      0      9
   Metal Spacing       28    807      0   1985      0    701      0    991      0   3354      0     12
   Recheck             22   2751      0   1730      0    622      0    252      0    225      0      5
   Short                0   3648    169   4819     47   1442     63    816     93    869      3     29
   eolKeepOut           0   7491      0   1764      0   2980      0   1276      0    877      0     27

The later iterations and what they showed are in ``route_r15.rst``. The timing that the
repair at global routing would have given is not known.

Clock taps
----------

Sign-off holds the registers on port paths within 55.6 ps of their mean arrival at
every corner. In R8, after the tree, clk's 1,152 port registers spread from 667.4 to
862.8 ps, 216 of them more than 55.6 ps from the mean: the fill registers in the east
column's north end arrived at 840 to 861 ps, behind buffers that the tree builder's
repair of long clock wires added after balancing (``Found 20 long wires``, ``Inserted
25 buffers in 20 nets``). ``flow/scripts/clock_taps.tcl`` moves ungated leaves whose port
registers arrive more than 20 ps after the median onto a chain of matched stages from
the trunk's stage at the ``clk`` pin, over free ground, with delay stages at its head.
On R8's tree database it took the port registers to 666.5 to 740.5 ps, none more than
55.6 ps from the mean (mean 690.6 ps). In R10's flow::

   [INFO FLW-0097] clock taps: 1152 port registers of clk, median 716.8 ps, 33 ungated leaves with registers over 20.0 ps late in 4 groups, 11 late registers behind clock gates or without a leaf buffer left alone
   [INFO FLW-0100] clock taps: 4 taps, 33 leaves moved, 0 groups left, 0 tree buffers left without loads removed; port registers 671.6 to 748.6 ps, mean 711.8, 0 over 55.6 ps from it

These are the flow's slow-corner arrivals with placement parasitics; the taps are sized
at the slow corner only.

R12's flow read its port registers at 646.7 to 712.8 ps, mean 684.9 ps, none over 55.6
ps from it (3 taps, 29 leaves).

``make measure-clock`` on the tree databases of R9 and R12 (slow and fast corners,
placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - R4 slow
     - R9 slow
     - R9 fast
     - R12 slow
     - R12 fast
     - target
   * - partition clock pins
     - 0.0 apart
     - 0.0 apart
     - 0.0 apart
     - 0.0 apart
     - 0.0 apart
     - within 20 ps
   * - skew on boundary paths
     - 76.4 ps
     - 94.1 ps
     - 57.9 ps
     - 121.8 ps
     - 74.9 ps
     - at most 60 ps
   * - top registers on boundary paths, spread
     - 92.5 ps
     - 104.4 ps
     - 58.8 ps
     - 113.1 ps
     - 63.8 ps
     -
   * - hold buffers at the top
     - 8,784
     - 4,656
     -
     - 6,055
     -
     - at most 566

The worst boundary register is ``u_fill_port.fill_data[12]`` against bank 0 in R9 and
``g_return[0].g_column[0].u_station.station_data[140]`` against bank 0 in R12. The hold
buffers are the cells named ``hold<n>`` in the tree database, which counts more than
the flow's own line for the tree step (2,670 in R9, 3,137 in R12). The stitching after
the move cut them from R7's 9,382 (flow's count); the boundary skew, which the stock
register tree's spread sets, did not improve, and neither target is met.

What was not run
----------------

No run from R8 to R14 had finished detailed routing when these records were written, so
there is no routed database of this RTL, no sign-off run of the top, no ECO and no flat
timing. The taps and the trunk are
sized at the slow corner only.
