place-01: first placement of the full design
============================================

The first synthesis at ``NUM_LANES`` 8 (67,657 cells, 21,768 registers,
53,869 um2) was floorplanned on a 233.1 x 372.9 um core (1.6:1, 63% at the
start) and placed with 8 threads. Every flop was swapped for its scan twin
before placement. The layout picture is place-01.png.

==================================== ============
Figure                               Value
==================================== ============
utilization, start and placed        63.0%, 66.9%
WNS, TNS at placement                -362.8 ps, -656.3 ns
failing endpoints at placement       12,596
WNS, TNS after global route          -287.0 ps, -178.6 ns
global-route overflow                119 tracks on 118 edges
M6 use by signals                    42%
grid share of M6 and M7 tracks       16.2%, 21.7%
SLVT share of cells                  27.8%
==================================== ============

Most failing endpoints started at ``scan_en``, which the flow's constraints
timed at the core rate with a 300 ps outside delay into all 21,768 scan
enables. The shift mode times scan_en at 10 ns, so the flow now gives it no
outside delay and only asks for its buffer tree.

The design's own paths, by start and end:

============================== ========= ========= ===========================================
Path                           Endpoints Worst ps  Cause
============================== ========= ========= ===========================================
axi_wready to the writeback    1,524     -245.9    the ready input selects the 512-bit write
                                                   data queue through several gates and a
                                                   fan-out tree, after its 330 ps budget
link_tx slot to header         3         -362.8    deep header formation and a long wire
return buffer write data       2         -286.3    the ring's write register was placed in the
                                                   east link band, so its net crosses the die
writeback internal             3         -131.5    queue control
rst_n to rtr_ready             1         -1.0      reset gate far from the pin
============================== ========= ========= ===========================================

The RTL is changed at each cause (the next runs). Congestion was light, with
free tracks on every overflowing edge, so the floorplan stays as it is.
