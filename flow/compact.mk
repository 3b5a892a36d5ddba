# COMPACT DERIVATIVE
# Settings of the compact derivative, the base grade's function and clocks on a smaller outline, on
# top of flow/settings.mk (specification, Compact derivative). Its RTL is the fast grade's, with
# the gated SRAM wrappers. Plain assignments, since a make of the base grade exports its own values.
export BUILD_DIR = build/compact
DESIGN_FILE = compact/design.json
export SDC_DIR = constraints

# VT
# SLVT is open to every repair, as in the fast grade, within SLVT_MAX_PCT.
export CLOCK_ONLY_CELLS =

# FLOORPLAN
# Die 246.024 x 164.160 um (40,387 um2, 84.1% of the base's): a core of 74 groups of eight rows and
# 1.5 times as wide, rounded to the site. The host strip gives 6 um to the east region.
export CORE_UTILIZATION = 63
export CORE_WIDTH = 241.704
export CORE_HEIGHT = 159.84
export HOST_STRIP = 24
# Each pin keeps release 1.1's edge, layer and order, and its spacing to its neighbours.
export PIN_ORDER_FILE = constraints/compact/pins.tsv

# POWER GRID
# The M7 straps at the base's offset miss the centre channel by 2 um, so one more pair runs up it.
export PDN_M7_CENTRE = 1

# PLACEMENT
# Setup is repaired on the placement too, as in the fast grade, since the denser core has longer
# detours around the macros.
export PLACE_REPAIR_TIMING = 1
export PLACE_SETUP_MARGIN = 20

# CLOCK TREE
# Clusters of at most 40 um: with the base's 60 um the encode lanes' gated trees in the denser
# channels reached 64 to 70 ps of slew and 78 ps of spread, and core_clk skew 76.6 ps at global route
# (run R18); at 40 um the same placement gave 28 to 39 ps, 38 ps and 53.3 ps.
export CTS_CLUSTER_DIAMETER = 40

# ECO STAGE
export ECO_CLOCK_SLEW_PS = 55
# Cells with over 60 ps of setup slack at SS take their higher-Vt twin, as in the fast grade.
export ECO_LEAKAGE_SLACK_PS = 60

# SIGN-OFF
SIGNOFF_CONFIG = signoff/cmp_lane_compact.toml
# Power targets at TT on the workload (specification, Compact derivative): release 1.1's power and
# leakage.
POWER_MAX_MW = 90.4
LEAKAGE_MAX_MW = 1.41
SIGNOFF_EARLY_DIR = build/signoff_early_compact
ECO_BUILD_DIR = $(BUILD_DIR)/eco
FLOORPLAN_LIMITS = signoff/cmp_lane_compact.limits.toml
FLOORPLAN_CHECK_ARGS = --override flow/compact.mk --limits $(FLOORPLAN_LIMITS) --utilization $(CORE_UTILIZATION) \
                       --pin-order $(PIN_ORDER_FILE)
