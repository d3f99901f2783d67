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

Not run yet
-----------

The ECO, fill and GDS, and the sign-off run were not run on this database. Neither
were the project's own checks. Until they are, no sign-off figure of R19 exists, and
the README's targets keep R18's.
