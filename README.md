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
(2:1 and 4:1), ring_clk for the register ring and scan_clk, about 65,000
cells after synthesis and ten SRAM macros.

![placed layout, run P3](runs/layout.png)

The picture is the placement of run P3. The encode copies sit on the south
edge, the decode banks and sampler tables on the north edge. The logic
gathers in the middle band and toward the east edge, where the memory ports
are, and the west strip kept for the host queue is only partly used.

The block is **not signed off**. The flow has reached global route with the
clock trees built (runs R1 and R2). Detailed route, the GDS and the full sign-off run
are not done, and the open items stand in `signoff/pending`. The bench
figures are from commit e09d4ad, and each layout figure names its run in
the run table under runs/.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| write throughput | 4 cycles a line | 4.000 | bench test=workload, e09d4ad |
| read throughput | 4 cycles a line | 4.000 | bench test=workload, e09d4ad |
| encode latency | 14 cycles | 13 | bench test=latency, e09d4ad |
| decode latency | 10 cycles | 8 | bench test=latency, e09d4ad |
| cells | about 50,000 | 65,576 after synthesis with CANDIDATES 6 | P4 |
| utilization | 53% | 54.3% placed, 56.0% after clock trees and repair | P4, R2 |
| setup at SS, 5% OCV, 3% uncertainty | 0 ps | core_clk -1.0, mc_clk +45.0, meta_clk +161.2 at global route | R2 |
| hold at SS and FF | 0 ps | +30.6 at SS at global route, +14.8 at FF after repair before routing | R2 |
| insertion delay core_clk | 350 ps | 369.3 max (a decode bank), 315.2 mean: missed | R2, clock report |
| insertion delay mc_clk, meta_clk | 420 ps | 336.4 and 354.1 max | R2, clock report |
| skew in and across core, mc, meta | 80 ps | 71.1 worst (within core_clk) | R2, clock report |
| SLVT share | 25% of cells | 0% | R2 |
| static IR drop | 2% a rail | not run | |
| signal layers | M1 to M7 | M2 to M7 | R2 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants, e09d4ad |
| coverage | 90% lines and branches | 99.9% and 99.1% | signoff coverage, e09d4ad |

Run R2 was made on the RTL of commit e09d4ad, which is the landing RTL, and
its clock figures are on global-route parasitics. The layout figures rest on
the SRAMs' typical-only Liberty with a 10% derate, so they are estimates.

## Building and testing

The tools are the machine's: Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3 with pytest. Sign-off is the
installed `signoff` command, which the project needs and does not contain.

- Test command, as CI runs it: `make ci`. It runs the reference model's
  tests, `signoff run signoff/cmp_lane.toml --only lock,design,bench,mutants`,
  the divider and four-state simulations with their bad inputs, the flow
  through global placement with the floorplan check and its bad input, and
  `signoff run --early` on the placed database. About 35 minutes on 4
  threads.
- `make check-scan`, `make clock-report`, `make check-floorplan`: the own
  checks on the layout, each with a `-bad` target that must see it fail.
- `make place`, `make cts`, `make route`, `make final`: the flow stage by
  stage into `build/flow`. A stage reruns when the content of its inputs
  changes. `THREADS` sets the thread count.
- `make signoff`: the whole flow from a clean build to GDS, then the full
  sign-off run and the project's own checks.

## Contents

| path | content |
|---|---|
| doc/ | the specification with its floorplan and clocking, the interface, integration notes, the design review and the verification summary |
| rtl/ | SystemVerilog, one module per file; rtl/models holds the macro models |
| tb/ | the self-checking top-level bench |
| model/ | the reference model |
| tests/ | model tests, generated cases, own simulation and scan checks |
| constraints/ | SDC for the func and shift modes |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| scripts/ | own checks on the layout and the clock trees |
| signoff/ | sign-off configuration, the locked limits and the open items |
| runs/ | the run table and a record of each run that decided something |
