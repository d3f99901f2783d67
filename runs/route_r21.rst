Run R21: both levels laid out again with the reset shared with L2
==================================================================

Run R21 rebuilt both levels from an empty ``build/`` on a new machine, with the RTL of
commit 8328d0d: the reset shared with L2 (``cold_rst_n``), the two counts of owed L2
reads by epoch and the initialization wait for stale reads, and ``req*_ready`` falling
at the edge at which the request input stage enters reset. The flow is that of R20 with
the ECO's early-leaf step switched off (commit 6d29148), and sign-off reads power over
the workload run's peak window at both levels (commit a54295b). The partition ran on 14
threads and the top on 10, beside the sign-off runs.

Partition
---------

The partition's RTL did not change. Synthesis to GDS and its three timing views took 27
minutes, and the ECO found nothing to repair, with the same figures as R16 and R20::

   [INFO FLW-0050] ECO: 0 setup and 0 hold endpoints, 0 slew and 0 capacitance violations, 0 clock pins over 65.0 ps, 0 ports without a buffer, 0 port registers over 45.0 ps before their mean
   worst slack max 23.1
   worst slack min 2.5

Its whole sign-off run, on 4 threads in 23 minutes, read::

   figures: ... synth_cells=21126 ... cell_area_um2=3847.4 wire_length_um=2.2128e+05 power_mw=21.342 period_ns=1.111 setup_slack_ns=0.023138 hold_slack_ns=0.002507 timed_endpoints=37316 exceptions=7 excepted_endpoints=4
   SIGNOFF PASS tex_l1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power over the peak window (509.4 to 2,731.4 ns of the workload run) is 21.34 mW,
against 21.13 mW over the whole run in R16. The drop is 0.274% on VDD and 0.202% on VSS
(at ``g_tag[1].u_ram.u_macro``), within the partition's 0.4% share.

Top, to detailed routing
------------------------

Synthesis to the end of detailed routing took 100 minutes. At the tree::

   [INFO FLW-0123] 144 of 148 cells within 6 levels of the inputs of u_l2_req_port.owed* u_l2_req_port.fills_owed* feed only L2 port registers and moved beside them
   [INFO FLW-0125] clock taps: 143 delay stages ahead of 76 leaves with port registers over 20.0 ps before the mean of all registers of clk
   [INFO FLW-0100] clock taps: 4 taps, 39 leaves moved, 0 groups left, 5 tree buffers left without loads removed; port registers 716.9 to 751.1 ps, their mean 739.1, mean of all registers of clk 729.6, 0 over 55.6 ps from it
   [INFO RSZ-0032] Inserted 524 hold buffers.
   worst slack max -24.8
   worst slack min 10.0

Global routing cleared its overflow after 11 extra iterations, with 1,531,295 um of
wire (R20: 7 and 1,539,084). Detailed routing, bounded at iteration 7, took 69.7
minutes and 23.0 GB::

   iteration   0        1       2       3     4     5     6    7
   violations  31,319   7,484   6,309   510   170   116   83   52

Of the 52 markers, 34 are M3 shorts and 11 M3 spacings, most between signal wires and
the supply straps at x 298 to 305 um and y 246 to 250 um, in the north middle channel
below the L2 pins.

Sign-off of the top before the ECO
----------------------------------

The routed database went through finish and GDS unchanged, as a flow variant, and
sign-off's whole run read it on 5 threads in 90 minutes, drc the longest at 84::

   figures: ... synth_cells=40819 die_area_um2=1.6794e+05 core_area_um2=1.6593e+05 cell_area_um2=7648.4 wire_length_um=1.4432e+06 power_mw=98.136 period_ns=1.111 setup_slack_ns=-0.062669 hold_slack_ns=-0.025463 timed_endpoints=71179 exceptions=13 excepted_endpoints=1289 max_delays_ns=1
   SIGNOFF FAIL tex_l1_preeco (not signed off): 23 passed; failed: routing, lvs, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The run was named after its configuration's copy, so the pending rows of ``tex_l1`` did
not apply to it, ``record`` found no row for that name, and ``levels`` did not find the
partition's run, which stood in a folder of its own. The five open classes::

   fail setup/func/SS: -0.062669 ns (at least 0), u_fill_port.fill_data[141]$_DFF_P_/QN to u_bank4/fill_data[141]; 55 of 23061 endpoints miss, by 1.127 ns in all
   fail output_setup/func/SS: -0.016615 ns (at least 0), u_l2_req_port.l2_req_id[7]$_DFFE_PP_/QN to l2_req_id[7]; 4 of 645 endpoints miss, by 0.0463 ns in all
   fail hold/func/FF: -0.025463 ns (at least 0), u_fill_port.pin_data[0]$_DFF_P_/QN to u_fill_port.fill_data[0]$_DFF_P_/D; 145 of 23050 endpoints miss, by 1.381 ns in all
   fail port_skew/func/SS/clk: 0.060386 ns (at most 0.05555), g_return[1].g_column[0].u_station.station_data[145]$_DFF_P_/CLK at 0.7541, mean 0.6937; 2 of 1154 port registers over
   fail slew/func/TT: 132.56 ps (at most 60), u_tap.data_shift[28]$_DFFE_PP_/CLK; 29 of 9640 pins over
   fail slew/func/SS: 322 pins over; worst u_fill_port.fill_data[85]$_DFF_P_/D 0.4476 ns (at most 0.32), _40999_/A1 0.4376 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[16]
   fail shorts: 2 shorts: VSS to _00049_ to _00067_ to _00976_, VDD to _00059_ to _04105_ to _04807_

The ``l2_req_ready`` path, R20's worst at -90.5 ps, no longer appears: the counts of
owed reads now take a register one edge after the transfer, so ``l2_req_ready`` feeds
only the request port's next-state multiplexers. Setup against R20 went from -90.5 ps
to -62.7 ps, and hold from -57.5 ps to -25.5 ps.

Power over the peak window is 98.1 mW, and the drop 1.81% on VDD and 1.78% on VSS,
within the top's 2.0% share. R20's partial run read the same drop over the whole
workload run. DRC, equivalence, crossings, the bench, coverage, mutants and the
gate-level runs passed.

The project's own checks on the same databases:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - ``make scan-sim LEVEL=tex_l1``
     - SCAN SIM PASS, 17 chains of 54,236 flops (16 of 3,386 on ``clk``, one of 60
       on ``hclk``), its broken-chain case failed first
   * - ``make flat-timing``
     - slow: setup -199.8 ps (175 endpoints), hold -3.3 ps (3); fast: setup +123.4 ps,
       hold -36.3 ps (170); its three cases failed first
   * - ``make measure-clock``
     - partition clock pins 5.5 ps apart (target 20), boundary skew 81.1 ps slow and
       62.5 ps fast (target 60, ``mid_addr[28]`` against bank 3), 1,639 hold cells
       (target 566)
   * - ``make measure-threshold``
     - SLVT 16.5% of the top's cells, 10.7% of the whole design's 240,966
   * - ``make four-state``
     - FOUR STATE PASS on the RTL, its case caught first

The layout pictures ``tex_l1_route.png`` and ``tex_l1_route_small.png`` are redrawn
from the same database. Not run on R21: ``make bist-gatesim``, ``make size-table``, the
hand-off views, the bump table and the IR maps, which stay R18's and R20's.

ECO
---

The first ECO found 267 setup and 145 hold endpoints and 330 slew pins, inserted 1,130
hold buffers, resized the drivers of 12 slow clock pins and buffered 26 more, buffered
``scan_out[16]`` and routed 2,895 nets again: 12,742, 705, 410, 82, 58 and 58 markers in
iterations 0 to 5. Its stubborn-tile iteration 6 grew to 25 GB beside the sign-off run
above and was killed. The ECO's routing now ends after iteration 5 (commit 947ef41).

The second ECO repeated the counts to iteration 5 and wrote its database in 53
minutes. Its own session after routing read::

   worst slack max -2318.0
   worst slack min -23.5
   [INFO FLW-0050] ECO: 190 setup and 13 hold endpoints, 175 slew and 31 capacitance violations, 14 clock pins over 65.0 ps, 0 ports without a buffer, 6 port registers over 45.0 ps before their mean

Sign-off's slack, clocks, electrical and LVS classes alone on its final database agree::

   fail setup/func/SS: -2.3193 ns (at least 0), l2_fill_id[6] to u_fill_port.pin_id[6]$_DFF_P_/D; 105 of 23061 endpoints miss, by 24 ns in all
   fail output_setup/func/SS: -1.4932 ns (at least 0), u_l2_req_port.l2_req_addr[31]$_DFFE_PP_/QN to l2_req_addr[31]; 21 of 645 endpoints miss, by 16.9 ns in all
   fail slew/func/SS: 175 pins over; worst hold30790/A 3.425 ns (at most 0.32), hold30786/A 3.086 ns (at most 0.32)
   fail capacitance/func/SS: 31 pins over; worst hold31931/Y 101.1 fF (at most 23.04), u_l2_req_port.g_skid[2].stored[3]$_DFFE_PP_/QN 119.8 fF (at most 46.08)
   fail port_skew/func/SS/clk: 0.067224 ns (at most 0.05555), u_lane1.arrival_data[154]$_DFF_P_/CLK at 0.6293, mean 0.6965; 4 of 1154 port registers over
   fail slew/func/TT: 89.729 ps (at most 60), u_tap.data_shift[56]$_DFFE_PP_/CLK; 14 of 9640 pins over
   fail shorts: 1 shorts: VDD to VSS to _00049_ to _00067_

Hold repair put chains of ``HB4xp67`` delay cells on the L2 fill and request pins in
the north middle channel, for example ``l2_fill_id[9]`` through ``hold31931`` at
(301.0, 245.2) um and ``hold30786`` at (299.4, 254.6) um to ``input937``, where the
router's markers also sit. After routing, those chains and the request port's skid
outputs carry slews of up to 3.4 ns. Clock slew fell from 132.6 ps to 89.7 ps, but
the ECO's database is worse than the routed one in every other class read, and it adds
a short between VDD and VSS. It is therefore not R21's result. The figures in the
README and ``signoff/pending`` are those of the routed database before the ECO. Not
examined: why the repair chose delay cells for input hold at these pins, and whether
the chains were routed around the markers' area.
