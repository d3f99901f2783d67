====================
tex_l1 specification
====================

``tex_l1`` is the texture L1 cache of one GPU compute unit. It sits between the
texture address unit, which sends up to two sector requests per core clock, and the
texture filter unit, which takes up to two 32-byte sectors per clock on two credited
return lanes. Returns are ordered within a wave and free across waves, so a wave that
hits overtakes a wave that missed. Misses go to L2 on a miss port, and L2 answers on a
256-bit fill port. The design is built in ASAP7 for 900 MHz at SS, 0.63 V and 100 C,
as eight hardened bank partitions (``tex_l1_bank``) in two rows about a spine of top
level logic. Registers are reached over AHB-Lite on the fabric clock, and memory BIST
is started from an IEEE 1149.1 TAP.

Ports, registers and the outcome of requests that meet on one address or resource are
given in the interface specification. The RTL is frozen, as the section RTL freeze
gives. Figures that rest on the typical-only SRAM models are marked as estimates.

Function
========

Each lane (0 and 1) accepts one request per cycle over valid and ready. A request
carries a 48-bit byte address, a wave number (16 waves) and a 16-bit return tag. The
cache returns the whole 32-byte sector that holds the address, on the lane that took
the request, with the request's tag and wave. Within one lane and one wave, sectors
are returned in the order in which their requests were taken. Between waves, and
between the two lanes, the order is free.

The cache holds read-only data. A miss fetches one sector from L2, and the fill is
written into the bank and returned to each request waiting for it. An invalidation
requested over AHB-Lite clears all sectors. Hit throughput is one sector per lane per
cycle, 64 bytes per cycle for the two lanes, when the lanes use different banks and
the filter unit returns credits at the same rate.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - unit
     - place
     - contents
   * - request input
     - top, west
     - per lane input register and one skid entry, allocation of a completion node and
       a return buffer slot, bank credit counters, ``req*_ready``
   * - request crossbar
     - top, spine
     - both lanes' requests sent east along the spine to all banks and to the lane
       units
   * - bank
     - partition, 8 copies
     - input queue per lane, tag lookup, miss entries, fill write, replay, output
       queue, BIST engines for its six macros
   * - return crossbar
     - top, spine
     - two 270-bit return lanes running east, one station per bank column
   * - lane unit
     - top, east, 2 copies
     - completion table, head wakeup, writeback select, return buffer, output
       register, credit counter
   * - miss port
     - top, spine
     - miss queue per bank, round-robin arbiter, send register and credits
   * - L2 request port
     - top, north edge
     - ``l2_req_*`` output register, three waiting entries, counts of fills owed
   * - fill port
     - top, north edge and spine
     - fill register at the pins, epoch check, routing of each fill to its bank
   * - register slave
     - top, south
     - AHB-Lite slave on ``hclk``, crossing to the core clock, registers
   * - test
     - top, south, and partitions
     - TAP on ``tck``, BIST controller and engines, scan, clock gates

Address map
===========

Lines are 64 bytes and hold two 32-byte sectors. Banks are interleaved on the line
address. Each bank holds 32 sets of 4 ways of 64-byte lines, which is 8 KB, and the
cache holds 64 KB.

=================  ======  ==========================================
field              bits    use
=================  ======  ==========================================
byte in sector     4:0     ignored, the whole sector is returned
sector             5       sector in the line
bank               8:6     one of eight banks
set                13:9    32 sets per bank
line tag           47:14   34 bits
=================  ======  ==========================================

A bank receives a 40-bit address, {line tag, set, sector}. Valid state is kept per
sector. A miss fetches one sector and never evicts the other sector of its line.

Hit pipeline
============

The hit latency is counted from the edge at which a request is transferred
(``req*_valid`` and ``req*_ready`` both high) to the edge at which the filter unit
first samples ``ret*_valid`` for it. The bound of 12 cycles holds for a hit whose wave
list is empty, whose bank has no other request and whose lane has no other return
waiting. Each register below is named by the edge that loads it.

.. list-table::
   :header-rows: 1
   :widths: 8 30 18 44

   * - edge
     - register
     - place
     - work before the edge
   * - 0
     - input register
     - top, west
     - transfer at the pins
   * - 1
     - launch register
     - top, west
     - node, next spare node and slot allocated, bank credit taken
   * - 2
     - spine middle register
     - spine, die middle
     - first half of the spine
   * - 3
     - bank input register, lane unit request register
     - partition, east column
     - rest of the spine, partition input pin
   * - 4
     - tag SRAM address
     - partition
     - lane arbitration in the bank, completion table write in the lane unit
   * - 5
     - data SRAM address
     - partition
     - tag compare over four ways, miss entry lookup, way select
   * - 6
     - bank output register
     - partition
     - data SRAM read
   * - 7
     - station register
     - spine, bank column
     - partition output pin, insertion at the station
   * - 8
     - arrival register
     - east column
     - merge of four stations, rest of the spine east
   * - 9
     - return buffer write, done flag
     - east column
     - wakeup compare against head and second nodes
   * - 10
     - return buffer read address
     - east column
     - writeback select, credit grant, head advance
   * - 11
     - output register
     - east column
     - return buffer read
   * - 12
     - (filter unit)
     - outside
     - samples ``ret*_valid``

Each partition input feeds a register and each partition output comes from a register.
Paths between the levels are then wire and clock skew only. All banks have the same
number of stages to the lane unit, whichever column they are in, and hits sent one per
cycle on a lane arrive one per cycle and never meet on the return lane. Edges 2 and 7
are the only spare stages in the bound. They are kept or removed for all banks
together, and a change that adds a stage elsewhere must remove one of them.

A stage has 1,111 ps less 33 ps of setup uncertainty, 1,078 ps. A macro stage loses
218 ps of clock to data and 50 ps of setup (typical models derated by 10%, an
estimate), which leaves 810 ps for logic and wire. The longest wires in one stage are
the return lane from station 0 to the east column, about 510 um, and each half of the
request spine, about 300 um.

Ordering
========

Each lane has 64 return buffer slots and a completion table of 128 nodes. A request
launches only while its lane has a free slot, so at most 64 requests of a lane have
launched and not returned, and with the input register and skid entry at most 66 have
been taken and not returned. A return never lacks a buffer.
Slots are allocated when the request is
launched and not when its data arrives, because a slot that waited for data could
deadlock behind a wave head whose data had no room.

The completion table holds one list node per request, {next node, slot, return tag}.
Each wave keeps a spare tail node. After reset node *w* is the spare tail of wave *w*
and nodes 16 to 127 are free. A request fills its wave's tail node and links a newly
allocated spare behind it, in one write of the 1R1W table, ``table[node] = {next,
slot, tag}``. A wave is empty when its head equals its tail. Live nodes (at most 64)
plus the 16 spare tails never exceed 80, and a free slot therefore implies a free
node. The node and slot travel with the request through the bank and come back with
the data.

The head and the node after it (the second) are held in registers for each wave, with
their slot and tag. On an advance the second becomes the head and a table read refills
the second, which lets one wave alone return in consecutive cycles. A request to an
empty wave enters the second register and moves up to the head on the next edge.

The second register is in one of three states: unwritten (the second is the wave's
spare tail, whose row has not been written), being read from the table, or valid. On
an advance the node after the new head is handled as follows:

* when the request register writes that node's row on the same edge, the row is taken
  from the request, because the table macro returns the old word when a node is read
  on the edge that writes it;
* when it equals the wave's tail after that edge's request, it is unwritten and no read
  is made;
* otherwise its row was written on an earlier edge and is read from the table.

Wakeup keeps a done flag per node. Each arrival sets the flag of its node and is
compared with the head and the second of each wave of its lane. On an advance the new
head is awake when its done flag is set or when the arrival register holds its node
on that edge. Otherwise a wave wakes when an arrival matches its head. The return
buffer is written on the arrival edge (edge 9) and read at the earliest on the select
edge after it (edge 10), so a slot is never read on the edge that writes it.

Writeback select picks one awake wave round-robin in one cycle, takes a credit, starts
the return buffer read and advances the head. The old head node and its slot then go
back to the free lists of the request input. Select is not pipelined, since it sets
the return rate.

Credits follow the filter unit's buffer. The filter unit is reset by ``rst_n`` and its
buffer is empty after that reset. After ``rst_n`` the lane holds ``RET_CREDITS`` (8)
credits, spends one per return and gains one per cycle with ``ret*_credit`` high. The
credit counter is reset by ``rst_n`` and ``cold_rst_n`` only and ignores credit pulses
while either holds it. BIST does not reset it, because the filter unit is not reset by
BIST and keeps returning credits for sectors that it already holds. A return that was
granted but is cut by BIST before it reaches the output register gives its credit back.

Banks
=====

A bank serves one data array access per cycle. Its priority is fill write, then
replay, then new requests, with the two lanes alternating. A hit reads both data SRAMs
in one cycle, because SRAM 0 holds bytes 15:0 and SRAM 1 holds bytes 31:16 of each
sector, at word {set, way, sector}. The tags are one ``fakeram_32x46`` per way, at
word set, holding the 34-bit line tag in bits 33:0. Sector valid bits and pseudo-LRU
state are flops.

A request reads the tags only in a cycle that no fill write, replay, tag write or
delayed L2 send claims, so a hit reads the data array in the next cycle and is never
held between the two. Tag read data is valid only in the cycle after the read, and a
held request would have to read the tags again. The compare stage decides on the
state as it stands after the edge that starts the stage. An allocation writes its
victim's tag one edge after the compare, and a request compared in the cycle of that
write takes the new tag from the write instead of the macro's word. The sector valid
bits, pseudo-LRU state and the miss entries' set and way are forwarded in the same
way. A fill sets its sector valid on the edge that writes its data.

Each lane has an input queue of ``BANK_IN_DEPTH`` (4) entries in each bank. The
request input starts with 4 credits per bank and lane, spends one per launch and gains
one per ``in*_credit`` pulse, sent when a queue entry frees. A hit that is captured in
the bank input register at edge 3 and is not delayed is presented in the output
register at edge 6 marked fresh. A request delayed for any reason (queued, lost lane
arbitration, fill or replay priority, output frozen) and all replays are presented as
not fresh.

Misses
------

A miss allocates one of ``MISS_ENTRIES`` miss entries (planned 32, accepted 16 to 48).
An entry holds {set, way, sector, up to four waiters, sent}, where a waiter is {lane,
node, slot}. Where the line is absent, the miss also takes a victim way. Replacement
takes an empty way of the set first, otherwise the pseudo-LRU way, and never a way
that has a miss entry outstanding. Any way without an outstanding entry is a correct
victim, and the choice among them affects only the hit rate. The new tag is written
and both sector valid bits of the way are cleared.

A later request to a sector that is already outstanding joins the newest entry for
that {set, way, sector} as a waiter. When that entry's waiter list is full, the
request allocates a further entry for the same sector and way, which sends its own L2
read. Older entries of a sector therefore always have full waiter lists, and only the
newest can take a waiter. A bank stalls when a request misses, cannot join an entry
and finds no free entry, or finds all four ways of its set with a miss outstanding and
its line absent. Until then hits and requests that join an entry go on. A stalled bank
takes no new request from its queues until a fill frees an entry or a way. Fills and
replays go on during a stall. The effect at the request ports is per lane, as given in
the interface specification, section Requests.

Each entry sends one request to L2 with ``l2_req_id`` = {epoch, bank, entry}, through
a miss queue of ``MISS_QUEUE_DEPTH`` (2) entries per bank in the miss port, which
returns a credit for each request it passes on. The miss port takes the banks
round-robin.

The chosen read is loaded into the miss port's send register and crosses the spine in
one cycle to the L2 request port (``u_l2_req_port``) at the north edge. There it
enters the output register that drives ``l2_req_*``, or, behind an older read, one of
three waiting entries, and reads leave in the order in which the miss port chose them.
``l2_req_ready`` is used only inside the request port, which returns a credit to the
miss port on a registered wire for each read that L2 takes. The miss port holds four
credits, one for each place in the request port. A credit spent at edge *t* is back in
the miss port's count at edge *t* + 3 when L2 takes the read at once, and can be spent
again at *t* + 4, so four credits keep one read per cycle going while
``l2_req_ready`` stays high. The request port adds one cycle to a miss, and misses
have no latency bound.

Fills and replay
----------------

A fill is accepted in any cycle, without back-pressure. The fill port registers it,
drops it if its epoch differs from the current one, and sends it to its bank on a
second register. The bank writes the sector into both data SRAMs, sets the sector
valid, and then replays each waiter as a hit on the known set and way. The entry is
freed on the edge at which its last replay is issued to the data array.

Each entry has one L2 read outstanding and is freed only after its fill. Once
initialization has ended, a fill of the current epoch therefore names a waiting entry,
and a fill for an entry that is not waiting is an error of L2. The bank drops it.

The epoch bit flips at each release of ``rst_n`` and of ``cold_rst_n``, once when both
were low, because L2 is not reset with ``rst_n`` and can still owe fills from before it.
The epoch flop is cleared by ``cold_rst_n``, the reset that this cache shares with L2,
and BIST does not flip it.

The request port counts the reads that L2 takes at the pins in two counts, one for each
value of the epoch bit of ``l2_req_id``. A read taken at edge *t* is registered in
``taken`` at *t* and counted at *t* + 1, and reads taken in the edges after ``rst_n``
falls are counted until ``l2_req_valid`` falls. Every fill at the pins counts down the
count of its own epoch bit, in reset and BIST too, because the valid flop of the fill
pin register is reset by ``cold_rst_n`` alone. The counts are kept through ``rst_n`` and
BIST and are cleared only by ``cold_rst_n``, and L2 drops every read that it owes while
``cold_rst_n`` is low. The counts have no floor at zero, since L2 must not deliver a
fill for a read that it has not taken, and an RTL assertion checks this.
``STATUS.FILLS_OWED`` is 1 while either count is not zero.

One epoch bit tells fills apart across one release only. After a release, a read that
carries the new current epoch and is still owed was taken before an earlier release,
and its fill would match a new miss with the same id. Initialization therefore does
not end while the count of the current epoch is not zero. ``init_count`` in the core
control reaches its last value, and ``core_running`` then waits for the registered
flag of that count. Ready stays low meanwhile, and those fills are dropped because no
entry waits for them. No fill owed from before a release of ``rst_n`` is therefore
ever accepted, for any sequence of ``rst_n``. BIST starts only after every owed fill
has arrived (section Test), and a run cut short by ``trst_n`` keeps the epoch and the
counts.

Invalidation
------------

Setting ``CTRL.INVALIDATE`` holds ready low on both lanes, waits until both lanes are
idle and then 16 cycles more for the banks to drain, pulses ``invalidate`` to all
banks, and clears the bit. The pulse clears all sector valid bits. Because the lanes
are idle, no miss entry is in use and no fill is owed when it is sent.

Return lane
===========

Two return lanes run east along the spine. Each carries 270 bits (data 256, node 7,
slot 6, valid 1). Station *k* (column 0 to 3, west to east) serves banks *k* in the
north row and *k* + 4 in the south row. Per lane, a station register (edge 7) holds at
most one return, and the four station registers are merged into the lane unit's
arrival register (edge 8). At most one of them is valid. An invalid station register
holds zeros, so the merge is an OR.

A request launched on a lane at edge *t* reserves that lane's station register load at
edge *t* + 6, the slot of its fresh hit. Each station delays the lane's spine middle
valid (edge 2) by four edges to know which loads are reserved. A fresh return goes
straight into the station register in its reserved slot. Returns that are not fresh
(replays and delayed hits) wait in the bank's output queue of two entries per lane and
leave only into an unreserved slot that their station owns by time division and has
granted to their bank. Each station keeps a 2-bit owner counter per lane, reset with
the core, that advances at each unreserved slot. All stations count alike, and one
station owns each unreserved slot. The counter must not advance on reserved slots. If
it did, the bubbles below, which fall on alternate cycles, would meet only two of the
four owners, and the other two stations would starve.

A grant is decided three edges ahead of its slot, when the reservation is already
known. For a slot loaded at edge *t*:

=======  ==============================================================================
edge     event
=======  ==============================================================================
t - 5    the spine middle register holds the lane's launch of edge *t* - 6, so the
         reservation of slot *t* is known
t - 4    the station registers each bank's ``out*_pending``
t - 3    the station's grant register loads, for an owned unreserved slot, one of its
         two banks whose ``out*_pending``, as registered at *t* - 4, is 1, alternating
         when both are
t - 2    the bank's ``grant_r`` loads ``out*_grant``
t - 1    the bank's output register loads the head of its output queue (fresh = 0)
t        the station register loads whichever bank presents a valid return
=======  ==============================================================================

A bank may also send the head of its queue in a slot reserved for itself, when the
request that reserved it (taken by its input register three edges earlier) missed or
was delayed and no fresh hit fills the slot. No other bank or station uses that slot,
and without this, the slots that misses leave empty would be lost to the replays that
need them. A grant to a bank whose queue has emptied leaves the slot unused. A bank issues a
non-fresh data read for a lane only while its output queue, counting the reads in
flight, has room, so a return is never dropped. Fresh hits need no room and overtake
queued returns, which the lane unit's completion table puts back in wave order. The
stations hold no return and raise no stop, so no two returns meet on a lane by
construction. This replaces the plan's holding registers and registered stop, which
needed two entries of 270 bits per bank and lane (11,088 flip-flops) and put the top
over its size limit. The change has its own row in the design review.

Fresh hits have priority on the return lane, and a lane busy with fresh hits could
keep a queued return off it without limit. A bank whose ``out*_pending`` has been 1
for 16 cycles without a grant raises its station's bubble request. The OR over the lane's stations is registered, and while
it is set the request input holds that lane's ready low on alternate cycles. Each such
cycle leaves one launch out, which leaves an unreserved slot six edges later, and with
the owner counter each station gets one in four unreserved slots. The equal-latency
and single-valid properties hold by construction and are asserted in the RTL.

Memories
========

Each macro is reached only through a wrapper that holds its BIST multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 8 18 16

   * - use
     - kit macro
     - wrapper
     - count
     - size (um)
     - power at full rate
   * - bank data
     - ``fakeram_256x128``
     - ``tex_l1_ram_256x128``
     - 16
     - 16.72 x 84.0
     - 4.0 mW
   * - bank tags
     - ``fakeram_32x46``
     - ``tex_l1_ram_32x46``
     - 32
     - 6.08 x 11.2
     - 0.5 mW
   * - completion table
     - ``fakeregfile_128x64``
     - ``tex_l1_rf_128x64``
     - 2
     - 8.36 x 33.6
     - 1.4 mW
   * - return buffer
     - ``fakeregfile_64x64``
     - ``tex_l1_rf_64x64``
     - 8
     - 8.36 x 28.0
     - 1.0 mW

The single-port macros have one port and the register files one read and one write
port. All macros read on the clock edge. The fakeram models drive unknown data in each
cycle after an edge with ``ce`` low, and read data is therefore captured in the cycle
right after the read edge. A register file read of a word written on the same edge
returns the old word. The register file models shipped with the kit have wrong ports,
and the project has its own models.

The macros' Liberty is typical only. Each macro is therefore derated by 10% at all
corners, and figures that rest on it are estimates. Its power tables are not used.
Macro power is given to power analysis as an energy per access, the full-rate figure
divided by the access rate at full rate (the design review, row R10). For a
single-port macro full rate is one access per cycle at 900 MHz, and a data macro takes
4.0 mW / 0.9 GHz = 4.4 pJ per access. For a register file full rate is a read and a
write in each cycle, and each read or write takes half the figure divided by the clock
frequency.

The sustained workload has both lanes busy, all banks hitting and a fill each cycle,
so a cycle carries two returns (one hit and one replay), two new tag lookups and one
fill.

.. list-table::
   :header-rows: 1
   :widths: 22 18 38 22

   * - macro
     - energy per access
     - accesses per cycle in the workload
     - power (estimate)
   * - data, 16
     - 4.4 pJ
     - 4 reads for two returns, 2 writes for one fill
     - 6 x 4.4 pJ x 0.9 GHz = 24.0 mW
   * - tags, 32
     - 0.56 pJ
     - 8 reads for two lookups, 1 write for one victim
     - 9 x 0.56 pJ x 0.9 GHz = 4.5 mW
   * - completion table, 2
     - 0.78 pJ per read or write
     - 1 write and 1 read per lane
     - 4 x 0.78 pJ x 0.9 GHz = 2.8 mW
   * - return buffer, 8
     - 0.56 pJ per read or write
     - 4 writes and 4 reads per lane
     - 16 x 0.56 pJ x 0.9 GHz = 8.0 mW

The macros draw about 39 mW in the workload, against 90.8 mW with each macro at its
full-rate figure.

The testbench's workload run reaches this peak: 2.00 returns, 1.00 fill and 1.00 L2
read per cycle over its 2,000-cycle window. Counting each lane's requests from 0,
request 2\ *k* + 1 of lane *i* misses in bank 4\ *i* + (*k* mod 4), and request 2\ *k*
hits a loaded sector in bank 4\ *i* + ((*k* + 2) mod 4). Waves are random, and L2
answers in 33 cycles. The rate depends on the L2
latency, because a replay takes a return slot that no fresh hit has reserved and the
bank pipeline serves fills, replays and tag writes ahead of new requests. At fixed
latencies from 36 to 48 cycles the same traffic gives 1.70 to 1.76 returns per cycle,
and with latencies spread over 20 to 60 cycles 1.64. Hits alone on random banks give
1.73, because the two lanes meet in a bank. An earlier workload with random banks and
L2 latencies reached 1.49 returns and 0.68 fills per cycle. Power analysis takes the
macros' access counts from the run itself.

Sign-off's power analysis takes each kit macro's power from its Liberty, which charges
every clock edge whether or not the macro is accessed, and a ``[power] macro_mw`` entry
could only add to it. No macro draws less there than its full-rate figure times its
access rate at peak, so no entry is set at either level, and the excess stands as
margin in the drop.

.. list-table::
   :header-rows: 1
   :widths: 26 30 22 22

   * - macro
     - accesses per macro at peak
     - required at peak
     - sign-off (Liberty)
   * - data
     - 6 / 16 = 0.375 per cycle
     - 0.375 x 4.0 = 1.5 mW
     - 2.61 mW
   * - tags
     - 9 / 32 = 0.28 per cycle
     - 0.28 x 0.5 = 0.14 mW
     - 2.56 mW
   * - completion table
     - a read and a write per cycle
     - 1.4 mW
     - about 5 mW
   * - return buffer
     - a read and a write per cycle
     - 1.0 mW
     - about 5 mW

The sign-off figures are from the partition's run R3 (power/instances.tsv) and, for the
register files, from their Liberty's 1.345 pJ on each ``rclk`` and ``wclk`` edge. The
register files' excess is about 38 mW at the top (48 mW against 10.8 mW), all of it
in the east column.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 900 MHz (1.111 ns)
     - everything but the two below
   * - ``hclk``
     - 500 MHz (2.0 ns)
     - AHB-Lite slave, the hclk side of the register crossing
   * - ``tck``
     - 50 MHz (20.0 ns)
     - TAP and its data registers

The three clocks are asynchronous to each other. Single bits cross through
``tex_l1_sync`` (two flops), and data crosses with a request and acknowledge handshake
whose data is held stable while it is sampled. Each crossing is bounded by a maximum
delay of 1.0 ns, the specification's limit, and has no hold check. Setup uncertainty
is 33 ps and hold uncertainty 8 ps on all three clocks.

The ``clk`` tree has two parts, both rooted at the ``clk`` pin on the south edge. The
top registers, clock gates and register files hang on the tree that the flow builds,
with the register files taken off it and fed from a leaf's third stage up, so that
they are clocked ahead of their registers. A leaf drives at most 12 registers within
about 27 um (from run R19). The builder's own clusters spanned up to 72 um, and their
leaves reached 122 ps of clock slew at the typical corner in run R18, against the 60 ps
limit. The eight partition clock pins hang on a
trunk of their own: a stage at the ``clk`` pin, a chain of delay stages, and an H-tree
of matched stages along the spine, one per column between its north and south pins
and one at the midpoint of each pair. Every partition pin therefore sees the same
wire and stages. The delay chain is sized, after the register tree is built, so that
a partition's registers, at its pin arrival plus the partition's own insertion as
its slow timing view models it (the middle of its clock tree paths), arrive with the
top registers that exchange data with the partitions. Those are the top registers in
the fanout of partition outputs and in the fanin of partition inputs, and their mean
arrival is the target.

Port registers of ``clk`` (those on paths from and to the ``req*``, ``ret*`` and ``l2_*``
ports) must be clocked within 5% of the period of their mean arrival. A leaf of the
register tree whose port registers arrive more than 20 ps after their median, with no
clock gate above it, leaves the tree and hangs on a tap of its own: a chain of matched
stages from the trunk's stage at the ``clk`` pin, laid over free ground only, with
delay stages at its head sized to that median. The fill registers in the east column's
north end are the usual case, since the tree reaches that corner last.

The four ``STATUS`` fields are levels, and each crosses into ``hclk`` through its own
``tex_l1_sync``. A read can therefore combine fields sampled one ``hclk`` cycle apart.

Clock gates are instantiated only through ``tex_l1_clock_gate``, on
``ICGx1_ASAP7_75t_R``, with the test enable tied to ``scan_en``. They gate wide
registers loaded on an enable (miss entries and their waiters, bank queues, fill data,
miss queues, arrival and output data). Registers on port paths are placed at their pins, because sign-off
holds their clock arrival close to the mean.

Resets
======

Only the TAP has an asynchronous reset. Its controller state, instruction register and
BIST request are cleared directly by ``trst_n``, as IEEE 1149.1 requires, and are left
out of scan for that reason. All other flops have a synchronous active-low reset or
none (data registers need none), since ASAP7 scan flops have no asynchronous reset.

``rst_n`` and ``cold_rst_n`` each pass through a ``tex_l1_reset_sync`` of two flops and
therefore assert and release on ``clk``. The two synchronized resets are combined into
one. All outputs, ``req*_ready`` and ``l2_req_valid`` included, come from ``clk`` flops
and change only on ``clk``. The core reset (``core_rst_n``) is low from the edge after
the combined reset is low or BIST starts. The credit reset is the combined reset alone.
The synchronized ``cold_rst_n`` alone clears the counts of fills owed, the valid flop of
the fill pin register and the epoch, so that fills are counted through ``rst_n`` and
BIST. Partitions receive the combined reset as a registered synchronous reset from the
top and register it once more inside. While its ``bist_run`` input is high, a bank holds
its request, miss and fill logic as in reset.

The spine reset (``spine_rst_n``) falls with the core reset and rises two edges after
it, and it resets the request input stage. Ready is a flop of that stage loaded from
``spine_rst_next_n``, the value that the spine reset takes at the next edge, so it
falls at the edge at which the stage enters reset. With ``rst_n`` falling between edges
0 and 1, the synchronized reset is low from edge 2, the core reset and the spine reset
from edge 3, and ready from edge 3. Requests taken at edges 1 to 3 are flushed when
the stage is cleared from edge 4, and no request is taken at an edge at which the
stage is already in reset.

``hresetn`` is used as a synchronous reset of the AHB slave without a synchronizer of
its own. Because AHB-Lite releases it on a rising edge of ``hclk``, the slave is out
of reset in the first cycle after the release and can take a transfer in it. The
crossing's address and data holding registers have no reset, and they stay unchanged
until the core has dropped its acknowledge of the old request. The handshake resets to
the state that blocks a new transfer.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - reset
     - effect when asserted alone
   * - ``rst_n``
     - Flushes all requests, returns and misses, clears the sector valid bits, miss
       entries, free lists and credits toward the banks, sets the return credits to 8,
       resets CTRL, HIT_COUNT, MISS_COUNT and the BIST results, and stops BIST or the
       wait before it. Fills arriving in reset are dropped but counted. At the release
       the epoch flips and the core initializes, waiting for reads of the new epoch
       that are still owed (section Fills and replay), and ready rises when that ends.
       The AHB slave runs on and answers STATUS, and the other core register accesses
       answer ERROR until initialization ends. The TAP runs on.
   * - ``cold_rst_n``
     - Does what ``rst_n`` does, and in addition clears the counts of fills owed and
       the epoch. L2 is reset with it and drops every read that it owes.
   * - ``hresetn``
     - Resets the AHB slave. The cache runs on with its settings and counts. A core
       register access that had crossed completes in the core with its own address and
       data, or not at all.
   * - ``trst_n``
     - Resets the TAP to Test-Logic-Reset with IDCODE selected, and clears the BIST
       request. A BIST run stops early, and the core then initializes as after
       ``rst_n``, except that the epoch, the return credits and the counts of fills
       owed are kept. A BIST request that is still waiting is withdrawn, and ready
       rises again. With no BIST running or waiting, the cache is not affected.

Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - mode
     - clocks
     - held
   * - ``func``
     - ``clk`` 1.111 ns, ``hclk`` 2.0 ns, ``tck`` 20.0 ns
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - ``clk``, ``hclk`` and ``tck`` at 10 ns, each from its own pin
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - ``clk``, ``hclk`` and ``tck`` at 10 ns, each from its own pin
     - ``test_mode`` 1, ``scan_en`` 0

In ``shift`` the three clocks run with one waveform, and every crossing ends at a scan
flop, which takes its scan input, or at a ``tck`` flop out of scan, which a scan test
does not observe. Each capture cycle pulses one of ``clk``, ``hclk`` and ``tck`` alone,
so no path between two clocks is captured in a test mode. In every mode the crossings
keep their 1.0 ns bound and have no hold check.

Test
====

Scan is full except for the 76 flops on ``tck``: the TAP controller and instruction
register, which ``trst_n`` clears asynchronously, the TAP's data registers and the
synchronizer of the BIST done flag. They stay out because the tester reaches them
through the TAP itself, which must keep working while the chains shift.

Each partition has four chains, and the top has 17 between ``scan_in[16:0]`` and
``scan_out[16:0]``. No chain mixes clocks. Each of the 16 ``clk`` chains takes a
sixteenth of the top's ``clk`` flops and then passes two partition chains. Chain 16
holds the top's ``hclk`` flops alone and does not end on a synchronizer's first stage.
The flow stitches the top's flops by location after the first placement and joins
them ahead of the partitions' chains.

.. list-table::
   :header-rows: 1
   :widths: 22 30 10 38

   * - chain
     - ports
     - clock
     - contents
   * - 2\ *b* + *h*, *b* = 0 to 7, *h* = 0, 1
     - ``scan_in[2b+h]``, ``scan_out[2b+h]``
     - ``clk``
     - a sixteenth of the top's ``clk`` flops, then chains 2\ *h* and 2\ *h* + 1 of
       bank *b*
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``hclk``
     - the top's ``hclk`` flops

The chain lengths follow from the flop counts. A partition has 5,584 scan flops in
four chains of 1,396, and a partition chain is not split. Two of them give every
``clk`` chain 2,792 flops, so the 32 partition chains fill the 16 chains evenly. The
placement of run R14 has 9,487 top ``clk`` flops, shared as 593 on 15 chains and 592
on one. Each ``clk`` chain therefore holds 3,384 or 3,385 flops, and the longest is
0.03% over the shortest, within the 10% target. A load and unload takes 3,385 shift
cycles, 33.9 us at 100 MHz. The 60 ``hclk`` flops of the same placement make chain 16
far shorter, but it shifts in parallel with the others and sets no part of the shift
time, so the balance target applies to the ``clk`` chains.

Memory BIST runs March C- at speed on ``clk``, one operation per cycle, with solid 0
and solid 1 backgrounds. Each partition has two engines (the data pair, 256 x 128, and
the four tags, 32 x 46), and the top has two (the completion tables as one group of
two 128 x 64, and the return buffers as one group of eight 64 x 64). All engines run
at once. The longest engine, on the data macros, takes 10 x 256 = 2,560 cycles, 2.85
us.

The TAP has a 4-bit instruction register with IDCODE (selected after reset),
BIST_START, BIST_STATUS and BYPASS. BIST is requested while BIST_START stays loaded
after the TAP has reached Run-Test/Idle, and runs once at each rise of the request. Its
done flag and one fail flag for each of the 58 macros are read through BIST_STATUS.
Codes, data registers and the flag order are in
the interface specification, section TAP.

The BIST request crosses into ``clk`` through a synchronizer held clear while
``trst_n``, ``rst_n`` or ``cold_rst_n`` is asserted. At the rise of its output the core holds ready low
on both lanes and waits, as an invalidation drains, until both lanes are idle and no
fill is owed, and then 16 cycles more. The requests already taken are returned during
the wait, which needs the filter unit's credits and L2's fills. If the request falls
during the wait, ready rises again and BIST does not run. With the lanes idle and
nothing owed the wait takes about 20 cycles.

BIST then takes the core as ``rst_n`` does. No request, miss or L2 read is left to
flush, and AHB accesses other than ID and STATUS answer ERROR. When BIST ends, by
completion or early, the core initializes again before ready rises, whether or not the
request is still set.

Size
====

Size is counted in standard cells, with taps, endcaps and fill left out and the macros
counted apart. The requirement's estimate of 192,000 cells is eight partitions of
22,000 and a top of 16,000. The figures below come from run R16 (commit d7d08ba), the release run that
rebuilt both levels from committed files, for the partition's synthesis and routed
database and the top's synthesis, and from run R18 (commit abd6344) for the top's
routed database, which is routed but not yet signed off. ``make size-table`` gives
every figure in this section, and takes the top's routed database as
``SIZE_TOP_ROUTED``.

.. list-table::
   :header-rows: 1
   :widths: 18 11 21 14 16 20

   * - level
     - first estimate
     - plan
     - synthesized
     - routed
     - limit in sign-off
   * - ``tex_l1_bank``, each
     - 22,000
     - 23,847 as routed
     - 21,126 (run R16)
     - 23,847 (run R16)
     - 44,000
   * - ``tex_l1`` own logic
     - 16,000
     - 41,748 as synthesized, and the tree, hold and repair cells of the top's routed run
     - 41,748 (run R16)
     - 52,779 (run R18)
     - 32,000 (synthesis may hold 1.5 times that)
   * - whole design, top and 8 partitions
     - 192,000
     - 232,524, and the top's tree, hold and repair cells
     - 210,756
     - 243,555
     - none

The planned size is 23,847 cells for each partition as routed and 41,748 cells of top
logic as synthesized, 232,524 cells in all, 21.1% over the requirement's 192,000. The
top's clock tree, hold and repair buffers come on top of this figure. Run R18 routed
the top with 2,022 clock tree cells, 2,566 hold delay cells and 10,281 repair buffers
and ties, and with 3,841 fewer buffers from synthesis, which brings the whole design
as routed to 243,555 cells, 26.9% over the requirement's figure. Most of the top's
repair is in the lane units (2,892), the return stations (2,637) and the fill port
(2,171, with 743 of the hold cells), where the ports and register files lie far from
the logic that drives them. R18's repair and hold counts come from a top that is not
yet closed, so they can still move. The design has the 58 SRAM
macros of the plan, six in each partition and ten at the top. No function was removed
to approach the first figure, and no logic was added to reach a size. The plan's
holding registers on the return lane were replaced by grants (the design review, row
C1), which removed 11,088 flip-flops from the top. The earlier figure of about 217,000
cells counted both levels after placement, before clock trees and hold repair (run
P2).

Miss entries are the partition's largest unit as routed, 7,212 cells or about 225 an
entry, so the smallest accepted ``MISS_ENTRIES`` (16) would bring a partition to about
22,600 cells. The parameter stays at 32 and the plan takes the measured size, because
fewer entries would trade miss capacity for cells and the RTL is frozen.

The first plan expected about five hold buffers on each macro input, about 2,400 a
partition, and aimed synthesis near 19,500 cells. Hold is repaired with the kit's delay
cells (HB1xp67 to HB4xp67), and run R16 has 988 of them, none before the data macros.
Run R3, which repaired hold with buffers, had 3,304. More than half of R16's count with
the fill registers and the miss entries. The clock tree adds 1,398 cells, 705 of them
in the miss entries, whose 32 entries have five gated clocks each. Repair adds 1,739
buffers and ties, and the flow removes 1,403 of the buffers that synthesis placed.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - ``tex_l1_bank`` cells by class (run R16)
     - synthesized
     - routed
   * - logic
     - 10,648
     - 10,647
   * - flip-flops and clock gates
     - 5,762
     - 5,762
   * - buffers and inverters from synthesis
     - 4,716
     - 3,313
   * - clock tree
     - 0
     - 1,398
   * - hold delay cells
     - 0
     - 988
   * - repair, port buffers and ties
     - 0
     - 1,739
   * - all
     - 21,126
     - 23,847

The routed partition also holds 1,578 taps and endcaps and 43,719 fill cells, which
are not counted.

A cell that synthesis named after its instance path belongs to that unit. Every
flip-flop and clock gate is named so. Any other cell belongs to the unit whose
registers alone feed it, else to the unit that most of its loads belong to. A cell that
feeds only pins or partitions takes the unit of its drivers. Clock tree, hold and
repair cells follow the same rule. Logic that combines the registers of two units is
therefore counted where it is registered. The pipe's figure holds the miss entries'
read multiplexers, which return an entry's set, way and waiters by the pipe's entry
index. The return merges have no registers, and their OR of the station registers
counts with the stations.

.. list-table::
   :header-rows: 1
   :widths: 17 11 9 11 52

   * - ``tex_l1_bank`` unit (run R16)
     - synthesized
     - routed
     - flip-flops and clock gates
     - what takes the cells
   * - miss entries
     - 5,733
     - 6,563
     - 2,424
     - 32 entries of about 75 flip-flops (set, way, sector, state and four waiters of
       lane, node and slot), the searches for a free, a filled and an unsent entry in
       one cycle, the waiter lookup against every entry, and five gated clocks an entry.
   * - output queues, 2
     - 4,629
     - 5,522
     - 1,636
     - Per lane two queued returns and the output register, 269 bits each (sector, node
       and slot), and the choice of the output among them and a fresh hit.
   * - pipe
     - 5,250
     - 4,954
     - 190
     - Slot arbitration between fill, replay, L2 send and requests, four 34-bit tag
       compares with forwarding of the last allocation, and the miss entries' read
       multiplexers.
   * - request queues, 2
     - 1,659
     - 1,937
     - 558
     - Per lane an input register and four entries of 53 bits (address, node and
       slot), and the selection of the head.
   * - fill
     - 794
     - 1,725
     - 521
     - Fill input register and write register, 256 bits each. Hold delay cells are 554
       of the routed cells.
   * - sets
     - 2,018
     - 2,000
     - 379
     - Sector valid bits and pseudo-LRU state of 32 sets (11 bits each), the read of a
       set's row with forwarding of the updates, and the victim choice.
   * - BIST engines, 2
     - 587
     - 538
     - 38
     - March C- engines of the data and the tag macros.
   * - data arrays, 2
     - 279
     - 364
     - 0
     - Two 256x128 macros and the wrappers' BIST multiplexers on 138 inputs each.
   * - tag arrays, 4
     - 71
     - 156
     - 0
     - Four 32x46 macros and the wrappers' BIST multiplexers.
   * - bank logic
     - 106
     - 88
     - 16
     - Registered reset, invalidation and BIST control and results.
   * - all
     - 21,126
     - 23,847
     - 5,762
     - and 6 macros

The top's table has its routed column waiting for the top's routed run. The wave lists
and the lane units take 21,284 of the top's 40,836 cells, and with the request inputs
most of the difference from the first plan's 16,000.

.. list-table::
   :header-rows: 1
   :widths: 17 11 11 11 50

   * - ``tex_l1`` unit (run R14)
     - synthesized
     - flip-flops and clock gates
     - routed
     - what takes the cells
   * - wave lists, 32
     - 14,993
     - 2,464
     - waiting
     - 16 a lane. Each holds its wave's head and second node with slot and tag, the
       second's next node, the tail node and five flags (77 flip-flops), compares each
       arrival with its head and second, and chooses its next state between the table
       read and the request. Wakeup and select read this state in every cycle, so it
       cannot sit in a macro.
   * - lane units, 2
     - 6,291
     - 1,558
     - waiting
     - Per lane the done flags of 128 nodes, the arrival and output data registers
       (2 x 256 bits), the request and stage registers, the grant multiplexers over 16
       waves, the one-cycle select and the credits. Each lane has five macros, the
       completion table and four return buffers.
   * - return stations, 8
     - 6,460
     - 2,306
     - waiting
     - A 270-bit station register each, the choice between the column's two banks,
       slot ownership and grants, and the OR of the return merges.
   * - request inputs, 2
     - 5,106
     - 1,086
     - waiting
     - Input register and skid entry (2 x 63 bits), the free maps of 128 nodes and 64
       slots with the search for a free one in one cycle, the tail node of each wave
       (16 x 7 bits), the bank credit counters and the launch register.
   * - miss port
     - 2,443
     - 854
     - waiting
     - A miss queue of two 46-bit entries per bank, the round-robin arbiter, the send
       register and its credits.
   * - L2 request port
     - 1,276
     - 221
     - waiting
     - The ``l2_req_*`` output register and three waiting entries of 53 bits, and the
       counts of fills owed.
   * - fill port
     - 1,088
     - 537
     - waiting
     - Pin register and fill register, 256 data bits each, and the epoch check.
   * - test
     - 1,347
     - 182
     - waiting
     - TAP and its data registers, BIST controller and the top's two BIST engines.
   * - register slave
     - 1,039
     - 222
     - waiting
     - AHB-Lite slave, registers and counters, the crossing, and the core's reset and
       initialization control.
   * - spine
     - 793
     - 218
     - waiting
     - Spine middle registers of both request lanes (2 x 84 bits), the registers that
       return bank credits and freed nodes and slots to the west, and the spine's reset
       delay.
   * - all
     - 40,836
     - 9,648
     - waiting for the top's routed run
     - and 10 macros, with the 8 partitions

Floorplan
=========

The die is about 641 x 262 um (ratio 2.45). Requests enter on the west edge and
returns leave on the east edge, L2 is on the north edge, and AHB-Lite, TAP, test,
clock and reset pins are on the south edge. The partitions stand in two rows of four
with 12 um channels between them, and a 68 um spine runs east and west between the
rows. The north row is placed in orientation N and the south row mirrored (FS), and
all partitions then have their pins on the spine edge. The columns stand on a 0.144 um
grid, a common multiple of the M3 and M5 pitches, so that the pins of every copy lie on
the top's tracks, and the channels come out at 11.88 um.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - item
     - size
     - basis
   * - partition
     - 135 x 92 um
     - 22,000 cells x 0.16 um\ :sup:`2` = 3,520 um\ :sup:`2` and 3,081 um\ :sup:`2` of
       macros, 6,601 um\ :sup:`2` at 54% is 12,224 um\ :sup:`2`. Height 84.0 um of
       data macro with 4 um of keep-out above and below, 92 um. Width 12,224 / 92 =
       133 um, rounded to 135 um.
   * - channel
     - 12 um
     - the requirement's largest
   * - spine
     - 68 um tall
     - wire count below
   * - east column
     - 50 um wide
     - two macro columns per lane, 2 x (8.36 + 2 x 2) = 24.7 um with keep-outs, and 25
       um for select, wakeup and the output registers
   * - west strip
     - 15 um wide
     - request pins and input registers
   * - north and south strips
     - 5 um tall
     - pins and their buffers

The width is 15 + 4 x 135 + 3 x 12 + 50 = 641 um and the height 5 + 92 + 68 + 92 + 5 =
262 um. The 135 x 92 um outline holds 12,420 um\ :sup:`2`, so the estimate of 22,000
cells places at 53% and 54% is reached at 22,700 cells. A lane's five macros, split
three and two between its columns, stand at most 3 x 28.0 = 84 um tall in its 131 um
half of the east edge. The east column's three files of a lane stand on the east edge
and face west. The west column's two stand beside the partitions, north and south of the
spine's end, and face east, so that both columns' pins face the 26.5 um between the
columns and the spine meets that middle on every layer. (A register file blocks M1 to
M4, and only M6 runs east and west over it. Standing across the spine's end, as first
planned and up to run R18, the west column left the lanes' logic one 4 um gap and M6 to
reach the middle, and global routing paid for it with detours; design review, row L7.)

In a partition the two data SRAMs stand at the far corners with their pins facing
inward, the four tag SRAMs sit near the spine edge, and the miss entries and output
queue lie between them and the pins. A partition has 988 signal pins on its 135 um
spine edge, one per 137 nm, on M3 and M5.

The request input stage sits at the west end of the spine. The ``l2_fill_*`` pins
stand in bit order over the channel between columns 0 and 1, the channel between
columns 2 and 3 and the east column's north end, about 73 um of the north edge, and
the fill port's pin registers stand under them in the channels' north ends and above
the east column's register files. The ``l2_req_*`` pins (55) stand over the channel
between columns 1 and 2, with the request output stage under them in that channel's
north end. The flow places these registers after global placement and holds them as
firm cells. A full cycle carries each fill down the channels to the fill register in
the spine, and each L2 read up from the miss port in the spine. The pin-to-register
paths are then short, and the 610 ps budget leaves 468 ps for them. (The first full
pass let placement put the fill register in the spine, 100 um behind the north
partitions from its pins, where its input paths missed the budget by 250 ps, run R3.
The 1.8 um strip between the north partitions and the die edge was tried next, and its
rows could not carry the registers' clock, scan and repair wiring, runs R4 and R5.)

Since a partition blocks M2 to M6 and leaves only M7, which runs north and south, no
net can cross a partition east to west, and a cell that stands beside one connects
only along the edge it stands on. The flow therefore keeps three kinds of ground free
of cells. The strip above each north partition is blocked and its rows are cut. The
outer channels (between columns 0 and 1 and between columns 2 and 3, north ends aside)
are blocked during global placement, which would otherwise put the register files'
write-data buffers there, level with their loads across the partition; the clock tree
and repair may use them afterwards. Any cell that repair or the tree builder leaves on
a partition, macro or blockage moves, before each legalisation, past the edge that
keeps its nets shortest, the spine's side where lengths tie (runs R8 to R11).

The lane units sit with
their ten macros in the east column, lane 0 in the north half with its returns leaving
from the north half of the east edge, and lane 1 in the south half. The AHB slave, TAP
and BIST controller sit at the middle of the south edge.

Partitions route on M1 to M6 and the top on M1 to M7. M7 crosses the partitions north
to south and carries the fill bus from the north edge. M8 and M9 carry power only.

Spine wiring
------------

The busiest cut of the spine is beside the miss port, where four banks' miss buses
join the through traffic.

=========================================  =======
east-west bus                              wires
=========================================  =======
return lanes, 2 x 270                      540
fill bus (data, entry, a valid per bank)   270
request lanes, 2 x 84                      168
miss buses, 4 x 50                         200
control (credits, stops, BIST, resets)     45
total                                      1,223
=========================================  =======

A request lane carries the bank address 40, bank 3, wave 4, tag 16, node 7, next node
7, slot 6 and valid 1, which is 84 bits. The east-west layers are M4 (48 nm pitch) and
M6 (64 nm pitch). A 68 um spine has 1,416 M4 and 1,062 M6 tracks, and half of them,
1,239, are given to these buses, which use 99% of that half. A 60 um spine would give
1,093 and be 112% full (the design review, row R12). The margin is small, and the
global route overflow map of the first placed top decides it.

Power grid
==========

Bumps stand at a 50 um pitch over the whole die, VDD and VSS alternating in a
checkerboard. The die holds as many columns and rows as keep each 16 um pad on the die,
13 x 5 = 65 bump sites centred on the die (33 VDD, 32 VSS), so that the east column,
where the lane units, return buffers and 512 return bits meet, has a bump column over
it. Twelve columns left it 36 um east of the last column. They are given
to sign-off as feed points on M9 spread over each bump's pad, not as one point. The
top grid is M9 and M8 straps under the bumps, M7 straps, and a macro grid that joins
each partition's M6 straps from M7. A partition's grid is M1 rails with M5 and M6
straps, with its supply pins on M6. M8 and M9 carry nothing else, which allows wide
and close straps. Strap widths and pitches are set in the flow's power grid step.

Peak power is the testbench's workload with all banks hitting, a fill each cycle and
both lanes busy. The plan's 240 mW counted the macros at full rate (90.8 mW), which
leaves about 149 mW of logic. With the macros at their access rates (39 mW), peak is
about 189 mW, 1.12 W/mm\ :sup:`2` over 0.168 mm\ :sup:`2` (estimate). That is 300 mA
from 0.63 V, about 9 mA for each VDD bump, which serves 5,000 um\ :sup:`2`.

Static drop is linear in current. The limit of 3% per rail at 1.25 times peak power is
therefore 3% / 1.25 = 2.4% at the peak that sign-off simulates. The drops of the two
levels add, and the 2.4% is split as 2.0% for the top (bump to partition pin, and the
top's own cells) and 0.4% inside a partition.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - level
     - share
     - at 0.63 V
     - basis (estimate)
   * - top
     - 2.0%
     - 12.6 mV
     - 9 mA per VDD bump, so at most 1.4 ohm from a bump to the partition pins of
       its 5,000 um\ :sup:`2`
   * - partition
     - 0.4%
     - 2.5 mV
     - about 21 mW (17 mW of logic, 3.6 mW of macros), 33 mA, so at most 0.077 ohm
       from the M6 pins to the farthest cell
   * - sum
     - 2.4%
     - 15.1 mV
     - 3% (18.9 mV) at 1.25 times peak

The design review, row R11, found about 2.5% at the top at 1.5 W/mm\ :sup:`2` with
pad-wide feed points. Scaled to 1.12 W/mm\ :sup:`2` that is about 1.9% before the
straps are widened, under the 2.0% share with little margin. The drop is first
measured on the first placed top. The 512 return bits converge on the east column,
where the lane units and return buffers draw the most current per area.

Port budgets
============

A budget is the part of the cycle taken outside the block, counted from the mean clock
arrival at the port registers, as an input or output delay. The budgets of the data
interfaces are the requirement's. The budgets of the TAP and test ports are chosen
here. Each input is driven by ``BUFx2_ASAP7_75t_R`` and each output is loaded with 5
fF. The budget of each port is listed in the interface specification, section Ports.

.. list-table::
   :header-rows: 1
   :widths: 24 10 14 16 36

   * - ports
     - clock
     - budget
     - left inside
     - basis
   * - ``req*``
     - ``clk``
     - 445 ps
     - 633 ps
     - requirement, 1,111 - 33 - 445
   * - ``ret*``
     - ``clk``
     - 500 ps
     - 578 ps
     - requirement
   * - ``l2_*``
     - ``clk``
     - 610 ps
     - 468 ps
     - requirement
   * - AHB-Lite, ``hresetn``
     - ``hclk``
     - 1,000 ps
     - 967 ps
     - requirement, 2,000 - 33 - 1,000
   * - ``tms``, ``tdi``
     - ``tck``
     - 10 ns
     - 9.97 ns
     - half a ``tck`` period, the board drives on the falling edge
   * - ``tdo``
     - ``tck``
     - 5 ns
     - 4.97 ns
     - launched on the falling edge as IEEE 1149.1 requires, the half period split
       evenly with the board
   * - ``trst_n``
     - none
     - 1.0 ns maximum delay
     - 1.0 ns
     - asynchronous both ways, because the TAP has registers on both ``tck`` edges and a
       release timed as recovery on ``tck`` cannot be met against both
   * - ``rst_n``, ``cold_rst_n``
     - none
     - 1.0 ns maximum delay
     - 1.0 ns
     - asynchronous, bounded to the first synchronizer flop
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk`` at 10 ns
     - 5 ns
     - 4.97 ns
     - half the 10 ns test clock each way
   * - ``test_mode``
     - none
     - none
     - none
     - constant in each mode, set by case analysis

In ``shift`` and ``capture`` all other ports also have half the 10 ns period each way,
except ``tdo``. Because ``tdo`` leaves on the falling edge of ``tck``, a 5 ns budget at
the 10 ns test clock would leave it nothing before the tester samples it on the next
rising edge. It keeps the share of the period that it has in ``func``, a quarter, so its
budget in the test modes is 2.5 ns and 2.47 ns is left inside. In ``func`` ``scan_in`` has no path and ``scan_out`` has no receiver, so ``scan_out``
is excluded from timing in that mode with its reason written.

Protocol models
===============

The ordering, miss and replay rules are checked by three Murphi models, run by rumur
outside CI at the smallest sizes at which requests meet. The message model follows
requests, lookups, L2 reads, fills, replays, returns, credits and ``rst_n``, and a
message that a state does not expect is an error. The lane model follows the lane unit
edge by edge with its completion table, head and second registers, done and awake
flags, return buffer and credits. The bank model follows a bank's tag and miss state
edge by edge from the input queue to the data array. Each model checks ownership
(slots, nodes, L2 ids and lines), data, order within a wave and deadlock, the last
both as a state with no move and as a state from which no idle state can be reached.
Five further runs each switch off one rule (the epoch check, the rule on owed fills,
the compare with the second node, the table bypass and the tag forwarding) and must
report a counterexample. The message model still asserts ``rst_n`` only with no fill
owed, a rule that the design no longer needs. The counts of owed reads by epoch and the
wait for them at initialization are not modelled and are covered by the bench runs
``stale_fill`` and ``reset_cold`` alone.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - model
     - size
     - left out
   * - message
     - one lane, 2 waves, 3 slots, 5 nodes, one bank of 1 set, 2 ways, 2 sectors and 3
       lines, 2 miss entries of 2 waiters, input queue of 1, 1 return credit, 1 reset.
       A second run has 2 slots, 4 nodes and a second bank holding one line, with
       output queues of 2.
     - the second lane, the lanes' alternation in a bank, queues of 4, the miss queue
       and ``l2_req`` port (folded into the L2 delay), more than one fill owed across a
       reset, the cycle timing of the return lane (reservations, owner counter,
       grants, bubbles), BIST and invalidation
   * - lane
     - 2 waves, 3 slots, 5 nodes, 2 return credits
     - reset, BIST, the return tag and the data width. Arrivals may come one edge
       after the table write and a freed node may be sent again two edges after its
       return, both earlier than in the design.
   * - bank
     - 1 set of 2 ways, 2 sectors, 3 lines, 2 miss entries of 2 waiters, input queue
       of 2
     - the second lane, the output queue and grants, the set compare of the tag
       forwarding (one set only), pseudo-LRU (any way without an entry may be the
       victim), the fill port's epoch test, invalidation and BIST

RTL freeze
==========

The RTL is frozen at commit 8ee7702. The die outline that the 54% partition
utilization and this floorplan give is 641.0 x 262.0 um, 167,942 um\ :sup:`2`, with
partitions of 135 x 92 um (12,420 um\ :sup:`2`). After the freeze an RTL change needs a
reason from a report, a review or a failing test, given in its commit.

Open items
==========

No item is open.
