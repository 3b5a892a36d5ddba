# FAST SPEED GRADE
# Settings of the fast grade, core_clk at 900 ps, on top of flow/settings.mk: the same outline,
# pins, macros, power grid, spare cells and scan as the base grade (specification, Speed grades).
# Plain assignments, since a make of the base grade exports its own values to this one.
export BUILD_DIR = build/fast
DESIGN_FILE = fast/design.json
export SDC_DIR = constraints/fast

# SYNTHESIS
# ABC's delay target at the same share of the period as the base grade's 600 ps of 1,000.
export ABC_DELAY_PS = 540

# VT
# SLVT is open to every repair in this grade, not only to the clock tree, within SLVT_MAX_PCT.
export CLOCK_ONLY_CELLS =

# PLACEMENT
# Setup is repaired on the placement too, to a margin that the tree's skew takes back.
export PLACE_REPAIR_TIMING = 1
export PLACE_SETUP_MARGIN = 20

# ECO STAGE
# Sign-off's clock slew limit is 60 ps at TT. Run R13's far leaf pins read 2 to 3 ps less at FF, so
# pins over 55 ps at FF get a clock buffer beside them.
export ECO_CLOCK_SLEW_PS = 55
# Release 1.2 leaked 1.413 mW, almost all of the cells' share in LVT. Cells with over 60 ps of
# setup slack at SS go to RVT (SLVT repair cells to LVT), which took R14's cell leakage at SS from
# 418 to 130 uW with the worst setup unchanged.
export ECO_LEAKAGE_SLACK_PS = 60

# SIGN-OFF
SIGNOFF_CONFIG = signoff/cmp_lane_fast.toml
SIGNOFF_EARLY_DIR = build/signoff_early_fast
# The grade has no metal-only ECO: its ECO folder lies inside its own build folder.
ECO_BUILD_DIR = $(BUILD_DIR)/eco
