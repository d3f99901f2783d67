=========================================
Placement P2 of both levels (e68288e)
=========================================

Both levels were rebuilt with the grant protocol on the return lane: the partition
through detailed placement and its abstract and views, then the top from those views.
Setup is met at the slow corner with placement parasitics and ideal clocks, with 171 ps
to spare in the partition and 39 ps at the top, inside the target of -55 ps for this
stage. Hold at the fast corner is before any repair: the partition misses by 9.9 ps on
the paths into its macros, which the hold repair after the clock tree has to fix.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tex_l1_bank``
     - ``tex_l1``
   * - cells synthesized
     - 21,132
     - 39,819
   * - cells placed (taps aside)
     - 21,486
     - 45,317
   * - SLVT share of placed cells
     - 9.0%
     - 13.7%
   * - utilization, cells and macros over the core
     - 56%
     - 66%
   * - setup WNS, slow corner
     - +171.0 ps
     - +38.9 ps
   * - hold WNS, fast corner, before repair
     - -9.9 ps (TNS -707.3 ps)
     - +13.0 ps
   * - placer's routability estimate
     - ``GPL-0041 Total routing overflow: 27.7000``
     - ``GPL-0041 Total routing overflow: 3143.9086``

With eight partitions of 21,486 and a top of 45,317, the design holds 217,205 cells as
placed, before the clock tree and hold repair, against the 192,000 of the
requirements. The partition is within 2% of its 22,000 at ``MISS_ENTRIES`` = 32, so the
parameter stays at its planned value. The top is 2.8 times the plan's 16,000: the two
lane units take about 19,000 cells and the request inputs about 4,400, against a plan
that counted the whole top at 16,000. This stands as an open item of the size budget.

The top's worst setup path enters at ``l2_req_ready`` with the 610 ps budget of the L2
port and ends in the miss port's queue state::

    Startpoint: l2_req_ready (input port clocked by clk)
    Endpoint: u_miss_port.queue_valid[0][2]$_SDFFCE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout     Cap    Slew   Delay    Time   Description
    -----------------------------------------------------------------------------
                      0.00    0.00    0.00   clock clk (rise edge)
                              0.00    0.00   clock network delay (ideal)
                            610.00  610.00 ^ input external delay
         1    4.86   42.28   19.72  629.72 ^ l2_req_ready (in)
         1    1.49   15.27   29.80  659.53 ^ input938/Y (BUFx2_ASAP7_75t_L)
         1   20.90   39.65   30.13  689.66 ^ place28207/Y (BUFx6f_ASAP7_75t_L)
         2    1.43   40.34   76.31  765.97 v _35216_/Y (NOR2x1_ASAP7_75t_R)
         6    7.90   65.58   51.62  817.59 v _35217_/Y (AO21x1_ASAP7_75t_SL)
         3    3.72   36.11   33.91  851.50 ^ _35218_/Y (INVx3_ASAP7_75t_R)
         9   16.27   40.96   32.15  883.65 ^ place21639/Y (BUFx6f_ASAP7_75t_L)
         2    1.62   33.31   71.64  955.29 ^ _61106_/Y (AND3x1_ASAP7_75t_R)
         1    0.61   28.15   19.10  974.38 v _64904_/Y (NOR2x1_ASAP7_75t_R)
         1    0.59   13.54   41.67 1016.05 v _64905_/Y (OA21x2_ASAP7_75t_R)
                     13.54    0.02 1016.08 v u_miss_port.queue_valid[0][2]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)
                                   1016.08   data arrival time

                      0.00 1111.00 1111.00   clock clk (rise edge)
                              0.00 1111.00   clock network delay (ideal)
                            -33.00 1078.00   clock uncertainty
                              0.00 1078.00   clock reconvergence pessimism
                                   1078.00 ^ u_miss_port.queue_valid[0][2]$_SDFFCE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                            -22.99 1055.01   library setup time
                                   1055.01   data required time
    -----------------------------------------------------------------------------
                                   1055.01   data required time
                                   -1016.08   data arrival time
    -----------------------------------------------------------------------------
                                     38.93   slack (MET)

The partition's worst setup path runs from the lane queue's in-flight flag through the
tag stage's way selection to the early busy-way register of the miss entries::

    Startpoint: u_queue1.in_flight$_SDFF_PN0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_entries.busy_way_early[1]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout     Cap    Slew   Delay    Time   Description
    -----------------------------------------------------------------------------
                      0.00    0.00    0.00   clock clk (rise edge)
                              0.00    0.00   clock network delay (ideal)
                      0.00    0.00    0.00 ^ u_queue1.in_flight$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
         8    7.79  104.55   99.12   99.12 ^ u_queue1.in_flight$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
         2    1.96   48.92   36.33  135.45 ^ _22423_/Y (XNOR2x1_ASAP7_75t_SL)
        29   27.33  150.68   89.91  225.36 ^ _22424_/Y (AND3x2_ASAP7_75t_SL)
        12    9.89   61.12   65.83  291.19 ^ _22431_/Y (AO211x2_ASAP7_75t_SL)
        19   17.80  142.67  110.57  401.76 ^ _22535_/Y (AO22x2_ASAP7_75t_R)
        12   16.13  132.40  108.34  510.10 ^ _22553_/Y (AO21x2_ASAP7_75t_R)
        18   22.38   98.22   83.70  593.80 ^ place2601/Y (BUFx3_ASAP7_75t_L)
         1    0.76   16.41   61.96  655.76 v _22717_/Y (XOR2x2_ASAP7_75t_R)
         1    1.64   16.71   22.26  678.02 v _22718_/Y (AND4x1_ASAP7_75t_SL)
         5    8.44   70.20   42.66  720.68 v _22720_/Y (AND3x1_ASAP7_75t_SL)
         1    0.85   20.42   70.13  790.81 v _22944_/Y (AO32x1_ASAP7_75t_R)
         1    0.66   17.56   39.91  830.72 v _22950_/Y (OR4x1_ASAP7_75t_L)
         1    4.33   33.00   51.24  881.95 v _22951_/Y (OR4x2_ASAP7_75t_SL)
                     33.32    1.87  883.83 v u_entries.busy_way_early[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                    883.83   data arrival time

                      0.00 1111.00 1111.00   clock clk (rise edge)
                              0.00 1111.00   clock network delay (ideal)
                            -33.00 1078.00   clock uncertainty
                              0.00 1078.00   clock reconvergence pessimism
                                   1078.00 ^ u_entries.busy_way_early[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            -23.16 1054.84   library setup time
                                   1054.84   data required time
    -----------------------------------------------------------------------------
                                   1054.84   data required time
                                   -883.83   data arrival time
    -----------------------------------------------------------------------------
                                    171.01   slack (MET)

Not run: clock tree, routing, IR drop, sign-off timing with extracted parasitics.
