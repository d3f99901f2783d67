Run R20: the top rebuilt on a new machine, with the clock taps aimed at sign-off's mean
======================================================================================

Run R20 rebuilt both levels from committed files on a machine whose ``build/`` was empty.
The partition was built at commit a87eb86. The top was built with the flow of commit
86ba67e, and its second detailed routing with the bound of commit 7a2dfd1. The partition
ran on 14 threads and the top on 10.

Partition
---------

Synthesis to GDS and the three timing views took 24 minutes. The ECO's report session
found nothing to repair::

   [INFO FLW-0050] ECO: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violations, 0 clock pins over 65.0 ps, 0 ports without a buffer, 0 port registers over 45.0 ps before their mean
   worst slack max 23.1
   worst slack min 2.5

These are R16's figures. The partition's sign-off run was not repeated on this build.

Changes to the top's flow
-------------------------

Each answers a cause recorded in ``route_r19.rst``:

- **Clock taps aimed at the mean of all registers.** Sign-off counts port skew from the
  mean of every register of ``clk``. The taps aimed at the median of the port registers.
  They now aim at the mean of all registers.
- **Delay stages for early leaves.** Leaves whose port registers are clocked more than
  ``CLOCK_TAP_TOLERANCE`` (20 ps) before that mean get delay stages at their input after
  the taps (``FLW-0125``).
- **Taps for late ordinary registers.** Other registers of ``clk`` more than
  ``CLOCK_TAP_LATE`` (60 ps) after the mean now get taps too (``FLW-0126``).
- **The fill's valid register under its pin.** It is named after the fill port's
  ``fill_seen`` output, so ``u_fill_port.pin_*`` had not matched it, and R19 left it in
  the spine. ``NORTH_FILL_CELLS`` now names it.
- **The L2 request counter's logic beside its registers.** Its next-state logic now
  follows its registers (``PULL_CONE_CELLS``, ``FLW-0123``). The input buffers of the
  ports in the middle channel stand under their pins (``FLW-0127``).

Two attempts failed on the way, each read and then replaced:

1. **The first tree (R20a).** It had the new target and the early-leaf stages but no
   taps for late ordinary registers. Hold after repair read -34.9 ps at the fast corner
   (1,247 endpoints before repair, -197.4 ps). The cause was 18 leaves of lane 1's wave
   registers at the east end (x 603 to 625 um, y 53 to 84 um), at up to 916.5 ps at the
   slow corner against a mean of 721.0 ps. They sat behind two wire buffers that repair
   had put on one branch net (``clkbuf_6_10__f_clk_regs``, ``wire28507``,
   ``wire28506``). Lane 1's output registers sit on a gated branch at about 710 ps, and
   their scan outputs feed those wave registers. The late-register taps moved the 18
   leaves, and the same tree then read setup +2.7 ps and hold +10.0 ps, with 197 hold
   buffers.
2. **The first placement (R20a).** It pulled every cell within six levels that fed only
   L2 port registers: 971 cells, the request stage's write multiplexers among them. At
   placement the ``l2_req_ready`` path read +55.6 ps. Global routing then could not
   clear the north middle channel: its congestion reports held 1,663, 918 and 1,769
   entries after extra iterations 5, 10 and 15, all within x 280 to 320 um and
   y 230 to 255 um. It was stopped at iteration 18. Only the counter's logic now moves
   (113 of 120 cells). A rule that moved only cells whose inputs were all local to the
   port registers moved 4 cells, since the counter's logic shares inverters and the
   ``l2_req_ready`` buffer with the request stage.

Tree and placement
------------------

The flow's own timing after the tree's repair, placement parasitics::

   [INFO FLW-0126] clock taps: 250 other registers of clk over 60.0 ps after the mean
   [INFO FLW-0099] clock tap 0: 19 leaves, 219 late port registers at 776.1 ps on the tree, 16 stages and 0 delay stages, 710.2 ps bare and 710.2 ps with delay
   [INFO FLW-0099] clock tap 1: 6 leaves, 26 late port registers at 745.6 ps on the tree, 8 stages and 11 delay stages, 429.1 ps bare and 730.9 ps with delay
   [INFO FLW-0099] clock tap 2: 10 leaves, 104 late port registers at 881.2 ps on the tree, 12 stages and 6 delay stages, 569.6 ps bare and 735.6 ps with delay
   [INFO FLW-0099] clock tap 3: 10 leaves, 108 late port registers at 883.3 ps on the tree, 11 stages and 6 delay stages, 536.5 ps bare and 713.5 ps with delay
   [INFO FLW-0125] clock taps: 124 delay stages ahead of 76 leaves with port registers over 20.0 ps before the mean of all registers of clk
   [INFO FLW-0100] clock taps: 4 taps, 45 leaves moved, 0 groups left, 3 tree buffers left without loads removed; port registers 702.0 to 744.0 ps, their mean 724.4, mean of all registers of clk 719.3, 0 over 55.6 ps from it
   [INFO RSZ-0032] Inserted 9 hold buffers.
   worst slack max -0.1
   worst slack min -1.4

The "late port registers" of taps 1 to 3 include the ordinary registers that
``FLW-0126`` added. In R19 the port registers read 671.2 to 736.1 ps against their own
mean, and the mean of all registers was not printed.

At placement, before the tree, the ``l2_req_ready`` path read -134.8 ps with ideal
clocks. The input buffer under the pin drove 24.7 fF towards the request stage's logic,
which stays where global placement put it. The tree's setup repair brought the worst
setup to -0.1 ps.

``make measure-clock`` on the tree's database (placement parasitics, partition at its
final database) read a boundary skew of 144.6 ps at the slow corner and 91.5 ps at the
fast one, against 60 ps. The worst is ``u_miss_port.g_queue[2].g_entry[0].stored[12]``
against bank 2. The partition clock pins were 0.0 ps apart (target 20), and there were
1,575 cells named ``hold<n>`` (target 566). R16's tree read 201.8 ps and 124.5 ps.

Global routing
--------------

Overflow cleared after 7 extra iterations, with 1,539,084 um of wire (R19: 6 and
1,543,588). ``make top-detours`` on global-route parasitics::

   run   detoured nets   worst setup   setup TNS    worst hold
   R19   2               -112.1 ps     -1,369.2 ps  -49.9 ps
   R20   1               -39.9 ps      -46.6 ps     -76.4 ps

The one detoured net, ``net26141``, runs 214.3 um for a half perimeter of 47.0 um in
the spine (x 288 to 312 um, y 138 to 162 um).

Detailed routing
----------------

The first detailed routing of R20's global-route database, on 10 threads with the
bound at iteration 11, fell faster than R19's::

   iteration   0        1       2       3     4    5    6    7
   violations  38,597   8,316   6,773   508   97   54   51   51

With 51 markers left the router began its stubborn-tile iterations at iteration 8, not
at 11 or 12 as in R16 and R19. Iteration 8 grew from 20 to 49 GB in 3 minutes, and the
kernel killed it 71 minutes into the run::

       Completing 40% with 51 violations.
       elapsed time = 00:03:07, memory = 41790.50 (MB).
   Command terminated by signal 9
   Elapsed time: 1:11:08[h:]min:sec. CPU time: user 34412.86 sys 2237.13 (858%). Peak memory: 49013444KB.

The router writes nothing before its end, so the run kept nothing. The bound is now
iteration 7. The stubborn-tile iterations start when few violations are left, not at a
fixed iteration, so the bound must stop short of them. Detailed routing ran again from
the same global-route database on 10 threads.

The second run stopped after iteration 7 as bounded, and repeated the first run's counts
exactly, 51 markers after iteration 7, in 63.6 minutes with a peak of 22.7 GB. The 51
markers are 24 shorts, 17 spacings and 10 rechecks, 45 of them on M3. R19 took 2 h 50
min to reach 1 marker after iteration 11.

Sign-off's classes on the routed database, before the ECO
----------------------------------------------------------

A copy of ``signoff/tex_l1.toml`` with its ``odb`` entry pointed at a copy of the routed
database ran ``--only slack,clocks,electrical,power,ir -j 4``::

   fail setup/func/SS: -0.090515 ns (at least 0), l2_req_ready to u_l2_req_port.fills_owed$_SDFF_PN0_/D; 94 of 23031 endpoints miss, by 2.224 ns in all
   fail hold/func/SS: -0.043304 ns (at least 0), u_fill_port.pin_data[153]$_DFF_P_/QN to u_lane0.g_wave[3].u_wave.second_tag[0]$_DFFE_PP_/SI; 2 of 23021 endpoints miss, by 0.04428 ns in all
   fail hold/func/TT: -0.042894 ns (at least 0), u_fill_port.pin_data[153]$_DFF_P_/QN to u_lane0.g_wave[3].u_wave.second_tag[0]$_DFFE_PP_/SI; 21 of 23021 endpoints miss, by 0.2667 ns in all
   fail hold/func/FF: -0.0575 ns (at least 0), u_l2_req_port.g_skid[2].stored[51]$_DFFE_PP_/QN to u_l2_req_port.g_skid[1].stored[52]$_DFFE_PP_/SI; 169 of 23021 endpoints miss, by 2.277 ns in all
   fail slew/func/SS: 311 pins over; worst clkbuf_sram_8/A 0.5055 ns (at most 0.32), clkbuf_sram_5/A 0.5027 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[16]
   fail slew/func/TT: 102.59 ps (at most 60), u_tap.tdo$_DFF_N_/CLK; 18 of 9623 pins over
   PASS  power        5 of 5 items passed, 322 s
   ERROR ir           0 of 1 items passed, 322 s
           error run: the current of rebuffer28954, hold28958, rebuffer28955 and 2043 more cannot be counted, since their supply pins are on no supply net

Shift and capture read the same hold and slew lines, and their setup passes. **Port skew
passes at every corner**, where R19 had 22 port registers over the bound at the slow
corner. Setup at the typical and fast corners passes.

Against R19 before its ECO:

- setup went from -100.0 to -90.5 ps and from 166 to 94 endpoints;
- fast-corner hold went from -50.7 to -57.5 ps, at 169 endpoints against 409;
- clock pins over 60 ps went from 19 to 18, still on the ``tck`` leaf of ``u_tap.tdo``.

The worst setup path is still ``l2_req_ready`` to the L2 request counter. The counter's
logic now stands beside its registers, but the request stage's logic, which shares the
port's buffer, stays where global placement put it. The tree's repair met the path with
placement parasitics.

The drop analysis stopped on the tree's repair cells, whose supply pins the flow had never
connected. The ECO connects them, and the tree stage now does too (commit c979520). A
copy of the routed database with ``global_connect`` run on it, timed ``--only power,ir
-j 2``, read::

   PASS  power        5 of 5 items passed, 264 s
   PASS  ir           2 of 2 items passed, 846 s
   VDD  Worstcase IR drop: 1.27e-02 V   Percentage drop  : 1.81 %
   VSS  Worstcase IR drop: 1.24e-02 V   Percentage drop  : 1.78 %

Both rails are within the top's 2.0% share, where R18 read 2.46% on VDD. ``make
ir-maps`` drew both levels from this run and from a ``--only power,ir`` run of the
partition's final database (0.343% and 0.252% at 1.25 times peak, within its 0.50%).
The top's worst point at 1.25 times peak is 2.263% on VDD, at the register file
``u_lane0.g_buffer[2]`` at the east edge (``ir_maps.rst``). Both levels together read
2.606% against the limit of 3.0%. These are partial runs on a database before its ECO,
not a whole sign-off run.

ECO
---

The ECO's report session on the routed database, with both corners loaded::

   worst slack max -91.2
   worst slack min -57.5
   [INFO FLW-0050] ECO: 271 setup and 169 hold endpoints, 323 slew and 0 capacitance violations, 46 clock pins over 65.0 ps, 1 ports without a buffer, 173 port registers over 45.0 ps before their mean
   [INFO FLW-0067] ECO: 51 markers in 5_route_drc.rpt, on 40 signal nets

Its repair session resized 27 clock drivers and gave 5 slow clock pins a buffer of their
own. It added 31 delay stages ahead of 16 leaves, buffered ``scan_out[16]``, and inserted
325 wire buffers and 437 hold cells. Setup after repair read -19.4 ps at
``u_l2_req_port.fills_owed`` on its own estimate. It mended 3 hold endpoints with a
delay cell each and sent 2,409 nets back to the router::

   iteration   0       1
   violations  9,987   636

In iteration 2 the router stopped with ``DRT-1231`` at ``u_lane1.ret_tag[4]/SI``, a pin
of a cell that the ECO had not touched, and the session wrote nothing. The ECO now
unroutes the nets of such a pin's cell and routes again, at most four times (commit
646de27). Started again on the same routed database at 02:54 UTC, the ECO repeated its
repairs and counts exactly and stopped at the same pin, since the retry looked the cell up
without the escapes that the database keeps in its name (``u_lane1.ret_tag\[4\]``). The
lookup now tries the name as the log gives it first. The ECO was started a third time at
03:32 UTC and was still running when this record was written.

Weaknesses found
----------------

- **The ECO's early-register step disagrees with sign-off.** It counted 173 port
  registers over 45 ps before its mean of 773.7 ps, and added delay stages for them,
  where sign-off passed port skew at every corner. The ECO times with both corners loaded
  and reads the slow arrivals with the late derate; sign-off's mean at the slow corner is
  about 50 ps lower (R19: 0.7005 ns against the ECO's 744). Those stages may take
  registers past the bound on the late side. This has not been fixed.
- Boundary skew at the tree is 144.6 ps, against the project's target of 60 ps. Local
  trees for the boundary registers were not tried.
- The ``tck`` leaf of ``u_tap.tdo`` is still over the clock slew limit before the ECO.

Not run
-------

Not run on R20:

- the ECO to its end;
- fill and GDS;
- the whole sign-off run;
- the project's own checks on a final database;
- the hand-off views, the bump table and the BIST gate simulation.
