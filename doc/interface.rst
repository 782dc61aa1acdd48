Lazulite-EDM interface
======================

This is what is seen at the ports and registers of ``lazulite_edm``. A
testbench can be written from it alone. Every output port is driven by a flop
at its pin, and every input port is captured by a flop at its pin, apart from
the gates that force the handshake outputs low during ``rst_n`` and
``cfg_ack`` and ``cfg_err`` low during ``cfg_rst_n``. Some
inputs also act on a flop at once: ``rtr_valid`` and ``rtr_data[127]`` feed the
``rtr_ready`` flop, and ``axi_arready``, ``axi_awready``, ``axi_wready`` and
``rel_ready`` are the load enables of their channels' pin flops, because a
valid must not fall before its handshake.

The ID register gives the revision. This page describes revision
0x4C5A_0102, which every level of release 2.0 reads. Revision 0x4C5A_0101
(releases 1.3 to 1.9) differs in two points. It clears a parity's arm bit at
the batch's last release, even while its flits are still being sent, so
software must not write that parity's bases, ``ROW_BEATS``, ``EXPERT_SHIFT``
or the map until ``FLITS_SENT`` has stopped. It also lets a register write
raised in the first two ``cfg_clk`` cycles of ``cfg_rst_n`` take effect.
Revision 0x4C5A_0100 (releases 1.0 to 1.2) also counts an excess transmit
credit, as named below.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

============= === ====== ==========================================================
Port          Dir Width  Function
============= === ====== ==========================================================
clk           in  1      core clock, 1.35 GHz
rst_n         in  1      core reset, active low, at least 64 ``clk`` and 4
                         ``cfg_clk`` cycles; also resets the AXI and link partners
cfg_clk       in  1      register port clock, 200 MHz, asynchronous to ``clk``
cfg_rst_n     in  1      register port reset, active low, at least 8 ``cfg_clk``
                         cycles
scan_en       in  1      scan shift enable; low in functional operation
scan_in       in  16     scan chain inputs
scan_out      out 16     scan chain outputs; in functional operation they follow
                         the last flop of each chain and carry no meaning
============= === ====== ==========================================================

Router stream (north, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= === ====== ==========================================================
Port          Dir Width  Function
============= === ====== ==========================================================
rtr_valid     in  1      beat valid
rtr_ready     out 1      beat accepted at a rising edge where valid and ready are high
rtr_data      in  128    [63:0] logical expert IDs, slot k at [8k+7:8k];
                         [74:64] token index; [127] last beat of the batch;
                         other bits ignored
============= === ====== ==========================================================

A batch is the beats from the first after the previous batch's end up to and
including the beat with ``last`` set, or the 2,048th beat. Beat n of a batch
is taken as token n whatever its index field says; a mismatch sets
``ERROR.index``. ``rtr_ready`` is low while the block cannot start a count
pass (see the batch rules below), falls in the cycle after the beat that ends
a batch, and at ``NUM_LANES`` below 8 is high in one cycle of every
``ceil(8 / NUM_LANES)``. The source may hold ``rtr_valid`` high across batch ends.
``rtr_valid`` may fall and ``rtr_data`` may change before a beat is accepted.
Only accepted beats count.

Release stream (north, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= === ====== ==========================================================
Port          Dir Width  Function
============= === ====== ==========================================================
rel_valid     out 1      a token is offered for release
rel_ready     in  1      release accepted when valid and ready are high
rel_data      out 32     [10:0] token index; [11] batch parity; [12] error: the
                         batch had a write error or a broken result row before
                         this token was released; [13] last token of the batch;
                         [31:16] batch number, counting batches from 0 after reset;
                         [15:14] zero
============= === ====== ==========================================================

A token is released when it is accepted (``rel_valid`` and ``rel_ready`` high
at a rising edge). Tokens of a batch are released in index order, batches in
the order they were counted. A token is offered only after all eight of its
result rows have been written and their write responses have returned.
``rel_valid`` stays high with stable data until accepted.

The time from the later of the previous token's acceptance and the last write
response that a token waits for, to its ``rel_valid``, is not bounded by the
block alone. The scoreboard accesses of arriving result rows take precedence
over those of the release, so result rows of one beat arriving one a cycle hold
the release back for as long as they last.

AXI4 manager (west, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== =======================================================
Port              Dir Width Function
================= === ===== =======================================================
axi_arvalid       out 1
axi_arready       in  1
axi_araddr        out 48    byte address, 64-byte aligned
axi_arlen         out 8     beats - 1 (0 to 63)
axi_arsize        out 3     always 6 (64 bytes)
axi_arburst       out 2     always 1 (INCR)
axi_arid          out 4     always 0
axi_rvalid        in  1
axi_rready        out 1
axi_rdata         in  512
axi_rresp         in  2     OKAY (0) or an error
axi_rlast         in  1     ignored; beats are counted
axi_rid           in  4     a value other than 0 counts as a read error
axi_awvalid       out 1
axi_awready       in  1
axi_awaddr        out 48    byte address, 64-byte aligned
axi_awlen         out 8     beats - 1 (0 to 63)
axi_awsize        out 3     always 6
axi_awburst       out 2     always 1 (INCR)
axi_awid          out 4     always 1
axi_wvalid        out 1
axi_wready        in  1
axi_wdata         out 512
axi_wstrb         out 64    always all ones
axi_wlast         out 1
axi_bvalid        in  1
axi_bready        out 1
axi_bresp         in  2     OKAY (0) or an error
axi_bid           in  4     a value other than 1 counts as a write error
================= === ===== =======================================================

Bursts are INCR of 64-byte beats, at most 64 beats, and never cross a 4 KB
boundary: a burst starting at address A has ``min(remaining beats of the row,
64 - A[11:6])`` beats. A row is split into as many bursts as that rule gives,
in address order. Reads use ID 0 and writes ID 1, so each channel's responses
return in order. Bursts are written in the order of their AW. The W beats of a
burst may be offered as soon as its address is on the pins, before
``axi_awready``, so a subordinate may see write data ahead of its address. AW
may run ahead of W by up to 16 bursts. ``axi_rready`` and ``axi_bready`` are
held high after the clear pass; the block never has more reads or writes
outstanding than it can take.

Token rows are read from ``src_base[q] + t * row_bytes`` and results are written
to ``result_base[q] + (t * 8 + k) * row_bytes``, where ``row_bytes = row_beats *
64``, t is the token index and k the slot. Addresses wrap at 2^48.

Link port (east, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~

================= === ===== =======================================================
Port              Dir Width Function
================= === ===== =======================================================
link_tx_valid     out 1     a flit is sent in each cycle it is high
link_tx_hdr       out 64    flit header (below)
link_tx_data      out 512   flit data
link_tx_credit    in  1     each cycle high returns one flit buffer
link_rx_valid     in  1     a flit arrives in each cycle it is high
link_rx_hdr       in  64    flit header (below)
link_rx_data      in  512   flit data
link_rx_credit    out 1     each cycle high grants one flit
================= === ===== =======================================================

The link has no ready signal. The block sends a flit only while it holds a
transmit credit. The count starts at ``LINK_TX_DEPTH`` (64) when the core's
reset ends, falls by one per flit and rises by one per ``link_tx_credit``
cycle. A flit takes its credit three cycles before it is on the pins, and a
credit is counted in the cycle after its pin samples it. The flag that lets a
flit take a credit is registered, so a credit sampled at rising edge n can
first be taken by the flit that is on the pins from edge n + 4.

A credit that arrives while the count is at ``LINK_TX_DEPTH``, in a cycle in
which no flit takes one, is excess. Revision 0x4C5A_0100 counts it and the
count exceeds ``LINK_TX_DEPTH``, after which the block can send more flits
than the link controller has buffers. Later revisions ignore it and set
``ERROR[6]``, and their count never exceeds ``LINK_TX_DEPTH``. FIRST_ERROR and
DROP_COUNT are not changed by an excess credit. A credit in the same cycle as
a take leaves the count at ``LINK_TX_DEPTH`` and is not excess. Note that a
credit returned with no flit behind it while the count is below the depth
cannot be told from a real one. It is counted in both revisions, and the block
may then send one flit more than the controller can hold.

The link controller may send a result flit only while it holds a
receive credit, and uses one per flit. It starts with none after reset. After
the clear pass the block grants credits, at most one a cycle, while C + U < 512
and C + R < 64, where C is the credits granted and not yet used, U the ring
beats in use and R the result rows held. A ring beat is in use from its arrival
until the writeback has read it or dropped its row. A row is held from its
first beat until the writeback takes its record. So at most 64 credits are
outstanding, and a dropped flit's credit is granted again. U and R are
internal, and only the bound of 64 outstanding credits is visible at the port.

Flit headers
~~~~~~~~~~~~

Bits not listed are zero when sent and ignored when received.

========= =========== =============== ================= ==========================
Bits      Data flit   Layout flit     Result flit (rx)  Meaning
========= =========== =============== ================= ==========================
[63:62]   01          10              11                kind
[61]      poison      0               \                 the row's read had an error
[60]      parity      parity          parity            batch parity
[59:52]   rank        rank            \                 destination rank
[51:44]   expert      first expert    \                 physical expert ID; for a
                                                        layout flit, that of entry 0
[43:28]   row         \               \                 destination row in the rank's
                                                        region
[43:39]   \           entries         \                 layout entries in the flit,
                                                        1 to 16
[38]      \           rank end        \                 last layout flit of the rank
[37]      \           batch end       \                 last layout flit of the batch
[27:17]   token       \               token             token index
[16:14]   slot        \               slot              expert slot of the token
[13:6]    beat        \               beat              beat of the row, 0 first
[5]       last        \               \                 last beat of the row
========= =========== =============== ================= ==========================

Data flits carry the token row's beat in ``link_tx_data``. A poisoned flit
carries the data that the read returned. A layout flit
carries entry i in ``link_tx_data[32i+31:32i]`` as ``{offset[15:0],
count[15:0]}`` for expert ``first + i``; unused entries are zero. The
destination ``row`` of a token's slot is the offset of its expert within the
rank's region plus the number of earlier claims on that expert: with counts
``c[k][p]`` (tokens whose slot k maps to physical expert p, at 8 lanes),
the slot-k row for the n-th token (counting from 0) whose slot k maps to p is
``offset[p] + sum(c[j][p] for j < k) + n``, where ``offset[p]`` is the sum of
the counts of the experts before p in the same rank. At ``NUM_LANES`` below 8,
lane ``k mod NUM_LANES`` serves slot k, the slots of one lane share its cursor
in slot order within a token, and ``c`` counts per lane.

Order on the link: batches in count order. For each batch, all its layout
flits first, ranks in ascending order, and within a rank its experts in
ascending order, 16 to a flit (fewer when the rank has fewer than 16 experts).
Then its token rows in index order; for each token the eight slots in order
0 to 7; for each slot the ``row_beats`` beats in order. A rank's layout is sent
even where all its counts are zero.

Result flits must arrive with each row's beats in order 0 to ``row_beats - 1``,
and rows not interleaved. Rows may come in any token and slot order. Result
flits of either parity may arrive while the batch of that parity has been
dispatched (its first layout flit has been sent) and not yet released. The
header carries no batch number, so a result row must arrive before the next
batch of its parity is dispatched. A later row is taken as a row of that batch.

Register port (south, ``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= === ====== ==========================================================
Port          Dir Width  Function
============= === ====== ==========================================================
cfg_req       in  1      request, held high until ``cfg_ack`` is seen
cfg_we        in  1      write when high, read when low; stable while requested
cfg_addr      in  12     byte address, stable while requested
cfg_wdata     in  32     write data, stable while requested
cfg_ack       out 1      acknowledge; held high until ``cfg_req`` falls
cfg_err       out 1      valid with ``cfg_ack``: the access was refused and had no
                         effect
cfg_rdata     out 32     valid with ``cfg_ack`` for a read, zero for a write
============= === ====== ==========================================================

The handshake is four-phase: ``cfg_req`` rises, ``cfg_ack`` rises with
``cfg_err`` and ``cfg_rdata``, ``cfg_req`` falls, ``cfg_ack`` falls. A new
request may rise only after ``cfg_ack`` has fallen. An access takes about six
``cfg_clk`` cycles.

Registers
---------

Addresses are byte addresses; every register is a 32-bit word. An access with
``cfg_addr[1:0]`` not zero, to an address not listed, or a write to a read-only
register, is refused.

========= ================== ===== =============================================== ==========
Address   Name               Type  Fields                                          Reset
========= ================== ===== =============================================== ==========
0x000     ID                 RO    0x4C5A_0102 (0x4C5A_0100 in releases 1.0        \
                                   to 1.2, 0x4C5A_0101 in 1.3 to 1.9)
0x004     CONFIGURATION      RO    [3:0] NUM_LANES, [15:8] LINK_TX_DEPTH           \
0x008     STATUS             RO    [0] clear pass done, [1] count pass active,     \
                                   [2] scan active, [3] assign pass active,
                                   [4] parity of the next count pass, which
                                   changes when a count pass starts,
                                   [5] parity 0 in flight, [6] parity 1 in
                                   flight
0x00C     ARM                RW    [1:0] arm bit of parity 0 and 1                 0
0x010     ROW_BEATS          RW    [8:0] beats a row, 1 to 256                     256
0x014     EXPERT_SHIFT       RW    [3:0] rank of expert p is p >> EXPERT_SHIFT,    8
                                   0 to 8
0x018     ERROR              W1C   sticky: [0] index, [1] read, [2] write,         0
                                   [3] dropped flit, [4] broken row,
                                   [5] duplicate row, [6] excess transmit
                                   credit (not in revision 0x4C5A_0100)
0x01C     FIRST_ERROR        RW    [31] valid, [30] broken row (else write         0
                                   response), [29:28] response, zero for a
                                   broken row, [27] parity, [26:16] token,
                                   [15:13] slot; any write clears
0x020     DROP_COUNT         RW    [15:0] one for each flit dropped on arrival     0
                                   and one for each duplicate row dropped,
                                   whatever its length, saturating; any write
                                   clears
0x024     LATENCY            RO    [15:0] cycles from the last beat of the last    0
                                   batch to its first destination row,
                                   saturating; [31] valid
0x028     BATCH_SIZE         RO    [11:0] tokens of the parity-0 batch,            0
                                   [27:16] of the parity-1 batch; a field
                                   holds its previous batch's size until the
                                   last beat of its next batch is accepted
0x030     TOKENS_COUNTED     RO    beats accepted on the router stream             0
0x034     FLITS_SENT         RO    flits sent on the link, layout flits included   0
0x038     BEATS_WRITTEN      RO    result beats written over AXI4, zero fill       0
                                   included
0x03C     TOKENS_RELEASED    RO    tokens released                                 0
0x040     SRC_BASE_LO_0      RW    [31:6] source base [31:6] of parity 0           0
0x044     SRC_BASE_HI_0      RW    [15:0] source base [47:32]                      0
0x048     RESULT_BASE_LO_0   RW    [31:6] result base [31:6] of parity 0           0
0x04C     RESULT_BASE_HI_0   RW    [15:0] result base [47:32]                      0
0x050     SRC_BASE_LO_1      RW    as above, parity 1                              0
0x054     SRC_BASE_HI_1      RW                                                    0
0x058     RESULT_BASE_LO_1   RW                                                    0
0x05C     RESULT_BASE_HI_1   RW                                                    0
0x400-4FC EXPERT_MAP         RW    word i: logical expert 4i+j maps to the         identity
                                   physical expert in [8j+7:8j]
0x800-BFC OFFSET_TABLE_0     RO    word p: [31:16] offset, [15:0] count of         \
                                   expert p in the last parity-0 batch
0xC00-FFC OFFSET_TABLE_1     RO    the same for parity 1                           \
========= ================== ===== =============================================== ==========

Unused bits read as zero and are ignored on write. The event counters wrap
at 2^32. ``ERROR[4]`` is set for every row closed as broken, also for one that
is then dropped as a duplicate.

Write rules
~~~~~~~~~~~

A write that breaks one of these rules is answered with ``cfg_err`` and has no
effect.

* ``ARM``: writing 1 to the bit of an armed parity. Writing 0 has no effect.
* ``SRC_BASE_*_q`` and ``RESULT_BASE_*_q``: parity q armed.
* ``ROW_BEATS``, ``EXPERT_SHIFT`` and ``EXPERT_MAP``: either parity armed.
* ``ROW_BEATS``: a value of 0 or above 256 in bits [8:0]. ``EXPERT_SHIFT``:
  above 8 in bits [3:0]. Higher bits are ignored.

Batch rules
~~~~~~~~~~~

The count pass of the next batch (parity alternating from 0) starts when the
clear pass has ended, its parity is armed, no batch of that parity is in
flight and the previous batch's assign pass has finished. A batch is in flight
from the start of its count pass until both its last token has been released
and its last flit has been issued (has taken its transmit credit, three cycles
before it is on the pins). Its arm bit clears, and its parity is free, in the
cycle after the later of the two. Until then the batch's rows are read
from its own ``src_base``, its flits have its own ``row_beats`` and its layout
flits carry its own offset table, however early its results arrive. Software
may re-arm the parity, and write its bases, as soon as the bit reads 0.

Requests that meet
------------------

============================================ ==================================================
Case                                         Outcome
============================================ ==================================================
the same expert in consecutive tokens        each gets its own row; rows count up in token
(any gap)                                    order
a register write during a batch              refused by the write rules above; other writes
                                             take effect at once
a read of an offset table during its scan    returns either the old or the new entry
a read of the expert map while it is         not possible: map writes are refused while armed
counting
core reset during a register access          an acknowledge already seen by the register port
                                             completes normally; a request waiting, or arriving
                                             while the port sees the core in reset, gets
                                             ``cfg_err`` with no effect
register-port reset during an access         the port drops ``cfg_ack`` and accepts nothing
                                             until the core's acknowledge is low; a write
                                             that had reached the core may or may not take
                                             effect
a link write and a writeback read in the     the write wins; the read is taken one cycle later
same ring bank
transmit credits at zero                     the transmitter waits; no flit is lost or
                                             reordered
a transmit credit with the count at          in 0x4C5A_0100 the count rises above
``LINK_TX_DEPTH`` and no flit taking one     ``LINK_TX_DEPTH``. In later revisions the credit
                                             is ignored and ``ERROR[6]`` is set
a transmit credit with the count at          the count stays at ``LINK_TX_DEPTH`` and no
``LINK_TX_DEPTH`` and a flit taking one in   error is set
the same cycle
receive credits at zero                      the controller waits
``rel_ready`` low                            release waits; result rows keep arriving and are
                                             written
a duplicate result row                       until its batch's last token is released,
                                             dropped as a duplicate row (``ERROR[5]``);
                                             from then until the next batch of its
                                             parity is dispatched, dropped as a flit
                                             (``ERROR[3]``); counted and credits
                                             returned in both cases
a result beat out of order                   the open row is completed with zero beats and
                                             flagged as broken; the flit is dropped unless it
                                             is beat 0 of a valid new row
two results for one row in one cycle         not possible: one flit a cycle
============================================ ==================================================

Reset behaviour
---------------

During ``rst_n`` the handshake outputs are low from the first cycle. The core
leaves reset three ``clk`` cycles after ``rst_n`` rises and runs the clear
pass for 256 cycles. Then the receive credit grant starts and the ports may
trade. All registers of the core return to their reset values, arm bits
included, and batches in flight are lost. The register port answers every
access with ``cfg_err`` from at most three ``cfg_clk`` cycles after
``rst_n`` falls until at most three ``cfg_clk`` cycles after it rises.

``cfg_ack`` and ``cfg_err`` are low while ``cfg_rst_n`` is low. They fall
with ``cfg_rst_n`` itself, not at a ``cfg_clk`` edge, so the requester must be
reset by ``cfg_rst_n`` as well or must ignore them while it is low. No request
raised after the fall reaches the core while ``cfg_rst_n`` is low. The port
leaves reset two ``cfg_clk`` cycles after ``cfg_rst_n`` rises, and a request
that is high then is taken as a new access. The core is unaffected.

From the first cycle after both resets, every control output (valids,
readies, credits, ``axi_wlast``, ``cfg_ack`` and ``cfg_err``) is 0 or 1.
Data outputs may be unknown until their first transfer.
