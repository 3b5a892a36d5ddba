Reset repairs
=============

Release 1.5 mends four reset faults found in RTL simulation of the released
designs, and lays out the base grade (run R20), the fast grade (run R21) and
the compact derivative (run R22) once each with all of the mends. This
record gives the faults, the mends, the one case left as it was, and the
three runs.

Faults and mends
----------------

- mc_if held two write lines in staging, and an mc_clk domain reset cleared
  the count and both pointers. A line whose first beat had never reached the
  port was dropped with its record, with no sign at any port. The reset now
  drops the head line only, at its first edge (a register remembers that
  the previous edge was in reset), and keeps the second entry, which leaves
  after the reset in order. The staging pointers are cleared by por_div_n.
- meta_in_ready, host_wr_ready, host_rd_valid and meta_out_valid were
  registers that the reset behind them cleared at the edge where it acts, so
  each was still high at that edge. A free event taken there was dropped with
  free_valid, LIVE0 stayed one above the live lines, and the next install
  into slot 0 waited until por_rst_n. Each is now ANDed at the port with the
  synchronized reset, as mc_wr_valid already was.
- reg_ring loaded its core_clk and meta_clk status snapshots whenever the
  synchronized request was high and the acknowledge low. A domain reset
  forces the acknowledge low while the ring can still capture the round that
  it acknowledged, so the copy took the counts that the reset had just
  cleared. The snapshot is now taken only out of reset.

The bench's checks of each case, with the message that each gave on the RTL
of 7c7f5c1, are in the verification summary (Reset checks). On the current
RTL all twelve runs pass on each design.

mc_rd_ready and a core_clk reset
--------------------------------

mc_if reads the synchronized core reset at its mc_clk edges and clears its
read ready there, so mc_rd_ready is still high at the first mc_clk edge at
or after the edge where a core reset acts, and a beat taken there is dropped
with the rest of its line. ANDing mc_rd_ready with the synchronized core
reset would close the port in simulation, but where the reset acts at an
mc_clk edge, the synchronized reset changes one core_clk cycle (1,000 ps)
before that edge, and the memory port's output delay takes the whole of it:

=======================================  ==========
path                                     budget, ps
=======================================  ==========
core_clk edge to the next mc_clk edge    1,000
output delay of the memory port          1,000
left for the synchronizer's output,      0
its buffer tree and the gate
=======================================  ==========

A multicycle on that path would be false in half of the phases. Closing the
port in time needs the core reset to be taken at an mc_clk edge, in the
synchronizer (rtl/rst_sync.sv, rtl/clk_rst.sv) or at the top, which are
locked with the specification's limits. The case stays as it was. The
bench's check of it (``+test=core_reset +read_stop``) fails on every RTL,
and it is kept out of the sign-off runs. The interface and the
specification's Resets section state the behaviour.

Runs R20, R21 and R22
---------------------

Each run was made in a fresh clone of 35b28b8 beside the locked files, with
build/ linked to an empty folder: ``make final THREADS=4`` (R20),
``make GRADE=fast final THREADS=4`` (R21) and ``make GRADE=compact final
THREADS=4`` (R22), side by side. The clones were then moved to 508fcf6,
which adds only documents, a bench and a bad input of the four-state check,
so no stage ran again, and each ran its full sign-off with ``--record``, the
own checks and the hand-off views.

The ECO stage's first session of R20 was stopped by the kernel's
out-of-memory killer during its detailed route (16.4 GB), with the other two
runs' ECO stages beside it. ``make final THREADS=4`` was started again in the
same clone once R21's session had ended, and the stage ran from its input.

=====================  ==============  ==============  ==============
figure                 R20 base        R21 fast        R22 compact
=====================  ==============  ==============  ==============
cells after synthesis  65,856          65,876          65,876
placement WNS at SS    -46.2 ps        +15.7 ps        +7.2 ps
global route WNS       -3.0 ps         +0.5 ps         +2.4 ps
global route wire      694,742 um      698,439 um      695,056 um
overflow               0               0               0
detailed route         29,100, 5,140,  29,400, 5,222,  29,353, 4,845,
violations by pass     3,672, 101, 0   3,745, 239, 0   3,848, 137, 0
cells after routing    82,227          82,442          80,620
utilization            53.2%           53.2%           63.2%
=====================  ==============  ==============  ==============

R20's placement and global route misses were on the decode delta add into
the host read queue, which the base grade repairs only after the clock tree.

Sign-off
~~~~~~~~

The three sign-off runs ran side by side, R20 at ``-j 4`` and the others at
``-j 5``. R20 and R22 ended in SIGNOFF PASS with 28 checks (lock, bench,
coverage, mutants, gate-level simulation, equivalence, crossings, timing,
power, IR, DRC, LVS and the rest; N/A for frozen, antenna, rebuilt, levels,
faults and record). R21 failed one check (runs/r21/signoff.txt)::

  fail  hold/shift/FF: -0.00113 ns (at least 0), mc_rd_data[48] to u_mc_if.rdb_data[48]$_DFF_P_/D; 1 of 28538 endpoints miss, by 0.00113 ns in all

The ECO stage had repaired hold to +5 ps in each of its four sessions, and
its shift session at FF had ended at +8.1 ps. Timed by hand on R21's final
database with the FF libraries and the shift SDC, the path read -1.1 ps
with the SPEF read before the SDC, as sign-off reads them, and +14.2 ps with
the SDC first, as the ECO stage read them. Each port's budget is taken at a
reference register chosen by its clock arrival when the SDC is read
(at_mean_arrival). Without parasitics the arrivals had no wire delay, and
the stage chose u_mc_if.stage_data[0][0] (195.2 ps at FF) where sign-off
chose u_dec_unpack.line_low_data[251] (179.9 ps). Commit 3a62039 reads the
parasitics first.

R23 took R21's build folder, copied, through the ECO stage of 3a62039
(``make GRADE=fast final THREADS=6``; the stages up to 7_1_finish kept
their inputs and did not run). Its first session now listed the memory read
inputs::

  hold     -3.3 ps  u_mc_if.rdb_data[48]$_DFF_P_/D
  hold     -1.3 ps  u_mc_if.rdb_data[136]$_DFF_P_/D
  hold     -0.8 ps  u_mc_if.rdb_data[34]$_DFF_P_/D

and repaired them with the other endpoints under +5 ps. Its sign-off run with ``--record`` ended in SIGNOFF PASS with 28 checks, hold +8.5 ps at FF in both modes (runs/r23/signoff.txt), and its own checks and views passed (runs/r23/checks.txt).

R20 and R22 were built with the ECO stage of 35b28b8 and passed. R22's
worst hold, +0.1 ps at FF in shift mode on scan_in[3] into
u_enc_pack.delay_tag[1][5], is a port path of the same kind.

=====================================  ==============  ==============  ==============
figure at sign-off                     R20 base        R23 fast        R22 compact
=====================================  ==============  ==============  ==============
setup at SS, func                      +16.4 ps        +12.0 ps         +4.3 ps
hold, worst of both modes and corners  +8.1 ps         +8.5 ps         +0.1 ps
power at TT on the workload            90.39 mW        83.64 mW         75.82 mW
leakage                                1.405 mW        1.379 mW         1.374 mW
static IR drop, VDD / VSS              1.19 / 1.11%    1.45 / 1.20%        1.42 / 1.16%
wire                                   553,000 um      557,091 um         553,174 um
mutants, all / control                 28/30, 18/20    28/30, 19/20         28/30, 18/20
coverage, lines / branches             99.9 / 99.4%    99.9 / 99.4%         99.7 / 99.1%
=====================================  ==============  ==============  ==============

Against the releases they replace (release 1.1's ECO R11, release 1.3's
R17, release 1.4's R19), setup moved from +12.9 to +16.4 ps (base), from
+9.7 to +12.0 ps (fast) and from +2.3 to +4.3 ps (compact), hold from +7.0 to
+8.1, from +8.6 to +8.5 ps and from +7.8 to +0.1 ps, and power from 90.4 to
90.4, from 83.5 to 83.64 mW and from 76.0 to 75.8 mW.

Own checks and hand-off views passed on each design (runs/r20/checks.txt,
runs/r22/checks.txt, runs/r23/checks.txt): divider and four-state
simulations with their bad inputs, floorplan, clock report, scan shift
through all eight chains, the hand-off read-back and release 1.1's pin order
in each LEF, and for the compact the power check (75.82 mW, 1.374 mW of
leakage).

=============================  ==============  ==============  ==============
clock report                   R20 base        R23 fast        R22 compact
=============================  ==============  ==============  ==============
insertion core_clk             281.5 ps        276.1 ps        294.2 ps
insertion mc_clk, meta_clk     273.5, 288.0    277.7, 262.1    282.1, 266.2
worst skew                     50.2 ps         55.0 ps         55.2 ps
read-back hold at FF           +8.1 ps         +8.5 ps         +0.2 ps
=============================  ==============  ==============  ==============

The ``--release`` runs of R20, R22 and R23 ended in SIGNOFF PASS with 29
checks, the record check among them (runs/r20/release.txt,
runs/r22/release.txt, runs/r23/release.txt). The three build folders were
then made immutable (``make seal``).


What failed or was not run
--------------------------

- check-xprop-bad failed in R22's first own checks: its bad input, a patch
  of rtl/host_if.sv, no longer applied after the port gating renamed the
  output register. The patch was made again against the new file (44dfdf8),
  and the check then refused it as before.
- R21's own checks and views passed too, but its sign-off failed, and R23
  replaced it.
- The check of mc_rd_ready at the first mc_clk edge of a core reset fails on
  every RTL and is not among the sign-off runs.
- R20 and R22 keep the ECO stage of 35b28b8 and were not rebuilt at
  3a62039; R22's +0.1 ps hold is on a port path of the kind that commit
  repairs.
- The seed-2 mutant draw was not run on release 1.5.
