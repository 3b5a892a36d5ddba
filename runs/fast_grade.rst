Fast speed grade
================

The fast grade runs core_clk at 900 ps with release 1.1's function, outline
and pins (specification, Speed grades). This record covers the plan from
release 1.1's routed database, the first run of the grade (R12 to global
route, R13 from a fresh clone through sign-off) and run R14, which took
R13's routed database through a corrected ECO stage.

Release 1.1 timed at 900 ps
---------------------------

Release 1.1's databases were rebuilt from a clone of 1f5099b (``make final
THREADS=8``, then ``make eco-final``). The base's final summaries equal run
R11's line for line (runs/r11/final_summary.txt), so the rebuild is R11's
database. ``make grade-slack`` timed the ECO database with the fast grade's
func SDC, one corner a session (runs/fast/plan_r11.txt):

=======================  =======  ==========  =========
class at SS, setup       failing  TNS ps      worst ps
=======================  =======  ==========  =========
host port in             31       -914.5      -36.9
mc_clk to core_clk       41       -977.9      -51.1
reg to reg, dec_unpack   1,236    -41,791.2   -79.7
reg to reg, host_if      545      -24,879.4   -79.2
reg to reg, enc_lane     1        -3.7        -3.7
all                      1,854    -68,566.8   -79.7
=======================  =======  ==========  =========

Hold passes at SS and FF (+7.0 ps at FF, as in R11), and mc_clk and meta_clk
keep +32.4 and +114.7 ps. Two start points make most of the misses.
u_clk_rst.en_mc, the mc_clk phase flag, loads 1,227 of dec_unpack's queue
registers, and the decode lanes' delta and base registers start 535 paths
through the 32-bit delta add into host_if's read data. The host input misses
all start at host_rd_ready, and the 41 crossings at u_mc_if.rdb_valid. No
SRAM read or write, clock gate enable, memory or metadata port path fails.

So the plan in the specification gives every class the same fix: SLVT opened
to repair_timing, setup repaired on the placement with ideal clocks to
+20 ps, and ABC's target at 540 ps. No RTL change and no useful skew.

Runs R12 and R13
----------------

R12 was ``make GRADE=fast groute THREADS=8`` (placement stages at 6 threads)
in the working tree at 82df35e. R13 was ``make signoff-fast THREADS=8`` on a
fresh clone of d63afff with an empty build folder. The two agree stage for
stage up to global route, so the thread count of the placement stages did
not matter. Figures of R13 (runs/fast/r13_flow.txt), core_clk at SS:

=====================  ======  ======  =====  =======  ========  =====
stage                  WNS     TNS     hold   mc_clk   cells     SLVT
=====================  ======  ======  =====  =======  ========  =====
placement (repaired)   +16.9   0       12.8   +107.6   76,911    0.0%
clock tree, repair     -0.3    -0.5    15.1   +51.8    78,663    1.2%
global route           -1.4    -5.0    29.6   +5.8     82,063    1.3%
final, flow's SS       +14.6   0       21.8   +42.9    82,080    1.3%
final, flow's FF       \-      \-      1.6    \-       82,080    1.3%
=====================  ======  ======  =====  =======  ========  =====

Release 1.1's base at placement, without the placement repair, read
-64.0 ps at 1,000 ps, so the repair on the placement is what brings the
tree stage near closure. Global route had no overflow (M2 28.9%, M3 26.1%).
The tree reached 338.4 ps at its latest core_clk sink at the tree stage.
Detailed route ended with 0 violations in 24 minutes. The worst paths at
global route ran from u_clk_rst.en_mc into dec_unpack's header registers,
and after the tree from a decode lane's delta register through the adder
into host_if.host_rd_data (20 LVT gates, 40 ps of clock skew against).

R13's ECO stage left one hold endpoint under its +5 ps target in both fast
sessions::

    routed database, func mode at FF: 0 setup, 1 hold (under 5 ps), 0 slew and 0 capacitance violations
    hold      1.6 ps  g_enc[3].u_enc_lane.e1_word[16]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    after the round: 1 hold endpoints under the target, worst hold 1.6 ps

Its sign-off run first failed crossings, since this grade's ring_clk scan
chain ends on u_reg_ring.frame_write rather than ring_out[3]. With the
configuration corrected (910bde3) and the flow found up to date by ``make
GRADE=fast final``, the full run passed 27 checks and failed one
(runs/fast/r13_signoff.txt)::

    fail  slew/func/TT: 72.349 ps (at most 60), spare_meta_clk_reg2/CLK; 3 of 13390 pins over

The three pins are spare registers, spare_meta_clk_reg2 and reg7 and
spare_core_clk_reg14, far from the other sinks of their leaf nets. They read
64 to 70 ps at FF, 67 to 72 ps at TT and up to 79 ps at SS, so the leaf wire
sets the slew far more than the corner. Setup was +14.6 ps at SS and hold
+1.6 ps at FF in both modes.

Run R14: ECO stage with delay cells and clock buffers
-----------------------------------------------------

Two changes to the ECO stage (1d86b31):

- An endpoint that repair_timing leaves under the hold target gets a delay
  cell (HB1xp67) of its own before its pin.
- In the fast grade, each register clock pin over 55 ps at FF gets a
  BUFx12 clock buffer placed beside it. It is judged in the fast sessions,
  which come first, so that the later hold rounds see the new buffers. The
  base grade's bar stays above any slew, and its database is kept.

A first trial with the delay cells alone took R13's routed database through
the ECO stage to +8.3 ps of hold at FF (three delay cells, on the SI pins of
g_enc[3].u_enc_lane.e1_word[16] and two host queue registers). The trial
with both changes named its new cells after the stage (7_2_eco_fast_shift_*),
and sign-off's netlist reader stopped on a name that starts with a digit::

    final.v:70094: ERROR: syntax error, unexpected TOK_CONSTVAL

They are now named eco_hold_* and eco_clock_* (18e7c66). R14 is R13's build
folder copied and taken through the ECO stage of 18e7c66 with ``make
GRADE=fast final THREADS=8``; every stage before the ECO stage was found up
to date (runs/fast/r14_flow.txt)::

    clock slew  69.8 ps  spare_meta_clk_reg2/CLK
    clock buffer eco_clock_7_2_eco_fast_shift_116471 (BUFx12_ASAP7_75t_SL) before spare_meta_clk_reg2/CLK
    repair round: 23 new, resized or moved cells, 133 nets to route again (88 of them for a pin across a worker edge)
    after the round: 0 hold endpoints under the target, worst hold 8.3 ps

With the three clock buffers in, repair_timing mended all 23 hold endpoints
under the target in the first round, so R14 needed no delay cell. The other
three sessions found nothing under the target.

R14's full sign-off run passed every check (28, runs/fast/r14_signoff.txt),
with the clock slew down to 56.2 ps at TT (spare_core_clk_reg5, not
buffered, 52.4 ps at FF):

==========================  ==============  ==============
figure                      R13             R14
==========================  ==============  ==============
verdict                     FAIL            PASS
setup, func SS              +14.6 ps        +14.6 ps
hold, worst (FF)            +1.6 ps         +7.4 ps
clock slew at TT            72.3 ps         56.2 ps
insertion core, meta ps     291.5, 283.7    295.7, 306.3
cell area                   11,074 um2      11,075 um2
power at TT                 100.06 mW       100.07 mW
IR drop VDD, VSS            1.83, 1.34%     1.82, 1.35%
==========================  ==============  ==============

The clock report, scan shift through all 8 chains (13,390 registers), the
floorplan, divider and four-state checks pass on R14's database, each -bad
target still refused (runs/fast/r14_checks.txt). The hand-off LEF's 1,024
pins and outline equal those of release 1.1's ECO database (``make
GRADE=fast lef-pins``). The views read back at the sign-off figures except
shift mode at FF, where the hand-off SDC reads hold +4.5 ps against
sign-off's +7.4 ps. ``signoff run signoff/cmp_lane_fast.toml --release`` on
R14's build ended in SIGNOFF PASS, 29 checks, with the record's 23 figures
within their bounds (runs/fast/r14_release.txt).

SLVT is 1.3% of the cells (flow's count), 1,032 of 75,213 logic cells in
``make unit-power``, 863 of them in the clock tree. Outside the tree the
largest shares are u_clk_rst (5 of 61 cells) and the decode lanes (1.6 to
3.4%, the delta adders). Leakage at TT rose from 109.5 to 115.2 uW in the
cells, 4.5 uW of it in repair buffers (runs/fast/unit_power.txt). Total
power at TT on test=workload is 100.1 mW against release 1.1's 90.4 mW, 6.4
mW of the rise in the SRAMs, whose power follows the clock.

A fresh clone of 1d86b31 with an empty build folder, ``make GRADE=fast
groute THREADS=8`` and then ``make GRADE=fast final THREADS=8`` after a pull
of 18e7c66, gave summaries equal to R13's through 7_1_finish and to R14's at
the end, and a final DEF and SPEF equal to R14's but for the SPEF's date
line. So the release commit's flow rebuilds R14's database. Its sign-off run
was not made.

What was not run
----------------

- Release 1.1's base was not rebuilt with the ECO stage of 1d86b31. Its
  clock buffer bar is above any slew, and the delay cell step acts only on an
  endpoint that repair_timing leaves under the target. R11's logs show none
  left after any round, but the step reads the timing right after
  repair_timing, before the round is routed, so a change there is not ruled
  out.
- R14 is not one ``make signoff-fast`` from a fresh clone of the release
  commit. Its stages before the ECO stage are R13's, built from d63afff.
  The fresh clone above rebuilt the same database, and was not signed off.
- The hand-off views read back at FF in shift mode give hold +4.5 ps, under
  the +5 ps target, while sign-off gives +7.4 ps on the same database.
