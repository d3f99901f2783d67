Run R16: the release run from an empty build
============================================

Run R16 is ``make signoff`` at commit d7d08ba, started at 18:49 UTC on a machine whose
``build/`` was empty. It rebuilt both levels from committed files, the partition on 14
threads and the top on 10, and ran the partition's sign-off and own checks beside the
top's flow. Later commits change no file that the run reads.

Stage times
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - stage
     - wall time
     - note
   * - partition, synthesis to GDS and its three timing views
     - 39 min
     - detailed routing 19.5 min; the ECO found nothing to repair
   * - four-state simulation of the RTL
     - 0.6 min
     - beside the partition's flow
   * - partition, whole sign-off run on 5 threads
     - 30 min
     - beside the top's flow
   * - partition, hand-off views and scan shift simulation
     - 5 min
     - beside the top's flow
   * - top, synthesis to placement
     - 30 min
     - global placement 13.7 min
   * - top, tree, taps and hold repair
     - 17.7 min
     -
   * - top, global routing
     - 23.6 min
     - 24 extra iterations
   * - top, detailed routing
     - 170 min
     - killed in iteration 12 for lack of memory

Partition
---------

The partition's whole sign-off run read SIGNOFF PASS with 29 checks::

   figures: ... synth_cells=21126 ... cell_area_um2=3847.4 wire_length_um=2.2128e+05 power_mw=21.13 period_ns=1.111 setup_slack_ns=0.023138 hold_slack_ns=0.002507 timed_endpoints=37316 exceptions=7 excepted_endpoints=4
   SIGNOFF PASS tex_l1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures agree with those recorded for R15 in ``signoff.csv`` (the ``record`` check
passed, 18 of 18), so they were not recorded again. ``signoff run --release`` on the same
database, in a folder of its own on 4 threads, also read SIGNOFF PASS with 29 checks in
32 minutes. The scan shift simulation of its final netlist passed (4 chains of 1,396
flops), as did the four-state simulation of the RTL.

Top, after the tree
-------------------

::

   [INFO FLW-0100] clock taps: 5 taps, 37 leaves moved, 0 groups left, 1 tree buffers left without loads removed; port registers 692.0 to 773.7 ps, mean 737.0, 0 over 55.6 ps from it
   [INFO FLW-0057] port budgets of clk count from u_lane1.ret_data[153]$_DFF_P_/CLK
   [INFO RSZ-0046] Found 2451 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 682 hold buffers.
   worst slack max -36.2
   worst slack min 10.0

The tree database holds 2,566 cells named ``hold<n>``, 2,551 of them ``HB4xp67``, and 522
of them in R14's box at the fill pins. ``make measure-clock`` on it (placement
parasitics, partition at its final database) reads a boundary skew of 201.8 ps slow and
124.5 ps fast against 60 ps, from ``u_miss_port.g_queue[7].g_entry[0].stored[0]`` to
bank 7, with the partition clock pins 0.0 ps apart. The top registers arrive at 320.9 to
498.2 ps at the slow corner and the partition registers at 478.0 to 595.8 ps. ``make
check-floorplan`` on the placed top reads 16 ``clk`` chains of 3,384 or 3,385 flops, the
longest 0.03% over the shortest, at 65.7% utilization.

Global routing read no overflow after 24 extra iterations, with 1,629,447 um of wire.

Detailed routing
----------------

The router's counts after each iteration, on 10 threads::

   iteration   0        1        2        3      4      5      6 to 11
   violations  40,021   8,741    7,618    529    102    50     34, 40, 32, 32, 30, 30
   minutes     46.5     54.0     29.4     16.9   4.5    2.1    about 0.5 each

Against R14 (44,669, 14,215 and 12,954 after the same iterations, then a stall near
5,400) the count fell to 30, and the hold cells at the fill pins no longer hold it up.
After iteration 2 the markers were mostly on M2 and M3::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0      0    101      0    128      0     49      0      3
   EOL                  0    316      0    106      0    109      0     18      0      9      0
   Metal Spacing       14     95      0    797      0     43      0     79      0     52      0
   Recheck              4    213      0    163      0     23      0      0      0      0      0
   Short                0    304     11   2680      7     69      2     15      1     14      0
   eolKeepOut           0   1290      0    305      0    484      0     78      0     36      0

After iteration 11 the router's stubborn-tile iterations began, on the same 30 markers.
Iteration 12 grew from 19 to 49 GB in 8 minutes, and the kernel killed it at 60% of
its tiles::

   Completing 60% with 30 violations.
       elapsed time = 00:08:15, memory = 46371.80 (MB).
   Command terminated by signal 9
   Elapsed time: 2:49:51[h:]min:sec. CPU time: user 86075.20 sys 2913.09 (873%). Peak memory: 49001396KB.

The router writes its database only at its end, so nothing of the run was kept, and
the release run stopped with the top not built. The report that the router wrote after
iteration 10 names the 30 markers. All but one lie on M3 between a signal wire and
VDD or VSS (19 spacing and 11 shorts in all), spread over the spine from x 80 to
570 um. Of the 28 signal nets, 14 are branches of the scan enable, which reaches every top
flop, two feed hold cells and the others are ordinary logic. The last
marker is an M2 spacing to the abstract of ``u_bank3``.

The top now stops detailed routing after iteration 11, so that the router writes its
database with what is left in its report. Detailed routing of R16's global-route
database was started again on 10 threads with ``DETAILED_ROUTE_END_ITERATION`` at 12
(run R17). It repeated R16's counts exactly (40,021, 8,741 and 7,618 after iterations 0
to 2, and 30 after iteration 11), but the router runs the iteration that the bound names
as well, so it began the stubborn-tile iteration 12 and was stopped there, again with no
database kept. The bound is now 11.

The ECO stage now also sends back to the router the signal nets that the router's
report names at its leftover markers, and counts the markers among what it has to fix
(``FLW-0067``). Where timing misses nothing, it repairs nothing and routes only those
nets again. On a copy of R16's routed partition, given one marker on ``free_entry[1]``
(``tests/cases/eco_marker_bank.rpt``), the repairing session routed that one net again::

   [INFO FLW-0067] ECO: 1 markers in eco_marker_bank.rpt, on 1 signal nets
   [INFO FLW-0052] ECO: 1 nets to route again
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 23.1
   worst slack min 2.5

Each of the router's two iterations went over the whole partition, 13.5 minutes each
on 4 threads, and the slack after extraction was the routed database's. At the top a
pass of the router over the whole design took 46.5 minutes on 10 threads in R16, so the
ECO's routing there will take about an hour for each iteration it needs. A report that names a net the design does not have
(``tests/cases/eco_marker_unknown_net.rpt``) stops the session with ``FLW-0059``.
A first form of the change, which repaired timing whenever there was anything to fix,
inserted 598 hold delay cells in this clean partition to its 15 ps hold margin and sent
1,090 nets back to the router, so timing repair now waits for a timing miss.

What was not run
----------------

The top has no routed database from this run, and none of the release run's items
after the top's flow ran: the top's sign-off, hand-off views, scan shift simulation,
measurements, flat timing and IR shares. Whether the 30 markers clear in the
stubborn-tile iterations with fewer threads was not tried. The hold repair reports 682
insertions, while the tree database holds 2,566 cells named ``hold<n>``, 2,147 of them
alone on their net and 419 in 178 chains of 2 to 5; the difference was not explained.
