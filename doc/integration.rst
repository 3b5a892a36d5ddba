Integration notes
=================

cmp_lane is one inline compression lane of a CXL memory expander, and the
chip places four copies of it. It is a flat hard block in ASAP7, with a die
of 267.786 x 179.280 um and a core of 263.466 x 174.960 um. It holds ten SRAM
macros and 82,472 standard cells after routing in run R27, taps in and fill
left out. It runs on core_clk at 1.0 GHz and makes mc_clk (500 MHz) and
meta_clk (250 MHz) from it on the block. The host port faces west, the
memory-controller port east and the metadata port north.

Release 1.6 holds three designs of one RTL with the memory port reset
mends, each signed off: the base grade (run R27), the fast grade (run R25)
and the compact derivative (run R26). R25 and R26 were laid out anew from
an empty build folder at commit ae6d7c4. R27 is the base grade's layout of
that commit (run R24) with the flow's ECO stage run again, which now puts a
clock buffer beside a register clock pin over 55 ps at FF in the base grade
as in the other two. Only the ECO stage ran, so R27 keeps R24's floorplan,
pins, power grid and scan chains, and its clock tree but for that buffer.
The pin spans and strap counts below were read from R24's final database
with scripts/pins_and_straps.tcl and hold for R27. The views of each design
come from its run's final database. Every figure below names its run, and
the sections before Fast speed grade describe the base grade.

Views
-----

``make handoff`` builds the views from the final database into
``build/flow/handoff/``, and ``make handoff-readback`` reads them back.

=======  ===================================================================
view     content
=======  ===================================================================
GDS      the layout with fill, as sign-off read it
LEF      abstract with the signal pins, the supply pins on M8 and M9, and
         obstructions on M1 to M7
Liberty  timing models at SS and at FF, func mode, from the extracted
         parasitics
Verilog  one netlist without physical-only cells, for simulation and STA,
         and one with them, for LVS
SPEF     the extracted parasitics of the final database
SDC      one standalone file for each mode, func and shift
=======  ===================================================================

- The LEF blocks M1 to M7 over the whole block. A chip route may pass over
  it on M8 and M9 only between the block's supply straps (Power).
- The SRAMs are empty cells in the GDS, because the kit has no layout for
  them. The chip merges the layout of the SRAMs that it uses.
- Each Liberty model is written in a session of its own, one corner at a
  time, from an SDC without set_driving_cell, so its arcs start at the pins
  (Port budgets).
- The models cover func mode only. Shift mode, or any check that the models
  leave out, can be timed flat from the netlist, the SPEF and the mode's SDC.
- Each SDC reads no other file. Every value in it is resolved to a number,
  and every exception keeps its reason as a comment.

Divided clocks in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

mc_clk and meta_clk are generated on the block from core_clk, so an
integrator's tool sees only core_clk at the pin. write_timing_model leaves
out every path of a clock generated inside the block, which left the memory
and metadata ports without a single arc. The models are therefore written
with mc_clk and meta_clk deleted, so core_clk reaches their registers through
the dividing gates. Every arc of the memory and metadata ports is referred to
the core_clk pin, with the dividing gate in its latency, and is timed by the
chip's tool as a single core_clk cycle. The chip applies the 2:1 and 4:1
relationship itself, with its own divided clocks or a multicycle path of 2
or 4 on those ports.

The models carry only core_clk and ring_clk. meta_in_data[63:9] and
meta_out_data[63:36] have no arcs, since the first are unread and the second
are tied low. scan_en, test_mode and scan_clk have none either, because func
mode holds them.

The kit's clock gates carry a when condition on their clock arc, and with
their SE pin held at 1 OpenSTA passes no clock edge through them. In shift
mode every mc_clk and meta_clk register then has no clock. The flow's
Liberty copies drop that condition, as sign-off's do, and a chip that times
the block flat in shift mode must read the kit's Liberty the same way
(``ICG_ARC_FIX`` in the Makefile).

Pins
----

Signal pins lie on M4 on the west and east edges and on M5 on the north and
south edges. The data buses keep their bit order along the edge. The spans
below are die coordinates from run R24's final database, which R27 keeps,
and the LEF is the reference.

=====  =====  ======================================  ====  ====================
edge   layer  ports                                   pins  span in run R24, um
=====  =====  ======================================  ====  ====================
west   M4     host write and read                     295   y 70.3 to 101.7
east   M4     memory write and read, phase_mc         552   y 73.5 to 126.4
north  M5     metadata out and in, ring, phase_meta   150   x 182.6 to 199.8
south  M5     clocks, resets, scan and test           25    x 125.9 to 134.7
=====  =====  ======================================  ====  ====================

Every grade keeps release 1.1's pin order on each edge, and ``make
lef-pins-order`` holds each grade's hand-off LEF to it. The interface
document lists every port with its function.

Clocks
------

The chip drives core_clk at 1.0 GHz and ring_clk at 100 MHz, and scan_clk at
100 MHz in test. mc_clk and meta_clk are core_clk through two dividing clock
gates near the block's clock root, so they have core_clk's rising edges and a
high time of 500 ps.

The memory controller and the metadata store divide the same core_clk root
themselves, and their divided edges must fall on ours. That is the reason for
the cap on the block's insertion delay. The chip should balance its core_clk
tree against the block's insertion below, so that a neighbour's port
registers see the same edge as the block's.

========  ======  =======  ======  ================================
clock     min ps  mean ps  max ps  insertion limit, ps
========  ======  =======  ======  ================================
core_clk  206.7   249.7    281.6   350
mc_clk    238.2   258.3    268.2   420, dividing gate included
meta_clk  211.1   234.4    256.1   420, dividing gate included
========  ======  =======  ======  ================================

The figures are those of run R27 from ``make clock-report`` on the final
database with its SPEF, at SS and without the OCV derates, over every
register and SRAM clock pin of the domain (11,118 registers and 8 SRAMs on
core_clk, 1,475 registers on mc_clk, 610 registers and 2 SRAMs on meta_clk).
They count from the clock mux input at the core_clk pin, so the chip's
driver of the pin is left out. The limit on skew is 80 ps within each domain
and on every path among core_clk, mc_clk and meta_clk.

=========  =========  =========  ================
launch     capture    skew, ps   limit, ps
=========  =========  =========  ================
core_clk   core_clk   58.5       80
core_clk   mc_clk     19.9       80
core_clk   meta_clk   26.8       80
mc_clk     core_clk   9.5        80
mc_clk     mc_clk     13.2       80
mc_clk     meta_clk   30.4       80
meta_clk   core_clk   26.4       80
meta_clk   meta_clk   23.4       80
=========  =========  =========  ================

The clock report (build/flow/reports/clock_report.rpt) gives the pins of
each worst figure. The divider's rising edges were simulated on the base
grade's RTL in run R27's own checks (``make check-divider``): every meta_clk
edge fell on an mc_clk edge and every mc_clk edge on a core_clk edge, with
the first edges at E+2 and E+4 as below, and the check passed. Its bad case,
a meta_clk enable decoded one count early, failed as it must.

Divider and phase flags
~~~~~~~~~~~~~~~~~~~~~~~

por_rst_n is a synchronous input on core_clk, and it alone resets the
divider. Call E the core_clk edge at which por_rst_n is first sampled high.
The first mc_clk edge is the core_clk edge E+2, and mc_clk rises at every
second edge after it. The first meta_clk edge is E+4, and meta_clk rises at
every fourth edge after it, so every meta_clk edge is also an mc_clk edge.
por_rst_n passes one register before it holds the divider. From the second
core_clk edge at which por_rst_n is low, both divided clocks stand still and
both phase flags are low.

Every lane and every neighbour must therefore see por_rst_n in the same
core_clk cycle.

phase_mc is high in exactly the core_clk cycles that end with an mc_clk edge,
and phase_meta in those that end with a meta_clk edge. phase_mc leaves on the
east edge and phase_meta on the north edge, beside the ports that they
qualify. A neighbour can compare them with its own divider once after reset,
or the chip can route them to a monitor. A neighbour whose divider is one
core cycle off fails setup by about a core period on every memory port path,
and only this comparison shows it.

ring_clk and scan_clk
~~~~~~~~~~~~~~~~~~~~~

ring_clk is asynchronous and enters through a clock mux at the ring root. Its
insertion is not limited. It meets core_clk and meta_clk only through
request and acknowledge handshakes with two-flop synchronizers inside the
block.

scan_clk is used only in test. test_mode selects it at the core_clk and
ring_clk muxes and opens both dividing gates and every other clock gate, so
every register shifts on scan_clk. In run R27 sign-off measured a mean
scan_clk arrival of 329.2 ps at the port registers at SS.

Resets
------

Each domain has its own active-low reset: core_rst_n, mc_rst_n, meta_rst_n
and ring_rst_n. They are asynchronous inputs. Each passes a two-flop
synchronizer in its domain and then acts as a synchronous reset, on
assertion and on release. The SDC bounds each one from its pin to its
synchronizer by one period of its clock. test_mode bypasses the
synchronizers, so the tester drives the domain resets directly.

core_rst_n stays asserted for at least four core_clk cycles, and each other
domain reset for at least three cycles of its own clock. With a shorter
core_rst_n pulse the core_clk domain can act after the pin has risen again,
and a host beat taken in between would be dropped.
por_rst_n may be asserted only while all four domain resets are asserted,
and the domain resets must stay asserted for at least 16 core_clk cycles
after por_rst_n is released. That gives the meta_clk domain four edges of
reset before it runs.

The mc_clk, meta_clk and ring_clk domain resets act from the third edge of
their clock after the pin changes. The core_clk domain reset acts from the
fourth or fifth core_clk edge, the one after the first mc_clk edge at or
after the third, so that mc_rd_ready can fall at that mc_clk edge first. No
port accepts a transfer while the logic behind it is in reset. A reset of
one domain alone does the following at the ports.

===========  ==============================================================
reset        what is seen at the ports
===========  ==============================================================
core_rst_n   host_wr_ready, host_rd_valid and mc_rd_ready fall. Lines that
             have not yet reached mc_if are dropped, and none of them has a
             record. mc_rd_ready falls one core cycle before the core_clk
             domain acts, and a beat taken at that mc_clk edge is dropped
             with the rest of its line. mc_rd_ready stays low during the
             reset and for up to 12 core cycles after it, and mc_if accepts
             and discards the rest of a read line that the reset cut. After
             release the host starts with the first beat of a line. If an
             install was filling the encode copies, host_wr_ready stays low
             until the install ends. FRAME_ERRORS is cleared.
mc_rst_n     mc_wr_valid and mc_rd_ready fall. The line on the memory write
             port is dropped with its record, and the memory controller must
             discard the part of it that it received. A line for which
             mc_wr_valid has not yet been high is kept and leaves after the
             reset, in order. A read line whose first beat was taken and
             whose second beat was not goes to the host with host_rd_poison
             set. mc_rd_ready stays low for up to 12 core cycles after
             release.
meta_rst_n   meta_out_valid and meta_in_ready fall. The record queue and the
             live counts are kept, so records resume after release.
             FREE_ERRORS is cleared.
ring_rst_n   ring_out goes idle (0x00) and CTRL returns to its reset value.
             Every frame that would pass through this lane is lost during
             the reset.
por_rst_n    all of the above, and the dictionary state and the divider are
             reset. The sampler then clears its tables in 256 meta_clk
             cycles and sets STATUS.sampler_ready.
===========  ==============================================================

Port budgets
------------

Every port is registered next to its pins. Each budget below is the part of
the period left outside the block, for input and for output delay alike, and
counts from the mean clock arrival at the block's port registers. The minimum
delays are 0 ps.

==========================================  ========  =========  =========  ===========
interface                                   clock     outside    left to    edge
                                                      the block  the block
==========================================  ========  =========  =========  ===========
host write and read                         core_clk  400 ps     600 ps     west
memory write and read                       mc_clk    1,000 ps   1,000 ps   east
metadata out and in                         meta_clk  1,800 ps   2,200 ps   north
ring_in, ring_out                           ring_clk  5 ns       5 ns       north
ring_rst_n                                  ring_clk  4 ns       6 ns       south
por_rst_n, core_rst_n, scan and test pins   core_clk  400 ps     600 ps     south
phase_mc, phase_meta                        core_clk  400 ps     600 ps     east, north
every port in shift mode                    scan_clk  4,000 ps   6,000 ps   all
==========================================  ========  =========  =========  ===========

In run R27 sign-off measured the mean clock arrival at the port registers
at SS as 267.6 ps for core_clk, 276.1 ps for mc_clk, 252.2 ps for
meta_clk and 140.9 ps for ring_clk.

The block's constraints time every input as driven by a BUFx4_ASAP7_75t_R
and every output into 10 fF. The Liberty models carry no driver, so the
chip's tool times its real drivers and loads against them.

Memory controller, metadata store and ring
------------------------------------------

The neighbours must keep these rules, which the block relies on.

- A line is read back with the beats and the raw flag that it was written
  with.
- A free event is sent only after every read of the line has been accepted
  on the memory read port.
- When mc_rst_n is asserted the memory controller discards any partly
  received write line, because the block will not send the rest.
- From the assertion of mc_rst_n until its release the memory controller
  takes no write beat and sends no read beat, and it never sends the rest of
  a read line that the reset cut.
- Records arrive in the order of the lines' last write beats.

The four lanes are chained ring_out to ring_in. A frame reaches the lane
whose position in the chain equals its hop count, counting from 0 at the
first lane after the ring master.

Power
-----

The supply pins are the VDD and VSS straps on M8 (horizontal) and M9
(vertical). They are 1.6 um wide, and each 21.6 um of the block holds one
VDD and one VSS strap 0.8 um apart. In run R27 that gives 12 VDD and 13 VSS
straps on M9 and 8 of each on M8. The chip routes across the block on M8 and
M9 in the rest of each 21.6 um, keeping the wide-metal spacing to the straps.

=====  =======================================  ========  ========
layer  use                                      width um  pitch um
=====  =======================================  ========  ========
M1     rails along the rows                     0.018     0.54
M2     rails over the M1 rails                  0.018     0.54
M5     straps, crossing the SRAMs' M4 pins      0.12      5.4
M6     straps                                   0.288     5.4
M7     coarse straps from M6 to M8              0.544     21.6
M8     supply pins                              1.6       21.6
M9     supply pins                              1.6       21.6
=====  =======================================  ========  ========

The static IR drop limit is 2% of the supply on each rail for the whole
path from the chip's supply to the cells. The drops of the levels add, so the
chip grid above the block may use only what the block leaves.

====  =========  ========  ================================
rail  drop       limit     left to the levels above
====  =========  ========  ================================
VDD   1.19%      2%        0.81%
VSS   1.62%      2%        0.38%
====  =========  ========  ================================

These are run R27's sign-off figures (8.33 mV on VDD, 11.31 mV on VSS),
static, at TT with the 90.5 mW of the workload run, 58.3 mW of it in the
SRAMs. They assume an ideal supply at every M9 strap, so the chip must
connect every one of them.

Scan
----

The block has full scan on eight chains from scan_in[7:0] to scan_out[7:0].
Each chain stays within one clock domain, so none needs a lock-up latch, and
no chain ends on the first stage of a synchronizer.

=====  ========  ================
chain  domain    registers, R27
=====  ========  ================
0      core_clk  2,223
1      core_clk  2,224
2      core_clk  2,223
3      core_clk  2,224
4      core_clk  2,224
5      mc_clk    1,475
6      meta_clk  610
7      ring_clk  189
total            13,392
=====  ========  ================

Each chain ends on registers chosen by name (SCAN_FIXED_ENDS), so the ends
do not follow the placement. In every grade chain 7 ends on
u_reg_ring.write_raw_only, which the sign-off configuration names in a
crossing entry. The scan flops have an inverted output only, so a chain with
an odd number of registers (chains 0, 2, 5 and 7 in run R27) delivers its
scan_in inverted at scan_out. Each scan_out is driven by the last register
of its chain in every mode, so it toggles in functional operation as well.

Shifting needs test_mode and scan_en high and scan_clk at up to 100 MHz.
The longest chain needs 2,224 shifts in run R27, which is 22.2 us at
100 MHz. The shift mode SDC holds test_mode and scan_en at 1 and times every
input and output with 4,000 ps outside the block on scan_clk, with 300 ps of
setup uncertainty and 8 ps of hold uncertainty. The func mode SDC holds
test_mode and scan_en at 0, so the chip must keep them low in functional
operation.

In run R27 ``make check-scan`` traced all eight chains on the final
database and shifted each one in a gate-level simulation of its shift path.
Its bad case, chain 3 with one register bypassed, failed as it must.

Metal-only ECO
--------------

Every grade carries the spare cells of the specification (Spare cells), and
in release 1.6 none of them is used. Run R27's final database holds 66
islands with 792 gates (66 each of AND2, AO22, AOI21, AOI22, BUF, NAND2,
NOR2, OAI21, OR2 and TIEHI, and 132 INV), all with open outputs, and 34 spare
registers (16 on core_clk, 4 on mc_clk, 8 on meta_clk and 6 on ring_clk).

CTRL.raw_only and ID 0x434D0002 (interface, Register ring) came in release
1.1 as a metal-only ECO on these cells. Every grade now synthesizes them as
ordinary logic from rtl/ with eco/rtl, so the base grade's views come from
its own final database with no ECO on it. The metal-only ECO flow is not in
this commit's Makefile. Its scripts, its patches (eco/rtl.patch and
eco/tb.patch), its design file (eco/design.json) and its sign-off
configuration (signoff/cmp_lane_eco.toml) stay in the tree, and they run at
commit 7c7f5c1, where ``make final`` and then ``make eco-final`` rebuild
release 1.1's base and its ECO.

A metal ECO on release 1.6's base grade would take the following:

- Bring back the metal-only ECO targets of 7c7f5c1's Makefile (eco-patch,
  eco-final and the slack report). Their base RTL becomes the files of
  design.json, and the change becomes a new patch against those files,
  because they already carry release 1.1's change.
- Derive the patch from run R27's final database and give the new nets a
  prefix of their own (ECO_PREFIX). The islands were sized for one gate of
  each type within about 20 um.
- Sign off with a configuration like signoff/cmp_lane_eco.toml, whose
  [frozen] table starts from the base's final database and whose goals hold
  cells added, removed and moved at 0. List any new clock-domain crossing
  there.

Fast speed grade
----------------

The fast grade runs core_clk at 900 ps (1.11 GHz) with the base grade's
function. Its LEF has the same outline and the same 1,024 pins, each on the
same layer and rectangle and in the same order, as the base grade's, so
either grade drops into the same place (R25's hand-off LEF against R24's
with scripts/lef_pins.py, the check of ``make lef-pins``). The views come
from run R25's database into ``build/fast/handoff/`` (``make GRADE=fast
handoff``), with the grade's own SDC per mode.

==========================================  ========  =========  =========
interface                                   clock     outside    left to
                                                      the block  the block
==========================================  ========  =========  =========
host write and read                         core_clk  360 ps     540 ps
memory write and read                       mc_clk    900 ps     900 ps
metadata out and in                         meta_clk  1,620 ps   1,980 ps
ring_in, ring_out                           ring_clk  5 ns       5 ns
por_rst_n, core_rst_n, scan and test pins   core_clk  360 ps     540 ps
phase_mc, phase_meta                        core_clk  360 ps     540 ps
==========================================  ========  =========  =========

mc_clk and meta_clk are divided on the block as in the base grade (1.8 and
3.6 ns), and ring_clk and scan_clk stay at 10 ns. Setup uncertainty is 27,
54 and 108 ps, hold uncertainty 8 ps. In R25's sign-off run the mean
clock arrival at the port registers at SS was 281.0 ps for core_clk,
290.1 ps for mc_clk and 293.4 ps for meta_clk. R25's clock report gives the
latest register clock pins at 302.1 ps (core_clk), 282.4 ps (mc_clk) and
288.3 ps (meta_clk), with 56.5 ps of skew at worst.

Each SRAM's clock is gated by its chip enable inside its wrapper, so a
macro is clocked only in cycles with ce high. These ten gates are not opened
by test_mode or scan_en, and in every mode a macro sees an edge only when its
ce is high. No scan register lies behind them, and the ports and their
timing do not change. Run R25's sign-off figures at TT on test=workload are
83.6 mW, 48.6 mW of it in the SRAMs, 37.8 mW of which is the specification's
fixed macro power, and 1.380 mW of leakage. Power that follows the workload
also follows the SRAMs' ce duty, so a lane that reads and writes more often
draws more than these figures. The static IR drop:

====  =========  ========  ================================
rail  drop       limit     left to the levels above
====  =========  ========  ================================
VDD   1.27%      2%        0.73%
VSS   1.20%      2%        0.80%
====  =========  ========  ================================

The chip grid above the fast grade's M8 and M9 pins may therefore drop only
0.73% on VDD. Hold is +8.3 ps at worst in sign-off, at FF in both modes. In
run R25 every worst figure of ``make GRADE=fast handoff-readback`` came within
0.1 ps of sign-off's, except setup at FF in func mode. That path, from
host_rd_ready, reads back 217.6 ps against sign-off's 215.7 ps, because the
views and sign-off refer the port to different registers at FF (Estimates
and open items).

Compact derivative
------------------

The compact derivative is the block on a smaller die for the expander's
cost-down part. It has the base grade's function, clocks, port budgets and
limits, with the fast grade's gated SRAM wrappers, at 1.0 GHz. Its views
come from run R26's database into ``build/compact/handoff/`` (``make
GRADE=compact handoff``), with the base grade's SDC per mode. The port
budgets, clocks, resets, scan chains and ring are those of the sections
above.

The die is 246.024 x 164.160 um (40,387 um2) with the base grade's 2.16 um
core margin, so the block's outline changes and the chip's slot must take
the new LEF. Every one of the 1,022 signal pins is on the edge and layer
where the base grade has it, in release 1.1's order along the edge and at
the same spacing from its neighbours, so a neighbour's routing keeps its
order and only the positions move (``make GRADE=compact lef-pins-order``).
The spans are R26's hand-off LEF, pin centres along the edge from the die's
south-west corner:

=====  =====  ====  ===============  =================  ====================  =========
edge   layer  pins  first pin        last pin           span in run R26, um   pitch, um
=====  =====  ====  ===============  =================  ====================  =========
west   M4     295   host_rd_data[0]  host_wr_data[127]  y 66.396 to 97.788    0.096
east   M4     552   mc_rd_last       mc_rd_data[255]    y 55.644 to 108.540   0.096
north  M5     150   meta_in_valid    meta_in_data[63]   x 176.460 to 193.740  0.096
south  M5     25    scan_in[0]       scan_out[5]        x 115.020 to 123.756  0.096
=====  =====  ====  ===============  =================  ====================  =========

The pitch is the common one, and each edge keeps the base grade's few wider
gaps between groups (3.264 um on the west edge, 3.072 um on the north edge
and 6.528 um on the south edge). The power grid keeps the base grade's
layers, widths and pitches, with the M8 and M9 straps as the supply pins (in
run R26, 11 VDD and 12 VSS straps on M9 and 8 of each on M8), and one more
M7 pair up the centre channel over the core_clk root.

In run R26's sign-off the mean clock arrival at the port registers at SS was
273.8 ps for core_clk, 273.6 ps for mc_clk and 268.0 ps for meta_clk. R26's
clock report gives the latest register clock pins at 307.4 ps (core_clk),
268.2 ps (mc_clk) and 265.5 ps (meta_clk), with 62.0 ps of skew at worst.
Its figures at TT on test=workload are 76.0 mW, 44.1 mW of it in the SRAMs,
34.0 mW of which is the specification's fixed macro power, and 1.376 mW of
leakage. The static IR drop:

====  =========  ========  ================================
rail  drop       limit     left to the levels above
====  =========  ========  ================================
VDD   1.51%      2%        0.49%
VSS   1.10%      2%        0.90%
====  =========  ========  ================================

In sign-off, hold is +7.7 ps at worst in both modes, at FF, on a scan shift
path into an SI pin. ``make GRADE=compact handoff-readback`` reads back
+7.7 ps in both modes.

Estimates and open items
------------------------

- The three SRAM macros have a typical Liberty only. The constraints derate
  their delays by 10% where every other cell gets 5%, and every path through
  an SRAM is an estimate. So are the power and IR drop figures, which take
  the SRAMs' power from their Liberty and from the specification's figures.
  No port arc of the Liberty models passes through an SRAM, since every port
  is registered next to its pins.
- The kit has no sign-off deck, so sign-off runs the flow's KLayout deck,
  and on a die of this size it checks a fifth of the windows of 10 um, drawn
  with a weight on signal wires. Runs R25 and R27 drew 98 of 486 windows
  and run R26 85 of 425, each with 0 markers. Markers in the rules that
  stock blocks break too are not judged (17 or 18 rules, about 39,500 to
  47,200 markers a draw).
- LVS was clean in runs R25, R26 and R27 without device extraction, because
  the kit has no device deck. Sign-off held each cell's layout to its
  library's and traced the GDS's metal and vias to every cell pin. The SRAMs
  are black boxes with their LEF pins in both DRC and LVS.
- Hold is met in both modes at every corner in run R27, and thinnest at FF
  in shift mode (+8.1 ps), from the input mc_rd_data[43] to
  u_mc_if.rdb_data[43], and +8.8 ps in func mode, from
  u_dec_unpack.grp_field[66] to g_dec[1].u_dec_lane.pipe_field[2].
- The hand-off SDC of each mode serves both corners, so each port's delays
  are referenced to one register clock pin per clock, the register nearest
  the domain's mean clock arrival at SS and at FF at once. Sign-off picks
  that register for each corner, so a port path in the views can differ
  from sign-off by that register's distance from the mean at a corner. In
  run R27 every worst setup and hold figure of ``make handoff-readback``, in
  both modes and at both corners, came within 0.3 ps of sign-off's.
- The flow's ECO stage repairs hold, slew and capacitance on the routed
  database and routes the changed nets again. Its detailed route once
  stopped with DRT-1231 on scan pins of untouched flops, because the router
  had cut a wire on a grid line inside a pin whose access points all lay on
  the line's other side (record "Closure run", section "DRT-1231: the
  cause"). Every round therefore routes again each net with a pin across a
  worker edge. A cut that the round's own passes make inside a pin is not
  prevented within that route. Slew and capacitance misses are mended by a
  Vt swap of the driver, which needs no route.
- No capture mode is constrained or simulated. The two SDCs are func and
  shift.
