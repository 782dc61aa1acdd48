Lazulite-EDM integration notes
==============================

The chip carries eight copies of ``lazulite_edm``, one per 400G scale-up
port. Each copy is a hard block with its own SRAMs, delivered as GDS, LEF,
Liberty, netlist, SPEF and SDC. This page says what the chip must provide
around it.

Clocks and resets
-----------------

========== ============ ===================================================
Signal     Requirement
========== ============ ===================================================
clk        1.35 GHz     shared with the port's AXI interconnect and link
                        controller, which are timed as synchronous partners
cfg_clk    200 MHz      any phase and frequency relation to ``clk``
rst_n      asynchronous at least 64 ``clk`` cycles and 4 ``cfg_clk`` cycles
                        low; also the reset of the AXI and link partners
cfg_rst_n  asynchronous at least 8 ``cfg_clk`` cycles low
========== ============ ===================================================

Both clocks must run while their resets are low, because every register has a
synchronous reset behind a synchronizer. In shift mode the tester drives both
clock ports at 100 MHz with ``scan_en`` high. Chains 0 to 14 are on ``clk``
and chain 15 on ``cfg_clk``.

Port budgets
------------

The block's port timing is budgeted from the mean clock arrival at its port
registers. The chip must meet these budgets outside the block.

============ ====== ==================== ================================
Interface    Edge   Budget outside block Reason
============ ====== ==================== ================================
link port    east   480 ps (65%)         the link controller's flit
                                         registers sit beside its PHY
AXI4         west   330 ps               interconnect register slice
router and   north  300 ps
release
register     south  2.5 ns
port
============ ====== ==================== ================================

Partners
--------

The AXI4 subordinate must accept INCR bursts of up to 64 beats of 64 bytes,
return read data in order for ID 0 and write responses in order for ID 1.
The block holds ``axi_rready`` and ``axi_bready`` high. Source and result
bases must be 64-byte aligned.

The link controller must hold ``LINK_TX_DEPTH`` flit buffers for the block's
transmit side (64 unless the block is built otherwise) and return one
``link_tx_credit`` pulse per buffer freed. On the receive side it starts
with no credits after ``rst_n`` and may send one result flit per credit that
the block grants. It must deliver each result row's beats in order and must
not interleave rows.

Software sequence
-----------------

1. After ``rst_n``, wait for ``STATUS[0]`` (clear pass done).
2. Write ``ROW_BEATS``, ``EXPERT_SHIFT`` and the expert map while no parity is
   armed.
3. For parity 0, write the source and result bases, then write 1 to
   ``ARM[0]``. Do the same for parity 1 when the next batch is ready.
4. The router sends the batch. Tokens come back on the release stream in
   order. A parity's arm bit clears when its batch has been released in
   full, and the parity can then be loaded and armed again.
5. Check ``ERROR`` and ``FIRST_ERROR`` after each batch. A set error bit in
   ``rel_data`` means that a result of that batch may be wrong or missing.

Power and floorplan
-------------------

The block is a 1.6:1 rectangle standing north to south, routed on M1 to M7.
The product has no M8 or M9, so package redistribution lands on M7: the
supplies are taken from bumps at a 50 um pitch for each rail, on the block's
M7 straps.
The estimated macro power at the SS corner is 3.0 mW for each 256x128, 2.0
mW for each 256x64 and 1.5 mW for each 256x32 and 128x64 macro.
