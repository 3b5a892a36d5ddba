Verification
============

The self-checking bench (``tb/cmp_lane_tb.sv``) was written from the
specification and the interface document alone, apart from the RTL. It models the memory controller, the metadata store, the host and a
ring master, and checks every line read back against what was written. It
reads the reference model's dictionary cases from ``tests/cases``. The
reference model (``model/cmp_lane_model.py``) came before the RTL, and its own
tests are ``tests/test_model.py``.

Bench runs
----------

One bench serves the base grade, the fast grade and the compact derivative.
Each run is named by its plusargs. All twelve pass on each design's RTL, in
2.26 s (base, the full sign-off run of R27 at fb98a0b), 3.02 s (fast) and
2.92 s (compact, R25 and R26 at 658ca53) of simulation together by the
check's figure rtl_simulation_s, against 40 s. The bench ends with
``$finish`` after BENCH PASS or BENCH FAIL, so its exit status is 0 either
way. The sign-off reads its last line, and a script that runs the bench
must do the same.

===================  ==========================================================
run                  what it covers
===================  ==========================================================
test=workload        both directions at once, 1,000-line steady window, mixed
                     compressed and raw lines; prints the throughput figures
test=latency         idle pipe, one-beat, two-beat and raw lines, several mc_clk
                     phases, before and after an install
test=format          the reference model's cases exactly, lines before the first
                     install, words near another bucket's entry, every entry from
                     every lane, carry runs through bits 8 and up, a second and a
                     third install
test=install         install with the write path held and intake held between
                     beats, the last old line held at the host port, merged
                     requests, install in mid-traffic with its stall lengths
test=core_reset      core reset in mid-traffic, during the encode copy fill, and
                     between the beats of a read line; resets of four cycles,
                     the shortest allowed, at both mc_clk phases; reads queued
                     in the memory controller through resets at both mc_clk
                     phases; LIVE0, LIVE1 and FREE_ERRORS read over the ring
                     during a 2 us core reset; FRAME_ERRORS and STATUS read
                     during held core resets; a host that holds a write beat
                     valid or read ready high through a core reset
test=mc_reset        one-beat lines with mc resets at four delays after a taken
                     beat; a line held back by a full record hold through an
                     mc reset; 48 mc resets at random phases with a line taken
                     into empty staging as the reset passes its synchronizer;
                     mc reset in mid-traffic, lines cut between beats; only
                     the line that has been on the port dropped, records and
                     lines one for one
test=meta_reset      free events offered around meta resets at each meta_clk
                     phase, with LIVE0 checked; records held in the queue with
                     meta_out_ready high through a meta reset; FREE_ERRORS read
                     during held meta resets; meta reset as a free is counted,
                     with a record held in the queue, during steps 1 to 3 and
                     during steps 4 to 6 of an install; metadata ports closed at
                     the two meta_clk edges that a release takes through the
                     synchronizer
test=ring_reset_por  ring reset, power-on reset in mid-traffic, reset order
test=backpressure    random valid and ready on every port, with an install
test=poison          invalid slot, unknown version, more than 512 bits, wrong beat
                     count, raw flag on a one-beat line
test=tracker         free errors, raw frees ignored, live counts
test=ring            every register, frames for other lanes, back-to-back frames,
                     counter clears, an install with sample_enable clear, ring
                     and line traffic with scan_clk held high in functional mode
===================  ==========================================================

Every run also checks, every cycle, the phase outputs against each other,
the reset order, stable data under valid, and closed ports from the edge
where the reset behind them acts until the domain leaves reset. The bench
computes that edge from the pins and the mc_clk phase as the specification's
Resets section gives it: the third edge of the domain for mc_clk, meta_clk
and ring_clk, and for core_clk the core_clk edge after the first mc_clk edge
at or after the third. mc_rd_ready must be low at every mc_clk edge at which
the core_clk domain is in reset, and the bench refuses to drive core_rst_n
low for fewer than four core_clk edges. The encode latency is counted from the core_clk
edge that takes a line's first host beat to the mc_clk edge at which its
first memory write beat is taken.

test=ring runs its sampler model from power-up, and the model follows
CTRL.sample_enable. While sample_enable is clear the sampler keeps its tables
(specification, Sampling), so the install made then must hold exactly the
values that the lines of earlier steps gave it, and none of the training
values. The probe compares each entry of the new version with the model. With
a host_if that samples while sample_enable is clear, the run with ``+seed=8``
fails with "entry 0 of version 1 holds cb282057, trained with sample_enable
clear" among its errors.
Seeds 1 to 20 pass on the base grade's and the fast grade's RTL of e059b59.

=================================  ========  ======
figure                             measured  limit
=================================  ========  ======
wr_cycles_per_line                 4.000     4
rd_cycles_per_line                 4.000     4
enc_latency_cycles                 14        14
dec_latency_cycles                 8         10
install host intake hold (cycles)  166       none
install memory read hold (cycles)  146       none
=================================  ========  ======

Reset checks
------------

Each check below fails on an earlier RTL and passes on the current RTL of all
three designs. The cases of release 1.6 give the message of the current
bench, seed 1, on the RTL of 2e06edd (release 1.5):

=========================  ===============  ================================================
case                       run              message on the RTL of 2e06edd
=========================  ===============  ================================================
line held back by a full   test=mc_reset    line 0047 on the memory port, expected line
record hold through an mc                   0046, then line 0046, held back by the full
reset                                       record hold, was lost in an mc reset
line taken into empty      test=mc_reset    line 00c0 on the memory port, expected line
staging as an mc reset                      00bf (8 of 48 trials), then no mc reset took a
passes its synchronizer                     line into empty staging as the reset passed its
                                            synchronizer
memory read beat at the    test=core_reset  mc_rd_ready high at an mc_clk edge at which
first mc_clk edge of a                      host_wr_ready is low in a core reset
core reset
=========================  ===============  ================================================

The record hold case writes 60 lines with meta_out_ready low, so that the
seventh, a one-beat line, waits at the head of staging with mc_wr_valid low,
then asserts mc_rst_n at a random phase for 10 to 40 core cycles. The
seventh line must leave after the reset, ahead of the eighth, with its
record. A second pass makes the seventh line two beats long, so that its
first beat is taken and the reset must drop exactly that line. The staging
case runs 48 trials, each a burst of one-beat lines after an idle write path,
with the pin falling 0 to 9 cycles before the next line would enter staging.
A trial counts as a hit when no line was on the port and mc_wr_valid is high
at the first mc_clk edge after the reset, and the run fails without one. The
current RTL gives 11 hits of 48 on each design with seed 1, and 7 to 11 with
seed 2. The hit is judged from what comes out, so on the old RTL the count is
0 and the order check is the one that fails. The read port case holds 16
stored lines and 12 queued reads, and asserts core_rst_n for 16 to 40 cycles
at both mc_clk phases. Since host_wr_ready falls exactly at the edge where
the core_clk domain acts, the bench can see at the pins that the read port
took a beat after that edge. The bench changes pins just after a core_clk
edge, so only one offset inside the core cycle is tested.

On the old RTL the core_reset run also reports host_wr_ready high at the
release edges that the current timing moves (for example ``host_wr_ready 1
host_rd_valid 0 at core_clk edge 3 of a core_clk domain reset``), since the
old RTL leaves reset at the third core_clk edge after the pin rises.

With the current RTL, a core reset of three core_clk cycles acts at the
fifth edge when the third is not an mc_clk edge, after the pin has risen.
The bench's first step of three-cycle resets failed on every run with
``host write beat taken at a core_clk edge after core_rst_n rose, before the
core_clk domain acted on that reset at pin edge 5``, and the interface now
requires four cycles. The bench asserts that it never drives a shorter core
reset; a copy of it that drives three stopped with ``core_rst_n held low for
3 core_clk edges, fewer than 4``. The other domain resets' three-cycle minimum
is not checked that way.

The cases of release 1.5 give the message of release 1.5's bench (508fcf6) on
the RTL of 7c7f5c1:

=========================  ===============  ================================================
case                       run              message on the RTL of 7c7f5c1
=========================  ===============  ================================================
line behind the head of    test=mc_reset    line 0016 on the memory port, expected line 0015
write staging at an mc
reset
free event at the edge     test=meta_reset  meta_out_valid 0 meta_in_ready 1 at meta_clk edge
where a meta reset acts                     3 of a meta_clk domain reset, then LIVE0 reads
                                            0x15 against 0x10
record at the edge where   test=meta_reset  meta_out_valid 1 meta_in_ready 1 at meta_clk edge
a meta reset acts                           3 of a meta_clk domain reset
host write beat at the     test=core_reset  host_wr_ready 1 host_rd_valid 0 at core_clk edge 3
edge where a core reset                     of a core_clk domain reset
acts
host read beat at that     test=core_reset  host_wr_ready 1 host_rd_valid 1 at core_clk edge 3
edge                                        of a core_clk domain reset
FRAME_ERRORS during a      test=core_reset  register 7 reads 00000000, expected 0000000c, 400
held core reset                             ns into the reset
FREE_ERRORS during a held  test=meta_reset  register 6 reads 00000000, expected 00000002, 400
meta reset                                  ns into the reset
=========================  ===============  ================================================

The first case writes 16 one-beat lines, one every 4 core cycles, and lowers
mc_rst_n 1, 2, 3 and 4 core cycles after the edge that took the fourth,
with the controller's ready low from the assertion and the reset held 3 to 7
mc_clk edges. The line on the port at the last mc_clk edge before the reset
acts must never reach memory, and every other line must arrive in order. The
free event case runs 32 trials, a meta reset at each of the four meta_clk
phases with one event offered 1 to 8 core cycles after the pin and held
until taken. The snapshot cases place each held reset at a point of its own
in the handshake round, on a 20 ns grid on which every clock repeats, since
at random phases some seeds missed the fault. The grid was measured at the
base grade's 1.0 ns, so at the fast grade's 0.9 ns only the pass on the
current RTL is shown. For the ports closed at the acting edge, only the free
event and the record of the first case change data that the bench sees; the
others are seen by the per-edge port check.

Mutants and coverage
--------------------

The default draw's figures below are from run R27's sign-off run on the base
grade at fb98a0b (runs/r27/signoff.txt). Runs R24 and R26 at 658ca53 gave
the same figures, and run R25 on the fast grade caught 28 of 30 and all 20
in control logic. The seed-2 draw (``signoff run signoff/cmp_lane.toml
--only mutants --seed 2 -j 5``) ran at fb98a0b on the base grade. Its four
survivors are among those listed below for seed 2, and reg_ring.sv:289 was
not drawn there.

=========================  ==============  ==============  =====
figure                     default draw    seed 2          bar
=========================  ==============  ==============  =====
mutants, all modules       28 of 30        28 of 30        26
mutants, control logic     19 of 20        18 of 20        14
lines                      1,064 of 1,065                  90%
branches                   465 of 470                      90%
=========================  ==============  ==============  =====

The branches left uncovered in R27 include the test_mode bypass of the core
reset's mc_clk register (rtl/clk_rst.sv lines 114 and 115) and of the
synchronizers (rtl/rst_sync.sv line 18), since no bench run sets test_mode.

Before those bench changes, at a5692cc, the default draw gave the same
mutant figures and the seed-2 draw caught 25 of 30 over all modules, under
the bar, and 17 of 20 in control logic. Three of its survivors are now
caught.

- ``clk_mux.sv:16``, the scan select stuck at 1 on the scan clock pin of the
  ring clock mux. test=ring holds scan_clk high in functional mode, which
  stops the ring.
- ``rst_sync.sv:18``, the meta_clk reset synchronizer bypassed. test=meta_reset
  sees meta_in_ready high inside the two synchronizer edges after a release.
- ``reg_ring.sv:313``, the metadata copy loaded with the core handshake.
  test=core_reset reads stale LIVE0 and FREE_ERRORS during its long core
  reset.

The survivors below cannot change any port under inputs the interface
allows, by the following reasoning. They stand as listed weaknesses. At
324ae99, for each of them a copy of the bench that prints every output port
at every core_clk edge gave the same trace with and without the mutant over
the twelve runs, the one exception being ``reg_ring.sv:239``, whose newer
status ended a status poll in test=meta_reset earlier. That comparison was
not repeated on releases 1.5 and 1.6, but for two survivors. At fb98a0b it
was repeated for ``sampler.sv:63`` and ``dec_unpack.sv:137`` of the seed-2
draw on sign-off's own mutated netlist, with each mutant selected in turn,
and all twelve traces matched the unmutated ones. The direct_new case arose
14 times over those runs.

Default draw:

- ``dict_install.sv:250``, por_n stuck at 1 in the fill reset. The domain
  resets are asserted whenever por_rst_n is, and the mutant differs for one
  edge at most, in which the slot valid flags are cleared as well.
- ``enc_lane.sv:117``, ``~change`` inverted in lane 0. The changed term only
  matters where the entry's bits 10..8 are 7, and a way-2 entry always has
  them equal to 2 or holds zero.
- ``sampler.sv:135``, ``!table_valid`` stuck at 0 (a survivor of release
  1.5's draws, not among R24's survivors). The term matters only when
  a row reaches the table output while table_valid and table_ready are both
  low. In step 3 table_ready rises one core cycle after the freeze, at least
  two meta_clk edges before the first row, and nothing lowers it before that
  row is taken. The case arises only when a meta_clk domain reset in steps 4
  to 6 restarts the stream under the held freeze, which test=meta_reset now
  does. The mutant then holds row 0 where the design holds row 1, but no row
  is taken outside step 3, and the stream is cleared when the freeze falls.
- ``eco/rtl/reg_ring.sv:260`` (``reg_ring.sv:239`` at 324ae99), core_ack
  inverted in the core_clk snapshot's enable. The status snapshot is taken a
  few core cycles later, which the interface's "at most 1 us old" allows.

Seed 2:

- ``reg_ring.sv:289`` (drawn at 324ae99 only), the meta_clk snapshot
  condition inverted. The status register then follows the counts at every
  meta_clk edge but the one that raises meta_ack, so the copy that the ring
  takes is newer than the snapshot and never older. It changes while the
  ring samples it, which matters only with the timing of a real
  synchronizer.
- ``eco/rtl/cmp_lane.sv:359`` (line 354 at 324ae99), bank_wr_req stuck at 1
  in bank 3's write enable, which then follows the grant alone. A grant
  comes two cycles after its request, which is held until granted, so a
  grant without a request needs a meta_clk domain reset that restarts the
  install within those two cycles. The extra write goes to the slot under
  install, which is invalid from step 2, falls in an unpacker bubble where
  no lookup meets it, and is written again by the restarted step 3 before
  the slot becomes valid.
- ``enc_lane.sv:117``, bit 15 of ``upper ^ lower`` stuck at 0 in
  ``~change[position]`` in lane 3. The one-above test loses a term, so it can
  only pass more pairs. A pair that only the mutant passes shares a bucket
  only when the entry's bits 31..8 are the complement of the word's, with
  the word's bits 14..8 zero, which puts 7 in the entry's bits 10..8. Way 7
  is not searched with CANDIDATES at 6, an entry of way k has k there or is
  zero, and a zero entry gives no such pair.
- ``sampler.sv:63``, bit 4 of the next value of init_row inverted, in reset
  as well, so init_row holds 16 until por_rst_n is released. The
  initialization then writes row n for odd n and row n with bit 4 inverted
  for even n, which is still every row once. It ends on row 255 after 256
  writes, so sampler_ready rises at the same edge. init_row is not used
  after that.
- ``dec_unpack.sv:137``, direct_new stuck at 0. A second beat that arrives in
  the cycle its line starts then passes through the beat queue and reaches
  the line register one cycle later. The line's first group issues in that
  next cycle either way and reads only the first beat, since the fields of
  words 0 to 3 end below bit 256, and a cut marker still poisons that group.
  The beat holds a queue entry for that one cycle only, while the queue
  holds nothing else, so the queue never fills earlier.

CTRL.raw_only
-------------

The bench expects ID 0x434D0002, and a raw_only phase at the end of
test=ring, the run that already covers CTRL, checks the forced raw lines.
The phase came with release 1.1's metal-only ECO, whose bench was release
1.0's with ``eco/tb.patch`` applied.

During the phase the host writes one-beat lines back to back, each with at
most six nonzero words, so that every one of them is stored compressed while
raw_only is clear. Background reads run alongside. For each CTRL write the
bench takes the core cycle at which the lane samples the frame's first byte
and the cycle at which it samples the last. A line is placed by the cycle at
which its first beat was accepted. For each change of the setting we require
that

- lines accepted before the frame's first byte keep the old setting,
- lines accepted more than 1 us plus 8 cycles after the last byte have the
  new one, and
- the lines in between switch from the old setting to the new one exactly
  once.

A forced raw line must also pass the bench's raw line checks (raw flag, size
512, two-beat flag, two beats of plain data), with the one check that a raw
line could not have fitted left out for the phase's lines.

================================  ==============================================
step                              what it checks
================================  ==============================================
CTRL read-back                    bit 1 reads back as written with bit 0 either
                                  way, bits 31..2 read zero
raw_only set in mid-traffic       the switch rule above
install of version 3              requested with raw_only set, and raw_only is
                                  cleared while the install holds host intake.
                                  Lines accepted before the INSTALL frame carry
                                  version 2 and lines accepted after the
                                  install version 3, forced raw lines included,
                                  with one switch between
ring reset with raw_only set      CTRL reads 1 after the reset, and lines are
                                  compressed again from 1 us after the release
core reset with raw_only set      every line accepted after the release is
                                  raw, since the core copy is reset by
                                  por_rst_n alone
core reset inside a ring reset    lines stay raw through both resets, and are
                                  compressed from 1 us after the ring reset
                                  ends
last set and clear                the switch rule, and the throughput window
forced raw latency                four lines written alone with raw_only set
                                  are raw, encode latency at most 14 cycles
end of phase                      every line read back exact at the host port,
                                  LIVE0 and LIVE1 grown by the compressed lines
                                  only, freeing the forced raw lines changes
                                  neither count nor FREE_ERRORS, freeing the
                                  rest returns both counts to their values
                                  before the phase
================================  ==============================================

Three windows of write traffic give the throughput figure: 400 cycles before
the first set to 1,600 cycles after it, 1,600 cycles after the install, and
400 cycles before the last clear to 1,600 cycles after it. The figure is the
worst of the three.

=================================  ========  ======
figure (test=ring)                 measured  limit
=================================  ========  ======
raw_only_wr_cycles_per_line        4.000     4
raw_only_enc_latency_cycles        14        14
lines written in the phase         4,621     none
forced raw lines among them        2,429     none
=================================  ========  ======

The line counts are release 1.1's, and the latency is counted as above, in
the sign-off runs of release 1.5. At release 1.1, ``signoff run
signoff/cmp_lane_eco.toml --only lock,design,bench`` passed all twelve runs
on the ECO RTL in 2.5 s together, of which test=ring took 0.65 s for 100 us
of simulated time (33 us before the phase). Each fault below was then planted
in a copy of ``eco/rtl`` outside the repository, and the twelve runs were
repeated on it.

=================================  ================  ==========================================
fault                              failing runs      first message
=================================  ================  ==========================================
raw_only ignored by the packer     test=ring         line written with raw_only set was not
                                                     stored raw
raw_only taken with the last beat  test=ring         raw line: memory data differs from the
                                                     host data
ID left at 0x434D0001              all twelve        ID: register 0 reads 434d0001, expected
                                                     434d0002
CTRL bit 1 not read back           test=ring         CTRL with raw_only: register 1 reads
                                                     00000001, expected 00000003
compressed data written for a      test=ring         raw line: memory data differs from the
forced raw line                                      host data
size 512 not forced                test=ring         raw line: record size 187
CTRL.raw_only not reset by the     test=ring         CTRL after a ring reset with raw_only set:
ring reset                                           register 1 reads 00000003
core copy reset by the core reset  test=ring         line accepted in cycle 56633: raw flag 0,
                                                     expected 1
=================================  ================  ==========================================

The last fault is the behaviour that the release 1.1 review (design review,
S7) removed: a core reset that clears the core copy let lines after a short
core reset be compressed while CTRL.raw_only read 1.

At release 1.1, ``signoff run signoff/cmp_lane_eco.toml --only
coverage,mutants`` on the ECO bench gave:

- lines 99.9% (1,045 of 1,046) and branches 99.1% (453 of 457), against 90%;
- mutants over all modules 28 of 30 caught, in control logic 18 of 20.

The survivors were the four of release 1.0 listed above, with
``reg_ring.sv:239`` at line 249 of ``eco/rtl/reg_ring.sv``. The draw put
no mutant in the lines that the ECO changes, so the planted faults above stand
for those lines.

Two things stay unchecked. The sampler is not shown to sample forced raw
lines, because the ring run has no sampler model. The core domain's copy of
raw_only cannot be seen at the ports, so a lane that takes the setting a few
cycles away from edge 6 of the encode pipeline passes as long as it does not
split a line. After a ring reset the bench allows the 1 us of a write for the
first handshake round to bring CTRL's reset value.

Fast grade
----------

The fast grade's RTL is the base grade's with the SRAM wrappers of fast/rtl,
which gate each macro's clock by its chip enable. In run R23's sign-off on
signoff/cmp_lane_fast.toml the bench passed all twelve runs at a 0.9 ns core_clk with
the same throughput, latency and install figures as the base grade's,
coverage was 99.9% of lines and 99.4% of branches, and the mutants were 28
of 30 caught over all modules and 19 of 20 in control logic
(runs/r23/signoff.txt).

The draw put no mutant in the wrappers. The bench is two-state, so the macro model's unknown output after
a cycle without ce, which the gate turns into a held value, is not seen by
either grade's bench (design review, S18). CI runs the four-state check on
the fast grade's RTL too (``make check-xprop-fast``).

Compact derivative
------------------

The compact derivative reads the fast grade's RTL at the base grade's
clocks. In run R22's sign-off on signoff/cmp_lane_compact.toml the bench
passed all twelve runs at a 1.0 ns core_clk, with 4 cycles a line each way
and encode and decode latencies of 14 and 8 cycles. The equivalence check
and the gate-level simulation passed, coverage was 99.7% of lines and 99.1%
of branches, and the mutants were 28 of 30 caught over all modules and 18
of 20 in control logic (runs/r22/signoff.txt). ``make check-scan`` shifted
through all eight chains on R22's database.

Own checks
----------

Each has a make target and a target that runs it on a bad input and passes
only if the check fails there.

==================  ==========================================  ================================
target              what it checks                              bad input
==================  ==========================================  ================================
check-divider       every meta_clk edge on an mc_clk edge,      meta_clk enable decoded one count
                    first edges at E+2 and E+4, phase flags,    early
                    over 11 por pulses (Icarus)
check-xprop         no control output unknown after reset,      host_rd_last and host_rd_poison
                    with traffic and an install, four-state     left out of the core reset
                    (Icarus)
check-floorplan     utilization, SLVT share, the fixed          M9 as top layer, an 8 um channel,
                    outline, channels, pin sides, macro         a core 250 um wide
                    orientation, keep-outs, scan flops,
                    routing layers
clock-report        insertion delay and skew per domain         limits of 100 ps and 5 ps
                    against 350, 420 and 80 ps
check-scan          all eight chains traced and shifted at      one flop bypassed on chain 3
                    gate level
==================  ==========================================  ================================

Gate level and the full sign-off run
------------------------------------

The full sign-off run of run R3 (``signoff run signoff/cmp_lane.toml``, on
the final database and GDS) ran the twelve bench runs on the synthesized and
on the final netlist, each from three random starts and from all ones, and
proved the final netlist equal to the synthesized one and to the RTL with
scan_en and test_mode at 0. Its figures are in the run table and the record
"First full pass".

The first gate-level run, on run R3's global-route netlist, failed 24 of 24
items on one bench check: from a random start, the phase flags were high in
cycle 1 after por_rst_n had been low in cycle 0. por_rst_n passes one
register before it holds the divider, so the flags clear a cycle later than
the check assumed, and the RTL's all-zero start had hidden it. The
specification now states that latency (Clocks), and the check starts once
por_rst_n was low in the two cycles before. Bench, coverage and mutant
figures above were taken again after that change and did not move.

Not run
-------

The scan check simulates each chain's shift cone rather than the whole
netlist, with every functional input of the cone unknown. No mode of the
sign-off run captures through a scan flop's D pin on scan_clk, and no
capture-mode simulation was run. Hold in shift mode is timed. In the
sign-off runs of release 1.5 it was met in both modes at every corner, worst
+8.1 ps (R20), +8.5 ps (R23) and +0.1 ps (R22) at FF, and signoff/pending
holds no row for it. Run R21 missed it by 1.1 ps on one memory read input
(record "Reset repairs").
