Lazulite-EDM specification
==========================

Lazulite-EDM is the token dispatch and combine engine of one 400G scale-up
port. For each batch of up to 2,048 tokens it counts how many tokens go to
each of 256 expert slots, turns the counts into destination rows inside each
receiving rank's region, reads every token row once over AXI4 and sends it to
its eight experts on the link port. Expert results come back on the same link,
are written to their original positions over AXI4, and each token is released
in order to the combine engine once all eight of its results are in memory.

The block is one flat level, ``lazulite_edm``, in ASAP7 on a seven-layer stack
(M1 to M7), clocked at 1.35 GHz (740.7 ps). The sizing parameter is
``NUM_LANES`` (planned 8, accepted 2 to 8). A token's eight expert slots
enter the lanes over ``ceil(8 / NUM_LANES)`` cycles, lane k taking slot
``k + NUM_LANES * phase`` in cycle ``phase``, so at fewer lanes the count and
assign passes take that many cycles per token. Where ``NUM_LANES`` does not
divide 8 the last cycle is partly filled, and a lane without a slot in it does
nothing. At 3 lanes, for example, the third cycle carries slots 6 and 7 and
lane 2 is idle. Figures below are for 8
lanes unless stated.

Port-level behaviour, the register map and the flit formats are given in the
interface description, Lazulite-EDM interface. This document gives the
architecture, the unit partition and the derivations.

Parameters
----------

============== ======= ======= ===============================================
Parameter      Default Range   Meaning
============== ======= ======= ===============================================
NUM_LANES      8       2 to 8  index lanes; a token takes
                               ceil(8 / NUM_LANES) cycles in each pass
LINK_TX_DEPTH  64      1-255   flit buffers of the link controller, loaded
                               into the transmit credit count at reset
============== ======= ======= ===============================================

Fixed sizes: 2,048 tokens a batch (11-bit index), 256 expert slots (8-bit
physical expert ID), 8 expert slots a token, rows of ``row_beats`` beats of
64 bytes (1 to 256), 512-bit data, 48-bit AXI addresses.

Size
----

The statement of work estimates the block at about 85,000 cells, and the
plan set ``NUM_LANES`` after the first synthesis to come nearest that figure.
``NUM_LANES`` is the only sizing parameter, and at 8, the top of its range,
synthesis gives 71,608 standard cells (23,593 of them registers) and the 46
macros. The planned size is therefore 71,608 synthesized cells at 8 lanes,
16% under the estimate. The estimate is not reached because every unit is
built at its specified size: the lane count scales only the map read ports,
the lane pipelines, the scan adders and the assign pass, while the 512-bit
data paths, the AXI and link ports and the macros are fixed. Nothing was
added to reach the estimate. The layout adds the clock tree, hold buffers,
repair buffers and scan, so run route-04 placed 88,716 logic cells (104,799
in route-03, before the hold repair of release 1.1).

========= =============== ========== ===================
NUM_LANES Standard cells  Registers  Cells against 8
========= =============== ========== ===================
2         55,517          20,573     -22.5%
3         58,094          21,115     -18.9%
8         71,608          23,593     \
========= =============== ========== ===================

Each figure is from ``make synth NUM_LANES=N`` with the release RTL. The
8-lane design is laid out, and so is the two-lane derivative described below.

The statement of work expects the block to be about 40% smaller at 2 lanes.
The table compares the layouts that the 8-lane block and the derivative had
before the repairs of revision 0x4C5A_0102, each figure from the sign-off of
its release (release-1.4 for the 8-lane block, in release 1.3's
configuration, and release-1.5 for the derivative).

=============================== =============== =============== ==========
Figure                          8 lanes         2 lanes         2 against 8
=============================== =============== =============== ==========
synthesized cells               71,521          55,448          -22.5%
placed cells                    87,577          69,690          -20.4%
standard-cell area              14,986 um2      12,268 um2      -18.1%
macros                          46              40              -13.0%
macro area                      43,679 um2      41,994 um2      -3.9%
die area                        89,539 um2      84,219 um2      -5.9%
power at SS, sustained workload 362.1 mW        305.6 mW        -15.6%
=============================== =============== =============== ==========

The block is therefore about a fifth smaller in logic and 6% smaller in die,
not 40%. The lane count scales only the map's read ports, the lane pipelines,
the scan adders and the assign pass, while the 512-bit data paths, the ports
and 40 of the 46 macros are the same at every lane count, and the macros fill
about half of the die.

Batch sequence
--------------

A batch has a parity ``q``. Software loads the parity's base registers and
then sets its arm bit. The arm bit clears when that batch has been released in
full and its last flit has been sent, and the parity's base registers can be
written only while it is clear.
Two batches can be in flight, one dispatching while the one before it
returns, so the offset tables, descriptor queues, batch sizes and scoreboard
are duplicated by parity. The index buffer and the lane tables serve one batch
at a time. Batches alternate parity, starting with parity 0 after reset.

The count pass of batch ``b`` (parity ``q``) starts when all of these hold:
the clear pass after reset has ended, ``q`` is armed, no batch of parity
``q`` is in flight, and the assign pass of batch ``b - 1`` has finished.
Until then ``rtr_ready`` stays low. A batch is in flight from its count start
until both its last token has been released and its last flit has been
issued, which is the cycle in which the flit takes its transmit credit.

1. Count pass. One router beat a cycle carries a token index and eight
   logical expert IDs. Lane ``k`` maps its slots through the expert map to
   physical experts, writes each physical ID into the token's index-buffer row
   and increments that expert's count in its own lane table. Tokens carry
   indices 0 to N-1 in order, and the beat with ``last`` set ends the batch.
   A beat whose index differs from its position is taken at its position and
   sets a sticky error. The 2,048th beat ends the batch whether or not
   ``last`` is set. ``rtr_ready`` falls in the cycle after the beat that ends
   the batch, so no beat of the next batch is accepted early.
2. Scan. After the last beat's updates have landed, the scan visits the 256
   expert slots in order, one a cycle. For slot ``p`` it adds the lane counts,
   forms each lane's starting cursor (the rank-region offset of ``p`` plus the
   counts of the lanes before it), writes the cursors back into the lane
   tables with the counts cleared, and writes ``{offset, count}`` of ``p``
   into the parity's offset table. The running offset restarts at 0 where
   ``p`` enters a new rank. The rank of ``p`` is ``p >> expert_shift``.
3. Assign. The assign pass reads token rows from the index buffer in order,
   and each lane reads and advances its cursor for the token's physical
   expert. A token's eight destinations ``{rank, expert, row}`` go into the
   parity's descriptor queue (four entries). The latency register records the
   cycles from the beat that ended the batch to the cycle in which the
   batch's first descriptor is written.
4. Layout. Once the scan of a batch has ended and the transmitter reaches
   that batch, ``layout_tx`` reads the batch's offset table in slot order and
   sends layout flits, 16 entries a flit, ahead of all the batch's data
   flits. The table is then kept for the register port until the parity's
   next scan, which cannot start before the batch's last flit.
5. Dispatch. Row fetch reads token rows over AXI4 in token order into the
   four one-row staging banks, starting during the count pass because a row's
   source address needs only the base and the token index. The transmitter
   sends batches in the order they were counted. For each staged row it sends
   ``row_beats`` flits to each of the eight destinations, slot 0 first, one
   flit a cycle while it holds transmit credits.
6. Return. Result flits arrive on the link, each row's beats in order and the
   rows of a link not interleaved. ``link_rx`` checks each flit and writes the
   accepted ones into the 512-beat return ring. The writeback unit takes
   complete rows from the ring, checks them against the scoreboard, sets the
   slot's arrival bit and writes the row to
   ``result_base[q] + (token * 8 + slot) * row_bytes``.
7. Release. The release unit walks the oldest batch's tokens in index order.
   A token leaves on the release stream once its arrival mask is full and
   every row write that was accepted before the mask was seen full has had its
   write response. After the batch's last token, the scoreboard words are
   clear. Results may all arrive while the batch is still being sent, and
   row fetch, the transmitter and ``layout_tx`` read the parity's base, row
   length and offset table until its last flit. So the parity's arm bit
   clears, and the parity is free, in the cycle after the later of the last
   token's release and the issue of the batch's last flit (``link_tx``
   reports the batch end to ``router_in``, which holds ``in_flight`` until
   both have happened).

After reset a clear pass writes zero into every lane-table word (128 cycles)
and every scoreboard word (256 cycles). No port starts a transfer until it
ends (256 cycles after the core's reset is released).

Error handling
--------------

Errors never stall the block.

* A router beat with the wrong index is taken at its position (sticky error).
* An AXI read response other than OKAY, or with an unexpected ID, sets the
  poison bit in the headers of every flit of that row (sticky error).
* Any write response counts as the row's completion. A response other than
  OKAY, or with an unexpected ID, records the first failing
  ``{parity, token, slot, response}`` and marks the batch, and every token of
  that batch released afterwards carries the error bit in ``rel_data``.
* A result flit is dropped, counted and flagged (sticky error) when its kind
  is not result, its parity has no batch that has been dispatched and not yet
  released, its token is
  outside the batch, or it is not beat 0 of a new row and not the next beat
  of the open row. Every dropped flit returns its credit.
* When a flit arrives that is not the next beat of the open row, the open row
  is broken. It is closed with the beats received so far. The writeback unit
  writes it in full, the missing beats as zeros, records the error as for a
  write error, marks the batch and sets the arrival bit, so release goes on.
* A complete or broken row whose slot has already arrived, or whose token the
  release unit has already passed, is a duplicate. The writeback unit drops
  it, returns its ring credits and counts it (sticky error). This covers a
  duplicate that arrives while the first copy still awaits its write
  response, because the arrival bit is set when the first copy is accepted
  for writing.

* Each row record carries a generation bit of its parity, which toggles at
  each count start of that parity. A row left over from the previous batch of
  its parity is of the other generation and is dropped as a duplicate. A row still open when its batch is released is closed as broken
  and then dropped.
* If a write error and a broken row are recorded in the same cycle, the write
  error is kept. A write response with the wrong ID and OKAY is recorded with
  response 0.

A missing result row is not detected: the batch stays unreleased until the row
arrives or the core is reset.

Units
-----

============== ================================================ ============ =============
Unit           Function                                         Memories     Place
============== ================================================ ============ =============
router_in      router stream capture, ready, index check,       \            north
               batch start and end, token announcements
expert_map     256 x 8-bit map in flops, NUM_LANES read ports,  \            north middle
               three pipeline stages, register read and write
index_lane     read-modify-write of its table with forwarding,  lane table   middle
               used by clear, count, scan and assign
index_buffer   one batch of physical IDs, 64 bits a token       8 x 256x64   middle
slot_scan      lane sums, lane prefixes, rank offsets, cursor   offset       middle
               write-back, offset tables, register reads        tables
layout_tx      layout flits read from the offset table          \            middle
assign_pass    token walk, cursor requests, descriptor queues   \            middle
row_fetch      AR bursts, R data into staging, poison           \            west to east
row_staging    four one-row banks, AND-OR bank merge per slice  16 x 256x128 east
link_tx        header, flit mux, layout then data, credits      \            east band
link_rx        header checks, row tracking, ring writes,        \            east band
               receive credits
return_buffer  512-beat ring, beat i in bank i mod 2            8 x 256x128  west
writeback      duplicate check, AW and W bursts, B tracking,    \            west band
               error record
scoreboard     arrival masks, in-order release                  4 x 256x32   north-west
regs           registers in the core domain, clear pass,        \            south middle
               latency and event counters
cfg_port       register port in cfg_clk, four-phase handshake   \            south band
               to regs, core reset seen in cfg_clk
============== ================================================ ============ =============

SRAMs, clock gates and synchronizers sit behind wrappers (``sram_256x64``,
``sram_256x128``, ``sram_256x32``, ``regfile_128x64``, ``clock_gate``,
``sync_bit``). Each macro type has a behavioural model with the pins of its
LEF (sim/macros). A model returns X for a read of a word written in the same
cycle, and a single-port model returns X on a write cycle, so the RTL never
relies on either.

Memories
--------

============== ================== ===== ====================================================
Role           Macro              Count Organisation
============== ================== ===== ====================================================
index buffer   fakeram_256x64     8     token t in macro t[10:8], row t[7:0]; slot k at
                                        bits [8k+7:8k]
lane tables    fakeregfile_128x64 8     one per lane; slot p at word p[7:1], half p[0]
                                        (bits [32h+31:32h]), each half {cursor[31:16],
                                        count[15:0]}
offset tables  fakeram7_256x32    2     one per parity; slot p at row p,
                                        {offset[31:16], count[15:0]}
row staging    fakeram_256x128    16    bank b is macros 4b to 4b+3, slice s holds data
                                        bits [128s+127:128s]; beat i at row i
return buffer  fakeram_256x128    8     bank m (0, 1) is macros 4m to 4m+3, slice s as
                                        above; ring beat i in bank i mod 2, row (i/2) mod 256
scoreboard     fakeram7_256x32    4     macro 2q + t[10] for parity q; word t[9:2];
                                        token byte t[1:0] (bits [8j+7:8j]), bit k = slot k
============== ================== ===== ====================================================

The macros total 43,680 um2. All but the lane tables have one port and no
write mask. The lane tables have a read port and a write port with a bit mask,
both on ``clk``. The Liberty views of the macros are typical-only (218 ps clock
to output, 50 ps setup and hold), so timing derates them by 10%, and every
figure that rests on them is an estimate.

Lane pipeline
-------------

Each lane serves one table access a cycle in four stages:

===== ==========================================================================
Stage Action
===== ==========================================================================
R     table read of word p[7:1] is issued
D     read data is registered; the word is compared with the operations ahead
I     the word is taken from the youngest match (below), and the operation's half
      is modified (count + 1 or cursor + 1)
W     the word is written with a 32-bit mask on the operation's half
===== ==========================================================================

A read in R misses any write that lands in the same or a later cycle, and a
read of a word written in the same cycle returns X for both halves. Forwarding
therefore matches on the table word (p[7:1]), not on the slot, and supplies the
whole 64-bit word as the matching operation left it. The sources, youngest
first, are the operation in W and the lane writes of the previous three
cycles; otherwise the registered read data is used. The write stays masked to
the operation's own half. The history shifts every cycle, so an idle cycle
leaves an empty entry, and it records count and assign writes only. The scan's
first read comes in the cycle after the last count write, and the assign pass
reads its first cursor in the cycle after the last scan write-back, so scan
write-backs need no forwarding. The same pipeline advances cursors in the
assign pass and returns the old cursor as the destination row.

The rule is model-checked (``make model``). With slot matching, experts 4, 9,
9, 5 back to back lose data, and with fewer than two past writes experts 5, 9,
9, 5 do. The third past write is never needed, and is kept as margin.

Scan pipeline
-------------

The scan issues slot p to every lane as a read in cycle c. The lane counts
come back from stage D, ``slot_scan`` adds them, forms the lane prefixes and
the rank offset over two registered stages, and sends each lane a write of
``{cursor, 0}`` to slot p. The write enters the lane table's write port a few
cycles after the read, while the reads of later slots go on, so the scan
never stalls. No forwarding is needed, because after the count pass every
slot is read once and written once, and a masked write of one half leaves the
other half of the word alone. ``slot_scan`` writes ``{offset, count}`` into
the offset table in the same cycle as the lane write-back.

Latency
-------

The bound is 280 cycles from the last router beat to the batch's first
destination row. The internal chain at 8 lanes:

======================================================================= ======
Step                                                                     Cycles
======================================================================= ======
last beat to the first scan read (input flop, three map stages, R, D,   7
I, W)
scan of 256 slots, one a cycle                                          256
scan pipeline to the last cursor write (D, paired sums, totals and      5
prefixes, write)
assign pass to the first destination row (index read, cursor read, add) 4
total                                                                   272
======================================================================= ======

At fewer lanes the last token's slots enter the lanes over
``ceil(8 / NUM_LANES)`` cycles, which adds up to 6 cycles (274 at 4 to 7
lanes, 276 at 3, 278 at 2). These figures were measured in simulation by
``make bench-lanes``, at 2, 3, 5 and 8 lanes by default and at the other
counts with ``BENCH_LANE_COUNTS``. The
margin is eight cycles at 8 lanes and two at 2 lanes, so every added stage
needs a matching saving. The scan's done pulse comes two cycles before its last
offset-table write, so ``layout_tx`` waits one more cycle before it reads the
table. The ``LATENCY``
register holds the figure of the last batch.

Throughput
----------

The count pass accepts a beat every ``ceil(8 / NUM_LANES)`` cycles. The transmitter
reads one staging bank per row while row fetch fills the others, so no bank is
read and written at once. A row occupies the transmitter for
``8 * row_beats`` cycles and the fetch for ``row_beats`` cycles plus the AXI
read latency, so with four banks the link is fed every cycle for rows of 16
beats or more. Layout flits are sent between batches and count as flits. The
offset table gives one entry a cycle, so a batch's layout holds the link for
about one cycle an entry plus 3 cycles a flit, which is about 300 cycles for
16 full flits and about 1,000 at ``expert_shift`` 0. This gap comes once a
batch and lies outside the latency chain.

The return ring takes a link write every cycle. The writeback unit's ring read
yields one cycle when it meets a write in the same bank, after which the two
stay in opposite banks. The writeback unit starts a row once it is complete in
the ring, and the scoreboard check of the next row runs while the current
row's beats are written, so both directions move a beat a cycle for rows of
16 beats or more. Shorter rows run at a lower rate, bounded by the AXI read
and write-response latencies and the scoreboard's two accesses per row (one-beat
rows reach about 166 result beats per 1000 cycles at a write-response latency
of 40 cycles, four-beat rows about 667). Full rate at 16-beat rows holds up to
about 480 cycles of write-response latency.

Receive credits
---------------

The link controller starts with no receive credits after reset. Once the
core's reset and the clear pass have ended, ``link_rx`` grants credits by
pulses on ``link_rx_credit``, at most one a cycle. It tracks the credits that
it has granted and not yet received a flit for (G), the ring beats in use (U)
and the row records held, the open row included (R). A pulse goes out while
``U + G < 512`` and ``R + G < 64``. The second bound keeps the row-record
queue between ``link_rx`` and the writeback unit to 64 entries, because every
granted credit can open a new row. A dropped flit takes nothing from U or R,
so its credit comes back at once. With rows of 16 beats or more R stays at 34
or below, so 30 credits are always on offer, which covers a credit loop of 30
cycles. A pulse reaches the pin one cycle after it is counted, and that cycle
is part of the loop. No flit can arrive while the core is in reset, because the controller
holds no credit then.

Transmit credits
----------------

The transmit credit count loads ``LINK_TX_DEPTH`` when the core's reset is
released. A flit takes its credit when it enters the transmitter's three
output stages, so the count never runs behind the link, and each
``link_tx_credit`` pulse returns one. ``tx_batch_start`` pulses when the
batch's first layout flit enters those stages, two cycles before it reaches
the pins, which is early enough because no result can come back sooner. The link controller is reset by ``rst_n`` too, so both ends start
with empty buffers.

Clocks, resets and modes
------------------------

========= ======== ====== ========= =================== ==================
Clock     Port     Mode   Period    Setup uncertainty   Hold uncertainty
========= ======== ====== ========= =================== ==================
clk       clk      func   740.7 ps  22.3 ps             8 ps
cfg_clk   cfg_clk  func   5.0 ns    150 ps              8 ps
both      both     shift  10.0 ns   300 ps              8 ps
========= ======== ====== ========= =================== ==================

The modes are ``func`` and ``shift``. In ``shift`` the tester drives both
clock ports at 100 MHz with ``scan_en`` high. There are 16 chains. Chains 0 to
14 hold the ``clk`` registers and are balanced, and chain 15 holds the
``cfg_clk`` registers, so no chain crosses a domain. Scan flops replace plain
flops after the floorplan and are stitched by location after global
placement. ASAP7 scan flops have no asynchronous reset, so every register has
a synchronous reset from its domain's reset synchronizer. Clock gates (test
enable from ``scan_en``) gate the expert map, the lane pipelines, the flit
registers, the descriptor queues, the transmitter's held descriptor and the
AXI write-data pin register.

The only crossing is the register port. ``cfg_port`` holds each request
stable and passes it to ``regs`` by a four-phase request and acknowledge, with
three-stage synchronizers into ``clk`` and two-stage ones into ``cfg_clk``.

Resets
~~~~~~

========== ================================ =========================================
Reset      Minimum length                   Effect
========== ================================ =========================================
rst_n      64 ``clk`` and 4 ``cfg_clk``     the core domain: every unit, the clear
           cycles                           pass runs after it; the AXI and link
                                            partners are reset by it too
cfg_rst_n  8 ``cfg_clk`` cycles             the register port alone
========== ================================ =========================================

Each reset is synchronized into its own domain (three stages for ``rst_n``
into ``clk``, two for ``cfg_rst_n`` into ``cfg_clk``) and then acts
synchronously. The handshake outputs (``rtr_ready``, ``rel_valid``,
``axi_arvalid``, ``axi_rready``, ``axi_awvalid``, ``axi_wvalid``,
``axi_bready``, ``link_tx_valid``, ``link_rx_credit``) are forced low by
``rst_n`` itself through a gate after the pin flop, so no port trades while its
reset is synchronized. In the same way ``cfg_rst_n`` forces ``cfg_ack``,
``cfg_err`` and the request to the core (``xreq``, ahead of the core's
synchronizer) low, so no request raised after its fall reaches the core
while it is low. The request gate sits ahead of the first synchronizer stage,
which the crossing allows because ``cfg_rst_n`` is a reset. A request whose
``xreq`` rises as ``cfg_rst_n`` falls may reach that stage as a short pulse,
and the core then sees it or not, which the rule for a request withdrawn by a
register-port reset covers.

The core's reset state (``rst_n``) is synchronized into ``cfg_clk`` by two
stages. A request that is waiting when the register port sees a core reset,
or that arrives while it sees one, is answered with ``cfg_err`` and has no
effect, and the internal request is withdrawn at once. An acknowledge seen
before that completes normally, because the read data register is not cleared
by the core reset. The four ``cfg_clk`` cycles of the minimum ``rst_n`` cover
the two synchronizer stages, the cycle that withdraws the request and one of
margin, so the core never sees a withdrawn request after its reset.

``cfg_rst_n`` resets ``cfg_port`` alone. After it, ``cfg_port`` accepts
nothing until it has seen the core's acknowledge low. A request that falls
before ``regs`` has answered it counts as withdrawn: the access finishes but no
acknowledge is raised. This matters because an offset-table read can wait
about 260 ``clk`` cycles during a scan, longer than a register-port reset, and
its late acknowledge would otherwise answer the next request. A write whose
request had reached the core before a ``cfg_rst_n`` may or may not take
effect.

Scan
~~~~

``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are ports of the RTL.
The RTL ties ``scan_out`` low and leaves ``scan_in`` unread. The chains are
stitched in the layout, first by location after global placement and again
in the clock tree's order once the tree is built, 1,573 flops in each of
chains 0 to 14 (the spare flops among them) and 87 in chain 15. ASAP7 scan flops have only
an inverting output, so each chain inverts once per flop: the scan_out of a
chain of N flops is its scan_in inverted N times. No chain ends on a
synchronizer's first stage. In ``func`` mode ``scan_en`` is held low and
``scan_out`` follows the last flop of each chain.

Floorplan
---------

The outline is a 1.6:1 rectangle standing north to south, so that the wide
AXI and link interfaces get the long edges and the east-west crossings stay
short. From west to east the core holds an AXI band of port flops, the return
buffer (two columns of four macros), the middle region, the row staging (four
columns of four, one column per bank) and a link band of port flops. Each
macro row is one 128-bit slice, 84 um tall. The north band holds the router
and release ports, the south band the register port, clocks, resets and scan
ports. The data bits of AXI and link are placed so that the bits of slice s
face slice row s of the macros. The staging banks of a slice are merged in the
channels between columns by a 128-bit AND-OR chain that runs east, so one read
bus a slice crosses each column. The 512-bit buses that cross the die (the
staging write data from the AXI read port and the ring write data from the
link receive port) are pipelined flop to flop. The middle region holds the
lane tables and index buffer, with the offset tables beside the scan and the
scoreboard toward the north-west between the writeback and the release pins.
No unit is fenced, so the placer sets the logic. It puts the lanes beside
their tables and the expert map south of them, between the lanes and the
register port that writes the map, with the map's registers about 80 um from
the west core edge and 75 um from the south edge (release 1.1 and 1.2).

The scoreboard and offset tables (one column) and the lane tables (a second
column, facing east) form the spine on the north core edge. As sign-off
charges it, the spine draws about 103 mW at the workload in a strip 16.7 um
wide (run route-03, an estimate that rests on the typical-only macro views),
so its place follows the bumps. The lane tables' centre stands 9.89 um east
of the VDD bump column at x = 68.7 um and 15.1 um west of the VSS column at
x = 93.7 um, which is a return channel of 18.4 um, and the top table's centre
stands 5.4 um under the VSS bump row at y = 363.6 um. The floorplan script
places the spine by these offsets from the bump lattice, so another die keeps
them.

Technology, power grid and IR
-----------------------------

A script builds the seven-layer platform at build time from the installed
ASAP7 platform. It removes M8, M9, V7 and V8, and V9 and Pad above them, from
the technology LEF, the extraction rules, the layer RC settings, the track and
routing-layer settings and the KLayout technology.

The grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps that carry the
bumps. Bumps stand at a 50 um pitch for each rail, with VDD and VSS offset by
half a pitch, on a lattice centred on the die: VDD columns at x = 18.7 + 50k um
and VSS columns at x = 43.7 + 50k um. No solid landing pad is drawn: each bump
lands on the same-rail M7 straps that cross its 20 um window, and those points
are the supply sources in sign-off. All M7 supply metal, straps included, stays
within 25% of the M7 tracks, and M6 supply metal within 20%. Static IR drop is
at most 3% of each rail at the SS corner. Sign-off charges each macro its
Liberty power at the workload plus the fixed macro power of the specification,
so a lane table is charged about 8.9 mW rather than 1.5 mW.

======== ======================== =========== =========== ===========
Layer    Straps                   Width (um)  Pitch (um)  Track share
======== ======================== =========== =========== ===========
M1, M2   rails on the row edges   0.018       0.54        \-
M5       VSS and VDD pair         0.12        2.7         17.1%
M5       pair over spine macros   0.12        1.2         \-
M6       VSS, VDD, VSS            0.544       11.264      18.6%
M7       VSS and VDD pair         0.544       5.832       23.9%
======== ======================== =========== =========== ===========

M6 and M7 straps are as wide as their layers allow. M6 carries current
sideways to the bump columns, and VSS takes two of its three straps because a
VDD column runs through the spine while the nearest VSS columns stand 15 um
and 35 um from the centre line of the lane tables. Three M6 straps in
11.264 um (176 tracks) and an M7 pair in 5.832 um come close to the two share
limits. The M5 pairs stand every 2.7 um, so that no cell sits more than about
1.4 um of M1 and M2 rail from a strap. Over the spine macros the M5 pairs
stand every 1.2 um, so that every M4 supply bar of these narrow macros has a
via near its middle.

Spare cells
-----------

From release 1.2 the base layers hold groups of spare cells, so that a later
functional fix can be made in the metal layers alone. The groups are added
to the placed design before the clock tree is built, so the tree clocks the
spare flops and a fix that takes one changes no clock net.

The logic is built mostly of AND-OR and OR-AND gates (AO32, OA332, AO221 and
the like) and inverters, and a third of its cells are registers. A group
therefore offers two-input NAND and NOR gates, an AOI22 and an OAI22, from
which a 2:1 multiplexer or any of those forms is built with an inverter, an
XOR2 for compare and count logic, a buffer to drive a long wire of the fix,
two inverters and a scan flop on ``clk``. All are LVT, like the design's
flops, and of the x1 size that the logic uses, because the flow bars the xp
cells.

========== ======================= ===== ==============================
Kind       Master                  Count Inputs
========== ======================= ===== ==============================
nand2      NAND2x1_ASAP7_75t_L     1     tie high
nor2       NOR2x1_ASAP7_75t_L      1     tie high
aoi22      AOI22x1_ASAP7_75t_L     1     tie high
oai22      OAI22x1_ASAP7_75t_L     1     tie high
xor2       XOR2x1_ASAP7_75t_L      1     tie low
buf        BUFx2_ASAP7_75t_L       1     tie low
inv0, inv1 INVx1_ASAP7_75t_L       2     tie high
flop       SDFHx1_ASAP7_75t_L      1     D tie low, CLK on ``clk``, SE on
                                         ``scan_en``, SI in a chain
tiehi      TIEHIx1_ASAP7_75t_L     1     \-
tielo      TIELOx1_ASAP7_75t_L     1     \-
========== ======================= ===== ==============================

Each cell is named ``spare_<group>_<kind>``, and the tie nets of a group are
``spare_<group>_high`` and ``spare_<group>_low``. The inputs are tied so that
every spare gate output rests low, and the outputs are left unconnected. The
gates, tie cells and tie nets are marked dont_touch when they are created,
so that no repair sizes, buffers or removes them. The flops are marked once
the chains are stitched after the clock tree, because the tree builder stops
at a flop that may not be touched.

The spare flops are on the scan chains. They join the ``clk`` chains when
the chains are restitched in the clock tree's order, with SE on the nearest
``scan_en`` leaf buffer, and each QN drives only the next flop's SI. A flop
that a fix takes is then already scan-testable, and no chain needs a metal
change. With the spares, chains 0 to 14 hold 1,573 flops each and chain 15
keeps its 87.

Number and place
~~~~~~~~~~~~~~~~

About 1% of the 88,716 logic cells of release 1.1 is 887 spare cells, or
about 89 groups of ten. The groups are found by recursive bisection of the
placed logic cells (tap, tie and physical cells left out). A part is kept as
a group when it holds at most 2,400 cells and no cell of it lies farther than
45 um (Manhattan) from its anchor, the cell nearest the part's centre of
cells. Otherwise it is cut across its longer side: into equal shares of cells
when it holds too many, or at the middle of its box when it only reaches too
far. Dense logic thus gets groups by its cell count, and the thin bands and
channels get groups by their length. The anchor is a placed cell, so it lies
in a row outside every macro halo. The group is laid in the anchor's row,
4.64 um of cells, and legalized with the rest of the design.

On the placement of release 1.1 (82,572 logic cells) the bisection gives 88
groups (968 cells, 110.3 um2), served as follows:

====================================================== ====== =========== =========
Region                                                 Groups Logic cells Per group
====================================================== ====== =========== =========
middle region (expert map, lanes, scan, register port) 34     41,510      1,221
north band                                             9      17,018      1,891
AXI band, west edge                                    8      7,754       969
link band, east edge                                   9      4,744       527
channels beside the index buffer and staging columns   28     11,546      412
====================================================== ====== =========== =========

Every logic cell must lie within 55 um (Manhattan, centre to centre) of the
nearest spare of each kind. The bound is the 45 um reach of a part, plus
4.64 um for the row of its group, plus up to 4.6 um moved by legalization,
rounded up. The group count follows the placement (89 groups on that of
release 1.2), and ``make checks`` holds the final layout to whole groups that
make up at least 1% of its logic cells (79 groups for the 86,474 logic cells
of release 1.2), to the kinds and ties of each group and to this bound.

Two-lane derivative
-------------------

``lazulite_edm_2lane`` is the block at ``NUM_LANES`` = 2 with the function of
the 8-lane block (revision 0x4C5A_0102). It keeps the
clocks, modes, ports and their budgets, pin sides, layers, grid limits, Vt
mix and clock latency aim of the 8-lane block, and it is laid out by the same
scripts with ``BLOCK_LANES=2`` on the make command line. Only two lane tables
are instantiated, so it holds 40 macros. The figures of this section come from
the first synthesis of each block and from the arithmetic shown. Layout
results are recorded in the runs.

========================== ============ ============
First synthesis            8 lanes      2 lanes
========================== ============ ============
standard cells             67,611       55,448
standard-cell area (LEF)   11,077 um2   9,414.2 um2
macros                     46           40
macro area                 43,679 um2   41,994.0 um2
========================== ============ ============

Outline
~~~~~~~

Both outlines follow one rule. The standard-cell and macro areas of the first
synthesis at 63% give the core area. The core width is the square root of that
area over 1.6, rounded up to whole sites of 0.054 um, and the height is 1.6
times the width, rounded to whole rows of 0.27 um. The die adds a margin of
2.16 um on every side, which is 8 rows and 45 M4 pitches of 0.048 um.

For the derivative, (9,414.2 + 41,994.0) / 0.63 = 81,600 um2. The square root
of 81,600 / 1.6 is 225.83 um, or 4,182.1 sites, which is rounded up to 4,183
sites (225.882 um). The height 1.6 x 225.882 = 361.41 um is 1,338.6 rows,
rounded to 1,339 rows (361.530 um). The 8-lane block asks for 86,914 um2, or
4,316.1 sites, and was laid out at 4,316 sites, a tenth of a site under the
rule, so it starts at 63.01%. The derivative's figures are taken against the
8-lane block as it was built.

======================== ====================== ======================
Figure                   8 lanes                2 lanes
======================== ====================== ======================
core area asked          86,914 um2             81,600 um2
core width               233.064 um (4,316)     225.882 um (4,183)
core height              372.870 um (1,381)     361.530 um (1,339)
core area                86,902.6 um2           81,663.1 um2
starting utilization     63.0%                  62.95%
height over width        1.600                  1.601
die                      237.384 x 377.190 um   230.202 x 365.850 um
die area                 89,538.9 um2           84,219.4 um2
======================== ====================== ======================

Macro columns
~~~~~~~~~~~~~

The macros stand in the columns of the 8-lane block and are placed by the
same script. The return buffer is placed from the west core edge, the row
staging and the index buffer from the east edge, and the spine from the bump
lattice (Floorplan). The lattice is centred on the die, so on the narrower
die its VDD column lies at x = 65.1 um instead of 68.7 um, and the spine moves
3.56 um west with it. The return channel narrows from 18.4 um to 14.8 um,
and the lane region between the lane tables and the index buffer from
28.80 um to 25.18 um. The four slice rows fill 336.29 um from the south edge
in both blocks, so the north band above them shrinks from 36.6 um to 25.2 um.

======================================== ========= =========
Column, west edge in um                  8 lanes   2 lanes
======================================== ========= =========
return buffer, bank 0                    14.202    14.202
return buffer, bank 1                    30.922    30.922
spine, scoreboard and offset tables      66.042    62.478
spine, lane tables                       74.402    70.838
index buffer                             111.564   104.382
row staging, bank 0                      142.310   135.128
row staging, bank 1                      159.030   151.848
row staging, bank 2                      189.776   182.594
row staging, bank 3                      206.496   199.314
======================================== ========= =========

The spine keeps its height against the bump rows as well. The highest VSS
row under which the top lane table fits at 5.4 um lies at y = 307.9 um, so the
spine's top edge stands at y = 319.34 um, 44.3 um under the north core edge.
The west column holds the four scoreboard and two offset tables down to
y = 66.9 um, and the east column the two lane tables down to y = 252.0 um,
67.3 um deep instead of 269.5 um. The lane region is therefore 8.36 um wider
below the lane tables, and the logic spreads over the spine's top as well.
The logic of the region shrinks more than its width. Synthesis gives the
lanes 770 registers against 3,080, the expert map 2,251 against 2,611 and
the scan 321 against 775.

Pins
~~~~

The derivative has the ports of the 8-lane block, on the same edges and in
the same order. The north and south edges are 7.18 um shorter. On the north
edge the release and router stretches lose 3.56 um and 3.62 um with the
spine, and on the south edge the register-port group's stretch loses all
7.18 um. M5 tracks are 0.048 um apart.

========================================== ===== ================== ==================
Stretch                                    Pins  8 lanes            2 lanes
========================================== ===== ================== ==================
north, release (return buffer to spine)    34    18.40 um, 9.3      14.84 um, 7.5
north, router (lane tables to staging 0)   130   76.27 um, 10.1     72.65 um, 9.7
south, register port, clocks, scan         117   63.92 um, 9.4      56.74 um, 8.4
========================================== ===== ================== ==================

Each entry gives the length of the stretch and the free M5 tracks per pin,
which are the tracks that the grid's M5 straps (17.1%) leave. The release
stretch of the derivative has the fewest, 7.5 tracks a pin, which is still
ample for pins at a spacing of several tracks. The pins stand on the die edge,
outside the core where the straps end. The denser change is on the long
edges, where the AXI and link control pins stand above the slice rows. That
stretch shrinks with the north band from 34.58 um to 23.24 um, so the 149 AXI
control pins get 3.2 M4 tracks a pin instead of 4.8, and the 130 link control
pins 3.7 instead of 5.5.

Crossing buses
~~~~~~~~~~~~~~

The slice rows and the staging field are those of the 8-lane block, so the
512-bit buses cross the same columns on the same tracks. Over the macros M1
to M4 are blocked and M6 is the only east-west layer. An 84 um slice holds
1,312 M6 tracks (84 / 0.064), of which the grid takes 18.6%, leaving 1,068.
Over every staging column three 128-bit buses cross a slice: the staging
write data going east, the ring write data going west and the merged read
bus of the bank merge. Their 384 wires take 36% of the free tracks, as in the
8-lane block. The derivative only shortens the crossings by the 7.18 um lost
in the return channel and the lane region. The ring write data runs about
212 um instead of 219 um from the link band's pin flops to the far pins of the return buffer, in the
same three flop-to-flop hops of about 71 um, and the staging write data runs
as far from the AXI band to the east pins of staging bank 3.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid script and its pitches are unchanged, so the straps take the same
share of each layer as in the 8-lane block (M5 17.1%, M6 18.6%, M7 23.9%), and
the floorplan check measures the derivative's shares. The bump lattice is
centred on the die, with VDD columns at x = 15.1 + 50k um and VSS columns at
x = 40.1 + 50k um. As in the 8-lane block there are 35 VDD and 32 VSS bumps,
now on a die 6% smaller. The lane tables (x = 70.8 to 79.2 um) stand 9.89 um
east of the VDD column at 65.1 um and 15.1 um west of the VSS column at
90.1 um, and the top one 5.4 um under the VSS row at 307.9 um, as in the
8-lane block.

With 40 macros the macro power of the statement of work is
24 x 3.0 + 8 x 2.0 + 6 x 1.5 + 2 x 1.5 = 100.0 mW, against 109.0 mW, so the
lane tables save 9.0 mW at those figures (3.0 mW against 12.0 mW). Sign-off
charges each macro its Liberty power at the workload plus the statement's
figure, so no macro is charged less than that figure, and a lane table comes
to about 8.9 mW (18 mW for two, 71 mW for eight). A drop judged at sign-off's
charge is therefore no smaller than one at the statement's figures. The
bumps carry less current than in the 8-lane block, whose drop was 2.48% on
VDD and 2.79% on VSS in release 1.2. The drop of the derivative is measured by
sign-off against the same limit of 3%, and like every power figure here it is
an estimate, because the macro views are typical-only.

Spare cells
~~~~~~~~~~~

The spare groups are found by the same bisection of the placed logic, so
their number follows the placement. The logic of the 8-lane block grew by 15%
from synthesis to placement (71,608 cells to 82,572 in release 1.1). At that
rate the derivative places about 63,900 logic cells. 1% of them is 639 cells,
which takes 59 whole groups of eleven. The final layout is held to whole
groups that make up at least 1% of its logic cells, as the 8-lane block is,
and to the same bound of 55 um from every logic cell to each spare kind.

Scan chains
~~~~~~~~~~~

The derivative has 20,575 registers. 87 are on ``cfg_clk`` (85 in
``cfg_port`` and 2 in its reset synchronizer), and 20,488 are on ``clk``.
Chain 15 holds the 87 ``cfg_clk`` flops as in the 8-lane block. Chains 0 to
14 share the ``clk`` flops and one spare flop a group in equal parts, so with
G groups each holds (20,488 + G) / 15 flops. At 59 groups that is 1,369 or
1,370, and at 80 groups 1,371 or 1,372, against 1,573 in the 8-lane block. One
shift of a pattern at 100 MHz takes about 13.7 us instead of 15.7 us.

Latency
~~~~~~~

At two lanes a token's eight slots pass the lanes in four phases, one a cycle,
both in the count pass and in the assign pass. The chain from the last router
beat to the first destination row therefore grows by three cycles at each
end.

=================================================================== ======= =======
Step                                                                8 lanes 2 lanes
=================================================================== ======= =======
last beat to its first table write (input flop, three map stages,   7       7
R, D, I, W)
the last token's other three phases                                 \-      3
scan of 256 slots, one a cycle                                      256     256
scan pipeline to the last cursor write                              5       5
assign pass to the first cursor (index read, cursor read, add)      4       4
the first token's other three phases, before its descriptor is      \-      3
written
total                                                               272     278
=================================================================== ======= =======

No beat waits ahead of the lanes. At two lanes ``rtr_ready`` is high in one
cycle of every four, so a beat is accepted only once the phases of the beat
before it have entered the lanes, and the input flop is the only stage that
holds a beat. The chain is therefore the same for every batch, whatever the
gaps and back-pressure on the router stream, and the testbench of the
derivative reads 278 cycles in every run that prints the figure.

The margin to the bound of 280 cycles is two cycles. The layout must
therefore close timing at 740.7 ps with the stages of the RTL as they are. A
stage added to the chain (input flop, map stages, lane pipeline, scan or
assign pass) would need a matching saving, and a stage that holds a beat ahead
of the lanes, such as a skid buffer behind a registered ready, would add four
cycles. The pipeline stages of the crossing buses lie outside the chain.

1.5 GHz speed grade
-------------------

``lazulite_edm_1500mhz`` is the 8-lane block with the function of revision
0x4C5A_0102 at 1.5 GHz. It is built with ``BLOCK_MHZ=1500`` on the make command line, in a
build folder of its own, and keeps the ports, pin sides, layers, grid limits,
macros and register port of the 1.35 GHz block. The AXI, router and release
budgets keep their share of the period, the link budget is 65% of it, and the
macro power of the limits grows with the clock.

============================== ============== ==============
Figure                         1.35 GHz       1.5 GHz
============================== ============== ==============
clk period                     740.7 ps       666.7 ps
setup uncertainty (3%)         22.3 ps        20.0 ps
link port budget               480 ps         433.3 ps
AXI budget                     330 ps         297 ps
router and release budgets     300 ps         270 ps
rst_n bound (one period)       740.7 ps       666.7 ps
register-port crossing bound   740.7 ps       666.7 ps
(one period)
port register skew bound       37.0 ps        33.3 ps
(5% of the period)
mean clk insertion at the      at most 350 ps at most 350 ps
port registers
clock-pin slew at TT           at most 60 ps  at most 60 ps
hold buffers                   at most 6,000  at most 6,000
scan shift period              10 ns          10 ns
macro power (mW)               3.0, 2.0,      3.333, 2.222,
                               1.5, 1.5       1.667, 1.667
============================== ============== ==============

The 1.35 GHz block's uncertainty of 22.3 ps is 3% of 740.7 ps (22.22 ps)
rounded up to a tenth of a picosecond, the figure used throughout this
specification. Its link budget of 480 ps is 64.8% of its period, and the
grade's 433.3 ps is locked at 65%.
The macro power is given for fakeram_256x128, fakeram_256x64,
fakeram7_256x32 and fakeregfile_128x64 in that order. Hold uncertainty
(8 ps), the register port (2.5 ns at 200 MHz) and the static drop limit (3%)
are unchanged.

The grade's views carry its name. The top cell of its GDS, the macro of its
LEF, the module of its netlist, the design of its SPEF and the cell of its
Liberty models are ``lazulite_edm_1500mhz``. The Liberty files are
``lazulite_edm_1500mhz_ss.lib``, ``_tt.lib`` and ``_ff.lib``, with
``lazulite_edm_1500mhz_shift_ss.lib`` and ``_shift_ff.lib`` for the shift
mode, and the constraint files and the grid-share report are named in the
same way (``lazulite_edm_1500mhz_func_ss.sdc`` and so on). The hand-off GDS
gives the grade's own via cells the prefix ``lazulite_edm_1500mhz_``, so
that one chip database can hold both blocks. The grade's RTL is a
copy of rtl/ with only the top module renamed, and sign-off's equivalence
check proves the grade's netlist against that copy.

Outline
~~~~~~~

The grade's outline follows the rule of the other outlines (see "Outline"
under "Two-lane derivative") from its own first synthesis at 666.7 ps, which
gives 71,715 standard cells of 11,685.1 um2 (LEF area) and the 46 macros of
43,679.3 um2. The 8-lane netlist of release 1.4, synthesized from the frozen
RTL at 740.7 ps, has 11,649.3 um2 of cells, so the clock itself adds 0.3%.
Most of the difference to the 11,077 um2 of the 8-lane outline comes from
the synthesis and RTL changes since that outline was derived.

======================== ====================== ======================
Figure                   8 lanes, 1.35 GHz      8 lanes, 1.5 GHz
======================== ====================== ======================
core area asked          86,914 um2             87,880 um2
core width               233.064 um (4,316)     234.414 um (4,341)
core height              372.870 um (1,381)     375.030 um (1,389)
core area                86,902.6 um2           87,912.3 um2
starting utilization     63.0%                  63.0%
height over width        1.600                  1.600
die                      237.384 x 377.190 um   238.734 x 379.350 um
die area                 89,538.9 um2           90,563.7 um2
======================== ====================== ======================

The die lies 1,024.8 um2 (1.1%) above the 8-lane block's and outside its
goal of 89,400 to 89,700 um2, so the grade takes its own outline, held by
a die goal of 90,400 to 90,700 um2. It is 1.35 um wider and 2.16 um taller,
so it does not drop into the chip floorplan in place of the 1.35 GHz block.
The macro columns, pins, power grid and bumps come from the same scripts,
which find the edges, the macros and the bump lattice by query.

Path classes
~~~~~~~~~~~~

The plan rests on the routed layout of release 1.4, timed at SS in
sign-off's timer on sign-off's parasitics, once with each set of
constraints. ``make path-classes`` gives the worst setup slack, the failing
endpoints and the total negative slack of each class. The run at 666.7 ps,
the release-1.4 layout retimed, is::

  make path-classes BLOCK_MHZ=1500 CHECKS_DEF=<layout DEF> RELEASE_SPEF=<SS.spef>

Every timed path falls in exactly one class. A path that starts at a macro's
clock pin is "out of SRAM", and one that ends at a macro's input pin is "into
SRAM". The reset class holds the paths from ``rst_n`` under its
``set_max_delay``. The scaled column moves the slack at 740.7 ps by the
shorter period less the smaller uncertainty (-71.7 ps) for paths between
registers and macros, by the shorter remainder of the link budget (-25.0 ps)
for the link port, and by the period less the link budget (-27.3 ps) for the
reset into ``link_tx_valid``.

==================== ======== ======== ======================= ===========================
Class                740.7 ps Scaled   Retimed (failing, TNS)  Remedy
==================== ======== ======== ======================= ===========================
register to register +47.4    -24.3    -24.3 (35, -311.0)      SLVT on the LVT stages,
                                                               sizing
input to register    +14.2    -10.8    -10.8 (4, -21.1)        input buffer sizing, SLVT,
                                                               FF hold kept (below)
register to output   +71.1    +46.1    +46.1 (0)               none
into SRAM            +42.0    -29.7    -29.7 (1, -29.7)        SLVT, scoreboard clock lead
out of SRAM          +53.1    -18.6    -18.6 (7, -49.8)        SLVT and sizing in the
                                                               pair sums
reset (rst_n)        +67.2    +39.9    +39.9 (0)               none
==================== ======== ======== ======================= ===========================

Slacks are in ps and, like every timing figure of this plan, are sign-off's
timer's. The retimed run fails 47 endpoints with -411.6 ps in all.
Scaling and retiming agree to 0.1 ps, because the worst path of every class
is the same at both clocks and the layout's delays do not depend on the
period.

The worst-path list of the run record release-1.2 gives +14.7, +33.6 and
+31.6 ps for the input, output and into-SRAM classes. These are the router's
timer's figures, which the same target reproduces to 0.1 ps in all six
classes when run in that timer. Sign-off's timer reads +14.2, +71.1 and
+42.0 ps, and +14.2 ps is also the worst setup of the sign-off report. The
register-to-register, out-of-SRAM and reset figures agree within 0.1 ps.
The router's timer reads outputs that are timed from a reference pin 17 to
38 ps more pessimistically than sign-off (run records shift-01 and
timer-correlation), and its into-SRAM figure is also the lower one. Its
worst output is ``link_tx_data[86]``, a link output, and scaled from its
figures the output and into-SRAM classes would read +8.6 and -40.1 ps at
666.7 ps. These lower figures err on the safe side, and the flow repairs
against them. The worst-path list that is handed over is held to sign-off's
report within 0.5 ps by ``make paths``.

The failing paths are made of cells, not wire:

================================ ===== ============== ========= ==========================
Worst path                       Cells LVT part       Wire      Other
================================ ===== ============== ========= ==========================
slot_scan offset[1] to           17    12 cells,      12.8 ps   a ripple of full adders
scan_write_cursor[47]                  408 of 577 ps
row_fetch row_parity to          21    12 cells,      4.3 ps    fanout of 38 through two
burst_page[26]                         410 of 639 ps            inverters, then the page
                                                                increment
link_rx_data[132] to             2     2 cells,       4.0 ps    capture clock 29.5 ps
flit_data[132]                         144 of 144 ps            ahead of the mean arrival
scoreboard rmw_parity to         15    10 cells,      5.3 ps    hold buffer 65.7 ps, macro
macro[2] ce_in                         436 of 581 ps            clock 49.3 ps ahead, 50 ps
                                                                setup
lane[4] table to                 9     7 cells,       3.4 ps    clock to output 239.8 ps
slot_scan pair_sum[47]                 288 of 388 ps            (218 ps derated by 10%)
================================ ===== ============== ========= ==========================

The figures of this table are taken from the timer's path reports. The
timer's slack also holds the credit of the common clock path and, into a
macro, its setup with the 10% derate, so the slack of the scoreboard path
(-29.7 ps) is not the plain sum of the period, uncertainty, clock lead,
50 ps setup and cell and wire delays of the table. The hold buffer on
``ce_in`` shows that the scoreboard macros' inputs need hold repair at FF.
If the scoreboard's clock lead is changed, their hold at FF is kept by the
same hold repair.

The 35 failing register endpoints lie in row_fetch (10, the burst page),
the lanes' I stage (10, forwarding and increment into ``w_data``),
writeback (7, row address products), slot_scan (5), regs (2, 32-bit event
counters) and link_rx (1). Their wire delay is 2 to 21 ps against 560 to
640 ps of cells. On each of them the capture clock arrives 35 to 65 ps
before the launch clock, of which the reconvergence credit returns 9 to
47 ps. The input buffer of the link input is an HB2xp67 that
takes 86.4 ps to drive 5.7 fF of wire, and the hold buffer behind it
(57.7 ps) keeps the input's hold at FF (+4.3 ps). The buffer is sized up and
the hold buffer stays. A faster input buffer also shortens the path at FF,
where only 4.3 ps of hold remain. The input's hold at FF is therefore
repaired by the flow, with a hold margin of 4 ps before routing, and by the
timing ECO, with 6 ps on extracted wires. The setup remedy at SS is taken
only with the FF hold kept, and the figure that decides is sign-off's hold
at FF of the grade.

SLVT cells are 18% faster than LVT at SS (median of the rise delay of 200
cell types in the platform's Liberty). On every failing path, SLVT on its
LVT cells, the launch flop included, gains more than the path's shortfall.
The closest is the event counter ``tokens_counted[31]`` of regs, which gains
29 ps against 13.9 ps, and the link inputs gain 15.6 ps against 10.8 ps
from the input buffer alone. The 47 paths hold 267 LVT cells (0.3% of the
cells). The SLVT share is therefore planned at 10% of the cells,
against 4.5% in release 1.4 and the limit of 35%, to leave repair room on
the paths that come near failing. Hold at FF is repaired at every stage, so
a higher SLVT share costs hold buffers, and ``make checks`` holds their count
to the bound of 6,000.

Placement, the floorplan and the RTL are left as they are. No path shows
wire that a better place would save. A pipeline stage in the lanes or in
slot_scan would cost latency, which stands at 272 cycles against the bound
of 280. row_fetch, writeback, regs and link_rx lie outside the 272-cycle
chain, so a register stage there is the fallback if cells cannot close
their paths.

Expert map
~~~~~~~~~~

The router stream's pins stand on the north edge (y = 377 um), while the
placer puts the expert map south of the spine, its words at y = 24 to
116 um, and the expert registers of router_in (``beat_experts``) beside it
at y = 116 to 159 um. The north-south distance is thus crossed twice, by the
router inputs and by the map's outputs on their way to the lane tables
(y = 105 to 375 um). Retimed at 666.7 ps:

======================================= ========= ============ =================
Paths                                   Worst ps  Distance     Wire of the path
======================================= ========= ============ =================
rtr_data into router_in                 +40.7     271 um       42 of 278 ps
router_in into expert_map               +317.7    local        \-
within expert_map (lookup to select)    +7.5      79 um        37 of 594 ps
physical_expert to lane table address   +38.8     about 240 um 73 of 494 ps
======================================= ========= ============ =================

The worst router input is ``rtr_data[62]`` into ``beat_experts[62]``,
through four repeaters, and the worst map output is ``physical_expert[22]``
into the read address of lane 2's table, through six. No failing class
crosses the distance, and both crossings keep about 40 ps at 1.5 GHz, so
the map stays where it is. Its thinnest path is the word select inside the
map (fanouts of 17, 23 and 28), which its place does not change.

Power at SS
~~~~~~~~~~~

The estimate starts from the per-instance power of the sign-off of release
1.4 in the workload. Dynamic power grows by 1500/1350, because the workload
makes the same accesses per cycle. Sign-off charges each macro its Liberty
power plus the fixed figure of the limits, which rises from 109.0 to
121.1 mW.

======================================== ========= =========
Part, mW                                 1.35 GHz  1.5 GHz
======================================== ========= =========
standard cells, dynamic                  48.2      53.6
standard cells, leakage                  1.6       2.0
macros, Liberty dynamic                  197.4     219.3
macros, leakage                          5.9       5.9
macros, fixed figure of the limits       109.0     121.1
total                                    362.1     401.9
======================================== ========= =========

The standard-cell dynamic power includes the clock tree, 12.1 mW at
1.35 GHz and about 13.4 mW at 1.5 GHz. An SLVT cell leaks 6.37 times its
LVT twin at SS (median over the 211 cell types of the platform's Liberty,
1.28 to 6.43), and an LVT logic cell of the layout leaks 13.9 nW on
average in the workload. At the planned 10% share, 4,816 more SLVT cells
add 0.36 mW of leakage. Even the limit of 35% would add only 2.0 mW, so the
grade's power is set by the clock and the macros, about 402 mW or 11% above
the 1.35 GHz block.

Static drop
~~~~~~~~~~~

At 1.35 GHz sign-off reads 2.48% on VDD and 2.79% on VSS, both at the lane
tables of the spine. The drop follows the current, which rises by the power
ratio of 1.110, so the grade reads about 2.75% on VDD and 3.10% on VSS
(19.5 mV against the limit of 18.9 mV). VSS must lose 0.10 points, or 3.2% of
its drop.

============================================= =====================================
Lever                                         Reach on the VSS drop
============================================= =====================================
M6 straps every 165 tracks (10.56 um) instead 6.7% more M6 metal, share 19.8% of
of 176 (11.264 um)                            20%, up to -0.19 points
M7 pairs every 5.58 um instead of 5.832 um    4.5% more M7 metal and landing
                                              points, share 24.98% from 23.9%, up to
                                              -0.13 points
SLVT cells recovered to LVT on paths with     at most the 0.36 mW that the 10% share
slack                                         adds (0.1% of the current), -0.003 points
macro power                                   none, 346 of 402 mW is fixed by the
                                              limits and the Liberty views
============================================= =====================================

The reach of each grid lever assumes that the whole drop lies in that
layer, so it is an upper bound. The grade's first placed layout therefore
tries the denser M6 first with ``make ir-estimate``. The M7 pitch is not
changed unless the drop is still missed, because at 5.58 um a measured
share above 23.92% would exceed the limit of 25%. If it is changed, the
pitch is chosen so that the measured share stays under 25% (``make
checks``, grid share). The straps are as wide as their layers allow, so
only their pitch can change, and the M7 pairs must still cross every bump's
landing window. Leakage is no lever, because the standard cells leak 2 mW
of 402 mW.

Neither lever served in the layouts of run grade-01. With M6 straps every
165 tracks the lane tables' pin edge did not route in four layouts, and M7
pairs every 5.62 um raised the VSS estimate. The first grade layout read VDD
2.68% and VSS 3.16% at 402.6 mW (record-16).

The VSS path from the worst pin of that layout, lane 5's table, to its bump
holds 19.9 mV, split along the path of steepest descent in sign-off's current
table (``make drop-report``, run drop-01):

========================================= ========= =======
Part of the VSS path                      mV        Share
========================================= ========= =======
macro pins on M4 and their V4 vias        5.4       27%
M5 and V5                                 1.8       9%
M6 to the first landing M7 strap, and V6  12.8      64%
M7 landing and straps                     0         0%
========================================= ========= =======

The VSS bump window nearest the spine begins 2.0 um east of the lane
tables' pin edge, and the first VSS M7 strap inside it stands 1.2 um further
east, so the spine's VSS current (about 124 mA) runs 4.1 um along the M6
VSS straps before it lands. The fix must shorten that M6 run, without new
M5 or M6 metal at the pin edge. A bump phase that balances the tables
between a VDD and a VSS column moves the VDD and corner drops more than it
moves this one, because the first landing strap stays in place until the
window moves 4.6 um.

The grade therefore takes one more VSS strap on M7 over the spine's height,
on the first M7 track 0.1 um inside the west edge of that window, joined to
every M6 VSS strap that it crosses. It lands in every window row and
shortens each M6 run by 1.1 um. The floorplan script finds the window from
the same lattice as the spine, and the supply source list is written from
the layout. The grid share of M7 rises from 24.0% to 24.2%.

========================================= =============== ===============
Static drop at SS                         record-16       record-17
========================================= =============== ===============
VDD, worst pin                            2.68%, lane 0   2.68%, lane 0
VSS, worst pin                            3.16%, lane 5   2.89%, south-east
                                                          corner
VSS, lane 5's table                       19.9 mV         17.5 mV
========================================= =============== ===============

VDD is set by lane 0's table, whose current runs 20 um south on M7 to the
last VDD bump row under the north edge. The new worst VSS pin is a row end
in the south-east corner, 22 um east of the last VSS window. It read
18.7 mV in record-16 already, so its 0.11 points of margin were not changed
by this fix.

Power-recovered revision
------------------------

``lazulite_edm_low_power`` is the 8-lane block with the function of revision
0x4C5A_0102 at 1.35 GHz, whose macros are clocked only in cycles in which
they are accessed. It is built with ``BLOCK_POWER=low`` on the make command
line, in a build folder of its own, and it keeps the outline (die 237.384 x
377.19 um), the pins, the bump lattice, the grid, the limits and the budgets
of the 8-lane block. It replaces the 8-lane block in
the chip with no change to the chip's floorplan, wiring or supply. Its views
carry its name, as the grade's do, so the chip's netlist and view lists take
the new cell name in place of ``lazulite_edm``, and nothing else changes.
``make dropin-check`` holds its hand-off LEF (outline, and every pin's
direction, layer and shape) to that of release 1.2 and its supply sources to
the 8-lane block's. Its power goal is at most 250 mW at SS in the workload,
against 362.1 mW for release 1.2 (run power-01).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The platform's macro views charge 1.345 pJ on each edge of each clock pin,
whatever the enable (``clk`` of the fakeram views, ``rclk`` and ``wclk`` of the
lane tables' register file). At 1.35 GHz that is 3.63 mW a pin, and the 54
clock pins of the 46 macros draw 196.1 mW, nearly all of the macros' 197.4 mW
of Liberty dynamic power in release 1.2. The fixed macro figure of the limits
(109.0 mW) is added to each instance whatever its activity, so no design
change moves it.

The workload spends most of its cycles in the transfer. In a transfer cycle
one staging bank (four macros) is read and one in eight cycles a staging bank
is written, and the return ring writes one bank and reads the other (eight
macros). The index buffer, the lane tables, the offset tables and the
scoreboard are idle nearly all of the time. Run power-01 measures each
macro's enable duty in the workload and splits the power by macro group and
by unit (estimates, because the macro views are typical-only):

============================== ============ ============ ==========
Macros                         Clock pins   Enable duty  Gated
                               (mW)         (workload)   (mW)
============================== ============ ============ ==========
row staging, 16                58.16        23.8%        13.87
return buffer, 8               29.08        84.8%        24.65
index buffer, 8                29.08        0 to 1.3%    0.05
offset tables, 2               7.27         0 to 1.3%    0.05
scoreboard, 4                  14.54        0.7 to 26.9% 1.05
lane tables, 8 (two pins each) 58.16        2.0%, 2.5%   1.31
total                          196.30                    40.98
============================== ============ ============ ==========

The duties of the lane tables are those of the read and the write port. The
workload's single batch of 256 tokens uses one of the eight index-buffer
macros, one offset table and one scoreboard macro, so a batch of 2,048
tokens spreads the same accesses over more macros at the same total.
Sign-off's power check takes the activity of every pin, clock pins
included, from the workload simulated on the final netlist, so a gated clock
pin is charged at its gate's rate.

Macro clock gates
~~~~~~~~~~~~~~~~~

Every macro clock pin gets a clock gate of its own, the ICG wrapper
``clock_gate``, inside the SRAM wrapper that holds the macro. The gate's
enable is the wrapper's own access enable: ``enable`` for ``sram_256x128``,
``sram_256x64`` and ``sram_256x32``, and ``read_enable`` and ``write_enable``
for the two clocks of ``regfile_128x64``. There are 54 gates. A gate per bank
would serve the staging and return-ring banks, whose four macros share their
enable, but a bank's macros stand in one column 336 um tall, and a shared gate
would need a tree of its own below it and would lose each macro's own clock
lead. A gate draws about as much clock power as one tap buffer, so the finer
grain costs little.

The gates are added by a patch to the revision's copy of rtl/
(``eco/low_power.patch``), which changes only the four SRAM wrappers. The wrappers keep their ports, so
every other module is that of the 8-lane block, and the other
configurations, which never apply the patch, are not changed by it.

The gate stands beside its macro, between the macro's own tap buffer and the
clock pin. The clock tree script takes the gate's clock input off the tree
before the tree is built, exactly as it takes the macro pin off in the other
configurations, and after the tree hangs it on the tap whose arrival gives
the macro pin its group's clock lead (0 to 50 ps over the registers' mean,
as in release 1.2). The tap buffer and the gate are placed on the macro pin's
row just outside the halo. The arrival that the script aims at is that of
the macro pin, so the gate's delay is inside the lead. The gate is sized up
to ``ICGx4_ASAP7_75t_SL`` at that step, because it alone drives the 25 fF
macro pin.

Enable timing
~~~~~~~~~~~~~

A gate's enable must be set up before the rising edge at the gate's clock
input, which comes one gate delay (about 20 ps at SS) earlier than the edge
at the macro pin, and the gate's own setup replaces the macro's 50 ps. The
enable of a gate therefore has about the time that the macro's ``ce_in`` had,
less the gate's delay. Every enable is formed from registers of its unit:

================ ======================================================= ================
Macros           Enable comes from                                        Inputs in it
================ ======================================================= ================
row staging      the fetch's write beat register and the transmitter's    none
                 read beat and bank registers
return buffer    the ring write pipeline's valid, and the writeback's     none
                 ring read request, whose room flag is registered
                 because ``axi_wready`` reaches it through the pop
index buffer     the count pass's write stage and the assign pass's       none
                 row read
lane tables      the lane pipeline's R and W stages, and the clear pass   none
                 after reset (``clear_valid`` of ``regs``)
offset tables    the scan's write, the transmitter's layout read and the  none
                 register port's read grant
scoreboard       the arrival and release schedulers                       none
================ ======================================================= ================

The writeback's ``axi_wready`` reaches the pin load and the data gate of the
write channel, but not the ring read, so no input port reaches a macro gate
in the same cycle. The clear pass's write enable of the lane tables comes
from a register of ``regs`` in the south middle, and it reached the macros'
write enables in one cycle in release 1.2 already. Sign-off times every
gate as a clock-gating check, and ``make path-classes`` gives the worst
enable of each group.

Shift mode
~~~~~~~~~~

The gates' test enable is held low. The macros hold no scan state, and no
chain passes through them, so shifting needs no macro clock edge. In shift
mode the enables follow the functional logic while the chains move, exactly
as the enables of the ungated macros do in the released block, so a gated
macro sees an edge only where the released macro would also have been
written or read. The gates' enables are timed in shift at 10 ns.

Read data after an idle cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The platform's macro model returns unknown read data after a clock edge with
its enable low, while a gated macro sees no edge and holds its last output.
The project's behavioural macro models hold their output while idle. The
design must not rely on either: a unit takes a macro's read data only in the
cycle that follows an enabled read of that macro. An assertion bound to the
SRAM wrappers checks this in every bench run of the revision. With that
rule, the gated and the ungated wrapper give the same read data wherever it
is taken. The revision is tied to the released function in three steps:
the routed netlist is proved against the revision's RTL (sign-off's
equivalence check and ``make equiv``), the revision's RTL elaborated with the SRAM wrappers and
the clock gate cell as black boxes is identical to that of the 8-lane block
(``make equiv-low-power-rtl``, an identity of netlists rather
than a proof, because the equivalence checker does not compare RTL with
RTL), and each gated wrapper is proved against its ungated form in every
cycle that follows an enabled read (``make wrapper-proof``, k-induction). The assertion sits at each
unit's capture of read data, because the wrapper alone cannot see whether
its output is used.

Expected power and drop
~~~~~~~~~~~~~~~~~~~~~~~

With a gate on every macro clock pin, a pin draws its 3.63 mW times its
enable duty. The macros' clock power falls from 196.3 mW to about 41 mW, and
the block from 362.1 mW to about 207 mW. The 54 gates add about 0.5 mW of
clock power. Each lane table falls from about 8.9 mW of Liberty power to
about 1.8 mW. The lane tables, the scoreboard and the offset tables stand in
the spine, whose current sets the worst drop of both rails in release 1.2
(VDD 2.48%, VSS 2.79%), and it falls from about 103 mW to about 24 mW. The
next worst region is then one that the revision does not relieve: the
south-east corner, fed by the link band and by staging bank 3, which read
within 0.1 points of the worst in the layouts of the speed grade. The drop
there is expected to stay near 2.5%, and sign-off's figure of the first
layout decides it.

Further levers
~~~~~~~~~~~~~~

Run power-01 splits the standard cells' 49.8 mW: 12.1 mW in the clock tree,
and of the flops by unit 9.6 mW in ``writeback``, 5.3 mW in
``return_buffer``, 2.7 mW in ``link_tx`` and 2.1 mW in ``row_fetch``. The
return buffer's three 512-bit data stages load the link's flit in every
cycle without an enable, and the writeback's and fetch's wide stages carry a
beat in nearly every transfer cycle. The return ring is written in 97% of
the transfer's cycles, so a gate on these stages would save their idle
share, about 13% of the run, or under 1 mW for the return buffer and about
2 mW in all. No such gate is added, because the macro gates alone are
expected to meet the goal with over 40 mW to spare.

Wide-memory derivative
----------------------

``lazulite_edm_wide_sram`` is the power-recovered revision with row staging
and the return buffer built from the kit's 256x256 macro
``fakeram7_256x256`` instead of ``fakeram_256x128``. It is built with
``BLOCK_SRAM=wide`` on the make command line, in build/wide_sram, and holds
34 macros instead of 46. The level's file list (mk/wide_sram.mk) takes
rtl/wide_sram/row_staging.sv, rtl/wide_sram/return_buffer.sv and the wrapper
rtl/wide_sram/sram_256x256.sv, which holds a clock gate like the revision's
other wrappers, and every other file is the revision's. Every port,
register, latency and throughput figure is the revision's. The limits of the
level charge the 256x256 macro a fixed 5.0 mW and set a power goal of at
most 190 mW at SS in the workload, against 206.0 mW for the revision (run
release-1.8).

The new macro is 33.25 x 84.0 um, as tall as the 256x128 and 0.19 um
narrower than two of them side by side. Its Liberty view is typical-only
and gives the timing of the 256x128 (218 ps clock to output, 50 ps setup and
hold), 1.345 pJ on each clock edge and 128.9 uW of leakage. Every power,
drop and timing figure of this section rests on these views or on scaling
from run records, and is therefore an estimate. Sign-off's figures on the
first layout decide each one.

It drops into the slot of the 8-lane block as the revision does, held to
the following:

=================================== =========================================== =====================
Item                                Held to                                     Checked by
=================================== =========================================== =====================
outline                             die 237.384 x 377.19 um                     die goal, dropin-check
pins                                release 1.2's 2,681 pins, layers and shapes ``make dropin-check``
bumps and supply sources            the 8-lane block's 2,541 points             ``make dropin-check``
grid                                M6 at most 20%, M7 at most 25% of tracks    grid-share report
setup WNS, func, SS                 at least +3.9 ps                            sign-off
hold WNS, func, FF                  at least +3.3 ps                            sign-off
mean clk insertion, port registers  at most 350 ps (307 ps in release-1.8)      ``make checks``
port register skew                  within 37.0 ps (20.4 ps in release-1.8)     ``make checks``
static drop, each rail, SS          at most 3%                                  sign-off
power, SS, workload                 at most 190 mW                              sign-off
=================================== =========================================== =====================

Macro map
~~~~~~~~~

Each staging bank and each return-buffer bank is two macros instead of four.
Half h of a bank holds bits [256h+255:256h] of every beat, which are slices
2h and 2h+1. The bank select register and the AND-OR bank merge of the
staging are as before, now 256 bits a half.

============== ================== ===== ====================================================
Role           Macro              Count Organisation
============== ================== ===== ====================================================
row staging    fakeram7_256x256   8     bank b is one staged row, macros 2b and 2b+1;
                                        half h holds bits [256h+255:256h]; beat i at row i
return buffer  fakeram7_256x256   4     bank m (0, 1) is macros 2m and 2m+1, halves as
                                        above; ring beat i in bank i mod 2, row (i/2) mod 256
============== ================== ===== ====================================================

The index buffer, lane tables, offset tables and scoreboard (22 macros) are
as in Memories. The macros total 43,487.8 um2, against 43,679.3 um2,
because twelve macros of 2,793.0 um2 replace 24 of 1,404.48 um2.

Identification
~~~~~~~~~~~~~~

The ID register reads 0x4C5A_0102, the revision's value, because the
register block is unchanged and must stay identical to it (Lazulite-EDM
interface, Registers). Software cannot tell the derivative from the
revision through the registers, and it has no need to, since function,
register map, port timing and throughput are the same. A chip that must
know which block it carries, for its power budget for instance, knows it
from the block's cell name in its own netlist (``lazulite_edm_wide_sram``)
and reports it through the chip's own identification, not through this
block. Every view carries that name, as the revision's views carry theirs.

Floorplan
~~~~~~~~~

The floorplan follows the data flow. The macro rows stay at the heights of
the released block's four rows, 84 um each with two M4 tracks between
stacked macros (y = 2.16 + 84.096r um), so each 128-bit slice of the AXI and
link data pins still faces macro row s and no pin moves. The spine is placed
from the bump lattice as before.

The return buffer is one column of four macros at the AXI band's east edge,
in orientation MY so that every pin faces east, toward the middle, where
the ring write data arrives from the link in three hops and the read
registers feed the writeback. Its rows from the south hold bank 0 half 0,
bank 1 half 0, bank 0 half 1 and bank 1 half 1, so rows 0 and 1 hold the bits
of slices 0 and 1, and rows 2 and 3 those of slices 2 and 3. In the revision
bank 0 faced the AXI band and bank 1 the middle. The AXI band now holds
only port flops.

The row staging is two columns of four. The west column holds banks 0 and 1
in orientation MY with its pins east, and the east column holds banks 2 and
3 in orientation R0 with its pins west, so they face each other across one
channel. Column c holds, from the south, bank 2c half 0, bank 2c+1 half 0,
bank 2c half 1 and bank 2c+1 half 1. The four macros of half h are
therefore rows 2h and 2h+1 of both columns, with all their pins in the one
channel, where the bank merge of each half and the write stage stand. One
512-bit merged read bus crosses the east column to the link band, and the
write data crosses the west column from the middle. The east column's back
stands against the 12 um link band, and the index buffer stands back to
back against the west column with no channel between, since neither has
pins there.

The placement script snaps the staging columns' west edges down to a whole
site of 0.054 um from the east core edge at x = 235.224 um, and the return
column's west edge up from the west core edge plus the 12 um AXI band, away
from the band. The index buffer abuts the west staging column exactly, as
the two return banks of the revision abut, because a gap of less than a site
left their M4 obstructions too close for the router (run wide-01).

======================================== ================== ===========
Column, west edge in um                  release 1.8        derivative
======================================== ================== ===========
return buffer, banks 0 and 1             14.202, 30.922     14.202
spine, scoreboard and offset tables      66.042             66.042
spine, lane tables                       74.402             74.402
index buffer                             111.564            111.962
row staging, banks 0 and 1               142.310, 159.030   128.682
row staging, banks 2 and 3               189.776, 206.496   189.972
======================================== ================== ===========

The staging channel is 28.04 um wide, against two of 14.0 um. The return
channel between the return buffer and the spine widens from 18.40 to
18.59 um and the lane region from 28.80 to 29.20 um. The AXI and link bands
keep 12.04 and 12.00 um.

Channel and crossing tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal pin of both macros is on M4 on one edge: 523 for the 256x256
(rd_out[255:0] from y = 0.048 um at 0.144 um, three M4 tracks, then
wd_in[255:0] from 39.744 um, then addr_in, we_in, ce_in and clk near the
top) and 267 for the 256x128 (at 0.288 um). The staging channel faces
8 x 523 = 4,184 pins. Release 1.8's staging had 16 x 267 = 4,272 pins, but
only the 3,204 of banks 0 to 2 faced its two 14 um channels, and bank 3's
1,068 faced the link band. The one channel of 28.04 um thus holds 31% more
pins than the two channels of the same total width. The two columns are
mirror images at the same heights, so facing pins lie on the same M4 track.

The new load is vertical. Read bit k of half h comes from both rows of the
half, 84.1 um apart, so the upper row's bits must travel that far to meet
the lower row's in the merge, and each write bit goes to both rows. About
512 wires a half therefore cross the boundary between rows 2h and 2h+1, with
the address, write and enable of the two banks whose macros span that
boundary (20 wires) and the four bank selects, about 540 in all. The two
halves cross at different heights (y = 86.2 and 254.4 um), so their loads do
not add. The 2 um halos on both sides keep their tracks for the pins'
escapes, so the count takes the 24.04 um between them, with the grid's
measured shares of the core (M5 17.1%, M7 23.9%, run release-1.8). The
table also counts the return channel, which is taken up below.

====== ======== =========== ========================== ==========================
Layer  Pitch    Grid share  Staging channel, 24.04 um: Return channel, 14.59 um:
                            tracks, free               tracks, free
====== ======== =========== ========================== ==========================
M3     0.036 um none        667, 667                   405, 405
M5     0.048 um 17.1%       500, 414                   303, 251
M7     0.064 um 23.9%       375, 285                   227, 173
total                       1,542, 1,366               935, 829
====== ======== =========== ========================== ==========================

The crossing takes about 40% of the staging channel's free vertical tracks. On M5 and M7 alone
(699 tracks), which leaves M3 to the cells of the channel, it takes 77%,
with 159 tracks to spare. The channel width of 28 um holds.

The return buffer's pin edge faces 4 x 523 = 2,092 pins into the middle and
carries the same load: the read register of slice s selects between the two
rows of its half, and each ring write bit goes to both. About 522 wires
cross each half's row boundary (512 and the ten address, write and enable
wires of the bank whose macros span it). The boundary of half 0 lies south
of the spine, in the open middle region (64.5 um wide). The boundary of half
1 (y = 254.4 um) lies beside the spine's west column (y = 122.5 to 375.0 um),
in the return channel of 18.59 um, 14.59 um between the halos. The
crossing takes 63% of its free tracks, but M5 and M7 alone (424 tracks)
do not hold it, and M3 there also serves the west-facing pins of the
scoreboard and offset tables. This crossing therefore needs the tracks
above the return column itself. The macro blocks only M1 to M4, and its
33.25 um width carries 574 free M5 and 395 free M7 tracks, so the router
may run the crossing over the column. The first layout's global route
(overflow in the return channel between y = 170 and 340 um) shows whether
it does. If it does not, the wires of half 1 are routed over the column by
a routing guide, and the channel is not widened, because the spine's place
is fixed by the bumps.

Across the columns M6 is the only east-west layer. An 84 um row holds 1,312
M6 tracks, of which the grid takes 18.6% (run release-1.8), leaving 1,068.
Each bus crosses a column in the rows of its slices, 128 wires a row:

=================================== ================================================ ===== =====
Column                              Buses crossing a row                             Wires Share
=================================== ================================================ ===== =====
return buffer                       AXI read data east, W data west                  256   24%
index buffer, staging west column   staging write data east, ring write data west    256   24%
staging east column                 merged read bus east, ring write data west       256   24%
=================================== ================================================ ===== =====

In release 1.8 three such buses crossed every staging column, 384 wires or
36% of the free tracks.

Bus timing
~~~~~~~~~~

The four wide buses pass these registers (rtl/wide_sram/ and the revision's
units):

================== =========================================================== ==========================
Bus                Registers and macros, in order                              Place
================== =========================================================== ==========================
staging read       staging macro, bank merge on ``bank_select``,               channel, link band
                   layout multiplexer, ``u_link_tx.flit_data``, then
                   ``link_tx_data``
ring write         ``u_link_rx.flit_data``, ``east_data``, ``middle_data``,    link band, a third and two
                   ``write_data``, return macro                                thirds across, return pins
AXI read data      ``u_row_fetch.beat_data``, ``fill_data``, row staging       AXI band, middle, channel
                   ``write_data``, staging macro
return read        return macro, ``ring_read_data`` (slice select),            return pins, middle, AXI
                   writeback beat queue entry, ``axi_wdata``                   band
================== =========================================================== ==========================

The estimate adds up, from the registers' mean clock edge, the launch, the
logic levels, the repeaters and the wire. A macro launches 239.8 ps after
its clock (218 ps derated by 10%, Memories), a flop about 70 ps after its
clock (SDFHx1 LVT at SS and about 3 fF in the kit's Liberty). A logic level
or repeater takes 34 ps (408 ps in the 12 LVT cells of the slot_scan path,
Path classes). Wire takes 0.30 ps per um with a repeater every 40 um (73 ps
over about 240 um through six repeaters, Expert map). The macro clock leads
are the aims of the groups, 50 ps for row staging and 40 ps for the return
buffer (Lazulite-EDM integration notes, Clock tree). The time left is the
period less the arrival at the capture pin, and at a macro less its lead as
well. The capture's setup (about 15 ps at a flop, run timer-correlation, and
55 ps at a macro) and the 22.3 ps uncertainty are paid from it. The merge is
counted as the RTL's chain of four AND-OR levels, and a repeater is counted
as a logic level.

============================================= ======== ============ ======= ======= =====
Segment                                       Distance Levels and   Arrival Left    Share
                                              um       repeaters    ps      ps
============================================= ======== ============ ======= ======= =====
staging macro to flit stage, worst bit        151.4    5 + 3        507.2   233.5   31.5%
staging macro to flit stage, flit stage       109.3    5 + 2        460.6   280.1   37.8%
between the half's rows
the same in the released columns (lead 54.8)  86.9     5 + 2        449.1   291.6   39.4%
ring write, each of three hops                60.6     0 + 1        122.2   618.5   83.5%
ring ``write_data`` to return macro           84.1     0 + 2        163.2   537.5   72.6%
AXI read data, each of two hops               83.9     0 + 2        163.2   577.5   78.0%
staging ``write_data`` to staging macro       112.1    0 + 2        171.6   519.1   70.1%
return macro to ``ring_read_data``            87.1     1 + 2        327.9   412.8   55.7%
the same in the released columns (lead 42.3)  33.4     1 + 0        241.5   499.2   67.4%
``ring_read_data`` to the beat queue, about   40.0     1 + 1        150.0   590.7   79.7%
beat queue to ``axi_wdata``                   47.3     2 + 1        186.2   554.5   74.9%
============================================= ======== ============ ======= ======= =====

The staging read's worst bit runs 67.3 um east from the west column's pins
to the middle of the link band and 84.1 um between the rows. The return
read's worst bit runs 84.1 um between the rows and about 3 um to its
register. The ring write runs 181.8 um from the link band to the return
buffer's pins, in three hops of 60.6 um, against about 219 um to the far
pins of bank 0 in release 1.8. The released columns' leads are those of run
route-04.
The AXI read data runs 167.8 um from the AXI band to the middle of the
channel. The beat queue's crossing to the AXI band is that of release 1.8,
because the return column keeps its width to within 0.19 um.

The staging read does not reliably meet the statement of work, which asks
that it reach the link band's flops with about a third of the period left.
By the unit figures it keeps 233.5 ps at the 50 ps lead, about a third, and
183.5 ps (24.8%) if the lead is not met. The same figures give the released
geometry 291.6 ps, where run route-04 measured 192.7 ps (155.8 ps of setup
slack with the setup and the uncertainty added back), so they are 98.5 ps
optimistic on this path. The return read shows the same bias, 112.5 ps
(499.2 ps by the figures against 386.7 ps measured). Carried over, the
staging read keeps 134.6 ps (18.2%). Two changes were held ready, with the
50 ps lead that the first flow change is to deliver: a bank merge written as
a tree of pairs, saving two levels (68 ps), and the flit stage of
``link_tx`` placed between the half's two rows (46.6 ps). Neither was
needed. On the layout of run wide-01 the merge is the revision's chain as
synthesized, and sign-off's parasitics give the paths out of the staging
macros 236.7 ps of setup slack at SS (``make sram-clocks``), about a third
of the period, with the staging group's lead at 51.2 ps. The unit figures
are thus pessimistic here, by about 100 ps.

Run release-1.8 gives no figure for these buses, and ``make sram-clocks``
gives them for each layout. The write buses are
longer at their last hop (84.1 um, against 33.4 um across the revision's
return columns), which helps the macros' 50 ps hold at FF.

Macro clock gates
~~~~~~~~~~~~~~~~~

Every macro clock pin keeps a gate of its own, the ``clock_gate`` inside its
wrapper, with the revision's enable sources (Enable timing). The level has
42 gates on the 42 clock pins of its 34 macros, against 54:

============== ====== ====== ============== ==============
Macros         Count  Count  Gates, release Gates,
               before after  1.8            derivative
============== ====== ====== ============== ==============
row staging    16     8      16             8
return buffer  8      4      8              4
index buffer   8      8      8              8
offset tables  2      2      2              2
scoreboard     4      4      4              4
lane tables    8      8      16             16
total          46     34     54             42
============== ====== ====== ============== ==============

A staging bank's enable now reaches two gates 168.2 um apart (rows 0 and 2,
or 1 and 3, of one column) instead of four in a column of 336 um, and a
return bank's likewise. The 256x256 clock pin loads 25 fF, as the 256x128's
does, so the gate is sized to ``ICGx4_ASAP7_75t_SL`` as before.

Expected power
~~~~~~~~~~~~~~

Each access of a staging or return bank now clocks two pins instead of
four, at the enable duties that run power-01 measured (23.84% and 84.77%
over the whole workload), so the gated clock pins of those two groups
halve. Each clock pin costs 3.63 mW ungated (1.345 pJ an edge) times its
duty. The
limits' fixed figure falls from 109.0 to 97.0 mW, because 12 x 5.0 = 60 mW
replaces 24 x 3.0 = 72 mW, and leakage falls by 12 x 0.1289 = 1.55 mW. The
other pins are charged 0.013 pJ a transition, and the data pins toggle as
before, so they are kept at 1.09 mW.

================================ ================== ==================
Part, mW at SS (estimate)        release 1.8        derivative
================================ ================== ==================
macro clock pins, row staging    13.87              6.93
macro clock pins, return buffer  24.65              12.33
macro clock pins, other groups   2.46               2.46
macro other pins                 1.09               1.09
macro leakage                    5.93               4.38
fixed figure of the limits       109.0              97.0
standard cells                   49.0               48.9
total                            206.0              173.1
================================ ================== ==================

The release figures are those of run release-1.8 split as in run
lowpower-01 and run power-01. The standard cells lose 12 gates and their 12
clock taps. The 54 gates added 0.24 mW (run lowpower-01), about 0.0044 mW
each, and a tap draws about as much as a gate, so the saving is about
0.1 mW. The ring write's three hops shorten by a sixth, and the staging and
ring write stages drive longer vertical wires, which are left uncounted.
The total of about 173 mW leaves 17 mW to the goal of 190 mW.

Note that the kit's 256x256 view charges the same 1.345 pJ a clock edge and
the same 128.9 uW of leakage as the 256x128 view, for twice the bits. The
clock-pin saving of 19.3 mW and the leakage saving of 1.55 mW therefore rest
on the kit's views. A macro that drew its energy per bit would give about
194 mW with the limits' fixed figure, over the goal. Sign-off reads the
kit's views, so its figure is the one that decides, and the release record
gives the per-bit estimate beside it.

Expected static drop
~~~~~~~~~~~~~~~~~~~~

In run release-1.8 the worst VDD pin was a return macro in the south-west
(1.57%) and the worst VSS node a row end at the west edge beside the return
buffer (2.10%). Sign-off charges each macro its Liberty power plus its
fixed figure. A return macro then draws 3.08 mW at its clock pin, 0.17 mW
at its other pins, 0.13 mW of leakage and 5.0 mW fixed, but there are four
in the area of eight:

===================================== ============= ===============
Figure (estimate)                     release 1.8   derivative
===================================== ============= ===============
return buffer, mW per macro           6.30          8.38
return buffer, mW                     50.4          33.5
return buffer, um2 of macros          11,236        11,172
return buffer, uW per um2             4.48          3.00 (-33%)
row staging, mW per macro             4.02          6.04
row staging, mW                       64.3          48.3
row staging, um2 of macros            22,472        22,344
row staging, uW per um2               2.86          2.16 (-24%)
===================================== ============= ===============

``make drop-report`` put 20% of the worst VDD path in the macro's M4 pins
(run lowpower-01). That part scales with the current of the one macro,
which rises by 33%, and the rest with the current per area, which falls by
33%. The worst VDD pin is therefore expected at about
1.57% x (0.2 x 1.33 + 0.8 x 0.67) = 1.26%, still at a return macro. The VSS
row end lies between 1.41% (if its drop followed the return buffer alone)
and 2.10% (if it followed the cells alone). It is expected to fall, because
the AXI band no longer holds the return buffer's logic at bank 0's pins. The staging
side draws less per area, and the south-east corner was not the worst in
run release-1.8, so neither rail is expected to move there. Sign-off's
figure on the first layout decides.

Expected cell count
~~~~~~~~~~~~~~~~~~~

The level removes 12 clock gates and changes no other logic, so synthesis
is expected to give 71,529 cells against 71,541 (run release-1.8). The
layout loses the 12 gates and their 12 clock taps, so about 87,764 placed
cells are expected against 87,788, and 87,798 cells in the hand-off
netlist with the 34 macros. Other counts may move a little:

* Hold buffers (3,352 in run release-1.8). The macros have 120 fewer
  input pins with a 50 ps hold (3,192 against 3,312), and the write stages
  drive longer wires, so the count is expected to stay or fall.
* Spare groups (91) follow the placed logic cells, which are the same, and
  the one staging channel takes the groups of the two.

Flow changes
~~~~~~~~~~~~

Two flow changes come with this level:

* The macro clock tap is chosen with the gate's delay included. Release
  1.8 chose it with the tap buffer's delay alone and moved every tap once,
  and the gated macro pins arrived between 223 and 321 ps at SS against the
  registers' 306.6 ps (run lowpower-01). The aim is every gated macro pin
  within 20 ps of its group's aim, as the ungated pins were in run route-04.
  ``make checks`` gives the spread of the gated macro arrivals and ``make
  sram-clocks`` the lead of each group.
* The SLVT share (9.2% in release 1.8 against 4.5% in release 1.2, leakage
  up from 7.5 to 7.9 mW, no cause recorded) is traced to the paths whose
  repair took SLVT cells, and LVT is restored where slack allows with the
  floors kept. An SLVT cell leaks 6.37 times its LVT twin and an LVT logic
  cell 13.9 nW (Power at SS under "1.5 GHz speed grade"), so the 4.7 points
  (about 4,100 cells) cost about 0.3 mW. The share is measured by ``make
  checks`` and the leakage by sign-off's power report.

Run vt-01 traced the SLVT cells of release 1.8 to the repair at global
route in the congested region south of the lane tables, where the expert map
took 2,050 SLVT cells against 164 in release 1.2, and to the paths into and
out of the gated macros. At sign-off every one of them kept 57 ps of slack
or more. The level's timing ECO therefore gives every SLVT cell outside the
clock tree back to its LVT twin where its paths keep 20 ps of setup slack on
the extracted wires, before the repair rounds. The twins differ only in the
implant layer, so no wire moves. The clock tap script chooses each gated
macro's tap with a gate delay of 25 ps and moves it up to three times, and
the ECO repairs hold again while the extracted wires leave under 4 ps at FF.
Its spare groups hold at most 1,000 logic cells each, because its compact
channel logic left the released 2,400 with 68 groups against the 80 that 1%
of the logic asks for. The first layouts of the level, with the figures of
each step, are in run wide-01.

The single return column puts the read and write bits of both banks across
the boundary of macro rows 0 and 1, beside the expert map. At the released
placement density of 0.55 that region's global route was 842 tracks over
capacity and one of two routes left 725 violations there, so the level is
placed at 0.52, as the speed grade is.

Changes to the plan
-------------------

================================== ===================================================
Change                             Reason
================================== ===================================================
no skid buffer in router_in;       a beat accepted behind a short batch's last beat
ready is computed from the pins    waited millions of cycles for its count pass
and falls after the last beat
layout flits read from the offset  layout entries had nowhere to wait while the link
table when the transmitter reaches sent the older batch; the latency bound is taken at
the batch                          the first destination row, not at the link
arrival bit set when the           a duplicate arriving before the first copy's write
writeback accepts a row; release   response passed the check; release stays behind
also waits for the write responses the memory writes
counted before it
broken rows completed with zeros   an out-of-order beat hung the batch and lost
and dropped flits return credits   credits
receive credits granted by pulses  a controller that started with 512 credits could
after reset                        send into a core still in reset
no solid M7 bump pads              the pads alone took 32% of M7 against the 25% limit
================================== ===================================================

RTL freeze
----------

The RTL is frozen at commit d1f9f61, whose files under rtl/ are the ones
laid out and signed off in run route-03. From then on an RTL change must name
its reason (a report, a review finding or a failing test) in its commit
message, and the flow, the bench with coverage and the equivalence check run
at full size on it in continuous integration. The outline of that run
(233.064 x 372.870 um core, 237.384 x 377.190 um die) is held by the floorplan
check and by the die and core areas recorded in runs/signoff.csv.

Unit interfaces
---------------

Every unit has ``clk`` and ``rst`` (the core reset after its synchronizer,
active high, synchronous). Units with clock gates also take ``scan_en`` as the
gates' test enable. Parity-indexed signals are packed arrays with the parity
as the outer index (``[1:0][W-1:0]``). A pulse is high for one cycle. The
signals below pass between unit groups; signals inside a group (the lanes,
the scan, the staging banks) are the group's own.

Configuration and control, from ``regs``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== =========== =============================================================
Signal              Width       Meaning
=================== =========== =============================================================
clear_valid         1           clear pass in progress; write zero at ``clear_addr``
clear_addr          8           0 to 255, one a cycle; lane tables use it while below 128
init_done           1           the clear pass has ended; level, high until the next reset
row_beats           9           1 to 256
expert_shift        4           0 to 8
armed               [1:0]       arm bit of each parity
src_base            [1:0][41:0] source base [47:6] of each parity
result_base         [1:0][41:0] result base [47:6] of each parity
map_wr_valid        1           write ``map_wr_data`` into map word ``map_wr_word``
map_wr_word         6
map_wr_data         32          entry 4w+j in [8j+7:8j]
map_rd_word         6           map word read; ``map_rd_data`` holds it from the second cycle
ofs_rd_req          1           offset-table read request, held until ``ofs_rd_ack``
ofs_rd_parity       1
ofs_rd_addr         8
=================== =========== =============================================================

Dispatch front (router_in, expert_map, lanes, index_buffer, slot_scan, layout_tx, assign_pass)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ================ ============================================================
Signal              Width            Meaning
=================== ================ ============================================================
map_rd_data         32               to regs
ofs_rd_ack          1                pulse to regs; ``ofs_rd_data`` valid in the same cycle
ofs_rd_data         32
count_start         1                pulse: a count pass starts, parity ``count_parity``
count_parity        1
tok_valid           1                pulse: a beat was accepted as token ``tok_index`` of parity
                                     ``tok_parity``; ``tok_last`` when it ends the batch
tok_index           11
tok_parity          1
tok_last            1
batch_tokens        [1:0][11:0]      tokens of the last batch of each parity (1 to 2,048),
                                     valid from ``tok_last``
err_index           1                pulse: index mismatch
latency_valid       1                pulse: ``latency_cycles`` holds a new figure
latency_cycles      16
count_active        1                status
scan_active         1                status
assign_active       1                status
next_parity         1                status: parity of the next count pass
in_flight           [1:0]            status: a batch of that parity is in flight
parity_free         [1:0]            to regs: the parity's batch leaves flight, its arm
                                     bit clears
desc_valid          [1:0]            head of each parity's descriptor queue is valid
desc_token          [1:0][10:0]
desc_last           [1:0]            the head is the batch's last token
desc_dest           [1:0][7:0][31:0] destination of slot k: [31:24] rank,
                                     [23:16] expert, [15:0] row
layout_valid        1                a layout flit is ready, batches in count order
layout_hdr          64               as sent on the link
layout_data         512
=================== ================ ============================================================

Inputs of the front from the transmitter: ``desc_pop`` ([1:0], pulse: the head
of that queue is taken; the transmitter holds the taken descriptor in a
register of its own, so the pop reaches the queue a cycle after the take) and ``layout_pop`` (pulse: the layout flit is taken).
From the return side: ``release_done`` (pulse) and ``release_parity``. From
the transmitter: ``tx_batch_end`` with ``tx_batch_parity``.

Transmit side (row_fetch, row_staging, link_tx)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ======== ============================================================
Signal              Width    Meaning
=================== ======== ============================================================
desc_pop            [1:0]    to the front
layout_pop          1        to the front
tx_batch_start      1        pulse: the first layout flit of the batch of parity
                             ``tx_batch_parity`` was sent; results for it may arrive
tx_batch_parity     1
tx_batch_end        1        pulse, to the front: the last flit of the batch of parity
                             ``tx_batch_parity`` was issued
flit_sent           1        pulse, to regs
err_read            1        pulse, to regs: a read response error
=================== ======== ============================================================

The transmit side takes ``tok_valid``, ``tok_index``, ``tok_parity`` and
``tok_last`` to fetch rows in order, and the descriptor and layout signals of
the front.

Return side (link_rx, return_buffer, writeback, scoreboard)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================== ======== ============================================================
Signal              Width    Meaning
=================== ======== ============================================================
release_done        1        pulse: the last token of the batch of parity
                             ``release_parity`` was released
release_parity      1
token_released      1        pulse, to regs
beat_written        1        pulse, to regs: a W beat was accepted
err_write           1        pulse: a write response error
err_broken          1        pulse: a broken row was closed
err_duplicate       1        pulse: a duplicate row was dropped
err_drop            1        pulse: a result flit was dropped
first_error_valid   1        pulse: ``first_error`` describes a write error or a broken
                             row; regs keeps it if FIRST_ERROR is not already valid
first_error         18       {broken, response[1:0], parity, token[10:0], slot[2:0]}, as
                             FIRST_ERROR[30:13]
=================== ======== ============================================================

The return side takes ``count_start`` and ``count_parity`` (to clear the
parity's error mark), ``batch_tokens``, ``tx_batch_start`` and
``tx_batch_parity``, and the configuration.

Register port
~~~~~~~~~~~~~

``cfg_port`` holds ``xreq``, ``xwe``, ``xaddr[11:0]`` and ``xwdata[31:0]`` in
``cfg_clk`` flops. ``regs`` synchronizes ``xreq`` by three stages, performs the
access and answers with ``xack``, ``xerr`` and ``xrdata[31:0]`` in ``clk``
flops, held while ``xack`` is high; ``xrdata`` and ``xerr`` have no reset, so
an acknowledge seen before a core reset completes with its data and error bit. ``cfg_port``
synchronizes ``xack`` by two stages, and ``rst_n`` by two stages into
``core_in_reset``.
