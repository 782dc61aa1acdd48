Lazulite-EDM design review
==========================

The architecture plan was reviewed before design work by working concrete
cases through it: ordinary operation, limits, errors and mode changes, and the
budgets. Every fault below was shown with a failing case, and the
Lazulite-EDM specification carries every fix. The same review found these
sound: field widths at 2,048 tokens with every expert on one rank, the
capacity of the index buffer, lane tables and scoreboard, the 273-cycle
internal chain (276 at two lanes), macro area against the outline, pins per
edge, port budgets with a flop at each pin, SRAM read paths with the derate,
one token and one flit a cycle, and one scan chain per clock domain.

Runs named ``+test=...`` are testbench runs. The layout items are covered by
the global-route congestion of run place-01 and by the IR drop and
grid-share reports of run route-03, whose whole sign-off passed (records in
runs/).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Batches back to back. Batch 3 can take its first beat one cycle after
       batch 1, of the same parity, is released, before software has
       rewritten ``src_base`` and ``result_base``, so it reads and
       overwrites the rows of batch 1.
     - high
     - An arm bit per parity, set by software after it loads the parity's
       registers and cleared at full release. The count pass waits for it,
       and writes to an armed parity's registers get ``cfg_err``.
     - ``+test=back_to_back`` (late arming), ``+test=registers`` (write
       rules)
   * - 2
     - A core reset during a register read. The acknowledge reaches
       ``cfg_clk`` in about half the cases and the read data is sampled
       after the reset has cleared it, so a wrong value or a lost write is
       acknowledged without error.
     - high
     - The core's reset state is synchronized into ``cfg_clk`` and a
       waiting request is answered with ``cfg_err``. The read data register
       is not cleared by the core reset. ``rst_n`` lasts at least 64 ``clk``
       and 4 ``cfg_clk`` cycles.
     - ``+test=core_reset`` (reset in each cycle of a transfer),
       ``+test=both_resets``
   * - 3
     - While ``rst_n`` passes its synchronizer, ``rtr_ready`` and the AXI
       valids stay high for two or three cycles, so beats are accepted and
       lost and AXI transfers meet a partner in reset. Credit pulses from a
       partner that leaves reset earlier are lost.
     - high
     - Handshake outputs forced low by ``rst_n`` through a gate after the
       pin flop. Credit counts start from reset values, and no port trades
       until the clear pass ends. Receive credits were changed again by case
       6 of the second review.
     - ``+test=core_reset`` (reset entry in mid-traffic on every port,
       credit count after reset)
   * - 4
     - Two single-port one-row return banks. A bank is refilled only after
       it drains and its credit makes the round trip, which loses about
       three cycles a row (988 beats per 1,000 cycles at 256-beat rows, 977
       at 64). At one-beat rows the scoreboard's two accesses per arrival
       limit the rate too.
     - high
     - A 512-beat return ring with beat i in bank i mod 2. Link writes win
       and the writeback's read yields one cycle on a collision. Full rate
       is stated for rows of 16 beats or more.
     - ``+test=workload``, figure ``rx_beats_per_kcycle``
   * - 5
     - An error response for one slot is taken as success, so the token is
       released with a missing result and nothing records it. Withholding
       the arrival bit instead would stop release for good.
     - high
     - Any response completes the row. The first error is kept in a sticky
       register, the batch is marked and its later releases carry the error
       bit. A read error poisons the row's flit headers.
     - ``+test=errors`` (injected read and write errors), ``make model``
       (credit_return)
   * - 6
     - A 64-token batch behind a 2,048-token batch of 256-beat rows. The
       long batch's last four tokens fill the one descriptor queue, which
       frees an entry every 2,048 cycles, so the short batch's first address
       comes about 1,980 cycles after its last beat.
     - high
     - One descriptor queue per parity, and the transmitter serves the
       older batch first.
     - ``+test=back_to_back`` (a short batch behind a long one), figure
       ``first_address_latency_cycles``
   * - 7
     - A lane with experts 5, 9, 5 back to back. Token 2 reads the count
       before the write of token 0 lands, and token 0 is in no forwarding
       stage, so one update is lost and two tokens get the same row.
       Experts 5, 9, 9, 5 read a word in the cycle in which it is written.
     - medium
     - Forward the youngest match among the operation in W and the last
       three writes. The lane model added matching on the table word with
       both halves (see the last table).
     - ``make model`` (lane_pipeline and its variants), ``+test=collisions``
       (patterns 5, 9, 5 and 5, 9, 9, 5)
   * - 8
     - The beat after ``last`` is accepted before ``rtr_ready`` can fall,
       while the lanes are busy with the batch for about 273 cycles, so it
       is dropped or counted into the old batch.
     - medium
     - The plan's skid buffer was replaced by case 4 of the second review.
       ``rtr_ready`` is computed from the pins and falls in the cycle after
       the beat that ends the batch.
     - ``+test=back_to_back`` (``rtr_valid`` held high across batch ends)
   * - 9
     - The testbench cannot see inside the block, and the first data flit
       waits for layout flits read from the single-port offset table after
       the scan (about cycle 526), so the 280-cycle bound can be neither
       measured nor met at the port.
     - high
     - The bound is taken at the first destination row and kept in the
       ``LATENCY`` register, which the testbench checks against the first
       data flit. Row fetch starts in the count pass. How layout flits are
       formed was changed again by case 1 of the second review.
     - figure ``first_address_latency_cycles`` in every run that prints it
   * - 10
     - One feed point per bump with 0.544 um straps at the full track
       shares drops about 18 mV against the 18.9 mV limit, before vias,
       macro pins and rails.
     - medium
     - The plan's 20 um landing pad was replaced by case 5 of the second
       review, so that every same-rail M7 strap that crosses a bump's 20 um
       window is fed.
     - IR drop and grid-share reports of run route-03 (VDD 2.48%, VSS
       2.79%, grid share of M7 23.9%)
   * - 11
     - The flit mux pulls all four staging banks' read buses east over the
       staging columns, 640 wires a slice on M6, the only east-west layer
       over the macros (81% of the tracks that the grid leaves).
     - medium
     - The banks of each slice are merged in the channels by an AND-OR
       chain, so one 128-bit bus crosses each column (about 49%).
     - global-route congestion of run place-01 (signals on 42% of M6,
       119 tracks of overflow with free tracks beside every edge), and no
       router violation in run route-03

Second review
-------------

The changed architecture was reviewed in the same way. Each case is settled
in the specification (Changes to the plan).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - Layout flits assembled from the scan's output had nowhere to wait
       while the link was sending the older batch.
     - high
     - Fixed. ``layout_tx`` reads the offset table once the transmitter
       reaches the batch, and the latency bound is taken at the first
       destination row.
     - ``+test=back_to_back`` (layout flits behind the older batch),
       ``+test=workload``
   * - 2
     - A duplicate result that arrived after its token was released set a
       bit in a cleared scoreboard word, which the next batch of that
       parity then took as an arrival.
     - high
     - Fixed. Rows of tokens that the release unit has passed are dropped.
       The arrival bit is set when the writeback accepts a row, so a
       duplicate that arrives while the first copy awaits its response is
       dropped too, and release waits for the responses of rows accepted
       before the mask was seen full.
     - ``+test=errors`` (duplicates before and after the first copy's
       response, a duplicate of a released token), ``make model``
       (credit_no_passed_check)
   * - 3
     - One out-of-order beat left its row open, so the batch hung and the
       credits of the dropped flits were lost.
     - high
     - Fixed. The broken row is closed, written with zeros for its missing
       beats, recorded as an error and its arrival bit set. Dropped flits'
       credits come back through the grant rule.
     - ``+test=errors`` (out-of-order beats), ``make model``
       (credit_broken_dropped)
   * - 4
     - The skid buffer took the beat after a short batch's last beat, and
       that beat then waited millions of cycles for its count pass.
     - high
     - Fixed. No skid buffer. ``rtr_ready`` is computed from the pins and
       falls in the cycle after the beat that ends the batch.
     - ``+test=back_to_back`` (``rtr_valid`` held high across batch ends)
   * - 5
     - Solid M7 bump pads alone took 32% of M7 against the 25% limit.
     - high
     - Fixed. No pads. Each bump lands on the same-rail M7 straps within
       its 20 um window.
     - grid-share report and IR drop of run route-03 (M7 23.9% against
       25%, VDD 2.48% and VSS 2.79% against 3%)
   * - 6
     - A link controller that started with 512 credits could send result
       flits into a core still in reset.
     - high
     - Fixed. The controller starts with no credits, and the block grants
       them by pulses after the clear pass.
     - ``+test=core_reset`` (credit count after reset), ``make model``
       (credit_start_full)

Two-lane derivative
-------------------

The plan of the two-lane derivative (Lazulite-EDM specification, Two-lane
derivative) was reviewed in the same way, from the statement of work and the
plan alone. The review found sound the outline and its arithmetic, the macro
area of 40 macros, the macro columns and the 7.18 um taken from the lane
region, the pins per stretch on all tracks, the M6 tracks of the crossing
buses, the grid shares, the bump count and the spine between the rails, the
scan chain lengths and the port budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Four phases of the last token explain 275 cycles, not the 278 that
       the testbench reads. If the other three cycles were a beat waiting
       ahead of the lanes, a stage holding one more beat would add four and
       reach 282.
     - high
     - The chain is derived step by step. The other three cycles are the
       first token's phases in the assign pass, before its descriptor is
       written. ``rtr_ready`` is high in one cycle of four, so no beat
       waits ahead of the lanes and the chain is the same for every batch.
     - the derivative's testbench, 278 cycles in every run that prints the
       latency (the sign-off bench goal is at most 280)
   * - 2
     - The plan sets the lane tables' saving at sign-off's 8.9 mW a table,
       53 mW, while the statement's figures give 9.0 mW (100.0 against
       109.0 mW for the macros).
     - medium
     - Both bases are given. Sign-off charges each macro its Liberty power
       at the workload plus the statement's figure, so its drop is never
       smaller than one at the statement's figures alone, and no separate
       run is made at those.
     - static drop of the derivative in sign-off's ir check (run 2lane-01)
   * - 3
     - The pins per stretch counted every M5 track, though the grid's
       straps take 17.1%. Free tracks give 8.4 a pin on the derivative's
       south stretch, not ten or more.
     - low
     - The table gives free tracks. The fewest, 7.5 a pin on the release
       stretch once the spine followed the bumps, are ample, and the pin
       order is unchanged.
     - pins of the derivative placed and routed with no router violation
       (run 2lane-01)
   * - 4
     - 58 groups of eleven hold 638 cells, under 1% of 63,900 logic cells.
     - low
     - The check asks whole groups that make up at least 1% of the logic
       cells of the layout (rounded up), for both blocks, instead of a
       fixed count.
     - ``make checks`` (spare cells): 79 groups of the derivative against
       63 asked, 89 of the 8-lane block against 79
   * - 5
     - The 8-lane row read 86,903 um2, where (11,077 + 43,679) / 0.63 is
       86,914 um2, which asks 4,317 sites against the 4,316 laid out.
     - low
     - The row is corrected, with a note that the 8-lane block was laid out
       a tenth of a site under the rule. The derivative rests on the block as
       built.
     - none (document only)

Protocol models
---------------

The model checks of the lane pipeline and the return path (Lazulite-EDM
protocol models) found two more faults in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lane forwarding matched on the slot. With experts 4, 9, 9, 5 back to
       back, the read of word 2 for expert 5 meets the write of the half of
       expert 4. The table returns an unknown word, and no forwarding source
       holds expert 5.
     - medium
     - Forwarding matches the table word and supplies the whole 64-bit word
       as the matching operation left it.
     - ``make model`` (lane_slot_match), ``+test=collisions`` (pattern 4,
       9, 9, 5)
   * - 2
     - A duplicate row waits in the return path, behind a stalled write or
       as an open row whose last beat comes late, while its batch is
       released and the next batch of its parity starts. It then sets an
       arrival bit of the new batch.
     - medium
     - Every row record carries its parity's generation bit, which changes
       at each count pass of that parity, and the writeback drops a row of
       another generation.
     - ``make model`` (credit_no_generation), ``+test=errors`` (duplicate
       row whose last beat arrives after its batch is released)

1.5 GHz speed grade
-------------------

The plan of the 1.5 GHz speed grade (Lazulite-EDM specification, 1.5 GHz
speed grade) was reviewed in the same way, from the statement of work and the
plan alone. The review found sound the outline arithmetic and the decision to
give the grade its own outline, the budgets of 20.0, 433.3, 297 and 270 ps,
the scaled and retimed slacks and their totals, the macro power of 121.1 mW
and the total of 401.9 mW, the VSS drop of 3.10%, the M6 share of 19.84%, the
SLVT leakage of 0.36 mW at a 10% share and 2.0 mW at 35%, and the figures of
the expert map.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``link_rx_data[132]`` to ``flit_data[132]`` misses setup by 10.8 ps
       at SS and holds +4.3 ps at FF, through an HB2xp67 of 86.4 ps and a
       hold buffer of 57.7 ps. A change that gains G at SS and rG at FF
       needs G of at least 10.8 ps and rG of at most 4.3 ps (r at most
       0.40), and the plan gave no FF delay for the faster buffer.
     - medium
     - The input's hold at FF is repaired by the flow (4 ps margin before
       routing) and by the timing ECO (6 ps on extracted wires). The setup
       remedy at SS is taken only with that hold kept.
     - sign-off's hold at FF of the grade, run release-1.6
   * - 2
     - On the same layout the router's timer reads the worst output at
       +33.6 ps against sign-off's +71.1 ps (37.5 ps apart), into SRAM
       +31.6 against +42.0 ps and the input 0.5 ps apart, where the
       statement of work asks for agreement within 1 ps. In the router's figures into SRAM scales to
       -40.1 ps, not -29.7 ps.
     - medium
     - Sign-off's timer is the reference for every figure of the plan. The
       router's timer reads outputs timed from a reference pin 17 to 38 ps
       more pessimistically (run records shift-01 and timer-correlation), so
       its lower figures err on the safe side and the flow repairs against
       them.
     - ``make paths``, the worst-path list held to sign-off's report within
       0.5 ps, run release-1.6
   * - 3
     - M7 pairs at 5.58 um raise the share to 23.9% x 5.832 / 5.58 =
       24.98%. A measured share of 23.85 to 23.95% gives 24.93 to 25.03%,
       so the 25% limit can be passed. At 5.62 um the share stays at
       24.85% or less, but its reach is only -0.11 points against the 0.10
       needed, and every reach is an upper bound.
     - medium
     - The denser M6 (19.84%, reach -0.19 points) is tried first. The M7
       pitch is changed only if the drop is still missed, and then with the
       measured share kept under 25%.
     - sign-off's ir check and ``make checks`` (grid share), run release-1.6
   * - 4
     - The scoreboard path into ``ce_in`` does not add up: 666.7 - 20 -
       49.3 - 50 - (581 + 5.3) = -38.9 ps, or -43.9 ps with the setup
       derated by 10%, against -29.7 ps in the class table. The path's
       65.7 ps hold buffer shows that taking away the 49.3 ps clock lead
       costs hold at FF.
     - low
     - The table's figures are the timer's, whose slack also holds the
       credit of the common clock path and the macro setup with its 10%
       derate. If the clock lead changes, the hold at FF of the scoreboard
       macros' inputs is kept by the same hold repair.
     - sign-off's setup at SS and hold at FF, run release-1.6
   * - 5
     - The grade's table stopped at ``rst_n``, with no register-port
       crossing bound, skew, insertion, slew, hold-buffer or scan figure
       for 666.7 ps. The link capture clock is 29.5 ps ahead of the mean,
       2.7 times the 10.8 ps shortfall, and 4,816 more SLVT cells shorten
       the FF paths with no hold-buffer count against the cap of 6,000.
     - medium
     - Rows derived from the period: crossing bound 666.7 ps, port register
       skew 33.3 ps (5%), mean insertion at most 350 ps, clock-pin slew at
       TT at most 60 ps, hold buffers at most 6,000 and scan shift 10 ns.
       Hold at FF is repaired at every stage, so a higher SLVT share costs
       hold buffers, held to the bound by ``make checks``.
     - sign-off's clock checks (port skew, slew) and ``make checks`` (hold
       buffers), run release-1.6
   * - 6
     - The plan named none of the grade's views (GDS top cell, LEF macro,
       Liberty cell, netlist module, SDC) and did not say how equivalence
       checking maps the module name.
     - low
     - Every view carries ``lazulite_edm_1500mhz``, and the hand-off GDS
       prefixes the grade's own via cells with ``lazulite_edm_1500mhz_``.
       The grade's RTL is a copy of rtl/ with only the top renamed,
       and sign-off's equivalence check proves the netlist against it.
     - ``make handoff``, the views written and read back under the grade's
       names, run release-1.6
   * - 7
     - 20 of the 35 failing register endpoints (row_fetch 10, writeback 7,
       regs 2, link_rx 1) lie outside the 272-cycle chain, so a stage on
       them costs no latency, and the plan ruled out stages everywhere.
     - low
     - The latency argument covers the lanes and slot_scan only. A register
       stage in row_fetch, writeback, regs or link_rx is the fallback if
       cells cannot close them.
     - none needed (documentation), the sign-off bench latency goal at most
       280 cycles, run release-1.6
   * - 8
     - 3% of 740.7 ps is 22.2 ps, not 22.3 ps. 480 / 740.7 is 64.8%, not
       65%. 48.2 x 1500 / 1350 is 53.6 mW, not 53.5 mW. The SLVT recovery
       was given as 0.41 mW, where the 10% share adds 0.36 mW.
     - low
     - 22.3 ps is 3% rounded up to a tenth of a picosecond, the
       specification's figure. 480 ps is 64.8% of the period and the
       grade's locked 433.3 ps is 65%. The power row reads 53.6 mW, and the
       total stays 401.9 mW. The recovery reach is the 0.36 mW that the 10%
       share adds.
     - none needed (documentation)

Power-recovered revision
------------------------

The plan of the power-recovered revision (Lazulite-EDM specification,
Power-recovered revision) was reviewed from the statement of work and the
plan alone. The review found sound the count of 54 macro clock pins, the
3.63 mW a pin and 196.1 mW in all, the fixed macro figure of 109.0 mW, the
expected total of about 214 mW, the lane table's fall from about 8.9 to
1.8 mW, the gates' 0.5 mW, the enables' setup at SS and hold at FF against
the clock leads, that no input port reaches a gate in the same cycle, the
reset and shift behaviour, the register file's two gated clocks, and the
choice of a gate per macro over a gate per bank.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The chip instantiates ``lazulite_edm``, and every view of the
       revision carries its own name, so swapping it in changes the
       chip's instance masters and view lists, which the plan said needs
       no change. The baseline of 362.1 mW was credited to release 1.2,
       whose function predates revision 0x4C5A_0101.
     - medium
     - The plan names the replaced block (release 1.3, the metal-only
       change of release 1.2's layout, whose outline, pins and supply are
       release 1.2's) and the chip's one change, the cell name. 362.1 mW
       is release 1.2's figure (run power-01), and the metal-only change
       moves no cell.
     - ``make dropin-check`` (LEF against release 1.2, supply sources
       against the 8-lane block's), run release-1.8
   * - 2
     - If the timer gave each pin of the clock network its clock's own
       activity, every gated macro pin would still be charged 3.63 mW and
       the total would read 362.6 mW.
     - medium
     - Sign-off's power check takes every pin's activity, clock pins
       included, from the workload simulated on the final netlist. The
       plan says so, and ``make power-split`` gives the clock-pin power of
       each macro group from that activity.
     - sign-off's power of the revision, ``make power-split``, run
       release-1.8
   * - 3
     - An assertion bound to the wrapper sees only its ports and cannot
       tell whether a unit uses the read data. A wrapper proof with the
       project's macro models, which hold their output while idle, passes
       without using the rule.
     - medium
     - The assertion sits at each unit's capture of read data and checks
       an enabled read of that macro in the cycle before. The routed
       netlist is proved against the revision's RTL, that RTL with the
       wrappers as black boxes elaborates to a netlist identical to the
       8-lane block's (not a proof, see tools/README.rst), and each gated
       wrapper is proved against its ungated form in every cycle after an
       enabled read, with macro models that hold their output.
     - ``make read-data-check``, ``make wrapper-proof``, ``make
       equiv-low-power-rtl``, sign-off's equivalence check
   * - 4
     - A mutant that holds a gate's enable or its test enable at 1 clocks
       the macro every cycle, as in the released block, and no bench run
       can catch it.
     - medium
     - Such a mutant changes only the macro's pins while idle, which
       sign-off's mutant check sets aside for RAMs with a kit's pin names.
       One that survives is listed as equivalent (it changes power alone).
     - sign-off's mutants on the revision: 30 of 30 and 20 of 20 caught,
       one gate's test enable held at 0 set aside, no survivor (record-18)
   * - 5
     - The table of enables left out the clear pass, whose write enable of
       the lane tables comes from ``regs`` in the south middle, about
       250 um from the spine's north end.
     - low
     - The clear pass is in the table. The path reached the macros' write
       enables in one cycle in release 1.2 already, and now reaches the
       gates, which sign-off times as clock-gating checks.
     - sign-off's setup at SS, run release-1.8
   * - 6
     - The drop forecast rested on the spine alone. The south-east corner,
       fed by the link band and staging bank 3, read 2.97% in a speed-grade
       layout and is relieved little by the gates.
     - low
     - The plan names the south-east corner as the next region, expected
       near 2.5%, and takes sign-off's figure of the layout.
     - sign-off's IR drop of the revision, run release-1.8

Wide-memory derivative
----------------------

The plan of the wide-memory derivative (Lazulite-EDM specification,
Wide-memory derivative) was reviewed from the statement of work, the plan
and the kit's views of the two macros alone. The review found sound the
macro sizes, pin counts, pin layers and obstructions, the 42 gates on 34
macros, the macro area, the column and band widths, the track counts of the
staging channel and the crossings, every row of the bus timing table, the
power sums as stated, the drop ratios and the cell count.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's 256x256 view charges the same 1.345 pJ a clock edge and
       the same 128.9 uW of leakage as the 256x128 for twice the bits, so
       19.3 mW of the 33 mW saved comes from the views rather than the
       design. Charged per bit, as two 256x128 accesses, the block would
       read about 194 mW with the limits' 5.0 mW figure, over the 190 mW
       goal.
     - high
     - The fixed figure is the limits' (the specification's figures at
       256 words fit 1.0 mW plus 1.0 mW for every 64 bits), so it stays.
       The plan marks the clock-pin and leakage savings as resting on the
       kit's views and gives the per-bit estimate beside sign-off's
       figure. The release notes carry both.
     - sign-off's power (run release-1.9) and the per-bit estimate in
       runs/release-1.9.rst
   * - 2
     - A bank merge that pairs banks 0 and 1 first takes both upper
       macros' read bits across the row boundary, about 792 wires against
       the 540 that the plan counts, 113% of the free M5 and M7 tracks.
     - medium
     - None in the RTL: the merge is left to synthesis, and the first
       global route of the level put the staging channel at 39 tracks
       over capacity, all with free tracks, against 392 beside the expert
       map. The channel's overflow is reported in each run.
     - global-route congestion by region, runs/wide-01.rst
   * - 3
     - The staging read keeps 249.2 ps by the plan's estimate, 2.3 ps over
       a third of the period, and a staging pin 20 ps late on its aim
       leaves 229.2 ps.
     - medium
     - The staging reads are timed by sign-off at every corner, and their
       worst slack at SS is reported by ``make sram-clocks`` (236.7 ps,
       about a third of the period, on the layout of run wide-01). The
       clock tap script now chooses each gated macro's tap with the gate's
       delay, which narrowed the gated macro clock arrivals at SS from 223
       to 321 ps (release 1.8) to 256 to 320 ps.
     - sign-off's setup at SS, ``make sram-clocks``, runs wide-01 and
       release-1.9
   * - 4
     - Software cannot tell the derivative from the revision, since both
       read ID 0x4C5A_0101, so a diagnosis keyed on the ID maps a failing
       return-buffer bit to the wrong macro, and a per-port power budget
       cannot be chosen by software.
     - medium
     - No new ID: the change must leave every unit outside row staging
       and the return buffer identical to the revision's, register block
       included. The chip identifies the block by its cell name, which
       every view carries, and the integration notes give the level's own
       macro map for diagnosis.
     - ``make equiv-wide-sram-rtl``, the integration notes
   * - 5
     - The plan said every west edge is snapped down to a site, but the
       return column's west edge (14.202 um) is snapped up from 14.16 um.
     - low
     - The plan says the return column is snapped up, away from the AXI
       band, which keeps 12.04 um.
     - ``make check-floorplan``
   * - 6
     - The M6 table counted 256 crossing wires a row, but half 1 of the
       return buffer crosses beside the spine and jogs on M6, and the
       staging's merged half leaves within one band of its row, so local
       M6 use is higher than the table shows.
     - low
     - The plan takes the local load from the global route of the first
       layout rather than from the table.
     - global-route congestion by region, runs/wide-01.rst
   * - 7
     - Small slips: 3.6315 mW a pin pair, 22.22 ps of setup uncertainty,
       a correction of 98.5 ps rather than 98.9 ps.
     - low
     - Corrected in the plan.
     - none needed

Parity free and register-port reset
-----------------------------------

The repair of revision 0x4C5A_0102 (a parity is freed only when its batch is
released and its last flit issued, and ``cfg_rst_n`` gates the register port's
acknowledge, error and request to the core) was reviewed from the statement of
work, the specification and the interface alone. The review found sound the
free in every case it worked: results all back before the layout ends, slow
transmit credits, back-to-back batches of both parities and a short batch
behind a long one. Nothing waits on the free, so no deadlock arises, and the
280-cycle chain and the throughput are unchanged. A core reset clears the
flags with the arm bits.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - If ``parity_free`` were registered in router_in, there would be a
       cycle with ``in_flight[q]`` clear and ``armed[q]`` still set, in
       which the next batch's count pass could start on the old bases.
     - high if registered
     - ``parity_free`` is combinational from the in-flight flags and the
       two done pulses, so regs clears the arm bit at the edge at which
       router_in clears ``in_flight``. An assertion in router_in holds
       every parity in flight armed.
     - the assertion in every bench run; the bench's check that a
       parity's next batch takes no beat before the older batch's last
       flit (runs early_source, early_row_beats, early_layout)
   * - 2
     - The repaired design would still read ID 0x4C5A_0101, so software
       cannot tell whether it may write a parity's bases as soon as its
       arm bit reads 0.
     - medium
     - The ID reads 0x4C5A_0102, and the interface states how 0x4C5A_0101
       differs.
     - bench run registers
   * - 3
     - The specification dropped a result flit when its parity had no
       dispatched batch in flight. With in flight now reaching the last
       flit, a row arriving after the release would be taken and written
       over a released result.
     - medium
     - The text now follows the design: link_rx accepts a parity's flits
       from its batch's dispatch to its release, by its own window, so
       such a flit is dropped as a flit.
     - the interface's table of requests that meet
   * - 4
     - The new paths from ``cfg_rst_n`` to ``cfg_ack``, ``cfg_err`` and the
       core's synchronizer had no stated bound, and ``cfg_ack`` now falls
       at any point of a ``cfg_clk`` cycle.
     - medium
     - The constraints bound ``cfg_rst_n`` to one ``cfg_clk`` period on every
       path (5 ns, with the 2.5 ns output budget counted), and the
       interface says that the requester is reset by ``cfg_rst_n`` or
       ignores ``cfg_ack`` and ``cfg_err`` while it is low.
     - sign-off's timing of every level
   * - 5
     - The request gate sits ahead of the core's synchronizer, so a
       request whose ``xreq`` rises as ``cfg_rst_n`` falls reaches the
       first stage as a short pulse.
     - low
     - The specification states the structure and that the rule for a
       withdrawn request covers every outcome. The crossing check allows a
       reset to gate a synchronized signal.
     - sign-off's crossing check, bench run cfg_reset_request
   * - 6
     - "No request raised after the fall reaches the core" is false for a
       request held high over the reset, which the port takes once it
       leaves reset.
     - low
     - The interface says "while ``cfg_rst_n`` is low" and that a request
       still high when the port leaves reset is a new access.
     - bench run cfg_reset_request (retry after the reset)
   * - 7
     - The interface said "sent" and the specification "issued", two to
       four cycles apart, and ``tx_batch_end`` shares ``tx_batch_parity``
       with ``tx_batch_start``.
     - low
     - Both documents say issued, the cycle in which the flit takes its
       credit. The two pulses never meet, because a layout flit and a data
       flit are never issued in one cycle.
     - none needed
