Runs
====

Every run of the flow that decided something, in order. WNS and TNS are
core_clk setup at SS with 5% derates and 3% uncertainty, hold is the worst
hold slack of any clock, both in ps. Placement runs use estimated parasitics
and ideal clocks. The figures of runs R3, R6, R8, R11, R13 to R15 and R17 to R27 are their sign-off runs', on
extracted parasitics: WNS at SS in func mode, hold the worst of both modes at
SS, TT and FF. A dash is a figure that the stage does not give.

=====  =======  ===============  ======  =======  =====  ========  =====  ========  =====
run    RTL      stage reached    WNS     TNS      hold   overflow  DRC    cell um2  util
=====  =======  ===============  ======  =======  =====  ========  =====  ========  =====
P1     35062b8  placement        -130.5  -38,481  19.3   \-        \-     10,831    54.5%
P2     6f4e973  placement        13.6    0        \-     \-        \-     \-        54.3%
P3     6f4e973  placement        -38.4   -342.5   19.7   \-        \-     10,863    54.3%
P4     1bbb9bb  placement        18.2    0        19.5   \-        \-     10,444    54.3%
R1     6f4e973  global route     -0.6    -1.0     24.1   0         \-     11,609    56.0%
R2     e09d4ad  global route     -1.0    -1.8     30.6   0         \-     11,185    56.0%
R3     e09d4ad  GDS, sign-off    16.8    0        -24.6  0         0      11,110    52.8%
R4     e09d4ad  detailed route   -18.2   -21.9    22.7   0         \-     11,165    53.0%
R5     e09d4ad  ECO stage        -4.1    -20.1    19.3   0         \-     11,131    52.9%
R6     e09d4ad  GDS, sign-off    10.2    0        1.0    0         0      11,131    52.9%
R7     e09d4ad  GDS, stopped     \-      \-       \-     0         \-     11,131    52.9%
R8     e09d4ad  GDS, sign-off    10.2    0        1.0    0         0      11,131    52.9%
R9     e09d4ad  GDS              \-      \-       \-     0         0      11,270    53.2%
R10    e09d4ad  GDS, stopped     \-      \-       \-     0         0      11,270    53.2%
R11    e09d4ad  GDS, sign-off    12.6    0        7.0    0         0      11,270    53.2%
R12    7b58e74  global route     -1.4    -5.0     29.6   0         \-     11,267    53.2%
R13    7b58e74  GDS, sign-off    14.6    0        1.6    0         0      11,269    53.2%
R14    7b58e74  GDS, sign-off    14.6    0        7.4    0         0      11,270    53.2%
R15    e09d4ad  GDS, sign-off    12.6    0        7.0    0         0      11,270    53.2%
R16    d8984bf  global route     -1.4    -7.1     31.0   0         \-     11,254    53.2%
R17    d8984bf  GDS, sign-off    9.7     0        8.6    0         0      11,257    53.2%
R18    d8984bf  GDS, sign-off    3.9     0        7.9    0         0      11,007    63.2%
R19    d8984bf  GDS, sign-off    2.3     0        7.8    0         0      11,027    63.3%
R20    35b28b8  GDS, sign-off    16.4    0        8.1    0         0      11,069    53.2%
R21    35b28b8  GDS, sign-off    12.0    0        -1.1   0         0      11,095    53.2%
R22    35b28b8  GDS, sign-off    4.3     0        0.1    0         0      11,012    63.2%
R23    35b28b8  GDS, sign-off    12.0    0        8.5    0         0      11,102    53.2%
R24    e059b59  GDS, sign-off    10.0    0        5.8    0         0      11,097    53.2%
R25    e059b59  GDS, sign-off    6.3     0        8.3    0         0      11,053    53.1%
R26    e059b59  GDS, sign-off    6.5     0        7.7    0         0      11,012    63.2%
R27    e059b59  GDS, sign-off    9.7     0        8.1    0         0      11,097    53.2%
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
  overflow (M2 30.8%, M3 27.7%, M4 22.4%). The clock report misses one
  figure: core_clk insertion 369.3 ps at a decode bank clock pin (limit
  350), mean 315.2. It read placement parasitics, since the script then had
  no other estimate for a database without SPEF; on global-route parasitics
  that pin is at 388 ps. mc_clk 336.4 and meta_clk 354.1 ps pass, and every
  skew passes, worst 71.1 ps within core_clk. Its detailed route was started
  later and stopped in its fourth pass (29,912, 4,670 and 3,870 violations
  after the first three). Record "First full pass".
- R3: the first full pass, ``make final`` from an empty build folder on the
  landing RTL, with SLVT clock tree cells, SRAM clock buffers balanced up the
  tree and the fixed outline, then the full sign-off run. Figures from
  sign-off: setup +16.8 ps (func, SS), hold in func mode +0.2 ps at worst
  (FF), hold in shift mode -24.6 ps (FF) on the ring handshake's D pins, the
  one miss. Detailed route reached 0 violations in its sixth pass (75
  minutes on 8 threads); DRC, LVS, routing, IR drop (1.63%) and the clock
  report pass. Record "First full pass".
- R4: run R3 with one site of cell padding, to see whether the router's
  first pass gets easier. WNS and hold are at global route; its detailed
  route was stopped after the first pass (27,791 violations against R3's
  29,653), and the padding was not kept.
- R5: ``make signoff THREADS=8`` on a fresh clone of cad05aa, with the
  Liberty copies that time clock gates in shift mode and the ECO stage judged
  at each corner and mode. Figures are at global route. Detailed route
  reached 0 violations in 66 minutes. The ECO stage's repair round for one
  slew miss stopped with DRT-1231, and the run ended with exit 2. Record
  "Closure run".
- R6: R5's build taken on from the ECO stage at 72a9556 (``make final``),
  where the slew miss was mended by an SLVT swap of its driver, then the full
  sign-off run with ``--record``, the own checks, the hand-off views and
  ``signoff run --release``. Figures from sign-off. Record "Closure run".
- R7: ``make signoff THREADS=8`` as one command on a fresh clone of
  b79646e with build/ linked to an empty folder. The flow ran from synthesis
  to GDS, and its finished and final DEF had the same checksums as R6's.
  A restart of the machine stopped it during the sign-off run, with every
  check that had finished passing; its build was lost with the machine.
  Figures from the flow's reports. Record "Closure run".
- R8: ``make signoff THREADS=8`` as one command on a fresh clone of
  4770e99 (the ECO stage's DRT-1231 fix and the GDS rule) with build/ linked
  to an empty folder: the flow from synthesis to GDS, the full sign-off run
  with ``--record``, the own checks and the hand-off views, then ``signoff
  run --release`` on its build. Figures from sign-off. This is release 1.0.
  Record "Closure run".
- R9: ``make final THREADS=8`` on a fresh clone of e4cbde2, the first base
  with spare cells (all spare registers with tied inputs) and the +5 ps hold
  target. Global route core_clk -0.7 ps; detailed route 0 violations; the
  ECO stage repaired one hold endpoint and then stopped on a slew miss whose
  register name has brackets. Its slow session was rerun with the fix and
  the run finished (figures from the flow's reports). Its database served
  the trials of the spare registers behind the dividing clock gates and of
  the metal-only ECO. Records "Base with spare cells" and "Metal-only ECO:
  CTRL.raw_only".
- R10: ``make signoff THREADS=8`` on a fresh clone of 413ed5e. Later
  commits were pulled into the checkout before the stages that they change
  ran. The base flow reached GDS after three fixes to the ECO stage's slew
  repair at FF; a restart of the machine stopped the run during the ECO's
  detailed route, with the base's sign-off run not finished, and its build
  was lost with the machine. Figures from the flow's reports. Record "Base
  with spare cells".
- R11: ``make signoff THREADS=8`` as one command on a fresh clone of
  b888c85 with build/ linked to an empty folder: the base, its full sign-off
  run, the metal-only ECO, its full sign-off run with ``--record``, the own
  checks and the hand-off views of the ECO database, then ``signoff run
  --release`` on the ECO configuration. This is release 1.1. The base's and
  the ECO's sign-off runs and the release run ended in SIGNOFF PASS (28, 29
  and 30 checks), make signoff in 4 h 49 min. Figures from the base's
  sign-off run. Records "Base with spare cells" and "Metal-only
  ECO: CTRL.raw_only".
- R12 to R14 are the fast speed grade, core_clk at 900 ps (fast/design.json,
  the RTL of release 1.1's ECO). R12: ``make GRADE=fast groute``. R13:
  ``make signoff-fast THREADS=8`` on a fresh clone of d63afff, the same
  stages as R12 through global route. Its sign-off run failed the clock
  slew at three far spare registers (72.3 ps at TT against 60), with hold
  +1.6 ps at FF. R14: R13's routed database through the ECO stage of
  18e7c66, which buffers those clock pins. Full sign-off SIGNOFF PASS (28
  checks), then ``--release``. This is release 1.2. Record "Fast speed
  grade".
- R15: ``make signoff THREADS=8`` as one command on a fresh clone of
  9dc3bc6 with build/ linked to an empty folder, to show that release 1.1
  still builds as released after the ECO stage changed. The base's and the
  ECO's sign-off runs ended in SIGNOFF PASS (27 and 28 checks; the lock
  check had nothing to judge, with no locked files beside the clone), the own
  checks and the views passed, and ``--record`` left runs/signoff.csv as
  R11 wrote it. The final DEF and SPEF of the base and of the ECO equal
  those of the rebuild at 1f5099b apart from the date line. make signoff
  took 2 h 27 min. Record "Fast grade power".
- R16 and R17 are release 1.3's fast grade, with the SRAM clock gates
  (RTL column: the commit that brought fast/rtl). R16: ``make GRADE=fast
  groute THREADS=6``, stopped in detailed routing. R17: ``make signoff-fast
  THREADS=6`` on a fresh clone of 01d15f8 with build/ linked to an empty
  folder, SIGNOFF PASS (27 checks; the lock check had nothing to judge, with
  no locked files beside the clone), then ``--release`` (28 checks). This is
  release 1.3. Record "Fast grade power".
- R18 and R19 are release 1.4's compact derivative on its own outline, with
  the fast grade's RTL (RTL column: the commit that brought fast/rtl). R18:
  ``make GRADE=compact THREADS=8 final`` in the working tree at eef58ad and
  a sign-off run without ``--record`` (28 checks passed, record failed for
  want of compact rows). R19: ``make signoff-compact THREADS=8`` on a fresh
  clone of 523cdcc beside the locked files, 1 h 41 min, SIGNOFF PASS (28
  checks, the lock check among them), then ``--release``. This is release
  1.4. E9 is the clock tree stage through global route with 40 um clusters
  on a copy of R18's placement. Record "Compact derivative".
- R20 to R23 are release 1.5, each design laid out anew with the reset
  repairs, in fresh clones beside the locked files. R20 (base grade), R21
  (fast grade) and R22 (compact derivative): ``make final THREADS=4`` side
  by side on clones of 35b28b8, then the full sign-off run with
  ``--record``, the own checks and the hand-off views at 508fcf6 (documents,
  bench and check inputs only). R20's first ECO session was stopped by the
  out-of-memory killer and started again. R21's sign-off failed one hold
  path at FF in shift mode, a memory read input that the ECO stage had timed
  against a later reference register. R23 is R21's routed database taken
  through the ECO stage of 3a62039, which reads the parasitics before the
  constraints, then the fast grade's full sign-off run, own checks and views.
  ``--release`` runs followed the sign-off runs. Record "Reset repairs".
- R24 to R26 are release 1.6, each design laid out anew with the memory
  port reset mends (the RTL column gives the commit of that RTL; the layouts
  were made at ae6d7c4, whose RTL is the same). R24 (base grade), R25 (fast
  grade) and R26 (compact derivative): ``make final THREADS=4`` side by
  side on fresh clones beside the locked files, then the full sign-off run
  with ``--record``, the own checks and the hand-off views at 658ca53
  (bench and documents only). R25 and R26 ended in SIGNOFF PASS. R24 failed
  the clock slew at one spare register's clock pin (86.2 ps at TT against
  60). R24's session of 7_4_eco_slow_shift was killed for memory and
  started again. R25's and R26's ``--release`` runs followed at 0be7e49
  and passed. Record "Memory port reset mends".
- R27 is the base grade of release 1.6: R24's build folder up to the routed
  finish stage, copied into a fresh clone of 0be7e49 beside the locked
  files, where ``make final THREADS=4`` ran only the four ECO sessions, now
  with ECO_CLOCK_SLEW_PS = 55. Its full sign-off run with ``--record``, own
  checks, views and ``--release`` run followed at fb98a0b, and both sign-off
  runs passed. Record "Memory port reset mends".
- E8 is the leakage step tried on a copy of R14's routed database. Record
  "Fast grade power".
- E1 to E4 are trials of the ECO stage on a copy of R3's routed database,
  E5 and E6 on R5's and E7 on R8's, listed in the record "Closure run".
  E7 is the only one with a full sign-off run (SIGNOFF PASS).


runs/signoff.csv holds the main figures of run R11's two full sign-off runs,
the base's and the ECO's, as ``signoff run ... --record`` wrote them; later
full runs compare against it (record check). runs/r3/, runs/r6/, runs/r8/ and runs/e7/ hold
short excerpts of those runs' reports, each naming the file and command it
comes from.
