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

Each run is named by its plusargs. All twelve pass on the RTL, in 1.5 s of
simulation together by the check's figure rtl_simulation_s, against 40 s
(``signoff run signoff/cmp_lane.toml --only design,bench`` at 324ae99).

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
                     between the beats of a read line; LIVE0, LIVE1 and
                     FREE_ERRORS read over the ring during a 2 us core reset
test=mc_reset        mc reset in mid-traffic, lines cut between beats, records and
                     lines one for one
test=meta_reset      meta reset as a free is counted, with a record held in the
                     queue, during steps 1 to 3 and during steps 4 to 6 of an
                     install; metadata ports closed at the two meta_clk edges
                     that a release takes through the synchronizer
test=ring_reset_por  ring reset, power-on reset in mid-traffic, reset order
test=backpressure    random valid and ready on every port, with an install
test=poison          invalid slot, unknown version, more than 512 bits, wrong beat
                     count, raw flag on a one-beat line
test=tracker         free errors, raw frees ignored, live counts
test=ring            every register, frames for other lanes, back-to-back frames,
                     counter clears, sample_enable off, ring and line traffic
                     with scan_clk held high in functional mode
===================  ==========================================================

Every run also checks, every cycle, the phase outputs against each other,
the reset order, closed ports in reset and stable data under valid.

=================================  ========  ======
figure                             measured  limit
=================================  ========  ======
wr_cycles_per_line                 4.000     4
rd_cycles_per_line                 4.000     4
enc_latency_cycles                 13        14
dec_latency_cycles                 8         10
install host intake hold (cycles)  166       none
install memory read hold (cycles)  146       none
=================================  ========  ======

Mutants and coverage
--------------------

The figures below were taken at 324ae99, the last bench change, with
``signoff run signoff/cmp_lane.toml --only coverage,mutants`` (coverage and
the default draw) and ``signoff run signoff/cmp_lane.toml --only mutants
--seed 2`` (a second draw).

=========================  ==============  ==============  =====
figure                     default draw    seed 2          bar
=========================  ==============  ==============  =====
mutants, all modules       28 of 30        27 of 30        26
mutants, control logic     18 of 20        18 of 20        14
lines                      1,035 of 1,036                  90%
branches                   452 of 455                      90%
=========================  ==============  ==============  =====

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
allows, by the following reasoning. They stand as listed weaknesses. For
each of them a copy of the bench that prints every output port at every
core_clk edge gave the same trace with and without the mutant over the
twelve runs. The one exception is ``reg_ring.sv:239``, whose newer status
ends a status poll in test=meta_reset earlier.

Default draw:

- ``dict_install.sv:250``, por_n stuck at 1 in the fill reset. The domain
  resets are asserted whenever por_rst_n is, and the mutant differs for one
  edge at most, in which the slot valid flags are cleared as well.
- ``enc_lane.sv:117``, ``~change`` inverted in lane 0. The changed term only
  matters where the entry's bits 10..8 are 7, and a way-2 entry always has
  them equal to 2 or holds zero.
- ``sampler.sv:135``, ``!table_valid`` stuck at 0. The term matters only when
  a row reaches the table output while table_valid and table_ready are both
  low. In step 3 table_ready rises one core cycle after the freeze, at least
  two meta_clk edges before the first row, and nothing lowers it before that
  row is taken. The case arises only when a meta_clk domain reset in steps 4
  to 6 restarts the stream under the held freeze, which test=meta_reset now
  does. The mutant then holds row 0 where the design holds row 1, but no row
  is taken outside step 3, and the stream is cleared when the freeze falls.
- ``reg_ring.sv:239``, core_ack inverted. The status snapshot is taken a few
  core cycles later, which the interface's "at most 1 us old" allows.

Seed 2:

- ``reg_ring.sv:289``, the meta_clk snapshot condition inverted. The status
  register then follows the counts at every meta_clk edge but the one that
  raises meta_ack, so the copy that the ring takes is newer than the
  snapshot and never older. It changes while the ring samples it, which
  matters only with the timing of a real synchronizer.
- ``cmp_lane.sv:354``, bank_wr_req stuck at 1 in bank 3's write enable, which
  then follows the grant alone. A grant comes two cycles after its request,
  which is held until granted, so a grant without a request needs a
  meta_clk domain reset that restarts the install within those two cycles.
  The extra write goes to the slot under install, which is invalid from
  step 2, falls in an unpacker bubble where no lookup meets it, and is
  written again by the restarted step 3 before the slot becomes valid.
- ``enc_lane.sv:117``, bit 15 of ``upper ^ lower`` stuck at 0 in
  ``~change[position]`` in lane 3. The one-above test loses a term, so it can
  only pass more pairs. A pair that only the mutant passes shares a bucket
  only when the entry's bits 31..8 are the complement of the word's, with
  the word's bits 14..8 zero, which puts 7 in the entry's bits 10..8. Way 7
  is not searched with CANDIDATES at 6, an entry of way k has k there or is
  zero, and a zero entry gives no such pair.
- ``sampler.sv:63``, bit 4 of the next value of init_row inverted. The
  initialization then writes row n for odd n and row n with bit 4 inverted
  for even n, which is still every row once, and it ends on row 255 after
  256 writes, so sampler_ready rises at the same edge. init_row is not used
  after that.
- ``dec_unpack.sv:137``, direct_new stuck at 0. A second beat that arrives in
  the cycle its line starts then passes through the beat queue and reaches
  the line register one cycle later. The line's first group issues in that
  next cycle either way and reads only the first beat, since the fields of
  words 0 to 3 end below bit 256, and a cut marker still poisons that group.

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
capture-mode simulation was run. Hold in shift mode is timed and met. In
run R8's sign-off, hold was met in both modes at every corner. The worst
slack was +1.0 ps at FF, on a scan shift path into an SI pin, and
signoff/pending holds no row for it.

No run reads STATUS or FRAME_ERRORS while the core_clk domain is held in
reset for more than 1 us, and test=core_reset reads only the metadata
registers during its long core reset. The core copies are refreshed only
through the core handshake, which is held in reset with the domain. In a
copy of the bench, FRAME_ERRORS read 2 about 3 us into a core reset that had
cleared it. The interface's rule that a read is at most 1 us old made no
exception for this. The interface now states that a domain's copies keep
their values while it is held in reset, but no bench run checks those stale
values yet.
