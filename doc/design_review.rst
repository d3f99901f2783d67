=============
Design review
=============

The plan of ``tex_l1`` was reviewed before design work against the requirements. Each
finding was shown with a failing case, and each was fixed in the plan or is listed as
open. A second review covered the refinements made to the plan for the interfaces
between units (rows S1 to S6). The last column names the test or run that covers each
row, not its result.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - BIST started from the TAP during traffic overwrites tags, completion table and
       return buffers in use. ``trst_n`` during BIST leaves tags valid over test
       patterns, so later requests hit on data that was never fetched.
     - Starting BIST takes the core as ``rst_n`` does (ready low, flush, core register
       accesses ERROR). When BIST ends, by completion or by ``trst_n``, the core
       initializes again before ready rises.
     - bench run bist
   * - R2
     - serious
     - Bank 2 has id 0x040 outstanding when ``rst_n`` pulses. About 43 cycles later a
       new miss reuses the id, and the old fill is written under the new tag and
       returned. L2 is not reset with the cache.
     - An epoch bit in ``l2_req_id`` and ``l2_fill_id`` flips at each release of
       ``rst_n``, and fills of the other epoch are dropped.
     - bench run reset_core
   * - R3
     - serious
     - Five lines 16 KB apart miss in one set. Four ways take miss entries and the
       fifth line has no legal victim. A pending way taken anyway receives the old
       fill under the new tag.
     - A bank stalls when every way of the set has a miss outstanding.
     - Murphi message model, bench run misses
   * - R4
     - serious
     - ``trst_n`` low with ``tck`` stopped never resets a TAP built of synchronous
       reset flops, so it can power up decoding BIST_START.
     - The TAP controller and instruction register are cleared directly by ``trst_n``
       and left out of scan. The BIST request crosses through a synchronizer held
       clear in reset.
     - four-state Icarus run from power-up, bench run reset_tap
   * - R5
     - moderate
     - ``rst_n`` falls mid-cycle and ``req0_ready``, a synchronous reset flop, stays
       high to the next edge, so a transfer is taken into logic in reset. The same
       holds for ``l2_req_valid``. After reset the credits restart at 8 while the
       filter unit's buffer is still full.
     - The filter unit is reset by ``rst_n``. The lane restarts at ``RET_CREDITS`` and
       ignores credit pulses in reset. The gating of ready by the asynchronous reset
       was later replaced (S4).
     - bench runs reset_core, reset_ahb, reset_tap
   * - R6
     - serious
     - Five requests to one absent sector fill its four waiters and stall the bank for
       an L2 round trip. Its queues fill and ready falls, so hit throughput depends on
       the miss entries.
     - A full waiter list allocates a further entry with its own L2 read. A bank
       stalls only with no free entry or no eligible way. The effect of a stall on
       each lane's ready is specified.
     - bench run misses
   * - R7
     - serious
     - Wave 3 sends hits A and B one cycle apart. B arrives as A's head advances, is
       compared with head A only and misses, and its done flag is written after the
       advance read it as 0, so the wave hangs. A refill read of a node written in the
       same cycle returns stale contents.
     - Arrivals are compared with the head and the second node. The new head is awake
       if its data arrived, in the same cycle too. A table read of a node being
       written takes the write data.
     - Murphi cycle model of the lane unit, bench run order
   * - R8
     - moderate
     - An isolated hit to idle bank 6 meets a replay from bank 1 on lane 0's return
       lane, loses at the station and reaches the filter unit at edge 13.
     - Fresh hits have priority on the return lane. The bound is specified and
       measured for a lane with no other return waiting.
     - bench run latency (``hit_latency_cycles``, goal at most 12)
   * - R9
     - moderate
     - Middle stages kept for some columns only give the banks unequal latency, so
       hits sent one per cycle collide on the return lane, and with no holding storage
       the loser is overwritten.
     - All banks have the same number of stages to the lane unit. Returns that are
       not fresh wait in the bank and leave only in a slot granted in advance (row C1).
     - bench run peak, Murphi message model, RTL assertions at the stations
   * - R10
     - moderate
     - Every macro at its full-rate figure gives 90.8 mW, while the workload's access
       counts give about 40 mW, so the grid would be sized for power never drawn.
     - Macro power is the full-rate figure times the access rate, given as an energy
       per access (4.4 pJ for a data macro at 900 MHz). The kit's power tables are not
       used. The workload's L2 model answers within 90 cycles.
     - power run on the final netlist with bench run workload, IR maps at 1.25 times
       peak
   * - R11
     - serious
     - At about 1.5 W/mm\ :sup:`2` with checkerboard bumps at 50 um, the top's drop is
       about 2.5% with pad-wide feed points, over a 1.8% share.
     - The 2.4% at 1 times peak is split as 2.0% for the top and 0.4% for a partition.
       Feed points span each bump's pad, and M8 and M9 straps are wide and close. The
       drop is first measured on the first placed top.
     - signoff run ir at both levels, IR maps at 1.25 times peak
   * - R12
     - moderate
     - Beside the miss port the spine carries about 1,210 east-west wires, 111% of
       half the M4 and M6 tracks of a 60 um spine.
     - The spine is 68 um tall and the die about 641 x 262 um.
     - global route overflow map of the first placed top
   * - R13
     - moderate
     - Setting ``MISS_ENTRIES`` from the synthesized count puts the design about 12%
       over 192,000 cells as placed, since macro inputs need about five hold buffers
       each.
     - Size is set against the count as placed. Synthesis aims near 19,500 cells a
       partition.
     - cell count of the first placed runs, both levels
   * - R14
     - moderate
     - A fill register at the middle of the north edge cannot be fed from pins over
       the partitions, since only vertical M7 crosses them, and 320 pins would have to
       enter a 12 um channel.
     - The ``l2_fill_*`` pins are spread over the north row and run down M7 to a fill
       register in the spine. Only ``l2_req_*`` sits in the channel.
     - pin placement check in CI, first placed top

The first review also noted that the AHB handshake must reset to the state that blocks
a new transfer, which the specification states.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - S1
     - serious
     - The one-bit epoch accepts stale fills. Bank 3 entry 5 is outstanding in epoch 0
       and ``rst_n`` pulses twice before L2 answers. The epoch is 0 again, a new miss
       takes entry 5, and the old fill matches and is written under the new tag. A
       BIST run cut short by ``trst_n`` does not flip the epoch, so a fill owed from
       before it matches too.
     - Fixed. ``cold_rst_n``, the reset shared with L2, clears the epoch and two counts
       of owed reads, one for each epoch value, which are kept across ``rst_n`` and
       BIST. After a release of ``rst_n``, initialization waits until no read of the
       current epoch is owed.
     - bench runs stale_fill, reset_cold, reset_core
   * - S2
     - serious
     - A station with one holding register takes bank 1's return into it at edge *t*
       and raises its stop, which the bank registers only at edge *t* + 1. The bank
       loads another return at edge *t* + 1, and the station overwrites the held one.
     - Fixed, first by two holding entries per bank and lane, then by the grant
       protocol of row C1, under which a station holds no return and raises no stop.
     - bench run order, RTL assertions at the stations
   * - S3
     - serious
     - BIST starts while the filter unit holds six sectors and the lane has 2 credits.
       BIST reloads 8 credits although the filter unit was not reset, its six later
       pulses bring the lane to 14, and the lane overruns the filter unit's buffer.
     - Fixed. The credits are reset only by ``rst_n`` and keep counting through BIST.
       A return cut by BIST before the port gives its credit back.
     - bench run bist
   * - S4
     - serious
     - ``rst_n`` falls between edges and the plan's asynchronous gating drops
       ``req0_ready`` and ``l2_req_valid`` at once, inside the setup window of the
       address unit and L2. One side counts a transfer that the other did not take.
     - Fixed. Reset assertion is synchronized and all outputs come from ``clk`` flops.
       Transfers taken up to the edge at which ready falls are flushed.
     - bench run reset_core, signoff run crossings
   * - S5
     - moderate
     - ``hresetn`` falls while a write to HIT_COUNT is crossing. The slave's address
       and data registers reset while the core samples them, and the core applies a
       false setting, for example an invalidation.
     - Fixed. The crossing's holding registers are outside ``hresetn`` and stay
       unchanged until the acknowledge of the old request has cleared.
     - bench run reset_ahb
   * - S6
     - serious
     - Lane 0 takes a hit in each cycle, and all station loads are reserved for fresh
       hits. A replay from bank 5 held at station 1 never finds a free slot, and its
       wave stops for as long as the traffic lasts.
     - Fixed. A bank whose queue has waited 16 cycles without a grant raises a bubble
       request, and the lane's ready then falls in alternate cycles. The owner counter of the time division
       advances only on unreserved slots, and each station gets one in four of them.
     - bench run order

Change after the first placement
================================

The first placed top showed that the holding entries of row S2 cost 11,088 flip-flops,
and the top synthesized to 55,041 logic cells against the 48,000 that sign-off allows
for its planned size of 32,000. The return lane was changed, and the change was
worked through the cases of rows R8, R9, S2 and S6 again.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - Top at 55,041 logic cells, over the 48,000 allowed, with 11,088 flip-flops in
       station holding entries.
     - Returns that are not fresh wait in the bank's output queue (two per lane) and
       leave only in an unreserved slot that their station grants three edges ahead,
       or in a slot reserved for their own bank whose fresh hit did not come. No two
       returns can meet on a lane. The top then synthesizes to about 35,500 logic cells.
     - top synthesis cell count, bench runs order, peak, latency and workload, RTL
       assertions at the stations and bank outputs
   * - C2
     - moderate
     - Under the grant protocol, replays may use unreserved slots only. In the workload
       run misses leave their reserved slots empty, the replays starve, and the bubble
       caps each lane near half rate (1.01 returns per cycle against 1.60 before, in
       the testbench's own workload run on the working tree).
     - A bank may send the head of its queue in its own reserved slot when its fresh
       hit does not come. The workload run then gives 1.43 returns and 0.69 fills per
       cycle (sign-off bench run at commit e68288e).
     - bench run workload

Change of the L2 ports, the clock trunk and the bump plan
=========================================================

The plan later moved the L2 port registers into the north edge strip, gave the
partitions' clock pins a trunk of their own with a delay chain, and set the bumps at
13 x 5. The rows below were worked from the plan's coordinates. The slews and corner
delays of rows L3 and L4 come from OpenSTA on a model of the trunk, built from the
kit's Liberty files with M5 wire at the flow's clock estimate (19.3 ohm/um, 0.172
fF/um), and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 32 22

   * - id
     - severity
     - failing case
     - fix or reason for none
     - covered by
   * - L1
     - moderate
     - The plan does not say how the miss port learns that the request stage has room,
       now that ``l2_req_ready`` stops at the pins. A read taken at edge *t* is in the
       stage's head at *t* + 1, is accepted at *t* + 2, and its credit is registered in
       the stage at *t* + 2 and in the miss port's count at *t* + 3. A credit can
       therefore be spent again at *t* + 4. A stage of two entries (a head and one skid
       entry) then sends 2 reads in 4 cycles, 0.5 per cycle, while the peak workload
       needs one fill, and so one read, per cycle.
     - Fixed. The stage has a head and 3 waiting entries, and the miss port 4 credits,
       both cleared by ``rst_n``.
     - bench run workload (1.00 L2 read per cycle), the stage's RTL assertions
   * - L2
     - minor
     - The north strip runs from the north partitions' keep-out at 259.0 um to the core
       edge at 260.82 um, which is 6 whole rows (259.20 to 260.82 um). Over the 11.88 um
       channel that is 71.3 um of row, and the 53 head flops alone take 71.6 um
       (``SDFHx1``, 1.35 um wide). The head and 3 skid entries are about 230 flops and
       53 four-way selects, about 110 um\ :sup:`2`, 5.7 times the 19.2 um\ :sup:`2` of
       strip over the channel. The stage spreads over about 100 um of strip above
       columns 1 and 2, where 46 fill pin registers also stand, so its pin paths are up
       to about 50 um, not a few micrometres.
     - Proposed. The floorplan gives the stage's span of strip and its share of the
       rows. At 50 um of M4 the paths keep most of the 468 ps, so the budget stands.
     - none yet
   * - L3
     - serious
     - The trunk's nodes stand at x = 43.8, 190.7, 337.5 and 484.4 um (columns), 117.2
       and 411.0 um (pairs) and 264.1 um (root), all at y = 131 um, with no stage between
       them. The root drives two arms of 146.9 um, and the last delay stage (a
       ``BUFx4``) drives about 165 um from the ``clk`` pin up to the root, since the
       chain is stacked at the pin. At the typical corner the slew reads 147 ps at the
       root's input and 110 ps at the pair stages' inputs, against the 60 ps that
       sign-off allows for clock pins.
     - Fixed. A stage stands every 37 um along every arm and along the climb from the
       ``clk`` pin, the same number on equal arms, and the delay stages stand at the
       ``clk`` pin ahead of the climb's first stage.
     - ``make measure-clock`` and sign-off's ``clocks`` on the top after its tree
   * - L4
     - moderate
     - The delay chain is sized at the slow corner alone. A ``BUFx4`` stage is 32.9 ps
       at the slow corner and 16.6 ps at the fast one (ratio 1.98), the partition's
       insertion scales 245.0 to 148.7 ps (1.65, its two views), and the trunk model
       scales 310.0 to 210.2 ps (1.47, mostly wire). If the top's tree scales as the
       partition's, the trunk's partition pins land about 22 ps late at the fast corner,
       less 3.4 ps per delay stage. The fast view leaves little room for this. Its
       earliest output change is 205.2 ps after the clock pin and its latest input hold
       requirement is 118.8 ps, 86.4 ps apart. Less 16 ps of hold uncertainty in the
       two directions and the top boundary registers' spread (114.8 ps at the slow
       corner in the last build, about 70 ps if scaled by 1.65), about 1 ps and the top
       flops' clock-to-output time remain.
     - Proposed. The chain is sized from the partition view's boundary arcs (clock to
       output and input hold) at both corners, to the count that gives the largest
       smaller hold slack of the two directions, and the trunk's arrivals are reported
       at both corners.
     - none yet
   * - L5
     - moderate
     - The top's allowance of 1.4 ohm per VDD bump assumes the mean 9 mA. The east
       column holds the lane units (about 19,000 of the 217,000 cells as placed, about
       13 mW of the 150 mW of logic) and the ten register files (about 7.7 mW at the
       workload's 1.43 returns per cycle), about 21 mW on 13,100 um\ :sup:`2`. That is
       1.6 W/mm\ :sup:`2`, 1.42 times the die's mean, so a VDD bump there carries about
       12.8 mA and a 1.4 ohm path drops 17.9 mV, 2.8% against the top's 2.0% share.
     - Proposed. The allowance is derived for the east column's bumps (at most 0.98
       ohm to their cells), and the straps there are sized to it.
     - none yet
   * - L6
     - minor
     - With 13 x 5 sites in a checkerboard, VSS has 32 bumps and VDD 33. The 300 mA
       returns through 32 bumps at about 9.4 mA each, and a 1.4 ohm path drops 13.1 mV,
       2.08% against the 2.0% share.
     - Proposed. The allowance is set from the rail with fewer bumps, 12.6 mV / 9.4 mA
       = 1.34 ohm, for both rails.
     - sign-off's ``ir`` on the top
   * - L7
     - serious
     - The east column places the lanes' register files in two columns, 8.36 um wide,
       with their pins facing a 26.5 um middle between them (x 603.0 to 629.5 um). The
       west column stands between the spine and that middle from y 63.3 to 198.5 um,
       and over a register file only M5 to M7 run, M6 alone east and west. Every net
       between the lanes' logic in the spine and the register files' pins, the return
       pins on the east edge and any lane logic placed in the middle crosses the west
       column on M6 or through the three 4 um gaps between its files. Global routing of
       run R12 read 531 overflow after 20 extra iterations, all at x 585 to 600 um,
       on nets of the lanes' wave logic placed on both sides.
     - Trial. Keeping the middle free during global placement crowded the lanes'
       logic into the spine's east end (run R13: setup -274.1 ps after the tree, 6,991
       overflow after five extra iterations). The west column now faces the spine
       (run R14), so that only the east column's files and the return pins are reached
       across it. That cleared the overflow only by detours: in run R18, 189 nets
       were routed over 2.5 times their half perimeter, all in x 440 to 640 um, and
       their extracted delay gave -727.6 ps of setup slack. The west column now stands
       beside the partitions, north and south of the spine's end, and faces east into
       the middle (run R19), so that the spine meets the middle on every layer.
       Global routing of R19 cleared its overflow after 6 extra iterations (R18: 24),
       with 2 nets over that bound, both in the spine west of x 312 um.
     - global routing of the top (runs R12 to R14, R18 and R19)
