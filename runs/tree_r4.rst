=====================================================================
Runs R4 to R7: the top's clock trunk and L2 port registers
=====================================================================

R4 built the top again from synthesis around the signed-off partition (run R3) with
the RTL of commit a821ffd and the flow of commit c248ebe (the request stage still with
its clock gates): the partitions' clock pins on a trunk of their own, the L2 port
registers in the north strip, ``repair_design`` after the tree, and repair at global
routing. It was judged after the tree and stopped at global routing, which ended with
overflow. No detailed routing or sign-off run was made on it.

Clock after the tree
--------------------

The trunk is an H-tree of BUFx12 stages, one every 37 um, from a stage at the ``clk``
pin to the eight partition pins. With no delay stage the partition pins arrived later
than their target, so five BUFx4 stages went ahead of the register tree::

   [INFO FLW-0065] clock trunk: 3444 top registers on boundary paths at 677.6, partition insertion 186.6 to 303.3, pin target 432.6
   [INFO FLW-0066] clock trunk: 20 stages, 0 delay stages on the trunk and 5 ahead of the register tree, of 24.2 each, partition pins 408.7 to 410.7, top registers on boundary paths at 677.6

The first stage was timed alone (24.2 ps), and five together gave about 4 x 24, so the
partitions stand 23 ps early of their target. ``make measure-clock`` on the tree
database (slow corner, placement parasitics, latency from the ``clk`` pin):

.. list-table::
   :header-rows: 1

   * - figure
     - R3
     - R4 slow
     - R4 fast
     - target
   * - partition clock pins
     - 179.3 to 307.3 ps
     - 267.9 ps, 0.0 apart
     - 0.0 apart
     - within 20 ps
   * - top registers
     - 494.0 to 608.8 ps
     - 399.3 to 529.5 ps
     -
     -
   * - skew on boundary paths
     - not measured
     - 76.4 ps
     - 48.1 ps
     - at most 60 ps
   * - top registers on boundary paths, spread
     - not measured
     - 92.5 ps
     - 52.7 ps
     -
   * - hold buffers at the top
     - 10,946
     - 8,784
     -
     - at most 566
   * - skew across both levels, all registers
     - 247.1 ps
     - 187.0 ps
     -
     -

The worst boundary register is ``u_fill_port.fill_data[119]`` against bank 0. The
pin spread met its target. Boundary skew and hold buffers did not: the top registers on
boundary paths spread over 92.5 ps by themselves, which the stock tree gives at 9,487
sinks behind 29 clock gates, so no trunk delay brings all of them within 60 ps.

Hold repair after the tree found 3,580 endpoints and inserted 8,784 buffers. Their
loads, counted at the end of each chain, were scan inputs of top flops (1,890 pins),
gate inputs on data paths (about 2,900) and the register files' write data (501). The
scan inputs follow from the register tree's spread, since the chains are stitched leaf
by leaf but neighbouring leaves differ by up to 130 ps.

Setup after the tree and its repair was -108.6 ps (TNS -4,414.7 ps) at
``u_l2_req_port.u_head_gate.u_icg/ENA``::

   clock network delay (propagated)         694.9
   input external delay                     610.0   1304.9
   l2_req_ready (in)         23.1 fF 185.2   109.6   1414.6
   ...
   u_l2_req_port.u_head_gate.u_icg/ENA              1589.6
   clock network delay at the gate's CLK    484.5
   library setup time                       -81.5   1481.0
   slack                                           -108.6

The gate's clock stands 210 ps ahead of the port registers' mean, from which the input
budget counts, and its setup is 81.5 ps. Commit c248ebe holds the request stage's
registers with enable multiplexers instead. Its flops' D inputs missed by about 80 ps on
the same paths, which that change does not shorten.

Port registers of ``clk`` (1,156, from the flow's own timing with the port driver)
arrived from 547.5 to 827.9 ps, against sign-off's 55.6 ps from their mean:

.. list-table::
   :header-rows: 1

   * - unit
     - port registers
     - late arrival (ps)
   * - ``u_l2_req_port``
     - 75
     - 547.5 to 726.7
   * - ``u_req_in0``, ``u_req_in1``
     - 258
     - 637.3 to 697.3
   * - ``u_lane0``, ``u_lane1``
     - 556
     - 671.9 to 827.9
   * - ``u_fill_port``
     - 267
     - 673.0 to 775.5

A script that added delay stages between a leaf and its early port registers did not
converge in four rounds on this database (552 to 874 ps after 465 stages), so it was
not put in the flow.

Global routing
--------------

Global routing ran its 30 extra iterations and stopped with overflow (52 minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2133122        774811           36.32%             5 /  1 / 9395
   M3             2317924        793509           34.23%             1 /  4 / 10001
   M4             2008000        791395           39.41%             5 /  1 / 1798
   M7             1126829         35522            3.15%             1 /  3 / 178
   Total         10803768       3177618           29.41%            19 / 13 / 22465
   [ERROR GRT-0116] Global routing finished with congestion.

R3 routed globally with no overflow and 1.55 million um of wire, R4 with 2.00 million.
The congestion report places almost all of the overflow over banks 1 and 2, the north
partitions under the request pins, on edges with no capacity:

.. list-table::
   :header-rows: 1

   * - region
     - overflow
   * - over bank 1 and bank 2 (no capacity on M2 to M6)
     - 20,413
   * - north strip
     - 837
   * - channel between columns 1 and 2
     - 420
   * - spine
     - 112

The request stage's 225 cells had been packed along the strip over about 100 um above
banks 1 and 2, six rows of 0.27 um, and their own nets ran along it. The strip's
horizontal tracks filled, and the global router took the rest over the partitions,
where the partitions block M2 to M6. The flow now packs the request stage into the
north end of the channel under its pins, 7.9 um wide and 60 um deep, and keeps the
strip for the fill's pin registers, whose nets run straight down on M7.

Run R5
------

R5 (commit ba7b673) took the request stage's registers with enable multiplexers and the
stage in the middle channel's north end, and was otherwise R4. After the tree:

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - setup, slow corner (flow, placement parasitics)
     - -108.6 ps, TNS -4,414.7 ps
     - -54.9 ps, TNS -2,673.3 ps
   * - worst setup endpoint
     - request stage's clock-gate enable
     - lane 0's fourth return buffer, ``wdata_in[48]``
   * - hold endpoints before repair, buffers inserted
     - 3,580, 8,784
     - 3,720, 9,652
   * - boundary skew, slow and fast
     - 76.4 ps, 48.1 ps
     - 105.2 ps, 64.6 ps
   * - partition pins, delay stages ahead of the register tree
     - 0.0 ps apart, 5
     - 0.0 ps apart, 4

The request stage's flop inputs from ``l2_req_ready`` missed by 46.5 ps and the fill's
pin registers by 50.3 ps. Global routing again needed extra iterations. The congestion
report after ten of them read 11,271 overflow, 9,726 of it over banks 1 and 2 and 686 in
the middle channel, and the nets over the partitions included the ``l2_fill_data`` port
nets. The fill's 266 pin registers in the 1.8 um strip brought their clock leaves, scan
chain, scan enable and hold buffers into six rows, whose horizontal tracks could not
carry them. R5 was stopped after 14 extra iterations. Commit 61c3fde moves the fill
pins over the outer north channels and the east column's north end, and their
registers below them.

Run R6
------

R6 (commit 1b92987) put the fill pins over the outer channels and the east column's
north end, with their registers below them. After the tree, setup was -130.1 ps (TNS
-4,408.2 ps) and hold -8.5 ps after repair (3,367 endpoints, 9,482 buffers). The worst
path ran from ``l2_fill_data[56]`` to its pin register through buffers that global
placement had put on the way to the register's first place in the spine::

   l2_fill_data[56] (in)              17.4 fF         64.6   1377.1
   wire11152/Y (BUFx12f_ASAP7_75t_SL) 40.5 fF         42.8   1419.9
   place28613/Y (BUFx6f_ASAP7_75t_SL) 17.0 fF        180.7   1600.5
   wire29552/Y (BUFx16f_ASAP7_75t_SL) 39.5 fF         62.5   1663.0
   u_fill_port.pin_data[56]/D                 329.3 ps slew  1772.0
   slack                                                      -130.1

Global routing needed extra iterations again. After five of them the congestion report
read 10,247 overflow, now vertical over the north partitions of columns 1 to 3 (9,617),
on buffer nets of about 135 global-routing cells each, the height of a partition: the
same pin-to-spine-and-back wiring. R6 was stopped there. Commit d110978 packs those
buffers with their registers, and puts the fill's valid and id pins over the middle
channel beside the request stage, whose count of fills owed missed by 97.3 ps from the
valid's register in the east column.

Run R7
------

R7 (commit d110978) packed the 544 buffers between the fill pins and their registers
with the registers. As firm cells they overlapped their neighbours once repair had
resized them (148 overlaps at detailed placement), so they were freed on the placed
database by a one-off script and the flow went on from there; commit d4777d0 leaves
them movable in the flow itself. After the tree, setup was -75.7 ps and hold -47.1 ps
after repair (3,206 endpoints, 9,382 buffers), the worst setup paths again at the fill's
pin registers. Global routing needed extra iterations; after five the report read
11,752 overflow, 9,505 of it vertical over the north partitions of columns 1 to 3. The
nets there run between repair's wire buffers in the north strip and at the spine's edge,
for example ``net31376`` from ``wire31380`` at (385.1, 259.2) to ``wire31381`` at
(355.1, 162.0), straight over bank 2. Which signals they carry was not traced before
the session ended; R7 was still in global routing.

What was not run
----------------

No detailed routing, ECO, sign-off run or flat timing was made on R4 to R7. The trunk
was sized at the slow corner only (design review, row L4). The boundary skew grew from
R4 to R5 while the partition pins stayed matched, because the top registers on boundary
paths spread more in the register tree (92.5 to 107.8 ps).
