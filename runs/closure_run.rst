Closure run
===========

Run R3 left one sign-off miss, hold in shift mode on the ring handshake, and
its ECO stage had never run a repair to the end. This record gives the cause
of each, the trials on run R3's and R5's routed databases that found them,
run R5, ``make signoff`` from a fresh clone of commit cad05aa with
``THREADS=8``, which stopped in the ECO stage, run R6, which took R5's build
on from that stage, run R7, ``make signoff`` from a fresh clone of b79646e,
which a restart of the machine stopped during its sign-off run, run R8,
``make signoff`` from a fresh clone of 4770e99 to its end, which is release
1.0, and trial E7, a repair round on R8's database taken through sign-off.
The RTL is e09d4ad, unchanged.

Shift-mode hold
---------------

Sign-off's shift mode at FF reported five hold misses on run R3, the worst
on the ring handshake::

    Startpoint: u_reg_ring.meta_req$_SDFFE_PN0P_
    Endpoint: u_reg_ring.u_meta_req_sync.stage1$_DFF_P_
    ...
                     0.0112    0.0005    0.1653 ^ u_reg_ring.meta_req$_SDFFE_PN0P_/CLK
    ...
         3   12.5357    0.0214    0.0385    0.1472 ^ u_clk_rst.u_meta_gate.u_icg/GCLK
    ...
                     0.0163    0.0013    0.2255 ^ u_reg_ring.u_meta_req_sync.stage1$_DFF_P_/CLK
                                       -0.0246   slack (VIOLATED)

The flow's own STA, in the shift mode session of the pre-route hold stage
and again on the final database with its SPEF, found no path to that pin at
all (``No paths found.``), so no stage could repair it. Both trees, their
arrival estimates and the parasitics were beside the point. The kit's clock
gates carry a condition on the clock arc,

::

    timing_type : combinational_fall;
    when : "(ENA) + (!ENA * SE)";

and sign-off reads copies of the Liberty without it (ten such lines in each
SEQ library, found by comparing its copy with the kit's). In shift mode
test_mode holds every gate's SE at 1, and with the condition in place
OpenSTA passed no clock edge through the gates. Every mc_clk and meta_clk
register then had no clock in the flow's shift mode, untimed and left out of
hold repair. The ring handshake launches on the ring tree (scan_clk reaches
the launching flop at 165 ps) and captures behind the meta_clk gate (226 ps),
which is why it missed most.

The flow's Liberty copies now drop the condition in the same way (the
library rule in the Makefile). With them, the flow's STA on run R3's final
database and SPEF at FF gave exactly sign-off's figures: -24.6, -24.3, -8.9,
-1.2 and -0.1 ps on the same five endpoints. In run R5 the pre-route shift
hold stage saw these paths and repaired them with the rest (224 cells more
than in run R3 at that stage).

ECO stage
---------

The stage now judges the routed database in four sessions, each with one
corner and one mode loaded as sign-off has them: hold at FF in shift mode
and in func mode, then setup, hold, slew and capacitance at SS in shift mode
and in func mode. Each session repairs only what it finds, with
a hold margin of 5 ps, or passes the database on unchanged. A repair round
prints the changed cells and the timing after the round.

These trials ran the shift-mode FF session on a copy of run R3's database
(7_1_finish, with its SPEF), which has the five misses above.

=====  ===============================  =============  ===========  =================================
trial  round                            changed cells  nets routed  detailed route
=====  ===============================  =============  ===========  =================================
E1     hold margin 15 ps                575            1,144        DRT-1231 20% into the first pass
E2     hold margin 5 ps                 6              12           DRT-1231 at the same two pins
E3     as E1, then a full global route  575            1,144        DRT-1231 at the same pin
E4     as E2, and every scan-enable     6              214          0 violations after five passes
       net routed again                                             (5,805, 847, 321, 7, 0), 28 min
=====  ===============================  =============  ===========  =================================

::

    [ERROR DRT-1231] Pin u_enc_pack.entry_data\[2\]\[28\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_mc_if.stage_data\[1\]\[492\]$_DFFE_PP_/SE does not have access point

These are two of the three pins at which run R3's own ECO attempts had
stopped. The slew repair of those attempts changes 20 nets, none of them
these pins' nets. Neither pin's net
(net12149, net12001) was touched in any trial, and a full global route did
not change the outcome, so the cause lies in the routed database and not in
the repair or the guides.

SDFHx1's SE pin has an M2 strip inside the cell (0.211 to 1.229 um along its
lower edge) besides its M1 shapes. At u_enc_pack.entry_data[2][28] the first
detailed route reached that strip with a planar M2 wire that ends 32 nm into
it (x 163.593 um), with no via to M1, while the access point that the router
stored for the pin lies on M1 at x 164.565 um. Over run R3's DEF, 2,765 of
the 13,351 SE pins are reached by a planar M2 wire on the strip. We read the
error as a later detailed route that loads such a pin's net into a worker and
cannot match its wire to an access point of the pin. That reading rests on
the trials above and on the DEF, not on the router's source. The stage was
then changed to follow it: every scan-enable net lost its wires with a
repair round and was routed again from the pins' access points. The stage
has no retry rounds. Section "DRT-1231: the cause" gives the cause found
later in the router's source, and the stage as it now stands.

Trial E4 was the stage as it then stood, and the first repair round to reach
the end. It put six hold buffers (HB4xp67_ASAP7_75t_R, hold15478 to
hold15483) on the five endpoints above, routed the 214 nets with 0
violations left, and extracted again. Hold in shift mode at FF went from
-24.6 ps on 5 endpoints to 0 misses, worst +7.0 ps, in the stage's own
session. Rerouting the scan-enable nets is what makes a round slow (28
minutes of detailed route on a loaded machine, 17 GB), since they reach
every scan flop. Sign-off was not run on E4's database.

Run R5
------

Run R5 was ``make signoff`` as one command on a fresh clone, with build/
linked to an empty folder. It reached the ECO stage in 1 hour 50 minutes
with the same cells as run R3 up to scan stitching, 224 more hold buffers
from the shift-mode stage (80,563 cells), global route with no overflow and
core_clk at -4.1 ps, and detailed route to 0 violations in its sixth pass
(29,501, 5,072, 4,029, 187, 6, 0) in 66 minutes. The ECO stage found nothing
at FF in either mode. At SS in shift mode it found one slew miss::

    routed database, shift mode at SS: 0 setup, 0 hold, 1 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    repair round: 1 new, resized or moved cells, 204 nets to route again
    [INFO DRT-0199]   Number of violations = 5966.
    [INFO DRT-0199]   Number of violations = 892.
    [ERROR DRT-1231] Pin u_dict_install.copy_wdata\[147\]$_DFFE_PP_/SI does not have access point

The round stopped in its third pass, on the scan input of an untouched flop,
and ``make signoff`` ended with exit 2 after 2 hours 31 minutes. Rerouting
the scan-enable nets had kept the router clear of the SE pins, but it left
thousands of violations all over the block, so the later passes took up
untouched nets in every region, and one of them reached an SI pin of the
same kind. So rerouting the scan-enable nets did not fix DRT-1231 at its
cause; section "DRT-1231: the cause" gives the cause and the fix.

The slew miss was output11736/A, 323.5 ps against the 320 ps limit, on a
net from _106181_ (NOR2x1) to an output buffer. The stage now mends slew and
capacitance misses first by swapping the net's driver to its SLVT twin, which
keeps the footprint and every wire, and starts a repair round only for what
the swap leaves. On a copy of R5's database the swap of _106181_ left no
violation.

One change was made to R5's clone while it ran, at 07:40, before the
sign-off step: signoff/pending was emptied, the same change as commit
c9a84a7. The row for shift-mode hold would otherwise have failed sign-off
once that hold was met, since a row under which nothing fails must be
removed.

Run R6
------

Run R6 took R5's clone on at commit 72a9556 (``git pull``, then ``make final
THREADS=8``). Make reran only the ECO stage and what follows it, since the
stage's script had changed. At SS in shift mode the session swapped
_106181_ to NOR2x1_ASAP7_75t_SL, which left no violation, and the other three
sessions found nothing. Then ``signoff run signoff/cmp_lane.toml --record -j
11`` (41 minutes), the own checks and the hand-off views ran on that build,
and ``signoff run --release`` after them. The verdict and its figures::

    PASS  slack        36 of 36 items passed, 1068 s
    PASS  routing      5 of 5 items passed, 2465 s
    SIGNOFF PASS cmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

========  ======  ======  =============  =============
mode      kind    corner  R3, ps         R6, ps
========  ======  ======  =============  =============
func      setup   SS      +16.8          +10.2
func      setup   TT      +164.9         +152.1
func      setup   FF      +243.0         +233.3
func      hold    SS      +13.6          +11.5
func      hold    TT      +6.6           +6.8
func      hold    FF      +0.2           +1.0
shift     setup   SS      +1,130.2       +1,138.3
shift     setup   TT      +1,299.9       +1,306.5
shift     setup   FF      +1,392.3       +1,398.0
shift     hold    SS      -14.7          +11.5
shift     hold    TT      -17.4          +6.8
shift     hold    FF      -24.6          +1.0
========  ======  ======  =============  =============

The worst hold endpoints now lie on scan shift paths into SI pins, the same
in both modes: g_enc[1].u_enc_lane.e2_word[28] to
u_dict_install.copy_wdata[229] at SS and TT, and
g_enc[1].u_enc_lane.e2_entry[0][0] to g_enc[2].u_enc_lane.e2_entry[0][12] at
FF (+1.0 ps). They are met, and the margin at FF is thin. The worst setup is
host_rd_ready into u_host_if.host_rd_data at every corner.

=========================  ==========  ==========
figure                     R3          R6
=========================  ==========  ==========
cells (flow, taps in)      80,380      80,593
placed logic cells         73,697      73,910
cell area, um2             10,915      10,936
wire, um                   545,161     546,301
IR drop VDD, VSS           1.12, 1.63  1.12, 1.64
power at TT, mW            90.2        90.2
core_clk insertion, ps     279.7       279.0
worst skew, ps             56.8        58.7
=========================  ==========  ==========

The own checks all passed on R6's build, each bad case failing as it must
(runs/r6/checks.txt): divider and four-state simulation, floorplan, clock
report, and the scan shift through all eight chains. ``make handoff`` wrote
the views, and ``make handoff-readback`` read them back
(runs/r6/handoff_readback.txt). OpenSTA on the netlist, SPEF and each mode's
hand-off SDC gave sign-off's worst slacks in both modes at SS and for hold at
FF. Setup at FF read 228.4 ps against sign-off's 233.3 ps, since the hand-off
SDC refers each port budget to the register chosen at the slow corner, where
sign-off chooses it again at each corner. OpenROAD read the LEF (1,022 signal
and 2 supply pins, obstructions on M1 to M7) and both Liberty models (455
setup, 451 hold and 479 clock-to-output arcs each, no LEF pin without a
Liberty pin).

Make ran the three ECO sessions that pass the database on unchanged once
more in each later make that needed the final database, with the same
result, because Tcl's file copy had kept the source's date. That is fixed in
commit 4c17b73, after R6.

DRT-1231: the cause
-------------------

The reading above was close but not the cause. The detailed router's source
(FlexDRWorker::initNets_searchRepair and initNet_term_helper, OpenROAD)
shows it. The router works the die in workers, rectangles of a few
global-route cells (570 nm here) whose edges move from pass to pass, and it
cuts every wire where it crosses a worker's edge, so a routed database holds
wire ends on the cell grid's lines. When a later pass sets up a worker on
routed wires, every wire end inside the worker that lies in a pin's shape of
the same net makes that pin one of the worker's terminals, and the router
then takes the pin's access points that lie inside the worker. With none
there it stops with DRT-1231. So the error needs a pin whose shape crosses
a grid line, a wire that reaches the pin from across that line, a cut on the
line, and a worker that begins there.

The scan flop SDFHx1 has such pins: SE joins its two M1 shapes by an M2
strip 1.018 um long, and SI and D have short M2 shapes beside their M1
access points. At the pin that stopped run R5's round,
u_dict_install.copy_wdata[147]/SI, the M2 shape runs from x 80.819 to
80.942 um, a grid line lies at 80.940, and the pin's access point is on M1
at 80.865. Its net _023830_ reaches the shape on M2 from the east and was cut
on the line (R5's DEF before the ECO stage)::

    NEW M2 ( 80940 37377 0 ) ( 81009 * )
    NEW M2 ( 80937 37377 0 ) ( 80940 * )

A worker whose west edge lay at 80.940 held that wire end and no access
point. At u_enc_pack.entry_data[2][28]/SE in run R3, the planar M2 wire above
ends at x 163.590, which is a grid line too.

The ECO stage now finds these nets before it routes (boundary_pin_nets): a
signal net with a wire end or via on a grid line inside a pin of its own,
where every access point of the pin lies on one side of that line (a
macro's pin, which keeps no access point in the database, stands for it by
its centre). Their wires are destroyed with those of the repaired nets, and
the router routes them again from the pins' access points. The round no
longer reroutes every scan-enable net. On run R3's routed database the
search finds 81 nets, among them all three pins at which R3's ECO attempts
and trials E1 to E3 stopped (net12149, net12001 and net12065, each an SE
pin). On R5's database before the ECO stage it finds 73, among them
_023830_. Those are the four pins at which any of our routes has stopped.

Trials E5 and E6 ran the slow-corner shift-mode session on R5's database
(7_3_eco_fast_func, R6's is the same) with ``ECO_VT_SWAP=0``, so that the
slew miss went to the repair round as in R5: repair_design put one buffer
on output11736's net. E5 ran the change before its last addition, the
count of such nets after the round; E6 ran the stage as committed
(14b1b37). Both ran on 6 threads beside run R7 and routed alike.

=====  ===================================  ===========  ===============================  =========
trial  nets routed again                    nets routed  detailed route violations        time
=====  ===================================  ===========  ===============================  =========
R5     repaired nets and every SE net       204          5,966, 892, DRT-1231 in pass 3   stopped
E5     repaired nets and 73 across a line   75           870, 115, 51, 0                  23 min
E6     as E5, the stage as committed        75           870, 115, 51, 0                  23 min
=====  ===================================  ===========  ===============================  =========

After each round the session read shift-mode hold at SS +11.5 ps and setup
+1,138.4 ps, with no miss. E6 then counted 36 nets that the round's own
passes had cut on a grid line inside a pin, which the next round that routes
would take again. Sign-off was not run on either database. The trials'
logs are summed up here; they are not kept in the repository.

Trial E7 ran the same round on run R8's database, in a copy of R8's build on
a clone of 4770e99: ``make final THREADS=8 ECO_VT_SWAP=0``, which reran only
the four ECO sessions. The round put one buffer (wire15692, BUFx2) on the
same net, routed 75 nets (73 across a line) from 870 violations to 0 in four
passes in 18 minutes, left 36 nets with a cut across a pin, and read
shift-mode hold at SS +11.5 ps and setup +1,138.4 ps. Then the full sign-off
run on that database (``signoff run signoff/cmp_lane.toml -j 7 --out
build/signoff_e7``, 37 minutes beside R8's release run) ended in SIGNOFF PASS
with 29 checks passing, the record check among them: 0 router violations,
opens or shorts, LVS and DRC clean as in R8, func setup +11.4 ps at SS and
hold +1.0 ps at FF (runs/e7/). So the stage's repair path has now run
through routing and sign-off once, on a repair that R8 itself did not need.


What is left: the round's own passes cut wires on grid lines too, and a
later pass of the same detailed route could meet such a cut inside a pin.
The stage counts what its round left, and the next round that routes takes
those nets again, but within one detailed route nothing prevents it. The
cuts that stopped runs R3 and R5 were all left by the first detailed route;
R5's round, with thousands of violations after rerouting every scan-enable
net, set up workers all over the block, one of them on that line. The
first detailed route of the flow (6_2) runs the same risk within itself,
and has not stopped on it in runs R3, R5, R7 and R8.

Run R7
------

Run R7 was ``make signoff THREADS=8`` as one command on a fresh clone of
b79646e, with build/ linked to an empty folder. Global route ended 25 minutes
after the start, and the detailed route went from 29,501 violations after
its first pass to 0 in 62 minutes. In the ECO stage the slow-corner
shift-mode session swapped the same NOR2x1 to SLVT as R6's, and the other
three sessions found nothing; the GDS was streamed 1 h 38 min after the
start. The finished and final DEF had the same checksums as R6's, and
KLayout's LayoutDiff found no difference between the two runs' GDS (the files
differed in their streams' time stamps, 480 bytes). So the flow rebuilt R6's
database exactly in one run at 8 threads.

The sign-off run had passed every check that had finished, from lock to sdc,
when a restart of the machine stopped it, 2 h 29 min after the start, with
routing and DRC still running. The build was lost with the machine, so R7
has no sign-off verdict and no record.

On a copy of R7's build at commit 4770e99, ``make final THREADS=4`` reran
the four ECO sessions of the changed stage (14b1b37): it made the same
swap, with no round, and wrote the same final DEF (same checksum). That run
showed that make had left the GDS as it was when the ECO stage rewrote the
database in the same make run, since the DEF, which has no recipe of its
own, kept its date; the GDS now depends on the final database too
(4770e99), and the GDS streamed again was the same by LayoutDiff.

Run R8
------

Run R8 was ``make signoff THREADS=8`` as one command on a fresh clone of
4770e99, with build/ linked to an empty folder, on a new machine of the same
kind (the earlier one and its builds were gone). The commit holds the ECO
stage's DRT-1231 fix (14b1b37, c734b0c) and the GDS rule (4770e99); the RTL
and every stage before the ECO stage are those of R6 and R7.

============================  ========  ================
part                          minutes   result
============================  ========  ================
synthesis to global route     14        0 overflow
detailed route                31        29,501, 5,072, 4,029, 187, 6, 0
finishing, ECO stage, GDS     6         one SLVT swap
sign-off run with --record    26        SIGNOFF PASS
own checks, hand-off views    12        all pass
whole make signoff            94        no error
============================  ========  ================

The detailed route passed through the same violation counts as R5's and
R7's (runs/r8/droute.txt). In the ECO stage the slow-corner shift-mode
session swapped _106181_ from NOR2x1_ASAP7_75t_L to NOR2x1_ASAP7_75t_SL for
its one slew miss, and the other three sessions found nothing to repair
(runs/r8/eco.txt), so the stage made no repair round. The sign-off run
ended in SIGNOFF PASS with 28 checks passing and none open
(runs/r8/signoff.txt), and its 19 figures, written to runs/signoff.csv by
``--record``, are R6's to the last digit: the file is unchanged. The flow's
final summaries, the clock report and the hand-off read-back equal R6's
line for line, and the layout pictures are the same files byte for byte. So
the flow rebuilt R6's database from committed files in one command on
another machine, as far as these reports show; R6's DEF and GDS were gone
with the earlier machine and could not be compared by checksum.

The figures of R8, from its sign-off run unless named:

========  ======  ======  ==========  ========================================
mode      kind    corner  slack, ps   worst endpoint
========  ======  ======  ==========  ========================================
func      setup   SS      +10.2       host_rd_ready into u_host_if.host_rd_data
func      setup   TT      +152.1
func      setup   FF      +233.3
both      hold    SS      +11.5       scan shift into u_dict_install.copy_wdata[229]/SI
both      hold    TT      +6.8        as at SS
both      hold    FF      +1.0        scan shift into g_enc[2].u_enc_lane.e2_entry[0][12]/SI
shift     setup   SS      +1,138.3
shift     setup   TT      +1,306.5
shift     setup   FF      +1,398.0
========  ======  ======  ==========  ========================================

The worst endpoints are those of R6, on the same database. Clock report
(runs/r8/clock_report.txt): core_clk 279.0 ps at most and 255.9 mean,
mc_clk 269.9, meta_clk 270.8, worst skew 58.7 ps (core_clk to core_clk).
Static IR drop 1.12% (VDD) and 1.64% (VSS), power 90.2 mW at TT on
test=workload, 546,301 um of wire, 10,936 um2 of cells in sign-off's count
(11,131 um2 and 80,593 cells with taps in the flow's), DRC 0 markers in the
98 windows the deck ran on.

The own checks all passed, each bad case failing as it must
(runs/r8/checks.txt), and ``make handoff-readback`` gave the figures of
R6's (runs/r8/handoff_readback.txt).

Continuous integration
----------------------

CI ran its parts one after another and took 26 minutes. The parts now run
side by side under ``make -k -j 4``, with the sign-off command's share pinned
to 10 cores, so the simulations of ``signoff run --only
lock,design,bench,coverage,mutants`` run while the flow synthesizes and
places. On a scratch clone from an empty build folder, confined to 8 cores
while other runs loaded the machine, the total went from 2,050 s to 1,028 s.
The flow through placement and the early sign-off run (about 17 minutes) are the
critical path now. A clean clone of 5aab764 with an empty HOME passed
``.ci/run`` in 16 minutes on 7 cores, and one of 96dbc01 in 12.5 minutes on
the whole machine. CI runs every part that it ran before.

Not run or not checked
----------------------

- The first detailed route (6_2) and an ECO round's own detailed route cut
  wires on grid lines inside pins too, and nothing prevents a later pass of
  that same route from stopping on one with DRT-1231. The stage counts what
  a round left (36 nets in trials E6 and E7), and the next round takes those
  nets again. No run has stopped so in the first detailed route.
- Sign-off was not run on the databases of trials E4, E5 and E6.
- The hand-off models cover func mode only, at SS and FF, and TT has no
  model.
- DRC ran on 98 of the die's 486 windows; LVS traced metal to cell pins
  with no device extraction, since the kit has no LVS deck; every figure
  that touches an SRAM rests on its typical-only model.

Release runs
------------

``signoff run signoff/cmp_lane.toml --release`` on R6's build, after the
recorded run, compared its figures with runs/signoff.csv and found nothing
open (runs/r6/release.txt)::

    SIGNOFF PASS cmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On R8's build, after ``make signoff``, ``signoff run signoff/cmp_lane.toml
--release -j 8 --out build/signoff_release`` took 36 minutes, beside trial E7's sign-off run
(runs/r8/release.txt)::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cmp_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is commit 4770e99, which R8 built and signed off.
