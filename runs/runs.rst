Runs
====

Every run of the flow that decided something, in order. WNS and TNS are
core_clk setup at SS with 5% derates and 3% uncertainty, hold is the worst
hold slack of any clock, both in ps. Placement runs use estimated parasitics
and ideal clocks. A dash is a figure that the stage does not give.

=====  =======  ===============  ======  =======  =====  ========  =====  ========  =====
run    RTL      stage reached    WNS     TNS      hold   overflow  DRC    cell um2  util
=====  =======  ===============  ======  =======  =====  ========  =====  ========  =====
P1     35062b8  placement        -130.5  -38,481  19.3   \-        \-     10,831    54.5%
P2     6f4e973  placement        13.6    0        \-     \-        \-     \-        54.3%
P3     6f4e973  placement        -38.4   -342.5   19.7   \-        \-     10,863    54.3%
P4     1bbb9bb  placement        18.2    0        19.5   \-        \-     10,444    54.3%
R1     6f4e973  global route     -0.6    -1.0     24.1   0         \-     11,609    56.0%
R2     e09d4ad  global route     -1.0    -1.8     30.6   0         \-     11,185    56.0%
=====  =======  ===============  ======  =======  =====  ========  =====  ========  =====

- P1: the first placement of the full RTL. Record "First placement".
- P2: after the read path was pipelined (header register, base register),
  with the tracker's version register.
- P3: the same RTL with a later capture change in the unpacker, which put the
  mc_clk reset into the queue load enables. Record "First placement".
- P4: CANDIDATES 6, the mc_clk reset registered in the unpacker. This is the
  CI flow on a clean checkout (65,576 cells after synthesis, 75,771 placed,
  core 43,640 um2).
- R1: P3's database through scan chains, clock trees, repair at SS and FF and
  global route. Record "Clock tree, repair and global route". Detailed route
  ended during its second optimization pass with 4,210 violations left.
- R2: ``make groute THREADS=8`` on the RTL of the landing (CANDIDATES 6),
  from synthesis on. 81,085 cells, mc_clk +45.0 ps, meta_clk +161.2 ps, no
  overflow (M2 30.8%, M3 27.7%, M4 22.4%). The clock report on global-route
  parasitics misses one figure: core_clk insertion 369.3 ps at a decode bank
  clock pin (limit 350), mean 315.2. mc_clk 336.4 and meta_clk 354.1 ps
  pass, and every skew passes, worst 71.1 ps within core_clk. Detailed route
  was not started.
