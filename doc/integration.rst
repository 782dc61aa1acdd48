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

Eight blocks share the chip's clock tree, so the chip must balance its tree
against the block's insertion delay. The table gives the clock arrival at the
port registers (the first register behind each signal input and the last
ahead of each signal output), from the clock port, in run release-1.0. Delays are
nominal, without the 5% derate, with the extracted parasitics of the routed
layout.

======= ====== ============== ========= ========= =========== ==================
Clock   Corner Port registers Least ps  Mean ps   Greatest ps Mean, all registers
======= ====== ============== ========= ========= =========== ==================
clk     SS     2,434          457.1     471.2     495.1       470.1
clk     TT     2,434          343.0     356.2     370.8       353.8
clk     FF     2,434          274.8     290.4     302.2       287.3
cfg_clk SS     80             153.6     155.0     156.4       155.0
cfg_clk TT     80             114.7     115.8     117.0       115.8
cfg_clk FF     80             92.9      93.8      94.8        93.8
======= ====== ============== ========= ========= =========== ==================

The port budgets below count from the mean arrival at the registers, so the
chip's clock to the partners' registers must be balanced against it. ``make
checks`` writes these figures to ``build/checks/clocks.rpt``.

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

The block draws 366 mW at SS in the sustained workload (run route-03), and
its static drop from ideal bumps is 2.48% on VDD and 2.79% on VSS against the
3% budget. Both figures are estimates, because 312 mW of the power is the
macros' and their views are typical only. The drop of the package and the chip's supply network adds to
this, so the budget must be shared out between the levels.

Seven-layer technology
----------------------

The block is built and checked on a seven-layer copy of the installed ASAP7
platform, and the chip must use the same stack. ``flow/platform7.py`` makes
that copy by removal alone. It takes M8, M9, V7 and V8, and V9 and Pad above
them, out of these files of the platform:

============================= =====================================================
File                          What is removed
============================= =====================================================
lef/asap7_tech_1x_201209.lef  the layers, and every via and via rule that uses one
rcx_patterns.rules            the sections of metals 8 to 10 and the coupling tables
                              of lower metals against them (layer count 10 to 7)
setRC.tcl                     the resistance of V7 and V8
openRoad/make_tracks.tcl      the tracks of M8, M9 and Pad
KLayout/asap7.lyt             the layer-map entries, connections and symbols of the
                              removed layers
============================= =====================================================

Every other file of the platform is linked, not copied, and the platform's
``config.mk`` must already stop routing at M7, or the script stops. Nothing is
added, so the kit's DRC and LVS decks apply unchanged. The script writes a
list of every removal to ``changes.txt`` in the copy.

``make platform`` runs it into ``build/platform/asap7_7m``. Outside the flow
it needs only Python 3 and the installed platform:

.. code-block:: sh

   python3 flow/platform7.py --source $FLOW_HOME/platforms/asap7 --output /path/to/asap7_7m

The output folder must lie outside the installed platform, and an existing
one is replaced.

Hand-off views
--------------

The views are made from the routed layout by ``make handoff`` and are
written to ``build/handoff``. Every view is read back in a fresh session
before it is handed over.

=========== ============================ =================================== ==========
View        File                         How made                            Corner
=========== ============================ =================================== ==========
layout      ``lazulite_edm.gds``         the merged layout of the final      all
                                         stage, cells and macros included
abstract    ``lazulite_edm.lef``         abstract of the routed layout       all
netlist     ``lazulite_edm.v``           written from the routed layout,     all
                                         without tap, filler and decap cells
parasitics  ``lazulite_edm_ss.spef``     extracted from the routed layout    SS
            ``lazulite_edm_tt.spef``     with the platform's rules           TT
            ``lazulite_edm_ff.spef``                                         FF
timing      ``lazulite_edm_ss.lib``      timing model of the routed block    SS
            ``lazulite_edm_tt.lib``      in the functional mode, one         TT
            ``lazulite_edm_ff.lib``      session for each corner             FF
constraints ``lazulite_edm_func_ss.sdc`` plain SDC of each mode and corner,   SS, TT, FF
            and the same for ``tt``,     the block's constraints as signed
            ``ff`` and ``shift``         off with the clock arrival written
                                         as figures
grid share  ``lazulite_edm_grid_share``  supply and all tracks of each layer all
            ``.rpt``                     from M1 to M7, with the limits
=========== ============================ =================================== ==========

The abstract has the block's outline (237.384 x 377.19 um), its signal pins
on M4 and M5 at the edges, and the supplies ``VDD`` and ``VSS`` as the M7
straps that carry the bumps. Every layer from M1 to M7 is obstructed over
the whole die. The chip has no layer above M7, so no wire may cross the
block.

The ASAP7 platform has one set of extraction rules, so the SS, TT and FF
parasitics are the same extraction and the three files are identical. Via
resistance is the platform's, as in the layout flow and at sign-off.

Each timing model is written in a session that holds only its own corner's
libraries, because with several corners loaded the fast model takes the
slow corner's clock-to-output. The models are written from the functional
constraints without ``set_driving_cell``, since the port driver's delay
would otherwise be counted into every arc. Note the following when the
models are used at the chip:

* The arcs include the block's clock insertion delay, so the chip must be
  timed with propagated clocks. With ideal clocks and several corners in
  one session, OpenSTA takes the insertion of the first corner's model for
  all of them.
* The block's own derates are in the models (5% on cells and nets, 10% on
  the SRAMs), so the block's cell must not be derated again.
* The models are of the functional mode, with ``scan_en`` held low, so
  ``scan_en`` has no arc. Shift timing at the chip is done flat, with the
  netlist, the parasitics and the shift constraints.
* Exceptions that name a ``-to`` clock are left out of the models. In the
  block these are the bounds between ``clk`` and ``cfg_clk``, which lie
  between internal registers and touch no port arc.

The block's port budgets count from the mean clock arrival at its registers.
The project's own constraints compute that arrival from the layout when they
are read, which needs procedures that only the sign-off environment has, so
the hand-off constraints are written out instead: one plain SDC file for each
mode and corner, which any timer reads on its own and which names no other
file. Each is made by timing the routed layout with the project's
constraints at its corner. The early and late clock arrival at the reference
register is then added into every input and output delay (late into ``-max``,
early into ``-min``, as the timer counts a reference pin), and the first
comment lines of the file give the reference register and both arrivals.
Times are in ps and capacitances in fF. Because the arrival now sits inside
the output delays, the bound on ``rst_n`` to the clocked outputs is written
shortened by the late arrival. ``make handoff-check`` reads each file in a
plain timer session and requires the slack at every port to equal that of
the project's constraints within 0.01 ps.

The arrivals written into the hand-off constraints of run release-1.0, in ps
(mean of early and late, then early and late at the reference register):

===== ====== ======================== ========================
Mode  Corner clk                      cfg_clk
===== ====== ======================== ========================
func  SS     470.46 (440.56, 500.35)  154.91 (144.43, 165.39)
func  TT     354.02 (331.16, 376.87)  115.79 (107.94, 123.65)
func  FF     287.45 (268.67, 306.23)  93.85 (87.49, 100.20)
shift SS     468.42 (437.97, 498.88)  154.91
shift TT     352.11 (329.10, 375.11)  115.79
shift FF     285.54 (267.29, 303.78)  93.85
===== ====== ======================== ========================

The grid-share report gives, for each layer from M1 to M7, the supply
tracks, all tracks, the share and the specification's limit where it has
one (20% on M6, 25% on M7). On M1 the share is the length of track that the
rails cover, because the rails cross the M1 tracks.

The read-back checks are listed below. Each one stops ``make handoff`` when
it fails.

=========== ========================================================
View        Read back
=========== ========================================================
layout      top cell ``lazulite_edm`` on the die outline, no shape
            above M7
abstract    read with the kit's nine-layer technology: outline equal
            to the die, a shape on every pin, supplies on M7, an
            obstruction on M1 to M7 and nothing above M7
netlist     linked against the SS libraries, ports equal to the
            abstract's signal pins
parasitics  read against the netlist, every net with a load annotated
constraints each file read alone in a plain timer session with the
            netlist and parasitics: no file read or named, no
            unknown command, no name that matches nothing, and
            the slack at every port within 0.01 ps of that of
            the project's constraints
timing      each model read alone in a wrapper of the netlist's ports,
            with setup, hold and clock-to-output arcs, and a shorter
            clock-to-output at TT than at SS and at FF than at TT
=========== ========================================================
