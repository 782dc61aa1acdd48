power-01: where the 8-lane block's power goes
=============================================

This run splits the power of the released 8-lane layout (release 1.2, DEF md5
b918f15c) in the sustained workload at SS, and counts how often each of the
46 macros is accessed in that workload. It is the starting point of the
power-recovered revision, whose macro clocks are to be gated by their
accesses. Every macro figure below is an estimate, because the macro views
are typical-only and carry no SS data.

The power check of sign-off ran on the layout as built, with no other file
in build/ than the DEF, GDS, synthesized netlist and seven-layer platform of
the release:

::

  signoff run signoff/lazulite_edm.toml --only power -j 4 --out ../out-power
  PASS  power        4 of 4 items passed, 560 s
  figures: power_mw=362.12

The workload runs ``clk`` at 0.740 ns (38,653 cycles, 28,603.9 ns), which
sign-off accepts against the 0.7407 ns of the mode, so every clock pin on
``clk`` toggles at 2.70267e9 transitions per second.

Macro clock pins
----------------

The Liberty of each macro (fakeram_256x128, fakeram_256x64, fakeram7_256x32
and fakeregfile_128x64) gives its clock pin an ``internal_power`` group whose
``rise_power`` and ``fall_power`` tables, on the template
``*_energy_template_clkslew``, hold 1.345 at both slews (0.009 and 0.227 ns).
The energy unit is 1 pF times 1 V squared, so every clock edge costs
1.345 pJ whatever the enable. The timer charges an input pin the mean of its
rise and fall energy times its transition density, which is 3.635 mW for
each clock pin. The register file has two clock pins (``rclk`` and ``wclk``),
both on ``clk``, and is charged 7.27 mW. The seven idle index buffer macros
read exactly 3.635092 mW of internal power in the report, so their clock
pins are all of it. Every other input costs 0.013 pJ a transition, and each
macro leaks 128.9 uW (``cell_leakage_power``).

The split
---------

``make power-split POWER_REPORT=../out-power`` reads the report's
``power/instances.tsv``, the clock and enable pin activity that sign-off
annotated (``activity/activity.tcl``), the macros' Liberty and
``[power.macro_mw]`` of the locked limits. A macro's clock-pin power is
computed from its Liberty and activity, and its other pins take the rest of
its internal power and all of its switching power. The script fails on a
line of the report that it cannot parse, and when its parts miss sign-off's
total by more than 0.1 mW. It failed on a copy of the report with one
damaged line (``instances.tsv:12345: cannot parse``) and on one with the
flops of ``u_writeback`` removed (``misses sign-off's total by -9.587 mW``).

==================================== ====== ====== ======= ====== ====== ======
Macros (estimate), mW                Clock  Other  Leakage Fixed  Total  Share
                                     pins   pins           figure
==================================== ====== ====== ======= ====== ====== ======
row staging, 16 x fakeram_256x128    58.16  0.38   2.06    48.00  108.60 30.0%
return buffer, 8 x fakeram_256x128   29.08  0.68   1.03    24.00  54.80  15.1%
index buffer, 8 x fakeram_256x64     29.08  0.00   1.03    16.00  46.12  12.7%
offset tables, 2 x fakeram7_256x32   7.27   0.00   0.26    3.00   10.53  2.9%
scoreboard, 4 x fakeram7_256x32      14.54  0.02   0.52    6.00   21.08  5.8%
lane tables, 8 x fakeregfile_128x64  58.16  0.00   1.03    12.00  71.20  19.7%
all macros                           196.30 1.09   5.93    109.00 312.31 86.2%
==================================== ====== ====== ======= ====== ====== ======

Only the flops and clock gates of the netlist keep their unit's instance
name. The combinational logic of synthesis is named by number, so it stands
as one row, and the flops' clock pins cannot be taken apart from the rest of
the flop, because the report gives power per instance.

=============================================== ====== ======
Standard cells, mW                              Power  Share
=============================================== ====== ======
clock buffers (``clkbuf*``)                     11.997 3.31%
clock gates (ICGx2, 106)                        0.070  0.02%
``u_writeback`` flops                           9.587  2.65%
``u_return_buffer`` flops                       5.261  1.45%
``u_link_tx`` flops                             2.716  0.75%
``u_row_fetch`` flops                           2.074  0.57%
``u_link_rx`` flops                             1.749  0.48%
``u_slot_scan`` flops                           1.111  0.31%
``u_row_staging`` flops                         0.877  0.24%
``u_regs`` flops                                0.780  0.22%
flops of the other ten units                    1.540  0.43%
synthesized logic without a unit name           6.450  1.78%
repair buffers                                  2.994  0.83%
port buffers                                    1.426  0.39%
hold buffers                                    0.568  0.16%
other repair, scan, spare and tie cells         0.609  0.17%
all standard cells                              49.810 13.75%
=============================================== ====== ======

The parts add up to 362.122 mW, sign-off's figure to within 0.0001 mW. The
clock tree (12.066 mW) equals sign-off's ``clock_power_mw``. All flops
together draw 25.82 mW with their clock pins, and standard-cell leakage is
1.64 mW.

Macro enable duty
-----------------

``make enable-duty`` builds the testbench in Verilator as mk/bench.mk does,
with a monitor bound to each SRAM wrapper and to the register file wrapper,
and runs ``test=workload`` with the bench's seed and period. A cycle counts
as an access when the wrapper's enable (``ce_in``) is high at the rising
edge, and for the register file its read and write enables (``ren_in``,
``wen_in``) are counted apart. The transfer is taken from the first router
beat accepted to the last handshake on the router, AXI, link or release
ports. It runs from cycle 4,425 to 38,085, which is 33,661 of the 38,654
clock cycles of the run (87.1%). The rest is the register port's bring-up and
the final register checks. ``make power-split`` then compares each counted
duty with the share of time that sign-off's gate-level workload held the
same enable pin high, and fails beyond 0.2 points. They agree exactly, and
the check failed on a duty table with one entry raised by one point.

================== ====== ========================== ==========================
Group              Macros Whole run, min, max, mean  Transfer, min, max, mean
================== ====== ========================== ==========================
row staging        16     23.84, 23.84, 23.84%       27.38, 27.38, 27.38%
return buffer      8      84.77, 84.77, 84.77%       97.35, 97.35, 97.35%
index buffer       8      0.00, 1.32, 0.17%          0.00, 1.52, 0.19%
offset tables      2      0.00, 1.32, 0.66%          0.00, 1.52, 0.76%
scoreboard         4      0.66, 26.88, 7.22%         0.00, 30.11, 7.53%
lane table reads   8      1.99, 1.99, 1.99%          2.28, 2.28, 2.28%
lane table writes  8      2.53, 2.53, 2.53%          2.28, 2.28, 2.28%
================== ====== ========================== ==========================

The workload's single batch of 256 tokens uses one of the eight index
buffer macros (token bits 10 to 8 select the macro), one of the two offset
tables and one scoreboard macro, whose three others see only the 256 clears
before the transfer. These duties therefore follow the batch size, and a
batch of 2,048 tokens spreads its index buffer accesses over all eight
macros.

Gated macro clocks
------------------

If each macro clock pin toggled only in the cycles with an access, its power
would be its clock-pin power times its duty over the whole run. The
register file's ``rclk`` is taken with the read duty and ``wclk`` with the
write duty.

================ ==== ========== ========== ========== =========
Group (estimate) Pins Clock pins Mean duty  Gated (mW) Saved
                      (mW)                             (mW)
================ ==== ========== ========== ========== =========
row staging      16   58.161     23.84%     13.867     44.294
return buffer    8    29.081     84.77%     24.652     4.428
index buffer     8    29.081     0.17%      0.048      29.033
offset tables    2    7.270      0.66%      0.048      7.222
scoreboard       4    14.540     7.22%      1.050      13.491
lane tables      16   58.161     2.26%      1.314      56.848
all macros       54   196.295    20.88%     40.979     155.316
================ ==== ========== ========== ========== =========

The block would then draw about 206.8 mW at SS in the workload instead of
362.1 mW. The clock gates, their enable logic and the change in the clock
tree are not counted, the fixed figure of 109.0 mW stays whatever the
gating, and the return buffer keeps most of its clock power because it is
accessed in nearly every cycle of the transfer.

Not measured
------------

The flops' clock pins are not separated from the flops, and the synthesized
logic is not attributed to units, because the report gives power per
instance and that logic carries no unit name. Glitch power is left out by
sign-off's zero-delay workload. The macro figures hold only as far as the
typical-only Liberty and the fixed figures of the limits do.
