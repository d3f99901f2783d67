========================
tex_l1 integration notes
========================

``tex_l1`` is delivered as one hard block of 641.0 x 262.0 um in ASAP7, with eight
bank partitions (``tex_l1_bank``) and 58 SRAM macros inside. It sits between the
texture address unit on its west edge and the texture filter unit on its east edge,
with L2 to the north and the fabric, test and clock pins to the south. It has one
supply, VDD and VSS, which enters only through bumps over the die. It has three
asynchronous clocks, four resets and an IEEE 1149.1 TAP, and full scan in 17 chains.

What is seen at the ports and registers is given in the interface specification, and
the design behind it in the specification. These notes give what chip integration must
provide and keep around the block. Figures name the run that produced them. Figures
that rest on the typical-only SRAM models are estimates.

Outline and pins
================

The die is 641.0 x 262.0 um and the core is inset by 1.08 um on every side. The top
routes signals on M2 to M7 and the partitions on M1 to M6, and M8 and M9 carry the power
grid only. The block therefore leaves no layer free for chip-level wires over it, and
the neighbours' routing goes around it.

Pins stand on all four edges. The west and east pins are on M6 and the north and south
pins on M7 (the flow's ``IO_PLACER_H`` and ``IO_PLACER_V``). Each group of ports keeps
to its own stretch of an edge, set by ``scripts/floorplan.py`` and placed by
``flow/scripts/place_pins.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 9 7 8 30 22 24

   * - edge
     - layer
     - pins
     - ports
     - planned stretch (um)
     - placed in run R3 (um)
   * - west
     - M6
     - 70
     - ``req0_*``
     - y 131.0 to 165.0
     - y 131.1 to 164.9
   * - west
     - M6
     - 70
     - ``req1_*``
     - y 97.0 to 131.0
     - y 99.2 to 131.0
   * - east
     - M6
     - 278
     - ``ret0_*``
     - y 130.9 to 260.8
     - y 131.0 to 204.9
   * - east
     - M6
     - 278
     - ``ret1_*``
     - y 1.1 to 130.9
     - y 35.0 to 130.8
   * - north
     - M7
     - 267
     - ``l2_fill_*``, in bit order
     - x 150.0 to 161.9, 443.7 to 455.6 and 590.6 to 639.9
     - not yet placed in a routed run
   * - north
     - M7
     - 55
     - ``l2_req_*``
     - x 296.9 to 308.7
     - x 298.5 to 308.6
   * - south
     - M7
     - 132
     - ``clk``, ``rst_n``, ``cold_rst_n``, AHB-Lite, TAP, ``scan_*``, ``test_mode``
     - x 272.8 to 332.8
     - x 272.9 to 332.7

The request pins lie across the spine, lane 0 in its north half. The return pins of
lane 0 leave from the north half of the east edge and those of lane 1 from the south
half. The ``l2_fill_*`` pins stand in bit order over the channels between partition
columns 0 and 1 and between 2 and 3 and over the east column's north end, each stretch
taking a share in proportion to its length. The ``l2_req_*`` pins stand over the
channel between partition columns 1 and 2.

Each pin is a 0.032 by 0.069 um shape, and pins stand at least 0.128 um apart. Within
its stretch the order of the pins is chosen by the pin placer in each run, except for
the ``l2_fill_*`` groups, so the abstract of the hand-off is the reference for every
pin position.

The port registers stand next to their pins. The request input registers stand in the
15 um strip at the west end of the spine, and the return output registers in the east
column. The fill port's pin registers and the L2 request output stage stand under
their pins, in the north ends of the channels and above the east column's register
files, and a full cycle carries each fill down to the spine and each L2 read up from
it. ``l2_req_ready`` feeds only the output stage.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 16 42

   * - clock
     - pin (run R3)
     - ``func``
     - ``shift``, ``capture``
     - domain
   * - ``clk``
     - south, x 274.1
     - 1.111 ns (900 MHz)
     - 10 ns
     - everything else, the partitions and all macros included
   * - ``hclk``
     - south, x 327.8
     - 2.0 ns (500 MHz)
     - 10 ns
     - AHB-Lite slave and the fabric side of its crossing, scan chain 16
   * - ``tck``
     - south, x 323.0
     - 20.0 ns (50 MHz)
     - 10 ns
     - TAP and its data registers

The three clocks are asynchronous to each other, and integration need not relate them
in frequency or phase. The periods above are the fastest at which the block is timed.
Every crossing passes a two-flop synchronizer or a request and acknowledge handshake.
The constraints bound each crossing to 1.0 ns of data delay with no hold check, in every
mode. In ``shift`` every crossing ends at a scan flop's scan input or at a ``tck`` flop
out of scan, and in ``capture`` each cycle pulses one clock alone. Setup uncertainty is
33 ps and hold uncertainty 8 ps on every clock. Cells and nets are derated by 5% early
and late, and the SRAM macros by 10%.

In ``shift`` and ``capture`` each clock is timed at 10 ns from its own pin with one
waveform. No chain mixes clocks. The specification, sections Clocks and Modes, gives
the clock gates and the mode settings.

The ``clk`` tree starts at the ``clk`` pin on the south edge. The partitions' clock pins
hang on a trunk of matched stages along the spine, and the top registers that exchange
data with the partitions are balanced to the partitions' registers. The Liberty views
of the hand-off hold the insertion delay from the ``clk`` pin to the registers. In run
R16 the top registers were clocked 320.9 to 498.2 ps after the ``clk`` pin and the
partitions' registers 478.0 to 595.8 ps (slow corner, placement parasitics, after the
tree). The final figures stand in the table of section
Figures of the final run.

Port budgets
============

A budget is the part of the cycle taken outside the block. It is counted from the mean
clock arrival at the port registers of its clock, not from the clock pin. Each input
may change from that mean arrival on (a minimum delay of 0), and must be settled no
later than its budget after it. Each output may change from the same instant and is settled within the
cycle less its budget. Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` and
every output as loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 12 18 18 24

   * - ports
     - clock
     - ``func``, each way
     - ``shift``, ``capture``
     - basis
   * - ``req*``
     - ``clk``
     - 445 ps
     - 5 ns
     - requirement
   * - ``ret*``
     - ``clk``
     - 500 ps
     - 5 ns
     - requirement
   * - ``l2_*``
     - ``clk``
     - 610 ps
     - 5 ns
     - requirement
   * - AHB-Lite, ``hresetn``
     - ``hclk``
     - 1,000 ps
     - 5 ns
     - requirement
   * - ``tms``, ``tdi``
     - ``tck``
     - 10 ns
     - 5 ns
     - driven on the falling edge of ``tck``
   * - ``tdo``
     - ``tck``
     - 5 ns
     - 2.5 ns
     - launched on the falling edge of ``tck``
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk``, ``hclk`` for chain 16
     - 555 ps
     - 5 ns
     - half the ``clk`` period
   * - ``rst_n``, ``cold_rst_n``, ``trst_n``
     - none
     - 1.0 ns maximum delay
     - 1.0 ns maximum delay
     - asynchronous, no hold check
   * - ``test_mode``
     - none
     - static
     - static
     - set by case analysis

``scan_out`` is not timed in ``func``, because no tester samples it there. The
derivation of what each budget leaves inside the block is in the specification,
section Port budgets, and the budget of each port is in the interface specification,
section Ports.

The budgets hold only where the neighbours' registers are clocked at the mean arrival
of this block's port registers. The chip clock tree must therefore deliver ``clk``
to this block's pin ahead of the neighbours' registers by the block's insertion delay.
The Liberty views refer every arc to the ``clk`` pin with that delay inside, at each
corner. Any difference between the two comes out of the budget. Sign-off holds each port register within 5% of its clock's period of
the mean (55.6 ps on ``clk``), so the spread inside the block is small against the
budgets. The SDC of each mode in the hand-off gives the same budgets referred to the
routed tree's mean arrival, written from the final database.

Resets
======

``rst_n``, ``cold_rst_n`` and ``trst_n`` are asynchronous at their pins, and ``hresetn``
is synchronous to ``hclk``, as AHB-Lite has it. Each reset acts alone on its own domain.
What each one does at the ports, and the first access after it, is given in the
interface specification, section Resets. Integration must keep the rules below.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - reset
     - clock that must run
     - rule
   * - ``rst_n``
     - ``clk``
     - Low for at least four ``clk`` cycles. The filter unit must be reset by the same
       ``rst_n``, because the lanes restart with 8 credits and take its buffer as
       empty. It may be asserted alone at any time.
   * - ``cold_rst_n``
     - ``clk``
     - Low for at least four ``clk`` cycles. Asserted at power-up together with
       ``rst_n``, and whenever L2 is reset, and L2 drops every read that it owes while
       it is low. The filter unit must be reset with it, as with ``rst_n``.
   * - ``hresetn``
     - ``hclk``
     - Released on a rising edge of ``hclk``, as AHB-Lite requires. The cache runs on
       through it.
   * - ``trst_n``
     - none
     - Asserted at power-up, because the TAP controller and instruction register have
       no other reset. ``tms`` is held high across its release, so that the controller
       stays in Test-Logic-Reset whichever ``tck`` edge comes first.

L2 is not reset with ``rst_n`` and can still owe fills from before it. The cache tells
fills of an earlier reset apart by one epoch bit in ``l2_req_id`` and ``l2_fill_id``,
which flips at each release of ``rst_n``, and it keeps a count of the reads owed for
each value of the bit through ``rst_n`` and BIST. After a release it holds ready low
until no read of the new epoch is owed, so no wait for owed fills is needed before
``rst_n``. ``cold_rst_n`` clears the counts and the epoch, which is why it must go with
every reset of L2. STATUS.FILLS_OWED shows whether any read is owed.

When the BIST request reaches the core, the core holds ready low on both lanes, waits
until both lanes are idle and no fill is owed, and only then starts BIST. A BIST run
therefore never starts with a fill owed.

Power
=====

The block has one supply, VDD and VSS. It is timed at 0.63 V (slow corner), 0.70 V
(typical) and 0.77 V (fast). Peak power is the testbench's sustained workload with
every bank hitting, a fill each cycle and both lanes busy.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - estimate
   * - peak power, whole block
     - 189 mW (39 mW of macros at their access rates, 149 mW of logic)
   * - peak current at 0.63 V
     - 300 mA
   * - power density
     - 1.12 W/mm\ :sup:`2` over 0.168 mm\ :sup:`2`
   * - current per VDD bump
     - 9.1 mA over 33 VDD bumps
   * - partition
     - about 21 mW each

The power figures are the specification's (section Power grid), and the current per
bump divides its peak current over the bump plan below. They rest on the SRAM figures
of the specification, section Memories, and not on a power run of the final netlist.

The bumps stand at a 50 um pitch over the whole die, 13 columns of 5, with VDD and VSS
alternating in a checkerboard. That gives 65 bumps, 33 on VDD and 32 on VSS, each with
a 16 um pad. The first bump (B0_0, VDD) is at x 20.5, y 31.0 um. Each bump feeds the M9
straps under its pad, and sign-off feeds each net at points on those straps spread
over the pad. The bump plan is written by ``scripts/floorplan.py`` into
``signoff/tex_l1.bumps.toml``.

.. The figures below come from make bump-table on run R18's sign-off run.

``make bump-table`` writes each of the 65 bumps with its net, position and current at
peak to ``build/handoff/bumps.rst``, and draws the plan over the floorplan in
``runs/tex_l1_bumps.png``. At run R18's sign-off power of 270.9 mW each rail carries
387 mA. The most loaded bumps are B12_2 on VDD (x 620.5, y 131.0 um, 31.2 mA) and B12_3
on VSS (x 620.5, y 181.0 um, 29.6 mA), in the column over the register files. R18 is
routed but not signed off.

Static IR drop is limited to 3% per rail at 1.25 times peak power, which is 2.4% at the
peak that sign-off simulates. The block shares it as 2.0% for the top (bump to
partition pin, and the top's own cells) and 0.4% inside each partition. The shares
count from the bump pads, so the drop of the package and of the chip's supply to the
bumps comes on top of them.

Test
====

Scan is full, except for the 76 flops on ``tck`` (TAP controller, instruction register,
TAP data registers and the synchronizer of the BIST done flag), which the tester reaches
through the TAP. The 17 chains run from ``scan_in[c]`` to ``scan_out[c]``, and no chain
mixes clocks. ``test_mode`` is 1 in ``shift`` and ``capture`` and tied to 0 in
operation. ``scan_en`` is 1 in ``shift`` and 0 otherwise. The tester's capture
procedures must pulse one of ``clk``, ``hclk`` and ``tck`` per capture cycle, because
the crossings between them have no hold check.

.. list-table::
   :header-rows: 1
   :widths: 14 12 56 18

   * - chain
     - clock
     - contents
     - flops
   * - 2\ *b* + *h*, *b* = 0 to 7, *h* = 0, 1
     - ``clk``
     - a sixteenth of the top's ``clk`` flops, then chains 2\ *h* and 2\ *h* + 1 of
       bank *b*
     - 3,384 or 3,385
   * - 16
     - ``hclk``
     - the top's ``hclk`` flops alone
     - 60

The flop counts are derived in the specification, section Test, from run R14's
placement. The flow stitches the flops by location, so the final lengths are those of
the hand-off netlist. A load and unload takes as many shift cycles as the longest chain
has flops, and chain 16, much shorter, shifts alongside the others. Run R2 shifted
53,980 scan flops through the 16 chains that the top had then, in simulation of the
routed top's netlist. No top with 17 chains has been built yet.

The TAP follows IEEE 1149.1 on ``tck`` with a 4-bit instruction register. It has
IDCODE (selected after reset), BIST_START, BIST_STATUS and BYPASS. Codes, data
registers and the order of the result bits are in the interface specification,
section TAP.

Memory BIST runs March C- at speed on ``clk`` over all 58 macros at once. The longest
engine takes 2,560 ``clk`` cycles (2.85 us at 900 MHz). A run goes as follows:

1. Load BIST_START and go to Run-Test/Idle. The core holds ready low on both lanes,
   lets both lanes drain, waits until no fill is owed, and then starts BIST. AHB-Lite
   accesses to core registers other than STATUS answer ERROR while BIST runs.
2. Stay in Run-Test/Idle until BIST has run. The wait covers the drain, whose length
   depends on the latency of L2, as well as the run itself. The interface
   specification, section TAP, gives the least wait.
3. Load BIST_STATUS and shift out its 59 bits, done and one fail flag for each macro.
   Loading it clears the request. A run that has not completed ends early, and the
   core initializes again before ready rises. After a completed run, ready has
   already risen with BIST_START still loaded.

Done reads 0 if BIST was cut short, and a fail flag reads 1 for a macro that returned a
wrong word. ``trst_n``, ``rst_n`` or ``cold_rst_n`` during a run stops it.

Hand-off views
==============

``make handoff`` writes the views of each level from its final database into
``build/handoff/LEVEL/``, where LEVEL is ``tex_l1_bank`` or ``tex_l1``.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - view
     - files
     - contents
   * - layout
     - ``LEVEL.gds``
     - Merged layout, the top's with the partitions' inside. The kit's SRAM macros
       have no layout, and their cells are empty.
   * - abstract
     - ``LEVEL.lef``
     - outline, pins and blockages
   * - timing
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at each corner, with extracted parasitics
   * - netlist
     - ``LEVEL.v``
     - final netlist, with the partitions and macros as instances
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - extracted from the final database
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - one SDC for each mode, with port budgets resolved against the routed tree

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF,
0.77 V, 0 C). ASAP7 has one set of extraction rules, so the three SPEF files hold the
same parasitics and the corners differ in their cells alone. The top's views are timed
with the partition's views of the same corner. The SRAM macros' Liberty is typical only
and derated by 10% at every corner, so every timing view is an estimate. The kit's
fakeram Verilog models OR each write into the stored word. Simulate the block with the
write corrected to replace the word, as the project's simulations do.

Figures of the final run
========================

.. The figures below are taken from the final run, each with the run that made it.

Cells that read "waits for the routed top" are filled from the final run of each
level, and each figure then names the run that made it. Until then the second column gives the
specification's estimate or the latest earlier run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - estimate or earlier run
     - final run
     - run
   * - peak power, whole block
     - 189 mW (specification, estimate)
     - 270.9 mW
     - R18, top sign-off, not signed off
   * - peak current at 0.63 V
     - 300 mA (specification, estimate)
     - waits for the routed top
     -
   * - static drop at the top, VDD and VSS
     - 2.62% and 2.50% (R3, ``--only ir``, 12 bump columns)
     - 2.46% and 1.98%, VDD over the top's 2.0% share
     - R18, top sign-off, not signed off
   * - power of one partition
     - about 21 mW (specification, estimate); 20.52 mW (R3)
     - 21.13 mW
     - R16, partition sign-off
   * - static drop in a partition, VDD and VSS
     - share 0.4%; 0.274% and 0.201% (R3)
     - 0.274% and 0.202%
     - R16, partition sign-off
   * - ``clk`` insertion at the port registers, mean and spread
     - 494.0 to 608.8 ps at the top registers (R3, before routing)
     - mean 750.3 ps at the slow corner, up to 305.0 ps from it (lane 1's return registers)
     - R18, top sign-off, not signed off
   * - scan flops per chain, longest chain
     - 53,980 flops in 16 chains (R2)
     - 54,219 flops in 17 chains, longest 3,385
     - R18, ``make scan-sim``

Open items
==========

The block is not signed off. The partition passes its whole sign-off (runs R3 and R16,
and R16 with the release bars as well). The top
has not passed its own, and ``signoff/pending`` lists each open check with its latest
figure. Those that matter to integration are below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - item
     - latest figure
     - what it means for integration
   * - top timing
     - setup -253.5 ps at 393 endpoints (``l2_fill_data`` to the fill port), hold
       -42.2 ps at 627 endpoints, fast corner, R3 ``--only slack``
     - the ``func`` budgets are not yet met inside the block at 900 MHz
   * - ``tdo`` in ``shift``
     - -311.6 ps, R3
     - ``tdo`` settles up to 311.6 ps later in ``shift`` than its budget allows
   * - clocks
     - clock slew up to 179 ps against 60 ps, port registers up to 160 ps from their
       mean against 55.6 ps, R2; with taps for late port registers, 692.0 to 773.7 ps
       after the tree in R16 (flow's own timing, slow corner)
     - the insertion delay of the views is not yet the final one
   * - static drop at the top
     - 4.71% VDD and 5.60% VSS against 2.0%, R2 whole run
     - the top's grid is not signed off, and the bump plan may still change with it
   * - routing, DRC, LVS of the top
     - 30 violations after iteration 11 of detailed routing, 29 of them on M3 between
       signal wires and the grid, R16, whose router was then killed for lack of memory
       with no database kept
     - the layout view is not yet clean
   * - equivalence, structure, logic checks of the top
     - passed on the top's tree database, not yet on a routed top
     - the netlist view is not yet proven against the RTL

Until the top signs off, the hand-off views come from its best routed database, and the
figures above stand in place of final ones.
