place-02: retimed RTL
=====================

The RTL was changed at each cause that place-01 showed, and at the paths that
appeared once those were gone. Each step was synthesized and placed again with
the flow as committed for place-01 (one SS corner, no scan stitching), so that
only the RTL moved. All twelve bench runs pass after every step.

========== ============================================= ========= ========= ==========================================
Step       RTL change                                    WNS ps    TNS ns    worst path after it
========== ============================================= ========= ========= ==========================================
0          as in place-01 (scan_en budget removed)       -149.5    -72.3     axi_wready to the write queue
1          write queue takes every beat, pin register    -230.6    -7.0      scan_en, writeback
           behind its own gate, held descriptor
2          beat credits, registered register select,     -17.3     -0.16     slot_scan cursor sum
           map lookup stage
3          paired lane sums, offset cleared ahead,       -48.3     -0.12     slot_scan offset
           room flag
4          regs address decode stage, registered pop,    -104.8    -0.82     held destination select
           bank select per slice
5          destination chosen a cycle ahead              -246.2    -0.87     ring write data to the macros
6          page increment a cycle ahead                  -35.7     -0.20     regs refusal to expert_shift
6, GR      the same layout after global route            -48.9     -0.13     expert_map lookup to word select
========== ============================================= ========= ========= ==========================================

The worst path at step 0 ran from axi_wready (330 ps outside budget) through
the bypass and push terms of the three 513-bit write-queue entries, about
2,000 loads::

  axi_wready (in) 344.4 ... OA21 475.5, OR2 511.2, twelve inverters,
  BUFx5 fanout 32 785.4, OAI22 831.4 -> u_beat_queue.entry[1][8]/D  slack -149.5

The queue now takes every beat and the pin register loads from the entry that
a one-hot read pointer selects, behind a clock gate whose enable is the only
wide load of axi_wready. The transmitter's header formation selected the
destination over both parities' queue heads in the middle of the die; the
transmitter now holds the head descriptor and chooses the next slot's
destination a cycle ahead. The lane sums of the scan are added in pairs as
they are registered, which adds one cycle to the latency chain (272 cycles,
bound 280).

Step 5 shows how far placement moves between netlists: the ring write data
(three register stages from the link band to the return buffer) lands
anywhere along its route, and its last net then crosses the die (-172 to -246
ps in three steps). That needs placement regions for the stages, which the
flow does not have yet. The other causes left are pin flops pulled away from
their pins, the AXI valids placed between their pins at the south end and
their readies at the north end of the west edge, rst_n reaching gates far
from the pins, and the scan_en buffer tree.

Placed WNS at step 6 is inside the 5% target of -37 ps by the placer's
estimate, and 11.9 ps outside it after global route. Hold was not judged,
nor equivalence or sign-off at this step.
