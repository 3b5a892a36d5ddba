Metal-only ECO: CTRL.raw_only
=============================

Release 1.1 adds CTRL bit 1, raw_only, and reads ID 0x434D0002 (interface,
Register ring). The change was made as a metal-only ECO on the spare cells
of the base (record "Base with spare cells"): the ECO's RTL is eco/rtl,
the base's RTL with eco/rtl.patch, and nothing in the base layers may
change. This record covers how the patch is derived, the trials on run
R9's database that shaped it, and the ECO of run R11, the release run.

Deriving the patch
------------------

No tool here computes a functional patch, so the flow derives one
(flow/eco_patch.py, make eco-patch):

- The ECO RTL is synthesized with the base's script, and both netlists
  (the resynthesized one and the routed base) are simulated on 8,192 random
  patterns, with register states and inputs shared by name. Registers whose
  next state differs are changed, and registers that the base lacks are new.
- A net of the base that carries the same function as a net of the new
  netlist (on at least 24 patterns each way) can serve as a cut.
- Where a new net is one gate from nets that the base has, the loads of one
  of those nets in the base may take the new net instead, if by simulation
  that gives every register it reaches the new next state and changes no
  other register. Candidates are taken in the order of the registers they
  mend. The rest is rebuilt from the changed registers' fan-in cones, cut at
  the nets of the base.
- The patch is mapped by ABC onto the spare gate types only, its gates are
  placed on the free spares nearest their pins, and each new register on a
  spare register of its clock domain, placed by the inputs that one net of
  the base carries.
- flow/eco_route.tcl reconnects pins only, routes the touched nets and the
  nets cut on a grid line inside a pin again, and writes the database,
  its DEF and SPEF. No cell is added, removed, moved or resized, and fill
  stays.

Trials on run R9's database
---------------------------

The first derivation on R9's database found exactly the expected change: 54
changed registers (data_enable, entry_raw, entry_two, entry_size of the four
line queue entries, read_data[1:0]) and five new ones. Seven rewirings mended
52 registers and two (read_data) were rebuilt from their cones: 60 spare
gates and 5 spare registers. The review of release 1.1 (design review, S10)
then showed that the rewiring of data_enable put raw_only on the path from
the size compare, about 300 ps more on an endpoint with +220 ps, a miss that
no metal change could repair. The ECO RTL now applies raw_only where the
registered data_enable enables the entry write, which has reg-to-reg slack,
and the core copy of raw_only is reset by por_rst_n alone (S7).

With that RTL 2,098 registers change (the 2,048 bits of entry data behind
the gated write enable). Taking the first candidate that worked gave 1,935
one-register rewirings and 791 gates; ordering the candidates by the
registers they mend gave six rewirings for 2,096 registers, two cones and
38 gates of the new netlist:

::

    changed registers: 2098, new registers: 5
    rewire: 6 loads of _025444_ take a new net, 512 registers mended
    rewire: 8 loads of _027656_ take a new net, 512 registers mended
    rewire: 8 loads of _027655_ take a new net, 512 registers mended
    rewire: 3 loads of _027654_ take a new net, 512 registers mended
    rewire: 1 loads of _037486_ take a new net, 40 registers mended
    rewire: 1 loads of _025430_ take a new net, 8 registers mended
    registers mended by rewiring: 2096, by their own cone: 2

On the routed trial, sign-off's structure check found four combinational
loops, each through a data_enable buffer and a spare NAND2: the cut for
data_enable had taken, of the nets with its function, a buffer output that
the rewiring itself drives. A cut now never takes a net behind a rewired
load (7577c1c).

Gating the use of data_enable (where it enables its entry's 512 write
enables) was routed on R9's database first. The patch put a spare NAND2x1
before each entry's buffer tree, and the slack report of the patch's pins
read -49.9 ps at the worst tree input (+148.8 ps in the base). The ECO RTL
now makes raw_only the last term of data_enable's data input, and the
derivation looks first for a changed register whose new next state is its
old one ANDed or ORed with a new register: one gate at its data input. It
found the four data_enable registers so, and the routed trial (53 spare
gates, 5 spare registers, 163 nets routed again, 0 router violations after
9 minutes of detailed route) read at SS in func mode:

==============================  =======  ======
pin                             base ps  ECO ps
==============================  =======  ======
data_enable[0] D                +243.8   +164.1
data_enable[1] D                +243.6   +186.0
data_enable[2] D                +242.2   +152.1
data_enable[3] D                +243.2   +160.2
worst of the 133 timed pins     \-       +152.1
==============================  =======  ======

The spare gates' own pins read unconstrained in the base, since their
inputs are tied.

Run R11's ECO
-------------

``make eco-final`` on run R11's base database derived 54 changed and 5 new
registers; 52 changed registers were mended by rewiring two loads onto new
nets and 2 by their own cone, the four data_enable registers each by one
gate at the data input. The patch took 53 spare gates and 5 spare registers
and made 53 new nets; 167 nets were routed again and detailed route ended
with 0 violations (621, 43, 14, 0 over its passes)
(runs/r11/eco_patch.txt). The changed paths at SS in func mode, base
against ECO (runs/r11/eco_slack.txt, the whole table of 133 pins):

==============================  =======  ======
pin                             base ps  ECO ps
==============================  =======  ======
data_enable[0] D                +245.7   +165.7
data_enable[1] D                +245.5   +192.3
data_enable[2] D                +243.9   +135.3
data_enable[3] D                +245.1   +158.7
worst of the 133 timed pins     \-       +135.3
==============================  =======  ======

The ECO's full sign-off run with ``--record`` ended in SIGNOFF PASS (29
checks passed, frozen among them; runs/r11/signoff_eco.txt). Its frozen
check found 0 cells added, removed, resized or moved, no change to ports,
pin order, outline or base layers, and 142 nets rerouted. Setup is +12.9 ps
at SS in func mode, hold +7.0 ps at FF in both modes, 123 crossings, mutants
93.3% and 90.0%, coverage 99.9% of lines and 99.3% of branches. The own
checks passed on the ECO database and RTL (runs/r11/checks.txt), with
eight scan chains of 13,385 registers traced and shifted, spare registers
included, and the clock report meets every limit (runs/r11/clock_report.txt).
The hand-off views read back at the sign-off figures
(runs/r11/handoff_readback.txt).
