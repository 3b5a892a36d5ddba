# PLATFORM
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TOP = cmp_lane
export THREADS ?= 4

# LIBRARIES
export CORNER = SS
export VT_LIST = LVT RVT
# Clock tree cells only. Synthesis never sees these, and every later stage marks them dont_use
# apart from the tree's own cells (see the specification, Clock tree and insertion budget).
export CLOCK_VT = SLVT
export CLOCK_ONLY_CELLS = *_ASAP7_75t_SL
export MACROS = fakeram7_64x256 fakeram_256x128 fakeram_256x64
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(VT_LIST) $(CLOCK_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# SYNTHESIS
export PRIMARY_VT_TAG = L
export ABC_DELAY_PS = 600
export TIE_HIGH = TIEHIx1_ASAP7_75t_$(PRIMARY_VT_TAG) H
export TIE_LOW = TIELOx1_ASAP7_75t_$(PRIMARY_VT_TAG) L
export SYNTH_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y

# Flops without a scan twin stay out of the netlist, so that every register can become an SDFH.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# SCAN
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = 8
# Each chain ends on a register chosen by name, so that the register behind scan_out does not move
# with the placement and the crossing entry in the sign-off configuration stays the same.
export SCAN_FIXED_ENDS = 1
export SLVT_MAX_PCT = 25

# FLOORPLAN
export CORE_UTILIZATION = 53
export ASPECT_RATIO = 1.5
# The fixed outline: the first full pass's routed cells (11,185 um2, run R2) and the macros
# (13,247 um2) at CORE_UTILIZATION and ASPECT_RATIO, rounded to eight rows and to the site.
export CORE_WIDTH = 263.466
export CORE_HEIGHT = 174.96
export CORE_MARGIN = 2.16
export SITE = asap7sc7p5t
export MIN_CHANNEL = 14
export HOST_STRIP = 30
export ENC_CHANNEL = 24
export DEC_CHANNEL = 16
export SMP_CHANNEL = 16
export CENTRE_GAP = 16
export MACRO_HALO = 1.0

# PINS
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
# A derivative that keeps another release's pins names them here in order (see flow/2_2_floorplan.tcl).
export PIN_ORDER_FILE =

# TAPCELLS
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# POWER GRID
export PDN_M7_PITCH = 21.6
export PDN_TOP_PITCH = 21.6
# 1 adds an M7 pair up the middle of the centre channel (see flow/2_4_pdn.tcl).
export PDN_M7_CENTRE = 0

# SPARE CELLS
# Islands on a square grid, each with the gates that a small metal-only change needs, and spare
# registers in every clock domain (see the specification, Spare cells).
export SPARE_PITCH = 28
export SPARE_REACH = 20
export SPARE_MACRO_CLEARANCE = 2
export SPARE_GATES = NAND2x1 NOR2x1 AND2x2 OR2x2 INVx1 INVx1 AOI21x1 OAI21x1 AOI22x1 AO22x1 BUFx2 TIEHIx1
export SPARE_REGISTERS = core_clk 16 mc_clk 4 meta_clk 8 ring_clk 6
export SPARE_CLONED_DOMAINS = mc_clk meta_clk

# PLACEMENT
# Setup repair before the tree is off in this grade (see flow/3_2_repair.tcl).
export PLACE_REPAIR_TIMING = 0
export PLACE_SETUP_MARGIN = 0
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLOCK_ROUTING_LAYER = M4
export CLOCK_WIRE_LAYER = M5

# CLOCK TREE
export CTS_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CTS_GATE = ICGx4_ASAP7_75t_SL
export CTS_SRAM_GATE = ICGx8DC_ASAP7_75t_SL
export CTS_MUX = AO22x2_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 60
export GATE_SKEW_PS = 20
export HOLD_MARGIN = 15
export HOLD_DELAY_CELLS = */HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R
export FAST_CORNER = FF
# The ECO stage repairs only what misses on extracted parasitics. Its margin is small: on run R3's
# routed database, whose shift mode had 5 hold misses, a 15 ps margin put in 575 buffers.
# Hold below ECO_HOLD_TARGET on the routed database is repaired to ECO_HOLD_MARGIN. Run R8's worst
# hold was +1.0 ps at FF, on a scan input, and flat timing at a top can read hold 4 to 6 ps worse.
export ECO_HOLD_TARGET = 5
export ECO_HOLD_MARGIN = 8
# An endpoint that repair_timing leaves under the target gets this delay cell in front of its pin.
export ECO_DELAY_CELL = HB1xp67_ASAP7_75t_L
# Register clock pins over this slew at FF get a clock buffer beside them. Sign-off's limit is 60 ps
# at TT, and in run R24 a spare register far from its leaf's other sinks read 86.2 ps.
export ECO_CLOCK_SLEW_PS = 55
# Cells with more setup slack than ECO_LEAKAGE_SLACK_PS at SS take their higher-Vt twin, and any
# path that falls under ECO_LEAKAGE_FLOOR_PS gets its cells back. 0 leaves every Vt as routed.
export ECO_LEAKAGE_SLACK_PS = 0
export ECO_LEAKAGE_FLOOR_PS = 20
# A slew or capacitance miss alone is mended by an SLVT swap of its driver and of the buffers ahead
# of it, up to ECO_VT_SWAP cells deep, which keeps the wires; 0 sends it to the repair round
# instead (used to try the round's routing on a database that has no other miss).
export ECO_VT_SWAP ?= 3
# A net still over the slew limit after repair_design is split by this buffer.
export ECO_SPLIT_BUFFER = BUFx24_ASAP7_75t_R

# ROUTING
export ROUTING_ADJUSTMENT = 0.25

# FINISHING
export FILL_CELLS = $(foreach vt,$(VT_LIST) $(CLOCK_VT),FILLER_ASAP7_75t_$(patsubst %VT,%,$(vt)) FILLERxp5_ASAP7_75t_$(patsubst %VT,%,$(vt)))
export GDS_FILES = $(foreach vt,$(VT_LIST) $(CLOCK_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
export GDS_ALLOW_EMPTY = fakeram.*
