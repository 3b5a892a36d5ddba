SCAN_DB ?= $(or $(BUILD_DIR),build/flow)/7_final.odb
SCAN_CHAIN_FILE ?= $(or $(BUILD_DIR),build/flow)/reports/4_scan_chains.tsv
SCAN_CHECK_DIR ?= build/scan
SCAN_KIT_DIR = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)/verilog/stdcell
SCAN_CHECK = timeout 600 python3 tests/scan/scan_check.py --chains $(SCAN_CHAIN_FILE) --kit-dir $(SCAN_KIT_DIR) \
             --threads $(or $(THREADS),4)

.PHONY: check-scan check-scan-bad

# SCAN SHIFT
# The database is named and never searched for, so that a missing one fails the check.
check-scan:
	$(SCAN_CHECK) --db $(SCAN_DB) --out $(SCAN_CHECK_DIR)/good

# The bad netlist bypasses one register of chain 3.
check-scan-bad:
	$(SCAN_CHECK) --db $(SCAN_DB) --out $(SCAN_CHECK_DIR)/bad --break-chain 3
