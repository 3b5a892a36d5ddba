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

![final layout of the base grade by unit, run R27](runs/layout_units.png)

The picture is the final layout of the base grade (run R27) with fill
hidden, each cell coloured by the unit it belongs to. Cells whose names
don't show their unit take the unit of their neighbours on small nets, so
the borders are approximate. runs/layout.png shows the same layout with its
metal.

Status: release 1.6 holds the three designs with the memory port reset
mends, and each is signed off. The fast grade (run R25) and the compact
derivative (run R26) were laid out from an empty build folder at commit
ae6d7c4 in fresh clones beside the locked files. The base grade (run R27)
is run R24's layout of ae6d7c4 with the flow's ECO stage run again at
0df6302, which buffers register clock pins over 55 ps at FF in the base
grade as in the other two designs. R24's own sign-off had failed on the
clock slew at one spare register's clock pin. Each design's full sign-off
run with ``--record`` ended in SIGNOFF PASS with 28 checks, the lock check
among them, and its ``--release`` run, which also compares its figures with
runs/signoff.csv, in SIGNOFF PASS with 29. Their own checks and hand-off
views passed. The record "Memory port reset mends" under runs/ gives the
runs.

Every domain reset behaves at the ports as the interface and the
specification's Resets section give it: no port accepts a transfer while the
logic behind it is in reset. An mc_clk domain reset drops only the write
line that has been on the memory write port, and the core_clk domain acts
on its reset one core cycle after mc_rd_ready has closed. core_rst_n must
stay asserted for at least four core_clk cycles.

## Targets and results

One column for each design of release 1.6. Sign-off figures come from each
design's full sign-off run, clock figures from ``make clock-report`` on its
final database with the extracted SPEF, the SLVT share from the flow's final
report. The SRAMs' Liberty is typical only (with a 10% derate in the SDC),
so paths through them and the power figures are estimates.

| target | limit, base and compact / fast | base grade, R27 | fast grade, R25 | compact derivative, R26 |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, 28 checks; release run PASS, 29 | PASS, 28 checks; release run PASS, 29 | PASS, 28 checks; release run PASS, 29 |
| core_clk period | 1,000 / 900 ps | 1,000 ps | 900 ps | 1,000 ps |
| write, read throughput | 4 cycles a line | 4.000, 4.000 | 4.000, 4.000 | 4.000, 4.000 |
| encode, decode latency | 14, 10 cycles | 14, 8 | 14, 8 | 14, 8 |
| cells | 100,000 ceiling | 65,375 after synthesis, 82,472 in the flow's count | 65,395 after synthesis, 82,011 in the flow's count | 65,395 after synthesis, 80,618 in the flow's count |
| utilization | about 53%, compact about 63% | 53.2% (11,097 um2 of cells) | 53.1% (11,053 um2 of cells) | 63.2% (11,012 um2 of cells) |
| die area | 48,009 um2, compact 40,800 um2 | 48,009 um2 | 48,009 um2 | 40,387 um2 |
| setup, func mode | 0 ps | +9.7 SS, +200.8 TT, +283.7 FF | +6.3 SS, +146.8 TT, +215.7 FF | +6.5 SS, +211.3 TT, +274.8 FF |
| hold, both modes | 0 ps (own target +5) | +22.6 SS, +16.4 TT, +8.1 FF | +27.0 SS, +16.2 TT, +8.3 FF | +21.5 SS, +15.8 TT, +7.7 FF |
| setup, shift mode | 0 ps | +1186.9 SS | +1121.4 SS | +1125.5 SS |
| insertion delay core_clk | 350 ps | 281.6 | 302.1 | 307.4 |
| insertion delay mc_clk, meta_clk | 420 ps | 268.2, 256.1 | 282.4, 288.3 | 268.2, 265.5 |
| skew in and across core, mc, meta | 80 ps | 58.5 worst (core_clk to core_clk) | 56.5 worst (core_clk to core_clk) | 62.0 worst (core_clk to core_clk) |
| SLVT share | 25% of cells | 1.0% | 1.3% | 1.2% |
| static IR drop | 2% a rail | VDD 1.19%, VSS 1.62% | VDD 1.27%, VSS 1.20% | VDD 1.51%, VSS 1.10% |
| power at TT, test=workload | fast and compact at most 90.4 mW, leakage 1.41 mW | 90.5 mW, 1.405 mW of it leakage | 83.6 mW, 1.380 mW of it leakage | 76.0 mW, 1.376 mW of it leakage |
| signal layers, wire | M1 to M7 | M2 to M7, 552,887 um | M2 to M7, 557,741 um | M2 to M7, 554,080 um |
| routing, DRC, LVS | clean | clean (DRC in 98 windows) | clean (DRC in 98 windows) | clean (DRC in 85 windows) |
| mutants | 85% of 30, 70% of 20 | 93.3% and 95.0% | 93.3% and 100% | 93.3% and 95.0% |
| coverage | 90% lines and branches | 99.9% and 98.9% | 99.9% and 98.9% | 99.7% and 98.7% |

## Open items

- The encode latency is 14 cycles, at its limit, in every design.
- The base grade's database (run R27) was not built from an empty folder.
  Its stages up to the routed finish are run R24's, copied into R27's
  build folder, where none of them ran again since their inputs were
  unchanged, and only the ECO stage ran. ``make final THREADS=4`` at 0df6302
  or later is expected to give the same database, but that was not run.
- Setup at SS is +6.3 ps in the fast grade and +6.5 ps in the compact
  derivative, and +9.7 ps in the base grade. The base grade's VSS drop is
  1.62%, which leaves 0.38% to the chip grid.
- core_rst_n must stay asserted for at least four core_clk cycles, one more
  than the other domain resets. With three, the core_clk domain can act after
  the pin has risen again (design review, S44).
- A memory read beat taken at the mc_clk edge one core cycle before a
  core_clk domain reset acts is dropped with its line, as the interface
  states.
- The sign-off runs of R25 and R26 and their release runs used the bench
  of 0be7e49. Commit fb98a0b changed test=ring's install with
  sample_enable clear, which failed with some seeds because the bench
  expected an empty dictionary (verification summary, Bench runs). The base
  grade's runs used the new bench, and CI runs it on the fast grade's RTL.
- The reset checks of the ring's copies place each reset on a 20 ns grid
  measured at 1.0 ns, so at the fast grade's 0.9 ns only their pass is
  shown (verification summary, Reset checks).
- The review rows that were not changed stand in the design review with the
  run that covers them: the band between the macro rows (S30), spare islands
  near encode pin edges (S32), the south pins in g_enc[1]'s halo (S34) and
  the compact's fixed chain ends far from scan_out (S38).
- The fast grade's and the compact's register banks are not gated (16.5 mW
  estimated).
- DRC runs on a draw of windows. The SRAMs' Liberty is typical only, so
  paths through them and the power figures are estimates. LVS traces metal
  to cell pins without device extraction, since the kit has no deck.
- Mutant survivors rtl/dict_install.sv:250 and rtl/enc_lane.sv:117 in every
  design, and eco/rtl/reg_ring.sv:260 among the base grade's and the
  compact's control mutants (verification summary).
- The seed-2 mutant draw (``signoff run signoff/cmp_lane.toml --only mutants
  --seed 2``) at fb98a0b caught 28 of 30 and 18 of 20 in control logic. Its
  survivors eco/rtl/cmp_lane.sv:359, rtl/enc_lane.sv:117, rtl/sampler.sv:63
  and rtl/dec_unpack.sv:137 stand with the reasoning of the verification
  summary. Its port trace comparison was made on release 1.0, and again at
  fb98a0b for sampler.sv:63 and dec_unpack.sv:137 only.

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
- Release 1.6's databases are ``make GRADE=fast final THREADS=4`` and
  ``make GRADE=compact final THREADS=4`` on checkouts of ae6d7c4 (runs R25
  and R26), and for the base grade ``make final THREADS=4`` on a checkout of
  0df6302 (run R27), which differs from ae6d7c4 only in the ECO stage's
  setting for the base grade. The fast grade's and the compact's sign-off
  runs, own checks and views ran at 658ca53 and their release runs at
  0be7e49, the base grade's at fb98a0b. None of these later commits changes
  a stage's input.
- An earlier release is built by the same targets on a checkout of its
  commit (Releases, below); release 1.1 there is ``make signoff``, which
  includes its metal-only ECO.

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
  the parallelism. ``.ci/run`` on a clean clone of d299be1 with an empty HOME
  passed in 14 min with the default parallelism (``CI_JOBS=8``,
  ``SIGNOFF_CI_CORES=6``, ``SIGNOFF_CI_SIDE_CORES=4``) on the 15 cores with
  no other run beside it (later commits change this README only).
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
meta_if), reg_ring, clk_rst, rst_sync and the top (eco/rtl/cmp_lane.sv) are
not.

The metal-only ECO of release 1.1, which added CTRL.raw_only on spare cells,
is no longer part of any build: every design is built from rtl/ with
eco/rtl. Its scripts (flow/eco_dump.py, flow/eco_patch.py, flow/eco_map.tcl,
flow/eco_route.tcl, scripts/eco_slack.tcl, scripts/eco_slack_table.py), its
patches (eco/rtl.patch, eco/tb.patch), its design file (eco/design.json) and
its sign-off configuration (signoff/cmp_lane_eco.toml) stay in the tree,
outside the build and CI, and run at commit 7c7f5c1 (``make eco-final``
after ``make final``).

## Releases

Each release's records stay under runs/. Later releases mend faults that the
earlier ones carry; the records give them.

| release | content | commit | runs | record |
|---|---|---|---|---|
| 1.0 | base grade | 4770e99 | R8 | Closure run |
| 1.1 | base grade with CTRL.raw_only by metal-only ECO | b888c85 | R11, rebuilt as R15 | Metal-only ECO: CTRL.raw_only |
| 1.2 | fast grade | 18e7c66 | R14 | Fast speed grade |
| 1.3 | fast grade with gated SRAMs | 01d15f8 | R17 | Fast grade power |
| 1.4 | compact derivative | 523cdcc | R19 | Compact derivative |
| 1.5 | all three designs with reset repairs | 35b28b8 (base, compact), 3a62039 (fast) | R20, R22, R23 | Reset repairs |
| 1.6 | all three designs with the memory port reset mends | 0df6302 (base), ae6d7c4 (fast, compact) | R27, R25, R26 | Memory port reset mends |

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
