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

Not run on R21: ``make bist-gatesim``, ``make size-table``, the hand-off views, the
bump table and the IR maps, which stay R18's and R20's.
