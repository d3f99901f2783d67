Runs R14 and R15: detailed routing of the top and the hold buffers at the L2 fill pins
=====================================================================================

R14's detailed routing
----------------------

Run R14 (commit 9fec5b2, global routing without overflow and without the repair at
global routing) was routed in detail on 10 threads. The router's counts after each
iteration were::

   iteration   0        1        2        3       4       5
   violations  44,669   14,215   12,954   6,099   5,594   5,416

Iteration 0 took 21 minutes with a peak of 22.7 GB. From iteration 3 on the count fell
by less than 10% an iteration, and the run was stopped after iteration 5, about 100
minutes in, to read where the markers were.

Of the 5,416 markers in the report of iteration 5, 5,046 lie in one box of 24 by 13 um
(x 596 to 620 um, y 248 to 261 um) at the north-east corner, at the ``l2_fill_data``
pins, with 173 pins on the edge beside it. The box holds 1,766 hold buffers (``BUFx2``
cells named ``hold<n>``), 152 of the fill port's input registers
(``u_fill_port.pin_data``) and 86 of its fill data registers. Cells cover 245.5 of its
312 um2 (79%), where the top as a whole is placed at about half that.

The buffers sit on the paths from the ``l2_fill_data`` inputs to the fill port's input
registers. The input's hold budget is 0 ps from the register nearest the mean arrival
of ``clk``, and the taps had set the fill registers near the median of the port
registers, later than that register. Repair after the tree filled each bit's hold
miss with a chain of ``BUFx2`` cells, the buffer with the best delay for its area once
the platform bars the ``HB`` delay cells, and placed each chain next to its register.

Two changes in the tree step followed:

- ``cts_post.tcl`` sources the constraints again after the trunk and the taps, so that
  the port budgets count from the register nearest the mean of the finished tree, as
  sign-off picks it; before, they counted from the register that was nearest before
  the trunk and the taps moved the port registers. The flow now prints the register it
  counts from (``FLW-0057``).
- Hold is repaired after setup, with the ``HB1xp67`` to ``HB4xp67`` delay cells freed for
  that repair alone, and the ECO's hold repair does the same. A delay cell gives several
  times the delay of a ``BUFx2`` on the same area.

The rebuild that these changes need also takes the top's sixteenth scan chain (the
``hclk`` flops on a port pair of their own), since the top is synthesized again.

R15: both levels rebuilt
------------------------

The machine was replaced before R14's databases could be kept, so both levels were
rebuilt from committed files at commit bfe5a7c: the partition on 14 threads, the top on
10. The partition came out clean after detailed routing, its ECO left it alone, and its
whole sign-off run read SIGNOFF PASS with 28 checks (setup +19.2 ps, hold +4.3 ps, cell
area 3,877 um2 against R3's 3,989); its figures were recorded again in ``signoff.csv``.

The top's tree step printed the registers that the port budgets count from and the
hold repair::

   [INFO FLW-0100] clock taps: 4 taps, 35 leaves moved, 0 groups left, 0 tree buffers left without loads removed; port registers 687.4 to 768.6 ps, mean 732.9, 0 over 55.6 ps from it
   [INFO FLW-0057] port budgets of clk count from u_lane1.ret_data[200]$_DFF_P_/CLK
   [INFO RSZ-0046] Found 1933 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1277 hold buffers.
   worst slack max -38.3
   worst slack min 10.0

The tree database holds 2,280 cells named ``hold<n>``, 2,274 of them ``HB4xp67``. In R14's
box at the fill pins there are 524 of them, and cells cover 160 of its 312 um2 (51%).
Global routing read no overflow after 25 extra iterations (27.2 minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             2008626        689413           34.32%             0 /  0 /  0
   M5             1969444        270793           13.75%             0 /  0 /  0
   M6             1644831        364414           22.16%             0 /  0 /  0
   Total         11360558       2662080           23.43%             0 /  0 /  0

The placed top's scan chains, from ``make check-floorplan``: 16 ``clk`` chains of 3,384
or 3,385 flops (592 or 593 of them the top's own), the longest 0.03% over the shortest.

``make measure-clock`` on the tree database (placement parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - R12 slow
     - R12 fast
     - R15 slow
     - R15 fast
     - target
   * - partition clock pins
     - 0.0 apart
     - 0.0 apart
     - 0.0 apart
     - 0.0 apart
     - within 20 ps
   * - skew on boundary paths
     - 121.8 ps
     - 74.9 ps
     - 202.8 ps
     - 125.3 ps
     - at most 60 ps
   * - top registers on boundary paths, spread
     - 113.1 ps
     - 63.8 ps
     - 155.2 ps
     - 92.0 ps
     -
   * - hold buffers at the top
     - 6,055
     -
     - 2,280
     -
     - at most 566

The top registers spread from 319.9 to 488.7 ps at the slow corner, and the worst
boundary register is ``u_miss_port.g_queue[7].g_entry[1].stored[0]`` against bank 7.
The partition's registers arrive at 476.1 to 597.7 ps, behind the trunk's 272.5 ps at
their clock pins, so the early top registers set the skew.

Detailed routing of R15 on 10 threads left 39,350 violations after iteration 0 (R14
44,669), in 47.5 minutes with a peak of 22.3 GB::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    547      0    319      0    452      0     12      0
   EOL                  0   1515      0    400      0    410      0    235      0     85      0      1
   Metal Spacing       39    692      0   1591      0    568      0    805      0   3211      0      3
   Recheck             21   2850      0   1813      0    683      0    327      0    216      0      2
   Short                0   2955    137   4052     25   1202     63    570     90    868      0      0
   eolKeepOut           0   7323      0   1336      0   2315      0    831      0    785      0      0

What was not run
----------------

R15's later iterations of detailed routing were not read when this record was written,
nor where its markers lie. The top has no routed database, ECO, GDS, whole sign-off run,
scan shift simulation of its 17 chains or flat timing of this RTL. The hold buffers'
effect on setup after routing, and hold at the fast corner with extracted parasitics,
are not known.
