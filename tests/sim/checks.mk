SIM_CHECK_DIR ?= build/sim
SIM_KIT_DIR = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
SIM_DESIGN ?= design.json
SIM_PLUSARGS ?=
SIM_CHECK = timeout 300 python3 tests/sim/run_check.py --design $(SIM_DESIGN)

.PHONY: check-divider check-divider-bad check-xprop check-xprop-bad

# DIVIDER PHASE
check-divider:
	$(SIM_CHECK) divider --out $(SIM_CHECK_DIR)/divider --kit-dir $(SIM_KIT_DIR)

# The bad divider decodes the meta_clk enable one count early.
check-divider-bad:
	$(SIM_CHECK) divider --out $(SIM_CHECK_DIR)/divider_bad --kit-dir $(SIM_KIT_DIR) \
	  --patch tests/cases/check_divider_bad.patch --expect-fail 'meta_clk edge not on an mc_clk edge'

# FOUR-STATE RESET
check-xprop:
	$(SIM_CHECK) xprop --out $(SIM_CHECK_DIR)/xprop --kit-dir $(SIM_KIT_DIR) $(if $(SIM_PLUSARGS),--plusargs $(SIM_PLUSARGS))

# The bad design leaves host_rd_last and host_rd_poison out of the core_clk reset.
check-xprop-bad:
	$(SIM_CHECK) xprop --out $(SIM_CHECK_DIR)/xprop_bad --kit-dir $(SIM_KIT_DIR) \
	  --patch tests/cases/check_xprop_bad.patch --expect-fail 'host_rd_last is unknown' $(if $(SIM_PLUSARGS),--plusargs $(SIM_PLUSARGS))
