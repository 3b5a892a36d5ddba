Fast grade power
================

Release 1.3 brings the fast grade from release 1.2's 100.1 mW at TT on the
workload down to the base grade's budget of 90.4 mW (specification, Power of
the fast grade). This record covers the plan from run R14's sign-off, the
trial R16, the leakage trial E8 on R14's database, run R17 (release 1.3),
the hand-off read-back fix and run R15, which rebuilt release 1.1.

Plan from run R14
-----------------

scripts/power_tables.py split R14's sign-off power by class and unit, and
scripts/enable_duty.py measured the share of cycles in which each enable is
high on the workload, on a generic netlist of the RTL with one gate per
enable (runs/fast/power_r14.txt). The RTL's own twelve gates measured that
way match sign-off's activity to three decimals.

=====================================  ========
class at TT, R14                       mW
=====================================  ========
SRAMs, the specification's fixed       37.840
SRAMs, Liberty                         25.508
registers                              16.386
clock network                          11.792
combinational and buffers              7.131
leakage                                1.413
total                                  100.069
=====================================  ========

The SRAMs' Liberty power is their clock pin's, 1.345 pJ an edge whether or
not ce is high, and the workload holds ce high in 8% of cycles in the decode
banks, 66% in the encode copies and 33 to 40% in the sampler tables. A gate
on each macro's clock saves an estimated 15.97 mW. The 74 register banks of
eight flops or more would save another 16.47 mW, but with 74 gated trees to
balance and a test enable on each, so they were left for a later release.

Trial R16
---------

R16 was ``make GRADE=fast groute THREADS=6`` in the working tree with the
gated wrappers (d8984bf). With ICGx4 gates the macro clock pins saw 51 to
60 ps of gate delay and 71 to 73 ps of slew at SS, so the clock-tree stage
was run again with ICGx8DC gates. Global route then read -1.4 ps on
core_clk at SS (TNS -7.1 ps, 10 endpoints), +1.7 ps on mc_clk, no overflow,
81,846 cells. Hold repair inserted 2,648 buffers in func mode and 416 in
shift mode, against release 1.2's 2,982 in func mode, so the gate's delay
cost no hold buffers at the macros. R16's ring_clk chain ended on
ring_out[5], where release 1.2's ended on frame_write, and the sign-off
configuration's crossing entry was changed to match. The run was stopped in
detailed routing once the leakage step below was added.

Leakage trial E8
----------------

Release 1.2 leaked 1.413 mW at TT, 1.289 mW of it in the macros, and R16's
global-route database read 0.9 uW more cell leakage than R14's final one, so
the fast grade had no margin against its leakage target. flow/eco_leakage.tcl
was tried on a copy of R14's routed database with its SPEF, in func mode at
SS: every combinational cell off the clock network with at least 60 ps of
setup slack took its higher-Vt twin, and the swaps on paths then under
20 ps were taken back.

===============================  ==========  ==========
R14's database, SS, func         before      after
===============================  ==========  ==========
cells swapped                    \-          53,300
swaps taken back                 \-          6,164
worst setup slack                +14.6 ps    +15.0 ps
slew and capacitance misses      0           0
combinational leakage at SS      418 uW      130 uW
===============================  ==========  ==========

The step took 60 s. It went into the ECO stage's last session of the fast
grade (01d15f8).

Run R17
-------

R17 was ``make signoff-fast THREADS=6`` on a fresh clone of 01d15f8 with
build/ linked to an empty folder: synthesis to GDS, the full sign-off run
with ``--record``, the own checks and the hand-off views, in 1 h 53 min.
Its placement equals R16's stage for stage (same thread count), so the
ring_clk chain ends on ring_out[5] as configured. Detailed routing reached
0 violations. The ECO stage repaired 13 shift-mode hold endpoints under
+5 ps at FF (worst -3.0 ps, in g_enc[0]'s gated pipeline) and 80 slew
misses in one round, swapped three drivers to SLVT for four slew misses at
SS, and in its last session swapped 54,098 cells to a higher Vt, of which
7,552 came back, 46,546 kept. ``signoff run --release`` on the build then
passed 28 checks, the record included (runs/fast/r17_signoff.txt,
runs/fast/r17_release.txt, runs/fast/r17_checks.txt).

Power at TT on test=workload, from each run's sign-off (runs/fast/
power_r15_base.txt, power_r14.txt, power_r17.txt). Release 1.1's figures
are run R15's base, equal to R11's:

============================================  ===========  ===========  ===========
class, mW                                     1.1 (R15)    1.2 (R14)    1.3 (R17)
============================================  ===========  ===========  ===========
core_clk period                               1,000 ps     900 ps       900 ps
SRAMs, the specification's fixed              34.000       37.840       37.840
SRAMs, Liberty                                22.965       25.508       9.462
registers                                     14.866       16.386       16.402
clock network                                 10.598       11.792       11.799
combinational and buffers                     6.545        7.131        6.644
leakage                                       1.406        1.413        1.377
total                                         90.380       100.069      83.524
============================================  ===========  ===========  ===========

===========================  ===========  ===========  ===========
unit, mW with its SRAMs      1.1 (R15)    1.2 (R14)    1.3 (R17)
===========================  ===========  ===========  ===========
u_enc_pack                   4.660        5.117        5.065
u_host_if                    3.886        4.298        4.228
u_dec_unpack                 3.780        4.186        4.068
g_enc[0] to g_enc[3]         15.029       16.483       12.358
g_dec[0] to g_dec[3]         11.639       12.862       1.858
u_sampler                    1.706        1.862        0.876
u_mc_if                      1.525        1.665        1.602
u_dict_install               0.679        0.748        0.749
clock tree                   10.601       11.792       11.723
===========================  ===========  ===========  ===========

The SRAM gates saved 16.0 mW against the plan's 15.97, and the Vt swaps
took the cells' leakage at TT from 115.2 to 85.9 uW (make GRADE=fast
unit-power) and combinational power by 0.5 mW. Register and clock network
power did not move, since no register bank is gated.

==================================  ==========================  ==========================
figure                              R14                         R17
==================================  ==========================  ==========================
setup, func, SS / TT / FF           +14.6 / +154.8 / +206.9 ps  +9.7 / +117.5 / +174.5 ps
hold, both modes, SS / TT / FF      +20.6 / +15.1 / +7.4 ps     +26.7 / +16.5 / +8.6 ps
clock slew at TT                    56.2 ps                     43.9 ps
insertion core, mc, meta            295.7, 270.4, 306.3 ps      293.9, 271.9, 275.1 ps
worst skew                          64.8 ps                     64.1 ps
static IR drop VDD / VSS            1.82 / 1.35%                1.42 / 1.82%
cell area, utilization              11,075 um2, 53.2%           11,062 um2, 53.2%
SLVT share                          1.4%                        1.3% (874 of 995 in the tree)
mutants                             93.3 / 95.0%                93.3 / 95.0%
coverage, lines and branches        99.9 / 99.3%                99.9 / 99.3%
==================================  ==========================  ==========================

Setup at SS lost 4.9 ps: the worst path runs from host_rd_ready into
host_if's read tag, a port path that the leakage step leaves alone at
+9.7 ps. The worst static drop moved from VDD to VSS, at a clock buffer of
g_enc[0]'s gated pipeline, and stays at 1.82% of the 2% limit, since the
specification's fixed macro power, which sets most of the current near the
macros, did not change. The SRAM gates' branches in the clock report carry
one macro each, at 232 to 267 ps with 28 to 30 ps of slew at SS; the gate
enables fail no endpoint at SS or FF (make grade-slack). The hand-off views
read back hold +8.6 ps at FF in both modes, as sign-off gives, and the
hand-off LEF's 1,024 pins and outline equal release 1.1's.

After R17 had ended, a ``make`` of the own reports from the working tree
with BUILD_DIR set to R17's folder took the stage stamps, which hold the
build folder's path, for changed inputs and rebuilt R17's stages from scan
insertion through global route at 2 threads before it was stopped in
detailed routing. Those intermediate databases in R17's folder are
therefore not R17's. Its routed, ECO and final databases, SPEF, DEF and GDS
(dated before the rerun) and both sign-off runs are untouched; the reports
quoted here were taken from copies of the final files.

Hand-off read-back
------------------

Release 1.2's views read back hold +4.5 ps at FF in shift mode where
sign-off gave +7.4 ps. The endpoint was u_mc_if.read_discard's D pin from
mc_rd_last. The hand-off SDC references every port delay to one register
clock pin per clock, chosen nearest the domain's mean arrival, and that
session had only the SS libraries loaded, while sign-off chooses the
register at each corner. At FF the SS choice arrived 2.9 ps early, and the
input data with it. flow/8_4_sdc.tcl now chooses the register with both
corners loaded. On R14's database the views then read +7.5 ps, and every
worst slack is within 0.13 ps of sign-off's. Release 1.1's views change by
0.2 ps of setup at SS.

Release 1.1 rebuilt
-------------------

Run R15 was ``make signoff THREADS=8`` on a fresh clone of 9dc3bc6, whose
ECO stage has the delay cell and clock buffer steps that came after R11.
Both sign-off runs passed, ``--record`` rewrote runs/signoff.csv without a
change, and the base's and the ECO's final DEF and SPEF equal those of the
rebuild at 1f5099b apart from the date line (R11's own files were not kept;
that rebuild's summaries equal R11's). Later commits change the base's clock
tree script and ECO stage only behind settings that the base leaves off: the
clock tree stage of d8984bf (later commits change only a comment in it), run from scan insertion on R15's synthesis, gave
a 5_1_cts.odb equal byte for byte to R15's and reported no SRAM gate. The
ECO stage's leakage step is off in the base (ECO_LEAKAGE_SLACK_PS = 0),
and its other changes are not reached then; it was not rerun after R15 (runs/r15/summary.txt).

Not run or open
---------------

- Register banks stay ungated (plan, 16.5 mW estimated).
- The SRAM models' clock energy and the specification's fixed macro power
  are estimates, and the macros have a typical Liberty only.
- The crossing entry for the end of the ring_clk scan chain follows the
  placement (design review, S29).
- The static drop leaves 0.18% of the 2% limit on VSS to the chip grid.
