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
ahead of each signal output), from the clock port, in run route-04, whose
layout release 1.1 rebuilds. Delays are nominal, without the 5% derate, with
the flow's extraction of the routed layout. In release 1.0 the mean at the
``clk`` port registers was 471.2 ps at SS, 356.2 ps at TT and 290.4 ps at FF.

======= ====== ============== ========= ========= =========== ==================
Clock   Corner Port registers Least ps  Mean ps   Greatest ps Mean, all registers
======= ====== ============== ========= ========= =========== ==================
clk     SS     2,434          296.7     308.0     326.3       307.0
clk     TT     2,434          227.3     237.6     254.3       236.2
clk     FF     2,434          191.1     200.5     217.1       198.7
cfg_clk SS     80             103.3     104.3     105.9       104.3
cfg_clk TT     80             79.3      80.1      81.7        80.1
cfg_clk FF     80             66.5      67.3      68.9        67.3
======= ====== ============== ========= ========= =========== ==================

The port budgets below count from the mean arrival at the registers, so the
chip's clock to the partners' registers must be balanced against it. ``make
checks`` writes these figures to ``build/checks/clocks.rpt``.

Both clocks must run while their resets are low, because every register has a
synchronous reset behind a synchronizer. In shift mode the tester drives both
clock ports at 100 MHz with ``scan_en`` high. Chains 0 to 14 are on ``clk``
and chain 15 on ``cfg_clk``.

Clock tree
----------

The ``clk`` tree is built by the tree builder from one family of SLVT
buffers, BUFx4f, BUFx6f, BUFx12f and BUFx16f (``CTS_TREE_BUFFERS``). Left to
choose, the builder kept to the slower BUFx2 to BUFx24 family and needed 11
to 14 buffers on each register's path (run cts-01). ``make clock-levels``
reports the tree level by level; in run route-04 it is built as follows.

========== ================================================================
Part       Structure
========== ================================================================
root       a BUFx6f beside the ``clk`` pin, which is at x = 110.7 um on the
           south edge
trunk      14 cells, 1.5 mm of wire, 96% of it on M6 and M7. It runs north
           through one repeater to the first split at (131.1, 156.9) um,
           near the middle of the core, and branches into regions over the
           next four levels
branches   375 buffers and 25.0 mm of wire, 75% on M6 and M7
leaves     1,601 buffers (1,142 of them BUFx4f), 14 registers a leaf on
           average and 49 at most, wired mostly on M2 to M4
gates      106 clock gates (ICGx2) 6 to 11 levels below the root
macro taps one BUFx6f for each of the 54 macro clock pins, 3 um outside the
           macro's halo
========== ================================================================

Every register is reached through 10 to 12 buffers. The tree is balanced by
the builder within a skew bound of 30 ps, with the clock wires estimated at
M5's resistance and capacitance.

The macro clock pins are taken off the clock before the tree is built and
each gets its own buffer afterwards, because a macro clock pin loads 25 fF,
as much as fifty flops. Each buffer is fed from the tree net near its macro
whose arrival puts the macro's clock a set lead ahead of the mean arrival at
the registers (``flow/cts_finish.tcl``). The lead of each group is chosen
from its setup slack into and out of the macros: a lead takes slack from the
paths into the macro and gives it to the paths out of it, and it pays part of
the macros' 50 ps hold on their data, address and enable pins, which would
otherwise take hold buffers. The tree nets give only a few arrivals near
each macro, so the lead reached differs from the aim by up to 20 ps. ``make
sram-clocks`` gives the leads and slacks; in run route-04, with sign-off's
parasitics:

================ ====== ===== ======== ========== ========== ===========
Group            Macros Aim   Lead, SS Into, SS   Out of, SS Into, FF
                        ps    ps       setup ps   setup ps   hold ps
================ ====== ===== ======== ========== ========== ===========
index buffer     8      0     4.5      87.7       93.9       9.5
lane tables      8      10    14.3     77.7       41.9       5.6
offset tables    2      25    45.7     133.4      287.3      14.7
scoreboard       4      25    22.5     32.0       248.2      4.4
row staging      16     50    54.8     90.7       155.8      25.0
return buffer    8      40    42.3     128.8      349.8      10.1
================ ====== ===== ======== ========== ========== ===========

The lead is the mean over the group's clock pins, at SS with the late
derate, against the registers' mean of 331.7 ps. The aims follow from the
setup slacks of release 1.0, where the macros were clocked about 40 ps after
the registers: the index buffer and the lane tables, whose out-of-SRAM paths
were the tighter, get little or no lead, and the offset tables, scoreboard,
row staging and return buffer, with 120 to 330 ps out of the macros, get 25
to 50 ps, limited by their into-SRAM setup. The row staging's leads spread
over 53.5 ps between its 16 macros.

The lead is an arrangement of the tree, not a constraint: no clock latency
is set in the constraints for it, and every path into and out of the macros
is timed on the routed tree.

The scan chains are stitched again once the tree is built, in the tree's
order: neighbours on a chain share a leaf or a parent buffer, so a shift path
crosses no more of the tree than it must. Chains 0 to 14 hold 1,573 flops
each in release 1.2, the 89 spare flops among them (1,567 or 1,568 in
release 1.1), and chain 15 the 87 ``cfg_clk`` flops, and both ends
of every chain stay at the south edge. Timed at FF by the router before hold
repair, 35 scan inputs lay under the 4 ps hold margin, against 2,810 in the
order of the placement stitching; the worst stayed at -33.0 ps, at a link
between two branches. The flow's constraints leave ``scan_en`` free, so these
are the shift paths of the ``shift`` mode, whose hold does not depend on the
shift clock's period.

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
not interleave rows. A result row must arrive before the next batch of its
parity is dispatched. A later row is taken as a row of that batch.

Software sequence
-----------------

1. After ``rst_n``, wait for ``STATUS[0]`` (clear pass done).
2. Write ``ROW_BEATS``, ``EXPERT_SHIFT`` and the expert map while no parity is
   armed.
3. For parity 0, write the source and result bases, then write 1 to
   ``ARM[0]``. Do the same for parity 1 when the next batch is ready.
4. The router sends the batch. Tokens come back on the release stream in
   order. A parity's arm bit clears when its batch has been released in
   full and its last flit has been sent, which can come after the last
   release when results return early. The parity can then be loaded and
   armed again.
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

Spare cells
-----------

From release 1.2 the block carries 89 groups of spare cells in its base
layers, spread over every standard-cell region outside the macro halos, with
a spare of each kind near every logic cell. A group holds a NAND2, a NOR2,
an AOI22, an OAI22, an XOR2, a BUFx2, two inverters and a scan flop on
``clk``, with a tie-high and a tie-low cell that hold every spare input. The specification derives the plan in its section "Spare
cells". The spares are part of the delivered netlist and GDS, so the chip
must keep them: they are not fill and must not be removed or swapped at the
chip level.

Spares in the views
~~~~~~~~~~~~~~~~~~~

The cells are named ``spare_<group>_<kind>`` (``spare_17_aoi22``,
``spare_17_flop``), so a fix finds the groups near its logic by name and
place. The spare gates have unconnected outputs and inputs on the group's tie
nets ``spare_<group>_high`` and ``spare_<group>_low``. They add no timing arc
and no load on the block's logic, and the timing models and the functional
netlist behave as without them. The spare flops are clocked by the ``clk``
tree and are on the scan chains. Their D is tied low, so in the functional
mode they capture a constant and feed only the next flop's SI. No spare
reaches an output, so equivalence checking of the layout against the RTL
passes with them in place.

Taking a spare in a metal-only fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix on a routed database may change the wiring and vias of M1 to M7 but no
cell, place or size. It takes spares as follows:

1. Choose a group near both the cells that drive the new logic and those
   that it drives. A wire at the distance bound of the specification adds
   roughly 11 ps on the middle layers, which matters on a path with little
   slack.
2. Clear dont_touch on the cells that are taken and on their group's tie
   nets, and set it again once the edit is made. The layout database
   refuses to connect or disconnect a pin of a marked cell or on a marked
   net.
3. Cut each taken input from its tie net and connect it to its new net.
   Connect the output, which is open.
4. For a flop, cut D from the tie-low net and connect it. QN already drives
   the next flop's SI, and the new logic taps that net, so the chain, its
   length and the shift order stay as they were. The flop holds the
   complement of its D at QN, as every flop of the chains does. CLK and SE
   stay on their nets.
5. Leave every untaken spare tied. A tie cell that no longer drives any
   input stays in place.
6. Route the changed nets incrementally, with every other wire kept, and
   time the result at both corners before the GDS is merged.

A fix that needs more than a group holds can take cells of the next group.
The test patterns must be generated again after any functional fix,
because the captured values of the chains change.

Release 1.3 was made this way (run eco-01, with the scripts in
eco/release-1.3/ at commit 1d2ab4b). It took 43
spares, nine of them BUFx2 repeaters on the long nets, and the spare flops
``spare_66_flop`` (``u_link_tx.err_credit``) and ``spare_68_flop``
(``u_regs.error_flags[6]``). 90 nets were routed on M1 to M5, and M6, M7 and
V6 were unchanged. Software tells the revisions apart by the ID register
(doc/interface.rst).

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

=========== ============================== =================================== ==========
View        File                           How made                            Corner
=========== ============================== =================================== ==========
layout      ``lazulite_edm.gds``           the merged layout of the final      all
                                           stage, cells and macros included
abstract    ``lazulite_edm.lef``           abstract of the routed layout       all
netlist     ``lazulite_edm.v``             written from the routed layout,     all
                                           without tap, filler and decap cells
parasitics  ``lazulite_edm_ss.spef``       extracted from the routed layout    SS
            ``lazulite_edm_tt.spef``       as at sign-off                      TT
            ``lazulite_edm_ff.spef``                                           FF
timing      ``lazulite_edm_ss.lib``        timing model of the routed block    SS
            ``lazulite_edm_tt.lib``        in the functional mode, one         TT
            ``lazulite_edm_ff.lib``        session for each corner             FF
            ``lazulite_edm_shift_ss.lib``  the same in the shift mode          SS
            ``lazulite_edm_shift_ff.lib``                                      FF
constraints ``lazulite_edm_func_ss.sdc``   plain SDC of each mode and corner,   SS, TT, FF
            and the same for ``tt``,       the block's constraints as signed
            ``ff`` and ``shift``           off with the clock arrival written
                                           as figures
grid share  ``lazulite_edm_grid_share``    supply and all tracks of each layer all
            ``.rpt``                       from M1 to M7, with the limits
=========== ============================== =================================== ==========

The abstract has the block's outline (237.384 x 377.19 um), its signal pins
on M4 and M5 at the edges, and the supplies ``VDD`` and ``VSS`` as the M7
straps that carry the bumps. Every layer from M1 to M7 is obstructed over
the whole die. The chip has no layer above M7, so no wire may cross the
block.

The parasitics are extracted by OpenROAD with the kit's rules and the
platform's via resistances, the settings of the sign-off, so the hand-off
SPEF equals the sign-off's on the same layout. The kit has one set of
extraction rules, so the SS, TT and FF parasitics are the same extraction
and the three files are identical.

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
* The block's derates are not in the models. Read back against the layout,
  the models matched it only with the 5% derate of cells and nets applied to
  the block's cell, and were about 20 ps optimistic at the outputs without
  it. The chip must therefore derate the block's cell like its own cells.
* The functional models hold ``scan_en`` low, so it has no arc there. The
  shift models hold the scan flops' select high and time ``scan_en`` into
  the clock gates with the tester's budget, so from release 1.4 it has setup
  and hold arcs on ``clk`` in them.
* Exceptions that name a ``-to`` clock are left out of the models. In the
  block these are the bounds between ``clk`` and ``cfg_clk``, which lie
  between internal registers and touch no port arc.

The shift models are written in the same way from the shift constraints,
with both clocks at 100 MHz. Chains 0 to 14 have their ``scan_in`` setup and
hold arcs and their clock-to-``scan_out`` arcs on ``clk``, and chain 15 on
``cfg_clk``. The platform's scan flops and clock gates time their data and
scan pins whatever the value of ``scan_en``, so the port arcs of the two
modes agree within 0.2 ps and the functional models carry the same scan
arcs. The modes differ in the minimum period of each clock pin, which
includes the mode's setup uncertainty (300 ps while shifting).

The read-back gives the scan arcs of the shift models of run release-1.1,
with the chip's clock taken as ideal at the port. Setup and hold are the
times required at ``scan_in`` before and after the clock edge at the port.

======= ====== ============== ============= ===================== ==============
Clock   Corner scan_in setup, scan_in hold, Clock to scan_out, ps Minimum period,
               ps             ps                                  ps
======= ====== ============== ============= ===================== ==============
clk     SS     -85.88         236.96        520.76                1000.27
clk     FF     -69.66         161.85        309.66                895.75
cfg_clk SS     13.92          34.51         223.15                1027.00
cfg_clk FF     -5.03          34.40         129.81                706.77
======= ====== ============== ============= ===================== ==============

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

The arrivals written into the hand-off constraints of run release-1.1, in ps
(mean of early and late, then early and late at the reference register):

===== ====== ======================== ========================
Mode  Corner clk                      cfg_clk
===== ====== ======================== ========================
func  SS     307.40 (284.23, 330.56)  104.40 (96.58, 112.22)
func  TT     236.38 (219.41, 253.35)  80.12 (74.23, 86.01)
func  FF     198.86 (184.95, 212.76)  67.32 (62.49, 72.14)
shift SS     306.32 (284.14, 328.50)  104.40
shift TT     236.46 (220.32, 252.61)  80.12
shift FF     199.57 (185.81, 213.33)  67.32
===== ====== ======================== ========================

The timing models carry the insertion delay in their arcs. The read-back of
``make handoff-check`` gives the longest clock-to-output and the worst input
hold slack of each model, with the chip's clock taken as ideal at the port:

====== ======================= ======================= =======================
Corner Clock to output, ps     Input setup slack, ps   Input hold slack, ps
       1.0 / 1.1               1.0 / 1.1               1.0 / 1.1
====== ======================= ======================= =======================
SS     747.52 / 621.06         397.27 / 418.28         -446.09 / -266.33
TT     561.36 / 476.83         475.78 / 497.60         -327.77 / -211.19
FF     459.29 / 397.51         521.02 / 544.62         -264.68 / -181.24
====== ======================= ======================= =======================

The negative input hold slack is the block's insertion delay seen from an
ideal clock: the chip's tree must deliver the partners' clock late by at
least that much, or balance it against the block's arrival. Since release
1.1 the models are written with the router's timer set to time the inputs of
one gate apart, as sign-off does; with the router's default the FF model's
hold constraints were up to 2.75 ps more pessimistic on 106 inputs. In run
release-1.1 the router's timer and sign-off's agree on the worst setup of the
layout within 0.41 ps and on the worst hold within 0.02 ps (``make
timer-correlation``). For outputs whose budgets count from a reference
register, the router's timer reads 20 to 40 ps more pessimistically than
sign-off (run timer-correlation). No output is near the worst slack, and how
far this reaches the models' output arcs was not checked.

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
            in each mode; every scan port with arcs to its chain's
            clock alone; then timed with the hand-off constraints of
            its mode and corner against the layout (below)
=========== ========================================================

For the comparison with the layout, the routed netlist and the model are each
timed with the hand-off constraints of the model's mode and corner, without
the port driver and with the two clocks asynchronous, because the models
leave out the bounds between them. The model session keeps the global
derates and drops those that name the SRAMs. The setup and hold slack of
every port must agree within 1 ps, and the minimum period of each clock pin
must not lie more than 1 ps below the layout's. Ports under an exception
(``rst_n``, ``cfg_rst_n`` and the outputs bounded from ``rst_n``) are left
out, and so are inputs that drive no pin. A port with an arc in the model
that the layout leaves untimed fails the check, unless a file named by
``HANDOFF_UNTIMED`` lists it with a reason, and the releases need no such
file. Up to release 1.3 the shift constraints held ``scan_en`` on the port,
which left 1,097 ports untimed in the layout's timing (run shift-01).

Two-lane derivative
-------------------

``lazulite_edm_2lane`` is the block at two lanes with the function of
revision 0x4C5A_0102. Its ports, pin sides and order, clocks, budgets, modes,
scan chains and software interface are those of ``lazulite_edm``, and
software tells the two apart by the ``NUM_LANES`` field of ``CONFIGURATION``
(2 against 8). Its die is 230.202 x 365.85 um, against 237.384 x 377.19 um.
``make handoff BLOCK_LANES=2`` writes its views under build/2lane/handoff.

One chip database can hold both blocks. The derivative's views are named
after it throughout: the top cell of its GDS, the macro of its LEF, the
library and cell of its Liberty models and the module of its netlist are
``lazulite_edm_2lane``, and its constraint files are named
``lazulite_edm_2lane_<mode>_<corner>.sdc``. Both netlists are flat and name
only kit cells and the SRAM macros below the top, so the modules do not
collide. The GDS of the two layouts share the kit's cells, which are the same
in both, but the router also makes a via cell for each via size that it uses
and names it after the size's rule. Three such names stood for different
shapes in the two layouts (``VIA_VIA56_1_2_66_58`` among them), so the
derivative's hand-off GDS gives every cell of its own (not the top and not a
kit cell) the prefix ``lazulite_edm_2lane_``. The 8-lane hand-off keeps the
names of its releases. Read together, the two hand-off GDS files then share
163 cell names, all of them kit cells of identical shape.

The derivative's clock insertion, hold at its ports and drop are its own and
are given in runs/release-1.5.rst. The chip must balance its clock tree
against each block's own insertion.

1.5 GHz speed grade
-------------------

``lazulite_edm_1500mhz`` is the 8-lane block at 1.5 GHz, and a chip takes
either block in a port's place. ``make handoff BLOCK_MHZ=1500`` writes the
grade's views under build/1500mhz/handoff.

================================ ============================== ==============================
Item                             ``lazulite_edm``               ``lazulite_edm_1500mhz``
================================ ============================== ==============================
function                         revision 0x4C5A_0102           the same
ports, pin sides, modes, layers  as on this page                the same
grid-share and drop limits       20% on M6, 25% on M7, 3% drop  the same
Vt mix                           LVT and SLVT cells             the same
clk period                       740.7 ps                       666.7 ps
clk setup uncertainty            22.3 ps                        20.0 ps
link port budget                 480 ps                         433.3 ps
AXI4 budget                      330 ps                         297 ps
router and release budgets       300 ps                         270 ps
register port budget             2.5 ns                         2.5 ns
die                              237.384 x 377.19 um            238.734 x 379.35 um
                                 (89,538.9 um2)                 (90,563.7 um2)
pin and bump positions           from the block's outline       from the grade's outline, by
                                                                the same scripts
bump lattice                     50 um, centred on the die      the same rule
static drop from ideal bumps     VDD 2.48%, VSS 2.79%           VDD 2.68%, VSS 2.89%
grid share of M6, M7             18.6%, 23.9%                   18.6%, 24.2% (one more VSS
                                                                strap on M7 by the spine)
macro power at SS (256x128,      3.0, 2.0, 1.5, 1.5 mW          3.333, 2.222, 1.667, 1.667 mW
256x64, 256x32, 128x64)
views                            ``lazulite_edm`` names         ``lazulite_edm_1500mhz`` names
================================ ============================== ==============================

The grade is 1.35 um wider and 2.16 um taller than the 1.35 GHz block, and its
pins do not stand where that block's do, so it does not drop into the block's
place and the chip floorplan must leave room for it. The chip replaces every
view by the grade's own (``lazulite_edm_1500mhz.gds``, ``.lef`` and ``.v``,
the SPEF and Liberty files of each corner and mode such as
``lazulite_edm_1500mhz_ss.spef`` and ``lazulite_edm_1500mhz_shift_ss.lib``,
the constraints such as ``lazulite_edm_1500mhz_func_ss.sdc``, and
``lazulite_edm_1500mhz_grid_share.rpt``) and times its ``clk`` at
666.7 ps. Both blocks can sit in one chip database, because every view of
the grade carries its name and its hand-off GDS gives the grade's own via
cells the prefix ``lazulite_edm_1500mhz_``.

Power-recovered revision
------------------------

``lazulite_edm_low_power`` is the 8-lane block of revision 0x4C5A_0102 at
1.35 GHz with its macro clocks gated by their accesses. It drops into the
released block's place: the die (237.384 x 377.19 um), every pin's layer and
shape, the bump lattice and the supply source points are those of release
1.2, which ``make dropin-check`` holds it to. The chip changes only the cell
name, taking every view of the revision (``lazulite_edm_low_power.gds``,
``.lef``, ``.v``, the SPEF, Liberty and constraint files of each corner and
mode such as ``lazulite_edm_low_power_func_ss.sdc``) in place of the
block's. ``make handoff BLOCK_POWER=low`` writes them under
build/low_power/handoff, and its hand-off GDS gives the revision's own via
cells the prefix ``lazulite_edm_low_power_``.

Clocks, budgets, modes, scan chains, registers and software are those of the
released block. The clock insertion, the hold at the ports and the drop are
the revision's own and are given in its release record, so the chip
balances its clock tree against the revision's views. The power in the
workload falls from 362.1 mW to about 206 mW at SS, so the chip's supply
current for each port falls by the same ratio.

Wide-memory derivative
----------------------

``lazulite_edm_wide_sram`` is the power-recovered revision with row staging
and the return buffer in 256x256 macros, 34 macros in all. It drops into the
same place as the revision: the die, every pin's layer and shape, the bump
lattice and the supply source points are release 1.2's, which ``make
dropin-check BLOCK_SRAM=wide`` holds it to. The chip changes only the cell
name, taking the views written by ``make handoff BLOCK_SRAM=wide`` under
build/wide_sram/handoff in place of the block's.

Registers, clocks, budgets, modes, scan chains and software are the
revision's, and the ID register reads 0x4C5A_0102 in both. The chip tells
the two apart by the cell name in its own netlist, so any table that the
chip keeps per block, such as a power budget or a memory diagnosis map, is
chosen by that name. The macro map of the derivative differs from the
revision's:

============== ======================================================= ===============================
Unit           Macro instance                                          Holds
============== ======================================================= ===============================
row staging    ``u_row_staging.g_bank[b].g_half[h].u_sram.u_macro``    bank b, bits 256h+255 to 256h
return buffer  ``u_return_buffer.bank[m].half[h].u_macro.u_macro``     ring beats i with i mod 2 = m,
                                                                       bits 256h+255 to 256h
============== ======================================================= ===============================

Make targets
------------

The test command is ``make ci THREADS=8``, which ``.ci/run`` calls. It runs
the route check on a report with negative hold (which must fail), the
sign-off command's lock, design, bench, coverage and mutant checks of the
8-lane block and the lock, design and bench checks of the other four levels,
takes the 8-lane block, the two-lane and the wide-memory derivatives through
layout with their floorplan checks, route checks and early sign-off, runs the
own measurements of the 8-lane layout, the wide-memory derivative's drop-in
check, the read-data assertions, wrapper proofs and RTL comparisons of both
gated levels, and proves the routed 8-lane and wide-memory netlists equal to
their RTL (12 of 12 passed in 21 min 6 s on a clean clone of commit e7d2d04 with an empty HOME, run repair-02, whose 8-lane, two-lane and wide-memory DEFs were byte for byte those of records 20, 21 and 23). The layouts of the speed grade and the
power-recovered revision are left to ``make signoff`` and ``make release``.

``make signoff`` rebuilds from a clean build and signs off each configuration
in turn (24 to 36 minutes a level at -j 8 in records 20 to 24). Layout targets
take ``BLOCK_LANES=2`` for the derivative, ``BLOCK_MHZ=1500`` for the speed
grade and ``BLOCK_POWER=low`` for the power-recovered revision, and ``make
signoff SIGNOFF_FLAGS=--record`` renews runs/signoff.csv.

+------------------------------------+------------------------------------------+
| Target                             | Does                                     |
+====================================+==========================================+
| ``make bench``,                    | the sixteen bench runs, and the bench at |
| ``make bench-lanes``               | 2, 3, 5 and 8 lanes                      |
+------------------------------------+------------------------------------------+
| ``make model``                     | the Murphi models                        |
+------------------------------------+------------------------------------------+
| ``make synth``                     | synthesis                                |
+------------------------------------+------------------------------------------+
| ``make platform floorplan place    | the platform, the layout and the timing  |
| final layout``, ``make eco``       | ECO                                      |
+------------------------------------+------------------------------------------+
| ``make checks``,                   | own measurements of the final layout,    |
| ``make check-floorplan``           | floorplan and scan targets               |
+------------------------------------+------------------------------------------+
| ``make handoff``                   | GDS, LEF, Liberty, SPEF, netlist and     |
|                                    | SDC, each read back                      |
+------------------------------------+------------------------------------------+
| ``make equiv``                     | layout netlist against the RTL           |
+------------------------------------+------------------------------------------+
| ``make signoff``                   | ``signoff-base``, ``signoff-2lane``,     |
|                                    | ``signoff-1500mhz``,                     |
|                                    | ``signoff-low-power``,                   |
|                                    | ``signoff-wide-sram``, each with the     |
|                                    | route check and ``make checks`` (scan    |
|                                    | shift and reset simulations included)    |
+------------------------------------+------------------------------------------+
| ``make release``                   | ``release-8lane``, ``release-2lane``,    |
|                                    | ``release-1500mhz``,                     |
|                                    | ``release-low-power``, then              |
|                                    | ``release-wide-sram``, with the release  |
|                                    | bars                                     |
+------------------------------------+------------------------------------------+
| ``make route-check-fault``         | the route check on a report with         |
|                                    | negative hold, which must fail           |
+------------------------------------+------------------------------------------+
| ``make 2lane-src``,                | the derivative's sources                 |
| ``make 2lane-bench``,              |                                          |
| ``make 2lane-synth``               |                                          |
+------------------------------------+------------------------------------------+
| ``make grade-src``,                | the speed grade's sources                |
| ``make grade-bench``               |                                          |
+------------------------------------+------------------------------------------+
| ``make low-power-src``,            | the power-recovered revision's sources   |
| ``make low-power-bench``           |                                          |
+------------------------------------+------------------------------------------+
| ``make dropin-check``              | the revision's LEF against release 1.2's |
|                                    | and its supply sources against the       |
|                                    | 8-lane block's                           |
+------------------------------------+------------------------------------------+
| ``make read-data-check``,          | the revision's read-data assertions,     |
| ``make wrapper-proof``,            | gated wrappers against ungated, RTL      |
| ``make equiv-low-power-rtl``       | against the 8-lane RTL (``make           |
|                                    | read-data-fault``,                       |
|                                    | ``wrapper-proof-fault`` and              |
|                                    | ``equiv-low-power-rtl-fault`` show each  |
|                                    | failing on a changed copy)               |
+------------------------------------+------------------------------------------+
| ``make read-data-check``,          | the same on the wide-memory level: the   |
| ``make wrapper-proof``,            | 256x256 wrapper against its ungated      |
| ``make wrapper-proof-fault``       | form, a bank of two against a bank of    |
| with ``BLOCK_SRAM=wide``,          | four 256x128 wrappers, and its RTL       |
| ``make equiv-wide-sram-rtl``       | against the revision's with row staging  |
|                                    | and the return buffer also boxed (the    |
|                                    | fault targets as above)                  |
+------------------------------------+------------------------------------------+
| ``make path-classes``              | worst setup slack of each path class at  |
|                                    | SS                                       |
+------------------------------------+------------------------------------------+
| ``make vt-paths``,                 | SLVT cells by unit, path class and       |
| ``make vt-stages``,                | slack at SS, those with the slack to go  |
| ``make vt-delay-ratio``            | back to LVT, and SLVT cells by unit at   |
|                                    | each flow stage                          |
+------------------------------------+------------------------------------------+
| ``make drop-report``               | each rail's worst macro drop split by    |
|                                    | layer, and drop maps                     |
+------------------------------------+------------------------------------------+
| ``make power-split``,              | sign-off's power by macro group, pin     |
| ``make enable-duty``               | class and unit, and each macro's enable  |
|                                    | duty in the workload                     |
+------------------------------------+------------------------------------------+
| ``make paths``,                    | worst paths by group, every scan path at |
| ``make scan-timing``               | SS and FF                                |
+------------------------------------+------------------------------------------+
| ``make timer-correlation``         | the router's timer against sign-off's,   |
|                                    | within 1 ps                              |
+------------------------------------+------------------------------------------+
| ``make clock-levels``,             | clock tree, SRAM clock leads             |
| ``make sram-clocks``               |                                          |
+------------------------------------+------------------------------------------+
| ``make picture``                   | the layout picture                       |
+------------------------------------+------------------------------------------+

Known weaknesses
----------------

The released levels have the following known weaknesses. The README repeats
the main ones in short.

* Three mutants are left as equivalent: a register-port pin flop loaded every
  cycle, an inverted capture of a withdrawn read after a port reset, and a
  map word's clock gate loaded half a cycle early.
* The bench holds the assertions off for the first four clock edges, because
  a two-state random start can show the reset synchronizer released.
* The link inputs close narrowly at every level. The routed tree reaches
  their registers a few picoseconds before the mean arrival at SS and well
  after it at FF, so the hold buffers that FF needs eat the setup window. In
  the first layout of the wide-memory derivative of revision 0x4C5A_0102 the
  window was gone (setup -10.3 ps, hold -9.6 ps), and the power-recovered
  revision closes only with the ECO's hold-buffer trim, which makes about 90
  cells in front of these inputs SLVT (runs repair-01 and repair-02).
* The hold-buffer trim takes fixed figures of 15 ps (SS) and 13 ps (FF) for a
  removed buffer, and the route after it read hold 1.3 ps lower than the
  trim's estimate, so it is enabled for the power-recovered revision alone.
* A second call of the detailed router, after the wires near its violations
  are cleared, closed the power-recovered revision's lane-6 table pins in
  the route and in the ECO. The cause at those pins (two M5 end-of-line
  spacings at ``wdata_in[8]`` and ``wdata_in[9]``) was not traced further.
* The bench's early-result cases run one after another inside the
  ``back_to_back`` run. On the RTL before the repair that run fails on the
  first case, so the failure of the row-length and layout cases was shown
  only in their separate runs, before the runs were merged to keep within
  the sign-off's twelve.
* The credit model (Lazulite-EDM protocol models) has no transmitter, so it
  frees a parity at its release, not at its last flit.
* The release runs of the two-lane, speed-grade and wide-memory levels
  (release-2.0b) took over the layouts that CI had built in its clone from
  an empty folder, so only those of the 8-lane block and the
  power-recovered revision (release-2.0) ran the flow inside the release
  target.
* The power-recovered revision's timer comparison reads setup at SS 1.07 ps
  apart, over its bound of 1 ps (signoff/pending, release-2.0). The two
  timers pick different reference registers for the link inputs' budget.
  In sign-off's timer their mean arrivals lie 0.09 ps apart, close to a
  tie, but their late arrivals lie 1.0 ps apart, because the router's
  choice sits behind a clock gate and its clock path takes more of the
  on-chip variation. The router's timer is the more pessimistic.
* On outputs budgeted from a reference register the router's timer reads 20
  to 40 ps more pessimistically than sign-off (timer-correlation). No output
  is near the worst slack.
* The SRAM clock leads reach their aims only to within about 20 ps
  (release-1.1), because the tree gives few arrivals near each macro.
* The VSS drop margin is 0.22% (record-20). Power, drop and every path
  through an SRAM are estimates, because the macro views are typical only.
* Lane counts 3 to 7 are simulated and synthesized but not laid out.
* The derivative is about a fifth smaller in logic and 6% in die (release-1.5
  against release-1.4), not the 40% that the statement of work expects. Its
  VSS drop margin is 0.15% (record-21).
* The speed grade keeps 0.15 points of VSS drop margin, at a row end in the
  south-east corner that the fix of drop-01 did not address, and setup at SS
  is +3.0 ps (record-22).
* The speed grade's layout is sensitive to small changes of placement: the
  lane tables' pin edge and the expert map decide whether it routes (grade-01).
* The speed grade's worst paths are the link inputs at +3.0 ps (record-22).
* CI proves only the 8-lane and the wide-memory derivative's netlists equal
  to their RTL, and leaves the layouts of the speed grade and the
  power-recovered revision to ``make release-1500mhz`` and ``make
  release-low-power``.
* The power-recovered revision's RTL is shown identical to the 8-lane
  block's outside the SRAM wrappers by comparing the two elaborated
  netlists (``make equiv-low-power-rtl``), because the equivalence checker
  does not compare RTL with RTL. That is sufficient for equivalence but is not
  a proof. The wrapper proofs exclude a register-file read of the word written
  in the same cycle, which both macro models leave unknown.
* The revision's power rests on the workload's duties (run power-01). Its
  single batch of 256 tokens touches one index-buffer macro, one offset table
  and one scoreboard macro, so the figure is that workload's.
* In the revision the macro clock taps are chosen with the tap buffer's delay
  alone and moved once with the gate's, so the macro arrivals spread from 223
  to 321 ps at SS (record-18).
* The shift-mode hand-off constraints hold the scan enable with one case
  analysis for each of the 23,682 scan flops (release-1.4).
* The wide-memory derivative's power saving over the revision rests partly on
  the kit's 256x256 view, which charges the 256x128's clock energy and leakage
  for twice the bits. Charged per bit, it would read about 193.7 mW, over the
  goal of 190 mW (run wide-01, an estimate).
* The wide-memory derivative's single return column puts 256 read and 256
  write bits across each of two macro row boundaries. Its global route was
  610 tracks over the adjusted capacity in all (record-23), with free tracks
  on every edge, and the channels were not measured apart for this layout.
* In the wide-memory derivative the gated macro taps still miss their aims
  by up to 42 ps at the tree's estimate (lane tables and the return buffer),
  because the tree has few arrivals near the spine.
* The wide-memory derivative's RTL is shown identical to the revision's
  outside row staging, the return buffer and the SRAM wrappers by comparing
  elaborated netlists (``make equiv-wide-sram-rtl``), not by a proof. Inside
  those units the bank proof covers a bank of two 256x256 wrappers against
  four 256x128 wrappers in a harness, not the units' own instances, and its
  induction is run at depth 2.
