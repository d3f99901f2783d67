==========================
Top placement P1 (c1a4b18)
==========================

The first top was synthesized with the partition as a hardened block, from the
partition's placed abstract and its views written one corner per session. It placed
and met setup at the slow corner with placement parasitics, but its synthesized
netlist held more logic than sign-off allows for the planned size of 32,000 cells.

From ``synth_stat.txt`` and the placement log::

    59617 6.34E+04 cells
    18156  5294.29   DFFHQNx1_ASAP7_75t_L
    [INFO GPL-1005] Routability final weighted congestion: 1.1303
    worst slack max 28.0

Without buffers and ties the count was 55,041 logic cells against the 48,000 (1.5
times the planned size) that sign-off allows. Of the 18,156 flip-flops, 11,088 were the
return stations' holding entries: two entries of 270 bits per bank and lane, which the
design review's second case required because a registered stop reaches the bank two
edges after the conflict.

The fix moved the waiting into the bank. A return that is not fresh waits in the bank's
existing output queue and leaves only in a slot that its station grants three edges
ahead, when the reservation of that slot is already known. A station then holds
nothing and raises no stop, and no two returns can meet on a lane. The first version
of the grant protocol halved the workload's return rate, because misses leave their
reserved slots empty and replays could use unreserved slots only. A bank may therefore
also send a queued return in a slot reserved for itself when its fresh hit does not
come. The design review records both steps (rows C1 and C2).

.. list-table::
   :header-rows: 1

   * - figure
     - P1, holding entries
     - P2, grant protocol
   * - top cells synthesized
     - 59,617
     - 39,819
   * - top flip-flops
     - 18,156
     - 9,384
   * - top cells placed
     - 65,362
     - 45,317
   * - top setup WNS at placement (slow)
     - +28.0 ps
     - +38.9 ps
   * - workload returns and fills per cycle (bench)
     - 1.60 and 0.75 (testbench's own run)
     - 1.43 and 0.69 (sign-off bench run)

Not checked in this run: clock tree, routing, global-route overflow and IR drop. The
placer's routability estimate ended with ``[INFO GPL-0041] Total routing overflow:
3492.6799`` and 54.6% of its tiles overflowed, which only a global route can place and
confirm.
