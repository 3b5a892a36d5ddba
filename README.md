# cmp_lane

cmp_lane is one of the four inline compression lanes of a CXL memory
expander, in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C). Write lines of 64 bytes
from the host are compressed word by word against a 512-entry dictionary
(zero, index, index plus an 8-bit delta, or raw) and leave toward the memory
controller as one or two 256-bit beats. Read lines come back, are expanded
and go out to the host. A background sampler builds the next dictionary
version, and a tracker holds each install until no stored line needs the slot
it overwrites. Each direction carries one line every 4 core cycles. The block
has core_clk, mc_clk and meta_clk made on the block by dividing clock gates
(2:1 and 4:1), ring_clk for the register ring and scan_clk, ten SRAM macros
and about 65,000 standard cells after synthesis.

![final layout by unit, run R8](runs/layout_units.png)

The picture is the final layout of run R8 with fill hidden, each cell
coloured by the unit it belongs to. Cells whose names don't show their unit
take the unit of their neighbours on small nets, so the borders are
approximate. runs/layout.png shows the same layout with its metal.

The block is **signed off**. Run R8 was `make signoff THREADS=8` as one
command on a fresh clone of commit 4770e99, with build/ linked to an empty
folder: it built the flow from synthesis to GDS, and the full sign-off run
with `--record` ended in SIGNOFF PASS (28 checks pass, none open); every
own check passed and the hand-off views were built and read back. `signoff
run signoff/cmp_lane.toml --release` then passed on the same build.
signoff/pending is empty.

## Release 1.0

Release 1.0 is the design and flow of commit 4770e99, which run R8 built and
signed off, with the figures below. The RTL is e09d4ad's, unchanged since the
RTL freeze. Later commits change only documents and records. The hand-off
views are built by `make handoff` from the final database, and the
integration notes describe them.

Closed in this release:

- Hold in shift mode. The kit's clock gates passed no clock in the flow's
  shift-mode timing, so no stage repaired the registers behind them. The
  flow's Liberty copies now time them as sign-off does, and the shift-mode
  hold stage repairs them before routing (R3: -24.6 ps at FF, R8: +1.0 ps).
- The ECO stage judges the routed database one corner and one mode a
  session, as sign-off does, and repairs only what it finds. Slew and
  capacitance misses alone are mended by an SLVT swap of the driver.
- DRT-1231, at its cause (14b1b37). The detailed router cuts
  wires on its workers' edges, which lie on the global-route grid; a later
  pass that finds such a cut inside a pin, with all of the pin's access
  points beyond the line, stops. The ECO stage now routes those nets again
  with every round. The search names all four pins at which any of our
  routes had stopped, and a round on R5's database that had stopped there
  routed to 0 violations (trials E5 and E6). A round on R8's database (trial
  E7, one buffer for the slew miss that R8 mends by a Vt swap) routed to 0
  violations and its database passed the full sign-off run, so the stage's
  repair path has run through sign-off once.
- `make signoff` as one command from a fresh clone, to SIGNOFF PASS (R8).
- The GDS follows the final database, so that a repair by the ECO stage is
  streamed in the same make run (4770e99).
- The hand-off views, their read-back, the clock report per domain and the
  integration notes.
- CI runs its parts side by side: 12.5 minutes on a clean clone of 96dbc01
  with an empty HOME, against 26 before, and 7 minutes on a clean clone of
  4770e99 on the machine of run R8, beside R8's synthesis and placement.
  Nothing was dropped.

Still open:

- Cuts that an ECO round's own detailed route makes inside a pin are not
  prevented within that route (trials E6 and E7 left 36, which the next round would
  take again); the first detailed route runs the same risk and has not met
  it in runs R3, R5, R7 and R8.
- DRC ran on 98 of the die's 486 windows, LVS without device extraction, and
  every figure that touches an SRAM rests on its typical-only model.
- The hand-off timing models cover func mode only, at SS and FF.

## Targets and results

Every figure is from run R8 (record "Closure run" under runs/): sign-off
figures from its full sign-off run, clock figures from `make clock-report`
on its final database with the extracted SPEF. The SRAMs' Liberty is
typical only (with a 10% derate in the SDC), so paths through them are
estimates.

| target | limit | measured | run |
|---|---|---|---|
| write throughput | 4 cycles a line | 4.000 | bench test=workload, sign-off R8 |
| read throughput | 4 cycles a line | 4.000 | bench test=workload, sign-off R8 |
| encode latency | 14 cycles | 13 | bench test=latency, sign-off R8 |
| decode latency | 10 cycles | 8 | bench test=latency, sign-off R8 |
| cells | 100,000 ceiling | 65,052 after synthesis (sign-off's synth_cells), 73,910 placed logic cells (sign-off's placed_cells), 80,593 with the 6,683 tap cells (the flow's count) | sign-off R8, 7_final report |
| utilization | 53% | 52.9% (10,936 um2 of cells, 13,247 um2 of macros in 46,096 um2) | sign-off R8 |
| die area | 48,009 um2 | 48,009 um2 (267.786 x 179.28 um) | sign-off R8 |
| setup, func mode | 0 ps | +10.2 SS, +152.1 TT, +233.3 FF | sign-off R8 |
| hold, func mode | 0 ps | +11.5 SS, +6.8 TT, +1.0 FF | sign-off R8 |
| setup, shift mode | 0 ps | +1138.3 SS, +1306.5 TT, +1398.0 FF | sign-off R8 |
| hold, shift mode | 0 ps | +11.5 SS, +6.8 TT, +1.0 FF | sign-off R8 |
| insertion delay core_clk | 350 ps | 279.0 max, 255.9 mean | R8, clock report |
| insertion delay mc_clk, meta_clk | 420 ps | 269.9 and 270.8 max | R8, clock report |
| skew in and across core, mc, meta | 80 ps | 58.7 worst (core_clk to core_clk) | R8, clock report |
| SLVT share | 25% of cells | 1.0% (the clock tree's cells and one gate swapped by the ECO stage) | R8, 7_final report |
| static IR drop | 2% a rail | VDD 1.12%, VSS 1.64% | sign-off R8 |
| power | none | 90.2 mW at TT on test=workload, 58.3 of it in the SRAMs | sign-off R8 |
| signal layers | M1 to M7 | M2 to M7, 546,301 um of wire | sign-off R8 |
| routing, DRC, LVS | clean | 0 router violations, opens or shorts; DRC 0 markers in the 98 of 486 windows the deck ran on (46,812 markers in 17 rules that stock blocks break too are not judged); LVS clean, traced from metal to cell pins since the kit has no LVS deck | sign-off R8 |
| mutants | 85% of 30, 70% of 20 | 93.3% and 90.0% | sign-off R8 |
| coverage | 90% lines and branches | 99.9% and 99.1% | sign-off R8 |

Two cell counts appear above. The unit table of synthesis (65,587) sums the
cells of each unit before the netlist is flattened, and sign-off's
synth_cells (65,052) counts the standard cells of the flat netlist, after
flattening and its clean-up removed 535 cells (registers and gates whose
outputs nothing reads, and buffers between units). The specification's
section Size gives both by unit.

## Building and checking

The tools are the machine's: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. Sign-off is the
installed `signoff` command, which the project needs and does not contain.

- `make ci` is the test command, as CI runs it. It runs the reference
  model's tests, `signoff run signoff/cmp_lane.toml --only
  lock,design,bench,coverage,mutants`, the divider and four-state simulations
  with their bad inputs, the flow through placement with the floorplan check
  and its bad input, and `signoff run --early` on the placed database. The
  parts run side by side (`CI_JOBS`, `SIGNOFF_CI_CORES`), and the flow
  through placement is the longest of them.
- `make signoff` builds the whole flow from an empty build folder to GDS,
  then runs the full sign-off run with `--record`, the project's own checks
  and `make handoff`. It fails if any part fails. Run R8 took 1 hour 34
  minutes on 8 threads: 55 minutes to GDS (detailed route 31 minutes), 26
  minutes of sign-off run and 12 minutes of own checks and hand-off views.
  On the machine of the earlier runs the same flow took 1 hour 38 minutes
  to GDS (run R7).
- `make handoff` writes the hand-off views from the final database into
  `build/flow/handoff/`: GDS, LEF, Liberty at SS and FF, netlists, SPEF and a
  standalone SDC per mode. `make handoff-readback` reads them back with
  OpenSTA and OpenROAD. The integration notes describe them.
- `make check-scan`, `make clock-report`, `make check-floorplan`,
  `make check-divider`, `make check-xprop`: the own checks, each with a
  `-bad` target that must see it fail. They cover what the sign-off command
  does not measure: insertion delay and skew per domain, scan shift through
  every chain, utilization, SLVT share, the fixed outline, pin sides and
  routing layers, the divided clocks' edges and unknowns after reset.
- `make place`, `make cts`, `make groute`, `make route`, `make final`: the
  flow stage by stage into `build/flow`, one OpenROAD script a stage, each
  saving a database. A stage reruns when the content of its inputs changes.
  `THREADS` sets the thread count, and runs repeat exactly at a fixed count.

Where the sign-off command cannot judge an item, `signoff/pending` says so
in a row whose reason starts with 'tool:'. There is none at present.

## RTL freeze

The RTL is frozen at the first full pass (specification, RTL freeze): the
files that design.json lists, unchanged since commit e09d4ad. A change to
them needs a reason from a report, a review row or a failing test, named in
its commit message and in the run table.

## Contents

| path | content |
|---|---|
| doc/ | the specification with its floorplan and clocking, the interface, the integration notes, the design review and the verification summary |
| rtl/ | SystemVerilog, one module per file; rtl/models holds the macro models |
| tb/ | the self-checking top-level bench |
| model/ | the reference model |
| tests/ | model tests, generated cases, own simulation and scan checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, the hand-off views and their settings |
| scripts/ | own checks on the layout and the clock trees, and the hand-off read-back |
| signoff/ | sign-off configuration, the locked limits and the open items |
| runs/ | the run table, a record of each run that decided something, layout pictures and report excerpts |
