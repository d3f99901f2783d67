Run R18: the first routed top of the current RTL
================================================

Run R18 routed run R16's global-route database of the top in detail, bounded at 11
iterations, on 10 threads at commit abd6344. Every input of the stages before detailed
routing is unchanged since R16 (d7d08ba). The final stage then wrote the GDS of the routed
database as it came from the router, and the top's whole sign-off run read it. The ECO
stage was run on a copy beside the sign-off run, as described below.

Detailed routing
----------------

The router repeated R16's counts iteration for iteration and stopped after iteration 11
with the same 30 markers, in 2 h 49 min with a peak of 23.7 GB::

   iteration   0        1        2        3      4      5      6 to 11
   violations  40,021   8,741    7,618    529    102    50     34, 40, 32, 32, 30, 30

   [INFO DRT-0198] Complete detail routing.
   Elapsed time: 2:48:42[h:]min:sec. CPU time: user 85091.78 sys 2595.91 (866%). Peak memory: 23720228KB.

The 30 markers are those named after iteration 10 in R16: 18 spacing and 12 shorts,
29 of them on M3 between a signal wire and VDD or VSS, and one M2 spacing to the
abstract of ``u_bank3``.

Detours at the east column
--------------------------

The ECO's report session, the first timing of the top with extracted parasitics since
R3, read slack far below the flow's own after the tree (-36.2 ps and +10.0 ps on
placement parasitics)::

   worst slack max -727.6
   worst slack min -298.6
   [INFO FLW-0050] ECO: 1914 setup and 1308 hold endpoints, 651 slew and 4 capacitance violations, 890 clock pins over 65.0 ps
   [INFO FLW-0067] ECO: 30 markers in 5_route_drc.rpt, on 29 signal nets

The worst paths end at the register files of the east column. The net from
``place21270`` (x 529.7 um) to ``u_lane0.g_buffer[2].u_buffer.u_macro/wdata_in[55]``
(x 631.5 um) has 118 um between its pins and 475 um of wire, 149 segments of it on M2
and 98 on M3, which extraction reads as 16.6 kOhm and 90 fF. Its driver's slew
reaches 1.6 ns. Over the whole top, 179 signal nets carry more than 150 um of wire over
their half perimeter and more than 2.5 times it, and every one of them has its pins in
x 520 to 640 um and y 40 to 200 um, between the lanes' logic and the pins of the
register files on their west edges. Global routing cleared its overflow there only
after 24 extra iterations, by these detours, and repair at global routing is skipped
in this flow, so nothing timed the detoured nets before the router had fixed them.

The same detours reach the clock. The net from the wire buffer ``wire28551`` to the
clock gate of lane 1's output registers (``u_lane1.u_output_gate.u_icg``) is 465 um
long for a half perimeter of 112 um, and carries no non-default rule, since the
buffer was inserted by repair after the tree. The gate's clock then arrives 350 ps
late at the fast corner, and every hold miss in the list below launches from the lane's
wave registers into its output registers::

   u_lane1.g_wave[15].u_wave.head_tag[13]$_DFFE_PP_/QN to u_lane1.ret_data[113]$_DFF_P_/SI
   wire28551/Y (BUFx12f_ASAP7_75t_SL)        86.6 fF
   u_lane1.u_output_gate.u_icg/GCLK          0.3504 ns   arrives 0.7048
   slack (VIOLATED)                         -0.2986 ns

The fix belongs ahead of detailed routing. Global routing must either find room at the
register files' pins or not be allowed to pay for its overflow there with detours:
timing after global routing, on its own parasitics, shows the detours where a repair can
still buffer them, and the clock net must keep its rule when repair splits it. This run
did not try either.

ECO
---

The first ECO run at the top stopped in its repairing session::

   [INFO FLW-0054] ECO: round 1, 96 clock drivers of slow clock pins, 95 resized
   [INFO FLW-0054] ECO: round 2, 83 clock drivers of slow clock pins, 82 resized
   [INFO FLW-0054] ECO: round 3, 82 clock drivers of slow clock pins, 12 resized
   [ERROR EST-0104] inconsistent parasitics state

Between rounds it estimated parasitics from global routing over the extracted ones,
which left ``repair_design`` with two sources. A resize moves no wire, so the extracted
parasitics stay valid, and the ECO no longer estimates there.
With that change the ECO ran again on a copy of the routed database, on 4 threads
beside the sign-off run. ``repair_design`` and setup repair took the worst setup
slack, on the extracted parasitics of the untouched nets, from -727.6 to -163.2 ps
(180 endpoints), but could not buffer the detoured nets (``RSZ-0075 makeBufferedNet
failed``, 11 drivers among them ``place20504`` and ``hold30178``). Hold repair found
2,970 endpoints, inserted 4 delay cells and stopped at -161.1 ps, because most of the
misses are in front of lane 1's late output registers, where a delay would break
setup. The one-cell mend then placed a delay cell at each of 50 endpoints::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 2970 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   [INFO FLW-0055] ECO: 50 hold endpoints mended with a delay cell each
   [INFO FLW-0052] ECO: 11366 nets to route again

Its detailed routing of those 11,366 nets had not ended when this record was written,
so no ECO database of the top has been extracted or signed off.

Sign-off run
------------

``signoff run signoff/tex_l1.toml -j 8 --record`` started on the final database at
06:28 UTC. It ended at 08:27 UTC. Structure, equiv, macros
and rtl fail only on their pending rows, which they no longer need, and the rows are
removed::

   PASS  size         2 of 2 items passed, 79 s
   PASS  design       14 of 14 items passed, 101 s
   FAIL  structure    7 of 8 items passed, 151 s
           fail pending/*: nothing fails under the pending row tex_l1:structure: remove the row
   PASS  placement    4 of 4 items passed, 166 s
   PASS  crossings    16 of 16 items passed, 241 s
   PASS  grid         7 of 7 items passed, 264 s
   FAIL  equiv        6 of 7 items passed, 875 s
           fail pending/*: nothing fails under the pending row tex_l1:equiv: remove the row
   PASS  coverage     3 of 3 items passed, 955 s
   PASS  bench        16 of 16 items passed, 1020 s
   PASS  power        5 of 5 items passed, 1153 s
   FAIL  macros       15 of 16 items passed, 1174 s
           fail pending/*: nothing fails under the pending row tex_l1:macros: remove the row
   PASS  gatesim      22 of 22 items passed, 1178 s
   PASS  parasitics   3 of 3 items passed, 1331 s
   PASS  corners      14 of 14 items passed, 1346 s
   PASS  exceptions   3 of 3 items passed, 2849 s
   PASS  constrained  26 of 26 items passed, 2851 s
   PASS  sdc          34 of 34 items passed, 2855 s
   PASS  mutants      2 of 2 items passed, 4116 s
   FAIL  rtl          6 of 7 items passed, 5440 s
           fail pending/*: nothing fails under the pending row tex_l1:rtl: remove the row
   FAIL  drc          3 of 4 items passed, 6979 s
           fail pending/*: nothing fails under the pending row tex_l1:drc: remove the row
           note: the deck ran on 351 of the die's 1755 windows; --seed draws others
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row tex_l1:levels: remove the row
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL tex_l1 (not signed off): 17 passed; failed: equiv, rtl, structure, macros, drc, levels; open: routing, ir, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The six failures are pending rows that the run no longer needs, and they are removed, so
23 checks pass. The six open checks read::

   rules/Short/M3: 12, VDD and _03656_ at 482.697 140.670 um, VDD and _03679_ at 482.553 134.190 um and 10 more
   lvs shorts: 2 shorts: VDD to _03656_ to _03679_ to _05321_, VSS to _12863_ to _22136_ to _33491_
   port_skew/func/SS/clk: 0.30498 ns (at most 0.05555), u_lane1.ret_data[63]$_DFF_P_/CLK at 1.055, mean 0.7503; 690 of 1165 port registers over
   slew/func/TT: 170.89 ps (at most 60), u_tap.tdo$_DFF_N_/CLK; 847 of 9623 pins over
   drop/VDD: 2.4604 % (at most 2), 17.2 mV at place23471 (590.166, 161.73)

Shift and capture setup, ``tdo`` included, pass.
The IR analysis had written its own log by then::

   VDD  Worstcase IR drop: 1.72e-02 V   Percentage drop  : 2.46 %
   VSS  Worstcase IR drop: 1.39e-02 V   Percentage drop  : 1.98 %

The worst VDD node is at x 590 um, y 162 um, in the strip between bank 7 and the
register files. The whole run's timing lines, the same as those of an earlier ``--only
slack,electrical`` run on a copy of the routed database::

   fail setup/func/SS: -0.7276 ns (at least 0), u_buffer_bist.mem_ce$_SDFF_PN0_/QN to u_lane0.g_buffer[2].u_buffer.u_macro/wdata_in[55]; 815 of 23031 endpoints miss, by 127.8 ns in all
   fail hold/func/FF: -0.29865 ns (at least 0), u_lane1.g_wave[15].u_wave.head_tag[13]$_DFFE_PP_/QN to u_lane1.ret_data[113]$_DFF_P_/SI; 1298 of 23021 endpoints miss, by 97.11 ns in all
   fail output_hold/func/FF: -0.00573 ns (at least 0), u_lane1.ret_tag[1]$_DFF_P_/QN to ret1_tag[1]; 10 of 645 endpoints miss, by 0.03497 ns in all
   fail slew/func/SS: 651 pins over; worst _61184_/A1 2.134 ns (at most 0.32), _61227_/A1 2.134 ns (at most 0.32)
   fail capacitance/func/SS: 4 pins over; worst place22305/Y 108 fF (at most 92.16), place22296/Y 101.5 fF (at most 92.16)

The routed picture is ``runs/tex_l1_route.png``. The register files stand in a column at
the east edge with their pins on their west sides, facing a strip about 40 um wide
between banks 3 and 7 and the column, which the detoured nets fill.

Own checks
----------

These ran on the same final database, with the partition at its R16 final database.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - check
     - result
     - figures
   * - ``make scan-sim LEVEL=tex_l1``
     - PASS
     - 54,219 flops on 17 chains shifted through in simulation of the final netlists (16 of clk with 3,384 or 3,385 flops, one of 60 hclk flops), after the broken-chain case failed
   * - ``make four-state``
     - PASS
     - RTL, both epochs
   * - ``make bist-gatesim``
     - PASS
     - clean run with no flag; flag 20 (bank 3 data SRAM 1) and flag 57 (lane 1 return buffer 2) each alone (``runs/bist_gatesim.rst``)
   * - ``make measure-threshold``
     - pass
     - SLVT 16.5% of the top's 52,779 cells, 10.8% of the whole design's 243,555
   * - ``make measure-floorplan``
     - pass
     - channels 11.88 um, spine 68.0 um
   * - ``make measure-clock``
     - FAIL
     - boundary skew 234.7 ps slow and 205.6 ps fast against 60 ps (``u_fill_port.fill_data[155]`` to ``u_bank5``); partition clock pins 11.9 ps apart (20); 2,566 hold cells (566); top registers 592.7 to 1,046.0 ps at the slow corner against the partitions' 628.0 to 757.8 ps

Before and after
----------------

R2 is the last whole run of a routed top, on the RTL before the grant protocol's later
changes; R3's top figures come from ``--only`` runs on a top routed to 8 violations.
R18's figures come from its whole run.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - class
     - R2
     - R3
     - R18
   * - detailed routing, router's count
     - 11,189 after iteration 1
     - 8 after iteration 8
     - 30 after iteration 11
   * - setup, slow corner
     - -163 ps, 166 endpoints
     - -253.5 ps, 393 endpoints
     - -727.6 ps, 815 endpoints
   * - hold, fast corner
     - -142 ps, 2,174 endpoints
     - -42.2 ps, 627 endpoints
     - -298.6 ps, 1,298 endpoints
   * - slew, slow corner
     - 301 pins, worst 1.249 ns
     - 394 pins, worst 1.076 ns
     - 651 pins, worst 2.134 ns
   * - capacitance
     - 1 pin
     - 1 pin
     - 4 pins, worst 108 fF
   * - IR drop, VDD and VSS
     - 4.71% and 5.60%
     - 4.97% and 6.04% (R2's grid)
     - 2.46% and 1.98%
   * - structure, equiv, rtl, macros
     - failed
     - not run
     - passed
   * - boundary skew, slow and fast
     - not measured
     - not measured
     - 234.7 ps and 205.6 ps

What was not run
----------------

The ECO's database was not finished, so the whole run read the router's database with
its 30 markers, and ``make ir-maps``, ``make ir-shares`` and ``make bump-table`` were not
run on this sign-off run. ``make flat-timing`` ran on the sign-off run's netlists and
SPEF (slow: setup -727.6 ps at 914 endpoints, hold -263.3 ps at 655; fast: setup
-303.7 ps, hold -298.6 ps at 1,314). ``make handoff`` wrote the top's views from this
database and ``make handoff-check`` passed. No local clock trees for the boundary
registers were tried, and global routing's detours were not yet attacked.
