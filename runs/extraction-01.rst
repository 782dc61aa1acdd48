extraction-01: the ECO's parasitics against sign-off's
=====================================================

The timing ECO extracted the routed layout with the router's own extractor
and the seven-layer copy of the rules, and read the worst hold about 4 ps
better than sign-off. It now writes the layout as DEF and has OpenROAD
extract it with the settings of the sign-off extraction: the cut
resistances of the platform's ``setRC.tcl`` and the kit's ten-layer rules
file, with one extraction for every corner (``flow/extract.tcl``). The
hand-off SPEF is extracted the same way.

Cause
-----

Both sides were compared on the release-1.1 layout (the ECO's result, which
sign-off read) with ``scripts/spef_compare.py``, and timed with each SPEF in
one OpenROAD session per corner with ``scripts/spef_timing.tcl`` (``func``
constraints, settings of the sign-off session).

* Sign-off extracts once and writes the same file for SS, TT and FF. The
  ECO also extracted once and read the file for both corners, so the corners
  are not the cause.
* Via resistance was not the cause either. The router's database already
  carries the cut resistances (17.2, 11.8 and 8.2 ohm), and its SPEF has
  them. The technology LEF has none, which is why the extraction in OpenROAD
  must set them from ``setRC.tcl``.
* The router's extractor reads 9.9% more capacitance than OpenROAD's on the
  same layout and rules. It grounds far more (+67%) and couples less (-25%),
  and the median net has 20% more capacitance. None of its options
  (coupling threshold, context depth, coupling reach, older engine versions)
  came near OpenROAD's figures.
* The seven-layer copy of the rules reads 3.5% more capacitance than the
  kit's file in OpenROAD (ground +12%), and 0.3% more in the router.

::

  sum over shared nets                signoff            eco   diff %
  total (pF)                          243.270        266.391    +9.50
  ground (pF)                          92.442        153.497   +66.05
  coupling (pF)                       150.828        112.893   -25.15
  resistance (kohm)                 46734.214      46060.528    -1.44

  eco against signoff, setup SS: worst +3.918 ps, largest at the same 60 endpoints -15.939 ps
  eco against signoff, hold FF: worst +4.009 ps, largest at the same 40 endpoints +9.141 ps

On the same layout OpenROAD with the cut resistances from ``setRC.tcl`` and
the kit's rules writes a SPEF that equals sign-off's apart from the date
line. The extraction takes about a minute.

============================================= ============ ============ ==============
Parasitics of the release-1.1 layout          setup SS     hold FF      total cap
============================================= ============ ============ ==============
sign-off                                      +7.162 ps    +6.012 ps    243.27 pF
ECO before (router, seven-layer rules)        +11.080 ps   +10.021 ps   +9.50%
router, ten-layer rules                       not timed    not timed    +9.87%
OpenROAD, seven-layer rules                   not timed    not timed    +3.45%
ECO after (OpenROAD, ten-layer rules)         +7.162 ps    +6.012 ps    equal
============================================= ============ ============ ==============

ECO on the release-1.1 layout
-----------------------------

``make eco layout THREADS=4`` ran on a copy of the release-1.1 build with
the ECO removed, with the new extraction and margins of 3 ps (setup) and
6 ps (hold), and ``signoff run --only slack`` on the result. The SPEF that
sign-off extracted equals the ECO's own ``7_eco_after.spef``, and the two
timers agree on the worst slack within 0.62 ps.

============================================= =============== ===============
Figure                                        release 1.1     this run
============================================= =============== ===============
ECO margins, setup / hold                     10 / 13 ps      3 / 6 ps
hold buffers added by the ECO                 1,172           209
cells resized by the ECO                      84              20
ECO's own worst setup / hold, before edit     +7.82 / -0.00   -3.93 / -3.14
ECO's own worst setup / hold, after edit      +12.57 / +10.17 -4.30 / +6.08
sign-off worst setup / hold                   +7.2 / +6.0     -4.71 / +5.46
============================================= =============== ===============

Sign-off failed setup at one endpoint::

  fail setup/func/SS: -0.004706 ns (at least 0), link_rx_data[381] to u_link_rx.flit_data[381]$_DFF_P_/D

The hold repair resized ``rebuffer17653`` on that input from BUFx2 (SLVT) to
the hold-delay cell HB1xp67, which drives 10.3 fF with a 194 ps slew. The
repair judged the path at +7.5 ps or more, and the routed result read
-4.3 ps in the ECO. With a setup margin of 10 ps the repair made the same
change and the ECO read -4.29 ps after the edit, so the setup margin does
not guard this path. The fix belongs in the repair, not in the extraction.

The ECO now repairs in rounds (flow/eco.tcl). Each round edits, reroutes the
touched nets and extracts, and a round whose worst setup or hold on the
extracted wires is under 1 ps is followed by another, three at most. On the
same release 1.1 layout (``make eco layout THREADS=4`` from a copy of its
build) the second round resized one cell and cleared two nets' wires.

============================================= =============== ===============
Figure, ECO in rounds                         round 1         round 2
============================================= =============== ===============
cells added / resized                         209 / 20        0 / 1
ECO's own worst setup / hold, after the round -4.30 / +6.08   +7.73 / +6.08
sign-off worst setup / hold (``--only slack``) \               +7.34 / +5.46
============================================= =============== ===============

Checks
------

``scripts/spef_timing.tcl`` failed on the router's SPEF (``FAIL spef timing:
eco worst setup at SS differs by +3.918 ps, more than 1.0 ps``) and
``scripts/spef_compare.py`` with ``--cap-limit 1`` failed on it
(``FAIL spef compare: total differs by +9.50%, more than 1.0%``), and on a
missing file.

Not checked: the hand-off targets with the new extraction, the timing of the
router with the ten-layer rules and of OpenROAD with the seven-layer copy,
the shift mode's hold against the ECO, and a full sign-off of the result.
