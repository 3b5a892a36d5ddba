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

![final layout by unit, run R11](runs/layout_units.png)

The picture is the final layout of release 1.1 (run R11's ECO database) with
fill hidden, each cell coloured by the unit it belongs to. Cells whose names
don't show their unit take the unit of their neighbours on small nets, so
the borders are approximate. runs/layout.png shows the same layout with its
metal.

Status: run R11, ``make signoff THREADS=8`` on a fresh clone of b888c85
from an empty build folder, ended the base's full sign-off run in SIGNOFF
PASS (28 checks) and the ECO's in SIGNOFF PASS (29 checks, frozen among
them), with every own check and hand-off read-back passing. ``signoff run
signoff/cmp_lane_eco.toml --release`` on its build then ended in SIGNOFF
PASS (30 checks, record included; runs/r11/release.txt).

## Release 1.1

Release 1.1 is the design of commit b888c85, signed off by run R11; the
later commits add only its records and documents. It is release
1.0's RTL on a new base that carries spare cells, and one metal-only ECO on
that base which adds CTRL bit 1, raw_only (every write line stored raw while
it is set), and reads ID 0x434D0002 (interface, Register ring). The base's
RTL (rtl/) is release 1.0's, unchanged since e09d4ad and locked; the ECO's
RTL and bench are full copies under eco/ with their patches against rtl/ and
tb/, its own design file and its own sign-off configuration
(signoff/cmp_lane_eco.toml) with a [frozen] table that starts from the
base's routed database.

Changed since release 1.0:

- Spare cells (specification, Spare cells): 66 islands of 12 gates (792
  dont_touch gates, about 1.2% of the logic cells) within about 20 um of
  every point of free core, and 34 spare registers on the four clock domains,
  clocked by their trees and on their scan chains.
- The ECO stage repairs hold below +5 ps on the routed database in both modes
  at SS and FF, and judges slew and capacitance at both corners. A slew or
  capacitance miss is mended by an SLVT swap of its driver and the buffers
  ahead of it, else in a repair round that also splits a net still over the
  limit.
- The metal-only ECO flow (make eco-final): the patch is derived from the
  resynthesized ECO RTL against the routed base by simulation, mapped onto
  the spare gate types, placed on free spares and routed with no cell added,
  removed or moved (records "Base with spare cells" and "Metal-only ECO:
  CTRL.raw_only").
- `make signoff` builds the base, signs it off, makes the ECO, signs it off
  with `--record`, runs the own checks on the ECO and writes the hand-off
  views from the ECO database.
- The bench: a raw_only phase in test=ring of the ECO bench, and new phases
  in the base bench for the seed-2 mutant draw (27 of 30, bar 26).
- The design review of release 1.1 (S7 to S16), DRC on 249 of release 1.0's
  486 windows, and pin spans and strap counts read from release 1.1's
  database.

Run R11's ECO, from its sign-off run's frozen check (runs/r11/signoff_eco.txt):

| item | R11 |
|---|---|
| cells added, removed, resized, moved | 0, 0, 0, 0 |
| ports, pin order, outline, base layers | 0 changes each |
| nets rerouted | 142 |
| spare gates and registers taken | 53 and 5 |
| changed paths, SS func | data_enable[0..3] D from +243.9 to +245.7 ps in the base to +135.3 to +192.3 ps |

Spares left after the ECO (runs/r11/eco_patch.txt): 57 AND2, 66 AO22, 61
AOI21, 64 AOI22, 66 BUF, 127 INV, 62 NAND2, 57 NOR2, 56 OAI21, 57 OR2, and 14
core_clk, 4 mc_clk, 8 meta_clk and 3 ring_clk registers.

Still open:

- DRC: three draws on the ECO database (98 windows each, 0 markers) could
  not be placed on the die's grid, so the distinct windows checked are not
  counted (runs/r11/drc_draws.txt); release 1.0's draws left 237 windows
  never checked.
- The SRAMs' Liberty is typical only; LVS traces metal to cell pins
  without device extraction, since the kit has no deck.
- Survivor sampler.sv:135 is reached by the bench but does not reach a port
  (doc/verification.rst); no bench run checks the register copies read
  while a domain is held in reset.
- Run R10 was lost with its machine, without a sign-off verdict.

## Release 1.0

Release 1.0 is commit 4770e99, signed off by run R8 (`make signoff` from a
fresh clone, SIGNOFF PASS, then `--release`), with no spare cells. Its
figures are in the record "Closure run" and runs/r8/. Further DRC draws on
its database checked 249 of the die's 486 windows, with 0 markers
(runs/r8/drc_draws.txt).

## Targets and results

The table gives release 1.0's figures, from run R8 (record "Closure run"
under runs/): sign-off figures from its full sign-off run, clock figures
from `make clock-report` on its final database with the extracted SPEF.
Release 1.1's figures from run R11 are in the records "Base with spare
cells" and "Metal-only ECO: CTRL.raw_only" and in runs/r11/; in the ECO's
sign-off run: setup +12.9 ps at SS in func mode, hold +7.0 ps at FF in both
modes, utilization 53.2%, IR drop 1.27%, power 90.4 mW at TT, insertion
delay 276.1 ps on core_clk and 278.6 ps on meta_clk, skew 55.3 ps at worst,
the throughput and latency figures unchanged (4.000, 13 and 8 cycles), and
raw_only lines at 4 cycles a line with encode latency 13. The SRAMs' Liberty
is typical only (with a 10% derate in the SDC), so paths through them are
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
  lock,design,bench,coverage,mutants`, then `signoff run
  signoff/cmp_lane_eco.toml --only lock,design,bench,coverage` after a check
  that eco/rtl.patch and eco/tb.patch give the files in eco/, the divider and
  four-state simulations with their bad inputs, the flow through placement
  with the floorplan check and its bad input, and `signoff run --early` on
  the placed database. The parts run side by side (`CI_JOBS`,
  `SIGNOFF_CI_CORES`).
- `make signoff` builds the base from an empty build folder to GDS and runs
  its full sign-off run, then the metal-only ECO on the base's database
  (`make eco-final`) and its full sign-off run with `--record`, the
  project's own checks on the ECO and the hand-off views of the ECO database.
  It fails if any part fails. In run R11 it took 4 h 49 min on 8 threads,
  with other runs beside it.
- `make eco-final` derives, places and routes the ECO on `build/flow`'s
  final database into `build/eco` and reports the slack of every pin it
  connects against the base's (`build/eco/reports/eco_slack.rpt`).
- `make handoff` writes the hand-off views from the final database into
  `build/flow/handoff/` (for the ECO, `make signoff` writes them into
  `build/eco/handoff/`): GDS, LEF, Liberty at SS and FF, netlists, SPEF and a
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
files that design.json lists, unchanged since commit e09d4ad, and locked
with the specification's limits (`signoff lock`). A functional change after
the freeze is made as a metal-only ECO: full copies of the changed files in
eco/rtl and eco/tb, their patches against rtl/ and tb/, which make applies
to copies and compares, and the ECO's own design file and sign-off
configuration.

## Contents

| path | content |
|---|---|
| doc/ | the specification with its floorplan and clocking, the interface, the integration notes, the design review and the verification summary |
| rtl/ | SystemVerilog, one module per file; rtl/models holds the macro models |
| eco/ | the metal-only ECO of release 1.1: changed RTL and bench as full copies and patches, its design file |
| tb/ | the self-checking top-level bench |
| model/ | the reference model |
| tests/ | model tests, generated cases, own simulation and scan checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, the hand-off views and their settings |
| scripts/ | own checks on the layout and the clock trees, and the hand-off read-back |
| signoff/ | sign-off configuration, the locked limits and the open items |
| runs/ | the run table, a record of each run that decided something, layout pictures and report excerpts |
