Design review
=============

The plan was reviewed before design work against the requirements alone. A
second review of the plan followed with six more cases, the change of
release 1.1 (CTRL.raw_only as a metal-only ECO on spare cells) had a review
of its own, and so did the SRAM clock gating of release 1.3. Each row below is a fault that was shown on a
concrete case, with the fix taken into the specification and the test or run
that covers it. Bench runs are named by their plusargs (``test=...``).

First review
------------

====  ==========================================  ========  ==============================  ==================================
id    failing case                                severity  fix                             covered by
====  ==========================================  ========  ==============================  ==================================
R1    Raw-line frees lowered a live count that    high      Free events carry the raw flag  bench test=tracker: raw frees of
      raw lines never raised, so an install                 and the tracker ignores raw     the previous version, then an
      overwrote a slot still in use.                        frees.                          install, lines read back exactly
R2    The decode slot and the encode copies of    high      Sampler frozen for the whole    bench test=format: check lines hit
      one version were loaded from the sampler              install, encode copies filled   every entry from every lane after
      table about 1,024 cycles apart.                       from decode bank 0.             the install, exact beats
R3    A word in delta range of an entry in        medium    Own-bucket search only, one     reference model tests; bench
      another bucket was assumed findable.                  bucket function everywhere.     test=format, 497 such words go raw
R4    Field offsets take up to 371 values, so     medium    Full shifters counted, per-     first synthesis count by unit, and
      packer and unpacker are full shifters,                beat placement at a running     routed timing in run R3: setup met
      about 17,000 to 22,000 cells.                         offset.                         at SS, TT and FF in sign-off
R5    Lines written before the first install      high      Both slots invalid after        bench test=format (lines before the
      used unloaded SRAM contents.                          power-on, only zero and raw     install exact), check-xprop
                                                            codes until the first install.
R6    A domain reset cleared the dictionary       high      Dictionary state reset by       bench test=core_reset (reset during
      state that stored lines depend on.                    por_rst_n only, an install cut  the fill and mid-install),
                                                            by a reset restarts.            test=meta_reset (live lines)
R7    A line and its record crossed separately,   high      The record travels with the     bench test=mc_reset and
      so a reset could deliver one without the              line into mc_if.                test=core_reset, records and lines
      other.                                                                                one for one
R8    A read of the last old-version line could   high      The install waits until the     bench test=install, host_rd_ready
      be overtaken by its free event.                       decode path holds no line of    held low on the last old line
                                                            that slot.
R9    A divider reset in mid-traffic cut a        medium    por_rst_n only while all        reset-order assertion in every bench
      meta_clk period short.                                domain resets are asserted.     run, check-divider
R10   A flop divider and a second scan mux put    high      Dividing ICGs near the root,    clock report, run R3 on extracted
      the divided roots 110 to 150 ps late.                 one scan mux at the core root.  parasitics: core 279.7, mc 270.8,
                                                                                            meta 271.4 ps, skew 56.8 ps worst
R11   An install had no decode-bank cycles, and   medium    One read bubble per bank row    bench test=install, install in
      filling the encode copies from the                    write, encode copies from bank  mid-traffic, stalls of 165 and 146
      sampler stalled intake 1,024 cycles.                  0 in about 130 cycles.          cycles measured
R12   No M7 straps, so M8 crossed no strap and    medium    Coarse M7 straps, kit cut       sign-off grid and ir in run R3:
      the top mesh was not joined to the grid.              pitches on M6 to M9 vias.       each net in one piece, static drop
                                                                                            VDD 1.12%, VSS 1.63% (limit 2%)
====  ==========================================  ========  ==============================  ==================================

Second review
-------------

====  ==========================================  ========  ==============================  ==================================
id    failing case                                severity  fix                             covered by
====  ==========================================  ========  ==============================  ==================================
S1    An install filled the encode copies while   high      Intake stops at a line          bench test=install, install with
      accepted lines were still in the write                boundary, the fill starts only  mc_wr_ready held low and intake
      path, so one line mixed two versions.                 with the write path empty and   held between beats
                                                            every record counted.
S2    A core reset during the encode copy fill    high      A fill flag reset only by       bench test=core_reset, core reset
      reopened host intake on a mixed                       por_rst_n holds host intake     in the fill, no write accepted
      dictionary.                                           until the version switch.       until the install ends
S3    An asynchronous reset edge inside the       high      Domain resets are synchronized  static timing of the reset paths;
      setup window of a live count could                    on assertion too and act as     bench test=meta_reset, reset as a
      corrupt it.                                           synchronous resets.             count changes
S4    A meta reset cleared the record of a line   high      Record hold and record queue    bench test=meta_reset, record held
      already in memory.                                    reset by por_rst_n only.        through the reset
S5    After a core reset the second beat of a     medium    mc_if keeps read framing and    bench test=core_reset, cut read
      cut read line was decoded as a new line.              discards the rest of a cut      line, no line appears at the host
                                                            line.
S6    The divided-clock ports had neither their   medium    phase_mc and phase_meta         check-divider; the bench checks the
      clock nor its phase at the boundary.                  outputs, with the exact delay   phase outputs every cycle
                                                            from por_rst_n release.
====  ==========================================  ========  ==============================  ==================================

Release 1.1 review
------------------

The specification of CTRL.raw_only, the spare cells and the ECO flow were
reviewed on the ECO RTL and on a placed base with spares, before the ECO was
routed. Cases that came out right (a CTRL write during a round in flight,
two writes in back-to-back frames, lines already in E0 to E5, throughput,
latency, record fields, an install across the change) are not listed.

====  ==========================================  ========  ==============================  ==================================
id    failing case                                severity  fix                             covered by
====  ==========================================  ========  ==============================  ==================================
S7    A core reset of 1 to 30 cycles reset the    medium    The core copy of raw_only is    ECO bench, test=ring: core resets
      core copy of raw_only to 0, and up to six             reset by por_rst_n alone. The   with raw_only set, every line after
      lines after it were compressed while                  same window for sample_enable   the release raw; the sample_enable
      CTRL.raw_only read 1.                                 is release 1.0 RTL and is now   window is not tested
                                                            stated in the specification.
S8    A ring reset alone left the core's copy of  low       Interface states that the core  ECO bench, test=ring: ring reset
      raw_only unspecified during and after the             keeps the delivered value       with raw_only set
      reset.                                                until the first round after
                                                            it.
S9    A line started before a clear but entering  low       One rule for set and clear:     ECO bench, test=ring: one switch
      P1 after it was raw by one sentence and               from the first line whose       point each way
      compressed by the other.                              first beat enters P1 after
                                                            arrival.
S10   The derived patch put raw_only on the size  high      raw_only is one AND gate right  slack report of the patch's pins
      compare path into data_enable, about                  before each data_enable         (before and after) and sign-off
      300 ps more, from +220 ps to an estimated             register, which the patch       slack on the ECO database
      -26 to -78 ps after routing.                          finds as a gate at the data
                                                            input.
S11   The 20 um reach holds for one gate of each  medium    Not changed in release 1.1, as  listed as a weakness with the
      type. The ECO took 60 gates from many                 the islands are base layers. A  distances of the routed ECO
      islands, 39 of them more than 20 um from              later base should carry two or
      their pins, and left no free OR2 within               three of each two-input gate.
      50 um of the ring's core handshake.
S12   On a 0.25 um scan the farthest free core    low       The specification gives both    plan, Spare cells
      point is 20.7 um from an island, not the              figures.
      20.0 um of the flow's 2 um samples.
S13   A second ECO derived on the release 1.1     medium    The next ECO is derived from    integration notes, Metal-only ECO
      database would take the five registers                the base's database with the
      that the first one placed on spares for               cumulative RTL.
      new ones and run out of ring_clk spares.
S14   A clone behind the dividing gates follows   low       The specification states it:    plan, Spare cells
      a register of mc_rd_data, so a port input             one more load on the input
      feeds the spare through its buffer.                   buffer.
S15   The clones rested on a trial that no run    low       The trial is recorded with its  runs, record "Base with spare
      record described.                                     equivalence figures.            cells"
S16   The core copy of raw_only was assigned a    low       Not fixed: placing new          ECO patch report; sign-off
      spare 64 um from the handshake while one              registers by the inputs that    crossings and slack on the ECO
      16 um away stayed free.                               one net carries chose the same  database
                                                            spare. Its crossing and paths
                                                            meet their bounds there.
====  ==========================================  ========  ==============================  ==================================

Release 1.3 review
------------------

The SRAM clock gating of the fast grade (plan, Power of the fast grade) had
two reviews, each apart from the plan's making and given only the
requirements and the plan, on the gated RTL, the clock-tree script, the
gated placement and run R14's database. Cases that came out right are not
listed: every enable meets the gate's setup with 277 to 363 ps to spare at
SS on the gated tree, no scan register lies behind an SRAM gate, no gate's
ENA or SE is held at 1 in either mode, the gate's enable has at least 55 ps
more hold margin than the macro's ce_in, the sampler macros keep meta_clk's
edges behind the second gate, clock domains are traced through the gate,
and the base grade's macros are never taken for gated ones.

====  ==========================================  ========  ==============================  ==================================
id    failing case                                severity  fix                             covered by
====  ==========================================  ========  ==============================  ==================================
S17   The plan said every ce is low in reset,     low       The specification says so. The  bench test=meta_reset and
      but the sampler holds its tables' ce high             macros get those edges as       test=ring_reset_por on the fast
      through their initialization after                    without the gate.               RTL, check-xprop-fast
      por_rst_n.
S18   The plan said release 1.1's bench would     low       The specification names the     code reading of every reader of
      show a use of rd_out after a cycle                    readers: the encode row and     rdata (enc_lane, dec_lane,
      without ce. The bench is two-state, and               decode base registers load      enc_pack, host_if, dict_install,
      the encode row and decode base registers              stale data only into stages     sampler); fast grade bench, 12 runs
      do load stale data after such a cycle.                whose valid is low.
S19   The gate's delay was given as 25 ps. An     low       SRAM gates are ICGx8DC, 30 to   clock-tree log and clock report of
      ICGx4 takes 51 to 60 ps at SS into the                36 ps.                          run R17
      macro's 25 fF clock pin, with 71 to 73 ps
      of slew.
S20   No step bounds the slew at an SRAM gate's   low       Not changed. The slews are      macro clock pin slews read in run
      clock pin or at the macro's clock pin,                read on the routed database     R17 (record "Fast grade power")
      and sign-off's clock slew check covers                and given in the record.
      register pins only.
S21   The gate's delay takes hold margin at the   medium    The larger gate takes 17 to     hold at FF in both modes in run
      macro inputs at FF: in run R14, 37 input              20 ps less; hold repair adds    R17's sign-off
      pins had under 20 ps of hold.                         the rest (2,648 hold buffers
                                                            against R14's 2,982).
S22   Leakage was already at release 1.2's        medium    Leakage recovery by Vt swap in  leakage in run R17's sign-off
      1.413 mW, and the ten SLVT gates add                  the ECO stage's last session,
      about 0.5 uW.                                         where setup slack allows.
S23   The gates' power was given as 0.03 mW,      low       The specification gives about   power by instance in run R17
      which their clock pins alone take.                    0.1 mW.
S24   The clock report leaves out every path      low       The reason is written in the    make grade-slack on run R17
      into a clock gate, with a reason that does            script; the enables are a path
      not fit the SRAM gates.                               class of their own.
S25   The clock-tree script's test for an SRAM's  low       The script reports the gates    clock-tree logs: 10 of 10 in run
      own gate failed silently, and its SRAM                it finds. The last move is      R17, 0 of 10 in the base (run R15)
      loop stops without measuring its last                 left as it is, so that the
      move.                                                 base's tree stays release
                                                            1.1's.
S26   Speed grades still said no RTL change was   low       Reworded; coverage and mutants  signoff run --only coverage,mutants
      needed, and coverage and mutants had not              run on the fast grade's RTL.    on signoff/cmp_lane_fast.toml
      run on the fast grade's RTL.
S27   The integration notes said test_mode        low       The notes say that the SRAM     integration notes, Fast speed grade
      opens every clock gate, and gave release              gates follow ce in every mode,
      1.2's power and IR drop.                              with release 1.3's figures.
S28   CI ran the four-state check on the base     low       CI part check-xprop-fast.       CI
      RTL only.
S29   The sign-off crossing entry names the       low       Every grade ends its chains on  crossings in the sign-off runs
      register that ends the ring_clk chain,                registers chosen by name        of R20, R21 and R22
      which follows the placement.                          (SCAN_FIXED_ENDS), and the
                                                            entry names
                                                            u_reg_ring.write_raw_only.
====  ==========================================  ========  ==============================  ==================================

Release 1.4 review
------------------

The compact derivative's plan (specification, Compact derivative) had two
reviews, each apart from the plan's making and given only the requirements
and the plan, with run R15's databases and the trial run R18 up to its
global route. One worked the memory port's pins, congestion in the packer
and the decode path, and the macro channels against the straps and the
spare islands. The other worked the clock trees, IR drop at the macros and
the clock root, hold at FF and leakage. Cases that came out right are not
listed: every pin keeps release 1.1's edge, layer, order and spacing on its
track; the memory port's first cells stand a median 7.6 um from their pins
(R15 5.0 um) with the M4 use beside the group as in R15; the decode path's
density and routing use are within 4% of R15's; the macro channels are as
planned and no strap blocks a macro pin; the 51 spare islands keep the
20 um reach; insertion after global route was 313.4, 294.7 and 287.1 ps;
skew among the related clocks stayed under 44 ps; every SRAM has its own
gate with 30 to 34 ps of slew at the macro; the flow put in 2,943 hold
buffers before routing against R15's 3,340; and chain 7 ends on
u_reg_ring.write_raw_only.

====  ==========================================  ========  ==============================  ==================================
id    failing case                                severity  fix                             covered by
====  ==========================================  ========  ==============================  ==================================
S30   The band between the macro rows is 29 um    medium    Not changed, since R18's        detailed route of runs R18 and R19
      high against 44 um. In run R18's global               detailed route ended with no    (violations after the first
      route it had no overflow, but its 10 um               violations. The specification   iteration and at the end), DRC in
      windows over the middle encode copies                 gives R18's figures.            run R19's sign-off
      reached 82 to 89% of horizontal capacity
      (R15's hottest window 81%), and the plan's
      blockage waited for an overflow that never
      came.
S31   The encode pair channels hold 74% of the    medium    Not changed for routing. The    DRC in run R19's sign-off, clock
      encode lanes' cell area (R15 56%), and the            tree clusters drop to 40 um     report of run R19
      window at g_enc[2]'s pin edge reached 83%             for the lanes' gated trees
      of vertical capacity (R15's hottest 77%).             (S36).
S32   Four spare islands stand within 4 um of an  low       Not changed. The islands are    DRC in run R19's sign-off
      encode copy's pin edge, in the hottest                listed here and the pin edges
      vertical window (R15 had two).                        routed clean in R18.
S33   No M7 strap runs in the centre channel:     medium    One more M7 pair up the middle  static IR drop per rail in run
      the core_clk root stands 10 um from the               of the channel                  R19's sign-off
      nearest, where release 1.1 had a pair                 (PDN_M7_CENTRE), keeping the
      within 1.6 um and release 1.3's second                twelve straps per net.
      worst VSS drop (1.71%) was at the root.
S34   The south pins start 0.004 um from          low       Not changed. Release 1.1        DRC in run R19's sign-off
      g_enc[1]'s edge, inside its 1 um halo,                routed the same case clean.
      2.08 um below the macro (R15: 0.046 um).
S35   The plan's table gave routing use by        low       The columns were removed and    specification, Compact derivative
      region that no command could reproduce.               the plan quotes run R18's
                                                            global route.
S36   core_clk skew was 76.6 ps after R18's       medium    Tree clusters of at most 40 um  clock report of run R19
      global route: the gated trees of g_enc[1]             (CTS_CLUSTER_DIAMETER): 53.3
      and g_enc[2] had 64 to 70 ps of slew and              ps and 28 to 39 ps on R18's
      spread over 78 ps, where the plan expected            placement.
      55 to 65 ps.
S37   Hold at FF failed after R18's global route  medium    S36's clusters. The ECO stage   hold at FF in both modes in run
      on 11 endpoints (worst -8.1 ps), 18 of the            repairs what remains on the     R19's sign-off and the hand-off
      21 under +5 ps behind g_enc[1]'s late                 routed database to +8 ps.       read-back
      tree, functional D pins included.
S38   The fixed chain ends lie far from           low       Not changed, since every        make check-scan and shift-mode
      scan_out: the five core_clk chains end on             chain's end must not follow     timing in run R19
      u_reg_ring registers 200 to 214 um from               the placement. Shift timing
      the pins, about 3.4 mm of scan wire across            has over 1 ns to spare.
      the band.
S39   No check held the compact's power targets,  medium    scripts/check_power.py on the   make check-power and check-power-
      since the limits file has no power figure.            sign-off report (90.4 mW,       bad in run R19
                                                            leakage 1.41 mW), with its bad
                                                            twin.
S40   Leakage has little margin: the macros take  medium    Not changed. The ECO stage's    leakage in run R19's sign-off,
      1.289 mW of the 1.41 mW, and the cells'               Vt swap runs at 60 ps as in     make check-power
      SLVT clock tree is never swapped.                     the fast grade.
S41   The plan put release 1.3's worst drop 0.8   low       Corrected in the                specification, Compact derivative
      um from an M7 strap and the dividing gates            specification.
      in the centre channel. The strap is an M5
      strap, M7 is 5.9 um away, and the dividing
      gates stand elsewhere.
====  ==========================================  ========  ==============================  ==================================

Release 1.6 review
------------------

Release 1.6 mends the two reset faults left in release 1.5 (S42, S43). The
bench's shortest core reset found one more case in the first form of the
second mend (S44).

====  ==========================================  ========  ==============================  ==================================
id    failing case                                severity  fix                             covered by
====  ==========================================  ========  ==============================  ==================================
S42   An mc_clk reset dropped the head of the     high      The head is dropped only once   bench test=mc_reset: a line held
      write staging whenever staging was not                mc_wr_valid has been high for   by a full record hold, and 48
      empty, so a line held back by a full                  it (stage_shown in mc_if).      resets at random phases with a
      record hold, or taken into empty staging                                              line taken as the reset passes its
      as the reset passed its synchronizer, was                                             synchronizer, lines and records
      lost with its record.                                                                 exact
S43   mc_rd_ready fell one mc_clk edge after the  high      The core reset is taken by an   bench test=core_reset: reads
      core_clk domain had acted on its reset,               mc_clk register that gates      queued at every mc phase, with
      so the memory read port took a beat while             mc_rd_ready, and the core_clk   mc_rd_ready checked at every
      the decode path was in reset. Gating it               domain acts one core_clk edge   mc_clk edge at which the host
      with the synchronized core reset left 0               later (specification, Resets).  ports show the domain in reset
      ps of the port's output budget.
S44   With S43's fix, a three-cycle core_rst_n    medium    core_rst_n stays asserted for   bench test=core_reset: the
      pulse acted at the fifth edge after the               at least four core_clk cycles   shortest core reset is four
      pin had risen again, and a host beat                  (interface, specification and   cycles, and the bench refuses to
      taken at the fourth edge was dropped.                 integration notes, Resets).     drive a shorter one
====  ==========================================  ========  ==============================  ==================================
