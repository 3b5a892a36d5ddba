include flow/settings.mk
include tests/sim/checks.mk

DESIGN_DIR ?= .
export BUILD_DIR ?= build/flow
B := $(BUILD_DIR)
SIGNOFF_EARLY_DIR ?= build/signoff_early

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON = openroad -no_splash -python -exit
export TMPDIR ?= /tmp
export TERM ?= xterm

# DESIGN FILES
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join("$(DESIGN_DIR)/" + name for name in json.load(open("$(DESIGN_DIR)/design.json"))["files"]))')
export FLOW_SDC = constraints/func.sdc
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/common.sdc

# LIBRARIES
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
cell_libs = asap7sc7p5t_AO_$(1)_$(CORNER)_nldm_211120.lib asap7sc7p5t_INVBUF_$(1)_$(CORNER)_nldm_220122.lib \
            asap7sc7p5t_OA_$(1)_$(CORNER)_nldm_211120.lib asap7sc7p5t_SIMPLE_$(1)_$(CORNER)_nldm_211120.lib \
            asap7sc7p5t_SEQ_$(1)_$(CORNER)_nldm_220123.lib
export CELL_LIBS := $(addprefix $(B)/lib/,$(foreach vt,$(VT_LIST),$(call cell_libs,$(vt))))
export SEQ_LIB := $(B)/lib/asap7sc7p5t_SEQ_$(word 1,$(VT_LIST))_$(CORNER)_nldm_220123.lib
export MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# Tools get plain-text copies of the kit's Liberty, which ABC cannot read compressed.
$(B)/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then gunzip -c $(KIT_LIB_DIR)/$*.lib.gz > $@; else cp $(KIT_LIB_DIR)/$*.lib $@; fi

# STAGE INPUTS
# A stage reruns when the hash of its input files or settings changes, not when a file is only touched.
SYNTH_VARS = TOP CORNER VT_LIST MACROS ABC_DELAY_PS TIE_HIGH TIE_LOW SYNTH_BUFFER DONT_USE_CELLS
SCAN_VARS = SCAN_ENABLE_PORT TECH_LEF CELL_LEFS MACRO_LEFS
FLOORPLAN_VARS = CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN SITE MIN_CHANNEL HOST_STRIP ENC_CHANNEL DEC_CHANNEL \
                 SMP_CHANNEL CENTRE_GAP MACRO_HALO PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
TAPCELL_VARS = TAP_CELL TAP_DISTANCE
PDN_VARS = PDN_M7_PITCH PDN_TOP_PITCH
PLACE_VARS = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER CLOCK_WIRE_LAYER DONT_USE_CELLS
COMMON_TCL = flow/libs.tcl flow/timing_setup.tcl

inputs = @mkdir -p $(@D) && ( sha256sum $(1) && printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') ) > $@.new && \
         if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

run_openroad = @mkdir -p $(B)/logs $(B)/reports && echo "openroad flow/$(1).tcl" && \
               $(OPENROAD) flow/$(1).tcl > $(B)/logs/$(1).log 2>&1 || { tail -20 $(B)/logs/$(1).log; exit 1; }

.DELETE_ON_ERROR:
.PHONY: FORCE all synth scan floorplan tapcell pdn gplace place image ci-flow check-floorplan \
        check-floorplan-bad signoff-early clean-flow ci model-tests signoff-function

all: place

# SYNTHESIS
$(B)/1_synth.inputs: FORCE
	$(call inputs,$(DESIGN_DIR)/design.json $(RTL_FILES) flow/synth.tcl scripts/synth_units.py,$(SYNTH_VARS))

$(B)/1_synth.v: $(B)/1_synth.inputs | $(CELL_LIBS)
	@mkdir -p $(B)/logs $(B)/reports
	yosys -q -c flow/synth.tcl -l $(B)/logs/1_synth.log
	python3 scripts/synth_units.py $(B)/reports/1_synth_stat.json > $(B)/reports/1_synth_units.rpt
	@cat $(B)/reports/1_synth_units.rpt

synth: $(B)/1_synth.v

# SCAN FLOPS
$(B)/2_1_scan.inputs: $(B)/1_synth.v FORCE
	$(call inputs,$< flow/2_1_scan.tcl flow/libs.tcl,$(SCAN_VARS))

$(B)/2_1_scan.odb: $(B)/2_1_scan.inputs | $(CELL_LIBS)
	$(call run_openroad,2_1_scan)

scan: $(B)/2_1_scan.odb

# FLOORPLAN
$(B)/2_2_floorplan.inputs: $(B)/2_1_scan.odb FORCE
	$(call inputs,$< flow/2_2_floorplan.tcl flow/libs.tcl,$(FLOORPLAN_VARS))

$(B)/2_2_floorplan.odb: $(B)/2_2_floorplan.inputs
	$(call run_openroad,2_2_floorplan)

$(B)/2_3_tapcell.inputs: $(B)/2_2_floorplan.odb FORCE
	$(call inputs,$< flow/2_3_tapcell.tcl flow/libs.tcl,$(TAPCELL_VARS))

$(B)/2_3_tapcell.odb: $(B)/2_3_tapcell.inputs
	$(call run_openroad,2_3_tapcell)

$(B)/2_4_pdn.inputs: $(B)/2_3_tapcell.odb FORCE
	$(call inputs,$< flow/2_4_pdn.tcl flow/libs.tcl,$(PDN_VARS))

$(B)/2_4_pdn.odb: $(B)/2_4_pdn.inputs
	$(call run_openroad,2_4_pdn)

floorplan: $(B)/2_2_floorplan.odb
tapcell: $(B)/2_3_tapcell.odb
pdn: $(B)/2_4_pdn.odb

# PLACEMENT
$(B)/3_1_gplace.inputs: $(B)/2_4_pdn.odb FORCE
	$(call inputs,$< flow/3_1_gplace.tcl $(COMMON_TCL) $(SDC_FILES),$(PLACE_VARS))

$(B)/3_1_gplace.odb: $(B)/3_1_gplace.inputs
	$(call run_openroad,3_1_gplace)

$(B)/3_2_repair.inputs: $(B)/3_1_gplace.odb FORCE
	$(call inputs,$< flow/3_2_repair.tcl $(COMMON_TCL) $(SDC_FILES),$(PLACE_VARS))

$(B)/3_2_repair.odb: $(B)/3_2_repair.inputs
	$(call run_openroad,3_2_repair)

$(B)/3_place.inputs: $(B)/3_2_repair.odb FORCE
	$(call inputs,$< flow/3_place.tcl flow/report_timing.tcl $(COMMON_TCL) $(SDC_FILES),$(PLACE_VARS))

$(B)/3_place.odb: $(B)/3_place.inputs
	$(call run_openroad,3_place)
	@cat $(B)/reports/3_place_summary.rpt

gplace: $(B)/3_1_gplace.odb
place: $(B)/3_place.odb

# Later stages take their input from here: 4_scan_chains, 5_cts, 6_route and 7_final.

# REPORTS
$(B)/3_place.png: $(B)/3_place.odb flow/save_image.py
	klayout -zz -r flow/save_image.py > $(B)/logs/save_image.log 2>&1 || { tail -20 $(B)/logs/save_image.log; exit 1; }

image: $(B)/3_place.png

# CHECKS
ci-flow: $(B)/3_1_gplace.odb
	@mkdir -p $(B)/logs
	CHECK_DB=$(B)/3_1_gplace.odb $(OPENROAD) scripts/check_setup.tcl > $(B)/logs/ci_setup.log 2>&1 || \
	  { grep -E '^(FAIL|Warning)' $(B)/logs/ci_setup.log; exit 1; }
	@grep -E '^(PASS|FAIL|NOTE)' $(B)/logs/ci_setup.log
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(B)/3_1_gplace.odb --settings flow/settings.mk

check-floorplan: $(B)/3_place.odb
	@mkdir -p $(B)/logs
	CHECK_DB=$(B)/3_place.odb CHECK_LEGAL=1 $(OPENROAD) scripts/check_setup.tcl > $(B)/logs/check_placed.log 2>&1 || \
	  { grep -E '^(FAIL|Warning)' $(B)/logs/check_placed.log; exit 1; }
	@grep -E '^(PASS|FAIL|NOTE)' $(B)/logs/check_placed.log
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(B)/3_place.odb --settings flow/settings.mk --legal

# The check must refuse a floorplan that breaks the targets.
check-floorplan-bad: $(B)/3_1_gplace.odb
	@mkdir -p $(B)/logs
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(B)/3_1_gplace.odb --settings flow/settings.mk \
	      --override tests/cases/floorplan_bad_settings.mk > $(B)/logs/check_floorplan_bad.log 2>&1; then \
	   cat $(B)/logs/check_floorplan_bad.log; echo "check_floorplan passed a bad input"; exit 1; fi
	@grep '^FAIL' $(B)/logs/check_floorplan_bad.log
	@grep -q 'FAIL routing' $(B)/logs/check_floorplan_bad.log && grep -q 'FAIL channel' $(B)/logs/check_floorplan_bad.log
	@echo "check_floorplan refused the bad settings as expected"

signoff-early: $(B)/3_place.odb
	signoff run signoff/cmp_lane.toml --early $(B)/3_place.odb --out $(SIGNOFF_EARLY_DIR)

clean-flow:
	rm -rf $(B)

# CONTINUOUS INTEGRATION
SIGNOFF_CI_DIR ?= build/signoff_ci
CI_CHECKS ?= lock,design,bench

model-tests:
	python3 -m pytest -q tests/test_model.py

signoff-function:
	signoff run signoff/cmp_lane.toml --only $(CI_CHECKS) --out $(SIGNOFF_CI_DIR)

ci: model-tests signoff-function check-divider check-divider-bad check-xprop check-xprop-bad \
    ci-flow check-floorplan-bad signoff-early
