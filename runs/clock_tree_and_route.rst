Clock tree, repair and global route
===================================

This run took the database of run P3 (RTL of commit 6f4e973, CANDIDATES 8)
through scan stitching, the clock trees, repair at both corners and global
route, by calling each stage's script in turn with 8 threads. Later RTL
commits make that database stale, and ``make`` rebuilds it from synthesis.

Scan chains
-----------

The eight chains were stitched by location, each inside one clock domain,
so no lock-up latch was needed: five core_clk chains of 2,297 or 2,298 flops,
one mc_clk chain of 1,469, one meta_clk chain of 602 and one ring_clk chain
of 180. scan_en reached 13,748 SE pins through one buffer at a 54 ns slew,
because repair_design skips a net under case analysis. The scan stage now
lifts the case analysis for one repair_design::

    [INFO RSZ-0038] Inserted 241 buffers in 11 nets.

Clock trees
-----------

The first tree gave ``CTS-0179 No paths found for pin u_mc_if...`` and about
1.5 ns of mc_clk latency, because the generated clocks hid the divided sinks
from the tree builder. They are now removed before the tree is built, and the
SDC is read again after it.

The second tree was padded to about 600 ps everywhere. The ICGx1 meta_clk
gate took 124 ps at a 177 ps slew, and the builder padded every branch to the
slowest, with 7 delay buffers (182 ps) ahead of the register tree. The
dividing gates are now ICGx4 LVT, and clusters of 20 sinks over 60 um. That
left the core tree at 403 ps. The builder's delay buffers were then removed
and each gated branch balanced against the register tree by hand: three
buffers on each decode lane gate, the sampler gate moved up two levels.

Insertion delay from the arrival at the core_clk pin (``make clock-report``,
placement parasitics):

==========  ======  =======  ======  =====
clock       min     mean     max     limit
==========  ======  =======  ======  =====
core_clk    266.6   312.1    344.1   350
mc_clk      293.3   318.7    330.1   420
meta_clk    314.9   343.9    362.0   420
==========  ======  =======  ======  =====

Skew on real paths, against 80 ps: core to core 53.4, core to mc 21.2, core
to meta 63.0, mc to core 18.8, mc to mc 11.4, mc to meta 23.8, meta to core
57.1, meta to meta 21.2.

The external driver of the pin (BUFx4_ASAP7_75t_R in the SDC, 43 to 45 ps)
is not counted. Counted from the driver's input the core tree would be about
389 ps.

Repair at two corners
---------------------

Hold repair at FF, run after setup repair at SS, put an HB4xp67 (170 ps at
SS) on the host_rd_ready branch and buffers on core_rst_n, which gave -88 and
-216 ps of setup before routing. With both corners in one session the repair
reported ``RSZ-0046 6002 endpoints`` and stopped at -62.7 ps with RSZ-0064,
because the divided clocks' latency was mixed between the corners. Now each
corner has its own session, and input port nets are left alone during FF
hold repair (core_rst_n from -216 to +79.5 ps). FF hold repair added 3,226
buffers, and 781 came from SS hold.

Global route
------------

No overflow. Layer use M2 31.8%, M3 28.5%, M4 23.3%, M5 6.3%, M6 16.7%,
M7 0.6%, 725,378 um of wire. Setup was repaired again on global-route
parasitics:

============  ========  =======  ========
stage         core WNS  mc WNS   meta WNS
============  ========  =======  ========
before route  -139.0    10.9     196.3
global route  -0.6      0.9      183.1
============  ========  =======  ========

Hold was at least 24.1 ps at SS. 84,426 cells, 11,609 um2, utilization
56.0%, no SLVT.

Detailed route
--------------

The router's first pass left 30,583 violations after 26 minutes and its
first optimization pass 4,210 after 22 more, at 13.8 GB. The run ended during
the second optimization pass, so DRC, extracted timing at SS and FF, the GDS
and the full sign-off run are not done. At about 25 minutes a pass on 8
threads, detailed route alone needs well over an hour here.

Run R2
------

The same stages on the landing RTL, through make from synthesis on, gave
core_clk -1.0 ps at global route and no overflow. On global-route
parasitics the clock report passes every skew (worst 71.1 ps, core_clk to
core_clk, at a decode bank output) and the divided trees (336.4 and
354.1 ps), but the core tree reaches 369.3 ps at the clock pin of decode
bank 1, against 350::

    core_clk      11100      8    267.8    315.2    369.3  latest g_dec[1].u_dec_lane.u_bank.u_mem/clk
    FAIL insertion core_clk (max)               369.3 ps  (limit 350)

The SRAM clock pins hang on the register tree, and the decode banks sit on
the north edge, farthest from the clock root in the middle of the south
edge. The next step is to feed the decode banks from a branch of their own
near the root, rather than from the end of the register tree.
