# cmp_lane

cmp_lane is one of the four inline compression lanes of a CXL memory
expander, in ASAP7. It comes as three designs of one RTL: the base grade at
1.0 GHz (SS, 0.63 V, 100 C), a fast grade at 1.11 GHz on the same outline
and pins, and a compact derivative at 1.0 GHz on a die 16% smaller with the
same pins in the same order. Write lines of 64 bytes from the host are
compressed word by word against a 512-entry dictionary (zero, index, index
plus an 8-bit delta, or raw) and leave toward the memory controller as one
or two 256-bit beats. Read lines come back, are expanded and go out to the
host. A background sampler builds the next dictionary version, and a tracker
holds each install until no stored line needs the slot it overwrites. Each
direction carries one line every 4 core cycles. The block has core_clk,
mc_clk and meta_clk made on the block by dividing clock gates (2:1 and 4:1),
ring_clk for the register ring and scan_clk, ten SRAM macros and about
65,000 standard cells after synthesis.

![final layout of the base grade by unit, run R20](runs/layout_units.png)

The picture is the final layout of the base grade (run R20) with fill
hidden, each cell coloured by the unit it belongs to. Cells whose names
don't show their unit take the unit of their neighbours on small nets, so
the borders are approximate. runs/layout.png shows the same layout with its
metal.

Status: release 1.5 holds the three designs, each laid out anew with the
reset repairs: the base grade (design of commit 35b28b8, run R20), the fast
grade (commit 3a62039, run R23) and the compact derivative (35b28b8, run
R22). Each was built in a fresh clone beside the locked files, and its full
sign-off run with ``--record`` ended in SIGNOFF PASS with 28 checks, the lock
check among them, with the own checks and the hand-off views passing.
The ``--release`` run of each then ended in SIGNOFF PASS with 29 checks,
record included (runs/r20/release.txt, runs/r22/release.txt,
runs/r23/release.txt). The runs are in the record "Reset repairs" and
runs/r20, runs/r22 and runs/r23.

## Release 1.5: reset repairs

Release 1.5 mends the reset faults that every earlier release carries, all
but one case (below), and lays out each design once with all of the mends. The record "Reset repairs"
under runs/ gives the runs and the bench results before and after.

- An mc_clk domain reset dropped both lines of mc_if's write staging, so a
  line whose first beat had never reached the memory port was lost with its
  record. It now drops the head line only, and the line behind it leaves
  after the reset.
- host_wr_ready, host_rd_valid, meta_in_ready and meta_out_valid were
  registers that the reset behind them cleared only at the edge where it
  acts, so a transfer could take place at that edge. A free event taken
  there was never applied, and LIVE0 stayed one high until por_rst_n. Each is
  now gated at the port with the synchronized reset, as mc_wr_valid and
  mc_rd_ready already were with the mc_clk domain's.
- The ring's copies of STATUS, FRAME_ERRORS and FREE_ERRORS could take the
  counts that a held domain reset had cleared. The core_clk and meta_clk
  snapshots are now taken only out of reset.
- The base grade is built from the same RTL as the other two (rtl/ with
  eco/rtl), so CTRL.raw_only is ordinary logic there too, and the metal-only
  ECO of release 1.1 left the build. Its scripts (flow/eco_dump.py,
  flow/eco_patch.py, flow/eco_map.tcl, flow/eco_route.tcl,
  scripts/eco_slack.tcl, scripts/eco_slack_table.py), its patches
  (eco/rtl.patch, eco/tb.patch), its design file (eco/design.json) and its
  sign-off configuration (signoff/cmp_lane_eco.toml) stay in the tree and run
  at commit 7c7f5c1 (``make eco-final`` after ``make final``). The ECO's
  bench is now the one bench, tb/cmp_lane_tb.sv.
- Every grade ends its scan chains on registers chosen by name
  (SCAN_FIXED_ENDS), so the ring_clk chain ends on u_reg_ring.write_raw_only
  in each and no crossing entry follows the placement.
- Each grade's hand-off LEF is held to release 1.1's pin order on every edge
  (``make lef-pins-order`` with its bad twin).
- The flow's ECO stage reads the parasitics before the constraints
  (3a62039), so that it times each port against the reference register that
  sign-off chooses. The fast grade's run R23 was made with it.
- The encode latency is counted to the mc_clk edge at which the first memory
  write beat is taken, one core cycle later than the earlier count, which
  stopped at the first core_clk edge with mc_wr_valid high.

Not mended: a core_clk domain reset reaches mc_rd_ready only at the first
mc_clk edge at or after the edge where the core reset acts, so the memory
read port can still take one beat at that edge, and that beat is dropped with
the rest of its line. Gating mc_rd_ready with the synchronized core reset
would leave that path one core cycle where the memory port's output budget is
1,000 ps of it, and the synchronizer and the top, where the core reset could
be taken at an mc_clk edge instead, are locked with the specification's
limits. The bench's check of this case (``+test=core_reset +read_stop``)
fails, and it is kept out of the sign-off runs.

Releases 1.0 to 1.4 carry all of these faults: release 1.0 (commit 4770e99,
run R8), release 1.1 (b888c85, run R11, rebuilt as run R15), release 1.2
(18e7c66, run R14), release 1.3 (01d15f8, run R17) and release 1.4 (523cdcc,
run R19). Their records stay under runs/.

## Targets and results

One column for each design of release 1.5. Sign-off figures come from each
design's full sign-off run, clock figures from ``make clock-report`` on its
final database with the extracted SPEF, the SLVT share from the flow's final
report. The SRAMs' Liberty is typical only (with a 10% derate in the SDC),
so paths through them and the power figures are estimates.

| target | limit, base and compact / fast | base grade, R20 | fast grade, R23 | compact derivative, R22 |
|---|---|---|---|---|
| core_clk period | 1,000 / 900 ps | 1,000 ps | 900 ps | 1,000 ps |
| write, read throughput | 4 cycles a line | 4.000, 4.000 | 4.000, 4.000 | 4.000, 4.000 |
| encode, decode latency | 14, 10 cycles | 14, 8 | 14, 8 | 14, 8 |
| cells | 100,000 ceiling | 65,319 after synthesis, 82,227 in the flow's count | 65,339 after synthesis, 82,508 in the flow's count | 65,339 after synthesis, 80,620 in the flow's count |
| utilization | about 53%, compact about 63% | 53.2% (11,069 um2 of cells) | 53.2% (11,102 um2 of cells) | 63.2% (11,012 um2 of cells) |
| die area | 48,009 um2, compact 40,800 um2 | 48,009 um2 | 48,009 um2 | 40,387 um2 |
| setup, func mode | 0 ps | +16.4 SS, +182.0 TT, +268.9 FF | +12.0 SS, +160.9 TT, +228.2 FF | +4.3 SS, +212.4 TT, +286.9 FF |
| hold, both modes | 0 ps (own target +5) | +24.7 SS, +17.7 TT, +8.1 FF | +23.6 SS, +15.5 TT, +8.5 FF | +14.8 SS, +7.6 TT, +0.1 FF |
| setup, shift mode | 0 ps | +1140.9 SS | +1095.9 SS | +1219.1 SS |
| insertion delay core_clk | 350 ps | 281.5 | 276.1 | 294.2 |
| insertion delay mc_clk, meta_clk | 420 ps | 273.5, 288.0 | 277.7, 262.1 | 282.1, 266.2 |
| skew in and across core, mc, meta | 80 ps | 50.2 worst (core_clk to core_clk) | 55.0 worst (core_clk to core_clk) | 55.2 worst (core_clk to core_clk) |
| SLVT share | 25% of cells | 1.0% | 1.2% | 1.2% |
| static IR drop | 2% a rail | VDD 1.19%, VSS 1.11% | VDD 1.45%, VSS 1.20% | VDD 1.42%, VSS 1.16% |
| power at TT, test=workload | fast and compact at most 90.4 mW, leakage 1.41 mW | 90.4 mW, 1.405 mW of it leakage | 83.6 mW, 1.379 mW of it leakage | 75.8 mW, 1.374 mW of it leakage |
| signal layers, wire | M1 to M7 | M2 to M7, 553,000 um | M2 to M7, 557,091 um | M2 to M7, 553,174 um |
| routing, DRC, LVS | clean | clean (DRC in 98 windows) | clean (DRC in 98 windows) | clean (DRC in 85 windows) |
| mutants | 85% of 30, 70% of 20 | 93.3% and 90.0% | 93.3% and 95.0% | 93.3% and 90.0% |
| coverage | 90% lines and branches | 99.9% and 99.4% | 99.9% and 99.4% | 99.7% and 99.1% |

## Open items

- mc_rd_ready at the first mc_clk edge of a core_clk domain reset (Release
  1.5, above). The bench's check of it fails and is kept out of the sign-off
  runs.
- The base grade and the compact derivative were built with the ECO stage of
  35b28b8, which timed port paths against a reference register chosen
  before the parasitics were read. Since 3a62039 the stage reads the
  parasitics first, so ``make signoff`` and ``make signoff-compact`` at a
  later commit repair hold on such paths as well and give different
  databases; neither has been run at a later commit. The compact's hold at
  FF in shift mode is +0.1 ps, on scan_in[3] into u_enc_pack.delay_tag[1][5],
  a path of that kind.
- The encode latency is 14 cycles, at its limit, in every design.
- Setup at SS is +4.3 ps in the compact derivative.
- The reset checks of the ring's copies place each reset on a 20 ns grid
  measured at 1.0 ns, so at the fast grade's 0.9 ns only their pass is
  shown (verification summary, Reset checks).
- The review rows that were not changed stand in the design review with the
  run that covers them: the band between the macro rows (S30), spare islands
  near encode pin edges (S32), the south pins in g_enc[1]'s halo (S34) and
  the compact's fixed chain ends far from scan_out (S38).
- The fast grade's and the compact's register banks are not gated (16.5 mW
  estimated).
- DRC runs on a draw of windows (98 of 486 for the base and fast grades, 85
  of 425 for the compact). The SRAMs' Liberty is typical only, so paths
  through them and the power figures are estimates. LVS traces metal to cell
  pins without device extraction, since the kit has no deck.
- Mutant survivors dict_install.sv:250, enc_lane.sv:117, sampler.sv:135 and
  eco/rtl/reg_ring.sv:260 (verification summary).
- The fast grade's first layout, run R21, failed sign-off on one hold path
  (record "Reset repairs"); R23 replaced it.

## How to build

- ``make signoff`` builds the base grade from an empty build/flow to GDS,
  runs its full sign-off with ``--record``, the own checks on its RTL and
  database and its hand-off views with the pin order check. It fails if any
  part fails.
- ``make signoff-fast`` and ``make signoff-compact`` do the same for the fast
  grade (build/fast) and the compact derivative (build/compact).
  ``make GRADE=fast TARGET`` and ``make GRADE=compact TARGET`` run any flow
  stage or check on them (``place``, ``groute``, ``final``,
  ``clock-report``, ``handoff``, ``unit-power``, ``grade-slack``).
- A release run is made in a clone beside the locked files, so that the lock
  check counts, with build/ linked to an empty folder, and ``make seal`` then
  makes its build folder immutable.
- Release 1.5's databases: ``make final``, ``make GRADE=compact final``
  on a checkout of 35b28b8 (runs R20 and R22) and ``make GRADE=fast final``
  on a checkout of 3a62039 (run R23), at the thread counts of the record
  "Reset repairs"; their sign-off runs, own checks and
  views ran at later commits that change no stage's input. At HEAD the
  three sign-off targets build all three designs with the ECO stage of
  3a62039.
- An earlier release is built by the same targets on a checkout of its
  commit (above); release 1.1 there is ``make signoff``, which includes its
  metal-only ECO.

## Building and checking

The tools are the machine's: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. Sign-off is the
installed ``signoff`` command, which the project needs and does not contain.

- ``make ci`` is the test command, as CI runs it. It runs side by side the
  reference model's tests; ``signoff run signoff/cmp_lane.toml --only
  lock,design,bench,coverage,mutants``; ``signoff run
  signoff/cmp_lane_fast.toml --only lock,design,bench,coverage``; the check
  that fast/rtl.patch gives the files in fast/rtl; the divider and four-state
  simulations with their bad inputs, the four-state one on the fast grade's
  RTL too; the flow through placement with the floorplan check and its bad
  input; and ``signoff run --early`` on the placed database of each grade
  (the fast grade's flow runs through placement in build/fast, and the
  compact derivative's in build/compact, with its floorplan check against its
  own outline and pin order and that check's bad input). The compact
  derivative's RTL is the fast grade's, so its function checks are the fast
  grade's. ``CI_JOBS``, ``SIGNOFF_CI_CORES`` and ``SIGNOFF_CI_SIDE_CORES`` set
  the parallelism. ``.ci/run`` on a clean clone of 3a62039 with an empty HOME
  passed in 21 min 39 s with ``CI_JOBS=5``, ``SIGNOFF_CI_CORES=3`` and
  ``SIGNOFF_CI_SIDE_CORES=2``, beside two sign-off runs on the 15 cores
  (later commits change documents and records only).
- ``make handoff`` writes the hand-off views from the final database into
  ``build/flow/handoff/`` (``build/fast/handoff/``, ``build/compact/handoff/``
  for the other designs): GDS, LEF, Liberty at SS and FF, netlists, SPEF and
  a standalone SDC per mode. ``make handoff-readback`` reads them back with
  OpenSTA and OpenROAD. The integration notes describe them.
- ``make check-scan``, ``make clock-report``, ``make check-floorplan``,
  ``make check-divider``, ``make check-xprop``, ``make lef-pins-order`` and,
  for the compact derivative, ``make check-power``: the own checks, each with
  a ``-bad`` target that must see it fail. They cover what the sign-off
  command does not measure: insertion delay and skew per domain, scan shift
  through every chain, utilization, SLVT share, the fixed outline, pin sides,
  pin order and routing layers, the divided clocks' edges, unknowns after
  reset and the compact derivative's power targets.
- ``make place``, ``make cts``, ``make groute``, ``make route``, ``make
  final``: the flow stage by stage into ``build/flow``, one OpenROAD script a
  stage, each saving a database. A stage reruns when the content of its
  inputs changes. ``THREADS`` sets the thread count, and runs repeat exactly
  at a fixed count.

Where the sign-off command cannot judge an item, ``signoff/pending`` says so
in a row whose reason starts with 'tool:'. There is none at present.

## RTL

design.json lists the base grade's files: rtl/ with the three files of
eco/rtl in place of their namesakes (CTRL.raw_only and ID 0x434D0002). The
fast grade and the compact derivative take the same files with the gated
SRAM wrappers of fast/rtl, held to rtl/ by fast/rtl.patch (``make
check-fast-patch``). Most of rtl/ and eco/rtl is locked with the
specification's limits (``signoff lock``); the port units (host_if, mc_if,
meta_if) and reg_ring are not.

## Contents

| path | content |
|---|---|
| doc/ | the specification with its floorplan and clocking, the interface, the integration notes, the design review and the verification summary |
| rtl/ | SystemVerilog, one module per file; rtl/models holds the macro models |
| eco/ | the RTL files that carry CTRL.raw_only, and the metal-only ECO of release 1.1 (patches and design file), which runs at 7c7f5c1 |
| fast/ | the fast speed grade's design file (core_clk at 900 ps), its gated SRAM wrappers (fast/rtl) and their patch against rtl/ |
| compact/ | the compact derivative's design file (the fast grade's files at the base grade's clocks) |
| tb/ | the self-checking top-level bench |
| model/ | the reference model |
| tests/ | model tests, generated cases, own simulation and scan checks |
| constraints/ | SDC for the func and shift modes, constraints/fast, which reads them at the fast grade's period, and constraints/compact/pins.tsv, release 1.1's pin order (generated) |
| flow/ | Yosys and OpenROAD scripts, one per stage, the hand-off views, their settings and those of the fast grade (flow/fast.mk) and the compact derivative (flow/compact.mk) |
| scripts/ | own checks on the layout, the pins, the clock trees and the power targets, the hand-off read-back, and the power and slack tables |
| signoff/ | sign-off configuration, the locked limits and the open items |
| runs/ | the run table, a record of each run that decided something, layout pictures and report excerpts |
