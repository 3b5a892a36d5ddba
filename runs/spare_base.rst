Base with spare cells
=====================

Release 1.0 had no spare cells, so any functional change would have moved
its base layers. This record covers the base of release 1.1: spare cells
placed after global placement (specification, Spare cells), a hold target of
+5 ps on the routed database, the trial run R9, run R10, which found the
last fixes of the ECO stage, and run R11, the base half of the release's
``make signoff`` from a fresh clone. The RTL is e09d4ad's, unchanged.

Spare stage and hold target
---------------------------

Stage 3_3_spares puts 66 islands of 12 dont_touch gates (792 gates) and 34
spare registers into the globally placed database, and the detailed
placement of stage 3_place legalizes them with the rest. The scan stitching
finds the spare registers by their clock root like any other register::

    spare islands: 66, farthest free core point 20.0 um from an island
    spare cells: 792 gates in 66 islands, 34 registers
    chain 5: mc_clk, 1473 registers        (1,469 in run R8)
    chain 7: ring_clk, 186 registers       (180 in run R8)

At placement the spares cost nothing measurable: on run R8's global
placement, core_clk slack was -64.0 ps with and without them, and the cell
area rose from 10,452.6 to 10,539.6 um2 (51.4% to 51.6%).

Run R8's worst hold was +1.0 ps at FF, on a scan shift path into an SI pin.
With its parasitics and a 5% derate, only two endpoints lay under +5 ps in
either mode (0.99 and 4.99 ps) and 13 under +10 ps, all of them SI pins but
one SRAM chip enable. The ECO stage now repairs hold below ECO_HOLD_TARGET
(5 ps) to ECO_HOLD_MARGIN (8 ps) in each of its four sessions.

Trial run R9: spares with tied inputs
-------------------------------------

Run R9 was ``make final THREADS=8`` on a fresh clone of e4cbde2. Every spare
register had its data input tied low. Global route gave core_clk -0.7 ps
(R8: -4.1 ps), detailed route ended at 0 violations, and the ECO stage's
first session repaired one hold endpoint under the target (3.5 ps on an SI
pin) with three buffers, routed to 0 violations and read +8.5 ps after it.
Its slow shift session then stopped::

    routed database, shift mode at SS: 0 setup, 0 hold (under 5 ps), 3 slew and 0 capacitance violations
    Error: 7_2_eco.tcl, 79 invalid command name "NULL"

The slew report names ``g_enc[1].u_enc_lane.e2_entry[3][18]$_DFF_P_/SI``,
while the database holds that register with its brackets escaped, so the
look-up for the Vt swap found no instance. The stage now tries the escaped
name and fails with a message where neither exists (c2cbd6f). R9's slow
session was rerun with that fix and the run finished: the Vt swap mended
the three slew misses, and the final summaries read core_clk +252.4 ps at
FF with 2.0 ps of hold on the flow's own estimate.

On R9's database sign-off's equivalence checks showed that a tied spare
behind a dividing clock gate cannot be judged. ``signoff run --only
equiv,rtl`` on a copy of the database, once as built and once with the 12
spares on mc_clk and meta_clk changed to follow a neighbour's data input:

==========================  ================================  ==================
check                       tied inputs                       clones
==========================  ================================  ==================
equiv                       error: 12 of 13,385 registers     6 of 6 items pass
                            undecided (the 12 spares)
rtl                         fail: 2,071 of 13,135 registers   6 of 6 items pass
                            and 272 of 499 outputs differ
==========================  ================================  ==================

The checks take a gated register's clock gate as an enable. A spare there
holds its value while the gate is closed, and with no counterpart in the
RTL it matched nothing; the RTL comparison then lost its pairing of
u_clk_rst.en_mc, en_meta and the divide counter, and every register behind
them differed. The spares on core_clk and ring_clk, with no clock gate,
were proved. The flow now makes the spares on mc_clk and meta_clk clones
(413ed5e), and the first fresh clone, started before that change, was
stopped at its clock tree stage.

Run R10
-------

Run R10 is ``make signoff THREADS=8`` on a fresh clone of 413ed5e, with
build/ linked to an empty folder. Commits c2cbd6f to 7577c1c were pulled
into its checkout while it ran, before each of the stages that they change
had started (the ECO stage's slew look-up, the ECO bench, the ECO patch);
no stage that had run had an input changed.

The flow took 59 minutes from synthesis to the finished database
(stage 7_1_finish), 36 of them in detailed route (violations 29,680, 4,668,
4,125, 148, 14, 0). Global route read core_clk -0.7 ps and 0 overflow, as
in run R9.

The base's first sign-off run, before the fixes below, was stopped once
electrical had failed; every other check that had finished (among them
bench, equiv, crossings, slack and gatesim) had passed. Electrical found 38
scan enable pins of host_if
over the slew limit at FF in both modes (0.3275 ns against 0.32 ns), pins
that met it at SS (0.311 ns). The ECO stage had judged slew at the slow
corner only. It now judges it in every session, and its first session at FF
found 44 pins over::

    routed database, shift mode at FF: 0 setup, 0 hold (under 5 ps), 44 slew and 0 capacitance violations
    after the swap: 21 slew and 0 capacitance violations
    split net12080: 40 of 80 loads behind a BUFx24_ASAP7_75t_R at 39.3525 85.104
    split net12065: 41 of 82 loads behind a BUFx24_ASAP7_75t_R at 3.9077560975609757 82.30390243902438
    repair round: 2 new, resized or moved cells, 79 nets to route again (75 of them for a pin across a worker edge)
    after the round: 0 hold endpoints under the target, worst hold 6.3 ps

Three fixes got there. Swapping the BUFx24 drivers alone left 21 pins over,
and so did swapping the two buffers ahead of each (the nets are long, with
70 to 80 loads each). A repair round's repair_design changed nothing, first
because both modes hold scan_en constant (the round now lifts that, as the
scan stitching does) and then because the resizer's own wire estimate put
these nets under the limit. The round now splits a net that is still over
the limit, a buffer taking the half of its loads farthest from the driver.
The fast func session then found nothing, and the slow shift session
repaired one hold endpoint under the target and three slew misses in a
round (4 cells, 44 nets routed again, worst hold +18.3 ps after it).

The base's sign-off run had passed every check that had finished (lock,
size, structure, design, crossings, bench, coverage, equiv, grid, lvs,
placement, macros, power, drc, rtl and mutants among them) when a restart of
the machine stopped the run during the ECO's detailed route. Its build was
lost with the machine, so R10 has no sign-off verdict.

Run R11
-------

Run R11 is ``make signoff THREADS=8`` as one command on a fresh clone of
b888c85, with build/ linked to an empty folder and nothing pulled into its
checkout while it ran.

Its base reached GDS with no stop: detailed route ended with 0 violations
in 56 minutes on 8 threads (runs/r11/droute.txt), and the ECO stage swapped
nine BUFx24 scan enable drivers to SLVT and split net12080 for slew at FF in
shift mode, then repaired one hold endpoint (+2.6 ps at an SI pin) and three
slew misses at SS in shift mode in one round, worst hold +18.3 ps after it
(runs/r11/eco_stage.txt). The base's full sign-off run ended in SIGNOFF PASS
(28 checks passed; runs/r11/signoff_base.txt):

==========================  ================  ==========================
figure                      R8 (release 1.0)  R11 base (spare cells)
==========================  ================  ==========================
setup, func, SS             +10.2 ps          +12.6 ps
setup, func, TT / FF        +152.1 / +233.3   +156.6 / +235.9 ps
hold, both modes, SS        +11.5 ps          +18.3 ps
hold, both modes, TT        +6.8 ps           +12.9 ps
hold, both modes, FF        +1.0 ps           +7.0 ps
setup, shift, SS            +1138.3 ps        +1130.7 ps
cell area (sign-off)        10,936 um2        11,075 um2
utilization (sign-off)      52.9%             53.2%
static IR drop, worst rail  1.64%             1.27%
power at TT, workload       90.2 mW           90.4 mW
wire                        546,301 um        549,115 um
==========================  ================  ==========================

Hold is at least +5 ps at every corner in both modes, the target of this
base. The flow's count without fill is 82,044 cells and 11,270.3 um2
(runs/r11/final_summary.txt); sign-off counts 75,361 placed cells and
65,052 cells after synthesis, the same synthesis count as release 1.0,
since the spare cells are added after placement.
