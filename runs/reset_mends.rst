Memory port reset mends
=======================

Release 1.6 mends the two reset faults that release 1.5 left at the memory
port, and lays out the base grade (run R24), the fast grade (run R25) and
the compact derivative (run R26) once each with both mends. The base
grade's sign-off failed on one clock pin, and run R27 is R24's layout with
the ECO stage run again. This record gives the faults, the mends, the bench
results and the four runs.

Faults and mends
----------------

- mc_if dropped the head of its two-entry write staging at an mc_clk reset's
  first edge whenever staging was not empty. A line held back by a full
  record hold never reaches the port (mc_wr_valid stays low for it), and a
  line taken into empty staging at the mc_clk edge where the reset passes
  its synchronizer never reaches it either. Both were lost with their
  records, with no sign at any port. A register (stage_shown) now marks a
  head line for which mc_wr_valid has been high, and only such a line is
  dropped. The register of release 1.5 that remembered the previous edge in
  reset was no longer needed and went.
- mc_rd_ready was cleared by the synchronized core reset at an mc_clk edge,
  so it was still high at the first mc_clk edge at or after the edge where
  the core_clk domain acted, and the memory read port took a beat while the
  decode path was in reset. Gating the port with the synchronized core reset
  would leave 0 ps of the port's output budget. clk_rst now takes the core
  reset synchronizer's output into an mc_clk register (core_mc_n). mc_if
  gates mc_rd_ready with it, and the core_clk domain acts on it one core_clk
  edge later, at the fourth or fifth core_clk edge after the pin, with
  por_div_n covering the register until mc_clk first runs. The gate is an
  mc_clk register to an mc_clk port, with a whole mc_clk period.

Both mends are in e059b59. The domain reset of the first mend is the
pin-visible one: host_wr_ready and host_rd_valid fall exactly at the edge
where the core_clk domain acts, and mc_rd_ready one core cycle before them.

The shortest core reset
-----------------------

The bench's step of three-cycle core resets, the shortest the interface then
allowed, failed on every run of e059b59::

  host write beat taken at a core_clk edge after core_rst_n rose, before the core_clk domain acted on that reset at pin edge 5

Where the third core_clk edge is not an mc_clk edge, the domain acts at the
fifth, after the pin has risen, and host_wr_ready is still high at the
fourth, so a host that restarts at the release has its first beat taken and
then dropped. Commit 69861d2 closed the host ports on the synchronizer's
output as well, from the third edge. That cured the case, but the host ports
then no longer showed the edge at which the domain acts. At the pins the old
read port fault and the mended port then look alike (a beat taken at the
first mc_clk edge of the reset and dropped with its line), so the bench
could no longer show the fault. 69861d2 was not laid out or run on the
bench. ae6d7c4 reverted it, and the interface and
the specification now require core_rst_n to stay asserted for at least four
core_clk cycles, so the domain always acts before the release can be seen.
The bench asserts that it never drives a shorter core reset.

Bench
-----

The checks and their messages on the RTL of 2e06edd are in the verification
summary (Reset checks). On the RTL of e059b59 all twelve runs pass on the
three designs with seeds 1 and 2, and ``signoff run --only bench`` passed on
the base and the fast grade before the layouts (rtl_simulation_s 2.71 and
3.267).

Runs R24, R25 and R26
---------------------

Each run was made in a fresh clone of ae6d7c4 beside the locked files, with
build/ linked to an empty folder: ``make final THREADS=4`` (R24), ``make
GRADE=fast final THREADS=4`` (R25) and ``make GRADE=compact final
THREADS=4`` (R26), side by side. The clones were then moved to 658ca53,
which adds only the bench and documents, so no stage ran again, and each ran
its full sign-off with ``--record``, the own checks and the hand-off views.
Two earlier starts of the three runs were stopped by hand in detailed route,
the first at e059b59 when the bench found the short-reset case, the second
at 69861d2 when that commit was reverted. ae6d7c4's RTL equals e059b59's.

Three detailed routes of about 13 GB, and then three ECO routes of up to
16.6 GB, did not fit the machine's 47 GB together. A watcher outside the
project paused one openroad session while the other two routed. At 01:28 it
killed R24's session of 7_4_eco_slow_shift, and ``make final THREADS=4`` was
started again in the same clone; the stage ran from its input.

=====================  ==============  ==============  ==============
figure                 R24 base        R25 fast        R26 compact
=====================  ==============  ==============  ==============
cells after synthesis  65,912          65,932          65,932
placement WNS at SS    -16.8 ps        +10.7 ps        +21.6 ps
global route WNS       -9.8 ps         -0.6 ps         +0.4 ps
global route wire      694,925 um      699,582 um      696,004 um
overflow               0               0               0
detailed route         29,198, 4,750,  29,946, 4,825,  28,728, 4,915,
violations by pass     3,673, 96, 15,  4,004, 173, 6,  3,722, 150, 7,
                       10, 10, 0       4, 3, 3, 0      0
cells after routing    82,470          82,011          80,618
utilization            53.2%           53.1%           63.2%
=====================  ==============  ==============  ==============

R24's worst global route path is the decode delta add into the host read
queue (g_dec[1].u_dec_lane.base[0] to u_host_if.host_rd_data[62], -9.8 ps),
which the base grade repairs only after the clock tree.

Sign-off
~~~~~~~~

The three sign-off runs ran side by side at ``-j 5``, each with the own
checks and the views beside it. R25 and R26 ended in SIGNOFF PASS with 28
checks (N/A for frozen, antenna, rebuilt, levels, faults and record). R24
failed one check (runs/r24/signoff.txt)::

  fail slew/func/TT: 86.207 ps (at most 60), spare_core_clk_reg5/CLK; 1 of 13392 pins over
  fail slew/shift/TT: 86.207 ps (at most 60), spare_core_clk_reg5/CLK; 1 of 13392 pins over

The pin is a spare register's, far from the other sinks of its leaf net.
The fast grade and the compact derivative have buffered such pins in the
ECO stage since release 1.2 (pins over 55 ps at FF), and the base grade had
that step off, since its pins had passed as built. It is now on in the base
grade too (ECO_CLOCK_SLEW_PS = 55 in flow/settings.mk, commit 0df6302), and
run R27 below is R24 with that step.

=====================================  ==============  ==============  ==============
figure at sign-off                     R24 base        R25 fast        R26 compact
=====================================  ==============  ==============  ==============
verdict                                FAIL (clocks)   PASS            PASS
setup at SS, func                      +10.0 ps        +6.3 ps         +6.5 ps
hold, worst of both modes and corners  +5.8 ps         +8.3 ps         +7.7 ps
power at TT on the workload            90.45 mW        83.58 mW        75.97 mW
leakage                                1.405 mW        1.380 mW        1.376 mW
static IR drop, VDD / VSS              1.19 / 1.61%    1.27 / 1.20%    1.51 / 1.10%
wire                                   552,880 um      557,741 um      554,080 um
mutants, all / control                 28/30, 19/20    28/30, 20/20    28/30, 19/20
coverage, lines / branches             99.9 / 98.9%    99.9 / 98.9%    99.7 / 98.7%
bench, rtl_simulation_s                2.88 s          3.02 s          2.92 s
=====================================  ==============  ==============  ==============

Against release 1.5 (R20, R23, R22), setup moved from +16.4 to +10.0 ps
(base), from +12.0 to +6.3 ps (fast) and from +4.3 to +6.5 ps (compact),
and hold from +8.1 to +5.8, from +8.5 to +8.3 and from +0.1 to +7.7 ps. The
base grade's VSS drop rose from 1.11 to 1.61%, at a clock buffer of
g_enc[0]'s lane. Encode and decode latency stay at 14 and 8 cycles, and the
throughput at 4 cycles a line each way. The three build folders were made
immutable after the runs (``make seal``).

Own checks and hand-off views passed on each design (runs/r24/checks.txt,
runs/r25/checks.txt, runs/r26/checks.txt): divider and four-state
simulations with their bad inputs, floorplan, clock report, scan shift
through all eight chains (13,392 registers), the hand-off read-back and
release 1.1's pin order in each LEF, and for the compact the power check
(75.97 mW, 1.376 mW of leakage).

=============================  ==============  ==============  ==============
clock report                   R24 base        R25 fast        R26 compact
=============================  ==============  ==============  ==============
insertion core_clk             281.6 ps        302.1 ps        307.4 ps
insertion mc_clk, meta_clk     268.2, 256.1    282.4, 288.3    268.2, 265.5
worst skew                     58.5 ps         56.5 ps         62.0 ps
=============================  ==============  ==============  ==============

Run R27: the base grade's ECO stage again
-----------------------------------------

R24's build folder was copied, up to the routed finish stage
(7_1_finish), into the build folder of a fresh clone of 0be7e49 beside the
locked files, and ``make final THREADS=4`` ran there. Every stage up to
7_1_finish kept the hash of its inputs, so none ran again. The four ECO
sessions ran with ECO_CLOCK_SLEW_PS = 55 (about 2 h 20 min, beside the
release runs of R25 and R26). The first session found the pin and put a
buffer before it (build/flow/logs/7_2_eco_fast_shift.log)::

  clock slew  84.2 ps  spare_core_clk_reg5/CLK
  clock buffer eco_clock_7_2_eco_fast_shift_016190 (BUFx12_ASAP7_75t_SL) before spare_core_clk_reg5/CLK
  after the round: 1 hold endpoints under the target, worst hold 2.2 ps

At sign-off the worst hold in shift mode at FF is +8.1 ps. The clone was then moved to fb98a0b (bench
and documents only), and R27 ran its full sign-off with ``--record`` at
``-j 10`` beside its own checks and views (runs/r27/signoff.txt,
runs/r27/checks.txt), then its ``--release`` run (runs/r27/release.txt).

=====================================  ==============  ==============
figure at sign-off                     R24 base        R27 base
=====================================  ==============  ==============
verdict                                FAIL (clocks)   PASS
worst clock slew at TT                 86.2 ps         49.9 ps
setup at SS / TT / FF, func            +10.0 / +200.6  +9.7 / +200.8
                                       / +283.7 ps     / +283.7 ps
hold at SS / TT / FF, worst mode       +22.6 / +16.4   +22.6 / +16.4
                                       / +5.8 ps       / +8.1 ps
power at TT on the workload            90.45 mW        90.46 mW
leakage                                1.405 mW        1.405 mW
static IR drop, VDD / VSS              1.19 / 1.61%    1.19 / 1.62%
wire                                   552,880 um      552,887 um
cells after routing                    82,470          82,472
mutants, all / control                 28/30, 19/20    28/30, 19/20
coverage, lines / branches             99.9 / 98.9%    99.9 / 98.9%
bench, rtl_simulation_s                2.88 s          2.26 s
=====================================  ==============  ==============

The worst clock slew is now at another spare register
(spare_core_clk_reg13/CLK, 49.9 ps). The clock report gives the same
insertion and skew as R24's but for core_clk to meta_clk (26.8 against 26.7
ps), and the hand-off read-back came within 0.3 ps of sign-off (func SS
setup +9.7 ps, FF hold +8.8 ps in func and +8.0 ps in shift mode).

Release runs
~~~~~~~~~~~~

``signoff run --release`` followed each full sign-off run, in a clone
beside the locked files whose build/ is the run's build folder, with
runs/signoff.csv as the ``--record`` runs wrote it: R25 and R26 at 0be7e49,
R27 at fb98a0b. Each ended in SIGNOFF PASS with 29 checks, the record check
among them (23 figures each within 2% of runs/signoff.csv), and N/A for
frozen, antenna, rebuilt, levels and faults (runs/r25/release.txt,
runs/r26/release.txt, runs/r27/release.txt). The three build folders were
made immutable after the runs.

What failed or was not run
--------------------------

- R24's sign-off failed the clock slew at spare_core_clk_reg5/CLK. R27
  mends it on R24's routed database. R27's stages up to 7_1_finish were not
  rebuilt from an empty folder.
- test=ring failed with seeds 8, 9, 12, 15 and 17 of 1 to 20 on the RTL of
  release 1.5 and 1.6 alike. The bench expected the install made with
  sample_enable clear to be empty, but the sampler keeps the samples of
  earlier steps (specification, Sampling). fb98a0b mends the bench. R25's
  and R26's sign-off and release runs used the bench before it.
- Mutant survivors: rtl/dict_install.sv:250 and rtl/enc_lane.sv:117 in all
  three designs, and eco/rtl/reg_ring.sv:260 among the control mutants of
  the base grade and the compact derivative.
