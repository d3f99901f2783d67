Run R19: the west column of register files beside the partitions
================================================================

Run R19 rebuilt the top at commit 4ecedef from its macro placement on, with R16's
synthesis and floorplan, on 10 threads. Two changes separate it from R18:

- The lanes' two west-column register files stand beside banks 3 and 7, north and
  south of the spine's end, and face east into the middle of the east column
  (design review, row L7). In R18 they stood across the spine's end.
- The clock tree's leaves hold at most 12 sinks within a 20-unit diameter
  (``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``). The tree builder formed 638 leaf
  clusters.

Clock tree (flow's own timing, placement parasitics)
----------------------------------------------------

::

   run   setup after repair   hold    hold buffers   port registers over 55.6 ps
   R18   -36.2 ps             +10.0   682            (not printed)
   R19   -60.1 ps             +10.0   69             0 (671.2 to 736.1 ps, mean 695.5)

Global routing
--------------

Overflow cleared after 6 extra iterations, where R18 took 24. ``make top-detours``
counted the nets routed over 150 um and 2.5 times their pins' half perimeter, and
read the slack on global-route parasitics::

   run   detoured nets   wire (um)    worst setup   setup TNS    worst hold
   R18   189             1,629,316    -87.2 ps      -558.0 ps    -90.4 ps
   R19   2               1,543,588    -112.1 ps     -1,369.2 ps  -49.9 ps

R18's detours were all at the east column (x 480 to 640 um). R19's two lie in the
spine west of x 312 um. Global-route parasitics missed R18's detours: extraction
later read R18 at -727.6 ps. R19's worst setup path runs through lane 1's wave
logic, from ``u_lane1.g_wave[14].u_wave.pending`` to its ``second_tag``
registers. Seven hold cells from the hold repair after the tree sit on it, because
that register's output also feeds the scan input of ``u_lane1.ret_wave[2]``, and
its fanout cone shares the delayed nets.

Detailed routing
----------------

Iterations 0 to 11 of detailed routing, on 10 threads, took 2 h 50 min::

   iteration   0        1       2       3     4    5    6    7   8   9   10   11
   violations  33,333   7,802   6,385   402   40   30   30   4   3   2   2    1

   Elapsed time: 2:49:34[h:]min:sec. CPU time: user 87718.11 sys 2858.21 (890%). Peak memory: 43245592KB.

One marker is left: an M3 spacing between VSS and ``net28188`` at (80.28, 138.80) um.
The stubborn-tile iteration 11 peaked at 43.2 GB, close to the machine's 47 GB.

Before the ECO: extracted timing
--------------------------------

The ECO's report session extracted the routed database and timed it with the slow and
fast corners loaded::

   [INFO FLW-0050] ECO: 182 setup and 426 hold endpoints, 366 slew and 0 capacitance violations, 40 clock pins over 65.0 ps
   worst slack max -100.0
   worst slack min -50.7

A sign-off run of the timing classes alone read the same database, with the ``odb``
entry of ``signoff/tex_l1.toml`` pointed at it in a copy (``signoff run COPY --only
clocks,slack,electrical -j 3``)::

   fail setup/func/SS: -0.099973 ns (at least 0), u_lane1.g_wave[3].u_wave.awake$_SDFF_PN0_/QN to u_lane1.g_wave[13].u_wave.second_tag[12]$_DFFE_PP_/D; 166 of 23031 endpoints miss, by 4.594 ns in all
   fail hold/func/FF: -0.050667 ns (at least 0), u_fill_port.pin_data[67]$_DFF_P_/QN to u_fill_port.fill_data[67]$_DFF_P_/D; 409 of 23021 endpoints miss, by 5.391 ns in all
   fail output_hold/func/FF: -0.004772 ns (at least 0), u_lane1.ret_tag[11]$_DFF_P_/QN to ret1_tag[11]; 15 of 645 endpoints miss, by 0.05571 ns in all
   fail slew/func/SS: 366 pins over; worst wire28911/A 0.4876 ns (at most 0.32), wire28928/A 0.4765 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[16]
   fail port_skew/func/SS/clk: 0.071563 ns (at most 0.05555), u_lane1.ret_tag[3]$_DFF_P_/CLK at 0.6289, mean 0.7005; 22 of 1165 port registers over
   fail port_skew/func/TT/clk: 0.062488 ns (at most 0.05555), u_lane1.ret_tag[12]$_DFF_P_/CLK at 0.4579, mean 0.5203; 17 of 1165 port registers over
   fail port_skew/func/FF/clk: 0.056705 ns (at most 0.05555), u_lane1.ret_tag[12]$_DFF_P_/CLK at 0.3628, mean 0.4195; 17 of 1165 port registers over
   fail slew/func/TT: 110.04 ps (at most 60), u_tap.tdo$_DFF_N_/CLK; 19 of 9623 pins over

Against R18's whole run, worst setup went from -727.6 to -100.0 ps, hold at the fast
corner from -298.6 to -50.7 ps, port registers over the bound from 690 to 22, and clock
pins over 60 ps from 847 to 19.

Read from that run's sink arrivals: the mean that port skew counts from is the mean of
every register of ``clk`` (0.7005 ns at the slow corner), not of the port registers
alone (0.668 ns). The early registers are lane 1's output registers and their
neighbours on the same leaves, all at 0.629 ns; the clock taps only ever make port
registers earlier, so nothing in the flow moved them later.

The setup path from ``l2_req_ready`` to ``u_l2_req_port.owed[6]`` (-79.3 ps in the ECO's
own timing) has a cause in placement: the port's input buffer and the counter's next-state
logic stand in the spine at y 135 to 141 um, while the L2 port registers and the pin
are at the north edge (y 247 to 262 um). The net goes 120 um south and back. The
logic's other input is ``u_fill_port.fill_seen`` (x 313 um, y 140.7 um), a register of
the fill port in the spine, and the placer put the cone beside it. Setup repair
could not buffer it (``RSZ-0075 makeBufferedNet failed`` for ``input938``).

ECO
---

The ECO gained four steps ahead of its repairs, each for one of the misses above:

- a buffer of its own beside each clock pin still over 85 ps at the slow corner (about
  60 at the typical corner) after its driver reached its largest size;
- delay stages at the input of each leaf whose port registers are clocked over 45 ps
  before the mean of all registers of ``clk``;
- a buffer at each port that meets logic with no buffer between;
- cells that repair resized in place may move in legalisation, firm ones included, and
  the placement check runs before detailed routing. The database is written after
  routing, before fill.

Four ECO sessions ran on R19's routed database:

1. The first, with the ECO as it stood at commit 4ecedef, routed 2,964 nets again, to 1 marker, in 67 minutes, and then stopped at the
   placement check after fill (``DPL-0033``: 42 overlaps). Repair had resized locked
   cells in place, and the port registers that the floorplan sets firm, so the larger
   cells overlapped their neighbours. The session wrote no database.
2. The second and third, with the new steps, stopped before routing on errors in them: a net name that
   ``insert_buffer`` had numbered, and 23 overlaps of resized firm port registers in
   ``u_l2_req_port``.
3. The fourth ran to the end::

      [INFO FLW-0054] ECO: round 1, 16 clock drivers of slow clock pins, 15 resized
      [INFO FLW-0070] ECO: 8 slow clock pins given a buffer of their own
      [INFO FLW-0071] ECO: 97 delay stages ahead of 49 leaves with early port registers; 0 port registers now over 45.0 ps before the mean of 744.2 ps
      [INFO FLW-0068] ECO: port scan_out[16] gets buffer eco_port_buffer_0
      [INFO RSZ-0038] Inserted 308 buffers in 278 nets.
      [INFO RSZ-0032] Inserted 605 hold buffers.
      [INFO FLW-0072] ECO: 145 resized cells may move in legalisation, 28 of them firm
      [INFO FLW-0052] ECO: 2866 nets to route again
      [INFO FLW-0050] ECO: 299 setup and 16 hold endpoints, 285 slew and 37 capacitance violations, 23 clock pins over 65.0 ps, 0 ports without a buffer, 34 port registers over 45.0 ps before their mean
      worst slack max -519.2
      worst slack min -27.7

   Its detailed routing went from 11,660 violations after iteration 0 to 608, 427, 19, 6,
   6, 1 and 0 after iteration 7, in 1 h 09 min on 10 threads, with a peak of 26.5 GB.

Hold, port skew and the unbuffered port improved, and setup got much worse. The worst path,
from ``u_fill_port.pin_data[99]`` to ``fill_data[99]``, runs through four ``HB1xp67``
delay cells that ``repair_design`` had placed as wire buffers, one of them driving
46.7 fF with a slew of 1.12 ns. Of the 308 buffers that ``repair_design`` inserted, 225
are ``HB1xp67``. The cause: the ECO opens a session of its own, and unlike the flow's
steps it never set the list of cells not to use, so the repairs could pick any cell.
The ECO now sets ``DONT_USE_CELLS`` after reading the database. Its database is kept
outside the repository, and was not signed off.

With the list set, a session that ran the ECO's repairs on R19's routed database and
stopped after legalisation (not committed: it ends where routing would start) drew only
``BUF`` cells for ``repair_design``, passed the placement check, and left setup at
-79.1 ps, the ``l2_req_ready`` path, and hold at +15.0 ps, the repair's margin. It
inserted 1,001 ``HB4xp67`` hold cells, against 605 in the fourth session, which could
pick the weaker ``HB1xp67``.

A weakness remains in the method: the repairs time new nets with no parasitics (wire
load models, ``EST-0027``) while the old nets carry the extracted ones. So a buffer at
one end of a long net is sized as if it drove no wire. A second ECO round on the
extracted result sees the real loads.

Not run yet
-----------

The ECO with the list of cells not to use has not been run on R19, so neither have
fill and GDS of a repaired database, the whole sign-off run, or the project's own checks.
R19's routed database before the ECO is kept in ``build/`` as ``5_route.odb``.
