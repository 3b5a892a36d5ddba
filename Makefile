include flow/settings.mk
# A speed grade other than the base has its own settings on top of the base's (specification,
# Speed grades): its design file, constraints, flow settings and build folder.
GRADE ?= base
ifneq ($(GRADE),base)
include flow/$(GRADE).mk
endif
include tests/sim/checks.mk
include tests/scan/scan.mk

DESIGN_DIR ?= .
export BUILD_DIR ?= build/flow
B := $(BUILD_DIR)
SIGNOFF_EARLY_DIR ?= build/signoff_early

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON = openroad -no_splash -python -exit
export TMPDIR ?= /tmp
export TERM ?= xterm

# DESIGN FILES
DESIGN_FILE ?= $(DESIGN_DIR)/design.json
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join("$(DESIGN_DIR)/" + name for name in json.load(open("$(DESIGN_FILE)"))["files"]))')
# A grade's SDC folder holds its func and shift modes, each read from the base's constraint source.
export SDC_DIR ?= constraints
export FLOW_SDC = $(SDC_DIR)/func.sdc
SDC_FILES = $(sort $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc constraints/func.sdc constraints/shift.sdc constraints/common.sdc)

# LIBRARIES
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
cell_libs = asap7sc7p5t_AO_$(1)_$(CORNER)_nldm_211120.lib asap7sc7p5t_INVBUF_$(1)_$(CORNER)_nldm_220122.lib \
            asap7sc7p5t_OA_$(1)_$(CORNER)_nldm_211120.lib asap7sc7p5t_SIMPLE_$(1)_$(CORNER)_nldm_211120.lib \
            asap7sc7p5t_SEQ_$(1)_$(CORNER)_nldm_220123.lib
# Synthesis reads the VT_LIST cells only; the later stages also read the clock tree's CLOCK_VT cells.
export SYNTH_CELL_LIBS := $(addprefix $(B)/lib/,$(foreach vt,$(VT_LIST),$(call cell_libs,$(vt))))
export CELL_LIBS := $(addprefix $(B)/lib/,$(foreach vt,$(VT_LIST) $(CLOCK_VT),$(call cell_libs,$(vt))))
export FAST_CELL_LIBS := $(subst _$(CORNER)_,_$(FAST_CORNER)_,$(CELL_LIBS))
export SEQ_LIB := $(B)/lib/asap7sc7p5t_SEQ_$(word 1,$(VT_LIST))_$(CORNER)_nldm_220123.lib
export MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)

# Tools get plain-text copies of the kit's Liberty, which ABC cannot read compressed.
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1 while the gate's
# CLK-to-GCLK fall arc carries a when condition, so in shift mode every register behind a clock
# gate went untimed and missed hold repair. The copies drop that condition, as sign-off does.
ICG_ARC_FIX = /timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}
$(B)/lib/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then gunzip -c $(KIT_LIB_DIR)/$*.lib.gz; else cat $(KIT_LIB_DIR)/$*.lib; fi | \
	  sed '$(ICG_ARC_FIX)' > $@.new && mv $@.new $@

# STAGE INPUTS
# A stage reruns when the hash of its input files or settings changes, not when a file is only touched.
SYNTH_VARS = TOP CORNER VT_LIST MACROS ABC_DELAY_PS TIE_HIGH TIE_LOW SYNTH_BUFFER DONT_USE_CELLS
SCAN_VARS = SCAN_ENABLE_PORT TECH_LEF CELL_LEFS MACRO_LEFS
FLOORPLAN_VARS = CORE_UTILIZATION ASPECT_RATIO CORE_WIDTH CORE_HEIGHT CORE_MARGIN SITE MIN_CHANNEL HOST_STRIP ENC_CHANNEL DEC_CHANNEL \
                 SMP_CHANNEL CENTRE_GAP MACRO_HALO PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_ORDER_FILE
TAPCELL_VARS = TAP_CELL TAP_DISTANCE
PDN_VARS = PDN_M7_PITCH PDN_TOP_PITCH PDN_M7_CENTRE
PLACE_VARS = PLACE_REPAIR_TIMING PLACE_SETUP_MARGIN PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER CLOCK_WIRE_LAYER DONT_USE_CELLS \
             CLOCK_VT CLOCK_ONLY_CELLS
COMMON_TCL = flow/libs.tcl flow/timing_setup.tcl

# Each make writes its own temporary file, since two sub-makes of make signoff can stamp the same
# stage at once.
inputs = @mkdir -p $(@D) && ( sha256sum $(1) && printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))') ) > $@.$$$$ && \
         if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv $@.$$$$ $@; fi

run_openroad = @mkdir -p $(B)/logs $(B)/reports && echo "openroad flow/$(1).tcl" && \
               $(OPENROAD) flow/$(1).tcl > $(B)/logs/$(1).log 2>&1 || { tail -20 $(B)/logs/$(1).log; exit 1; }

.DELETE_ON_ERROR:
.PHONY: FORCE all synth scan floorplan tapcell pdn gplace place image final-image ci-flow check-floorplan \
        scan-chains cts route final clock-report clock-report-bad eco signoff \
        check-floorplan-bad signoff-early clean-flow ci model-tests signoff-function signoff-function-fast

all: place

# SYNTHESIS
$(B)/1_synth.inputs: FORCE
	$(call inputs,$(DESIGN_FILE) $(RTL_FILES) flow/synth.tcl scripts/synth_units.py,$(SYNTH_VARS))

$(B)/1_synth.v: $(B)/1_synth.inputs | $(SYNTH_CELL_LIBS)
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
	$(call inputs,$< flow/2_2_floorplan.tcl flow/libs.tcl $(PIN_ORDER_FILE),$(FLOORPLAN_VARS))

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

# Spare cells go in after global placement, and the detailed placement legalizes them with the rest.
SPARE_VARS = SPARE_PITCH SPARE_REACH SPARE_MACRO_CLEARANCE SPARE_GATES SPARE_REGISTERS SPARE_CLONED_DOMAINS PRIMARY_VT_TAG $(PLACE_VARS)

$(B)/3_3_spares.inputs: $(B)/3_2_repair.odb FORCE
	$(call inputs,$< flow/3_3_spares.tcl flow/clock_domains.tcl $(COMMON_TCL) $(SDC_FILES),$(SPARE_VARS))

$(B)/3_3_spares.odb: $(B)/3_3_spares.inputs
	$(call run_openroad,3_3_spares)
	@grep -E '^spare (islands|cells)' $(B)/logs/3_3_spares.log

$(B)/3_place.inputs: $(B)/3_3_spares.odb FORCE
	$(call inputs,$< flow/3_place.tcl flow/report_timing.tcl $(COMMON_TCL) $(SDC_FILES),$(PLACE_VARS))

$(B)/3_place.odb: $(B)/3_place.inputs
	$(call run_openroad,3_place)
	@cat $(B)/reports/3_place_summary.rpt

gplace: $(B)/3_1_gplace.odb
spares: $(B)/3_3_spares.odb
place: $(B)/3_place.odb

# SCAN CHAINS
SCAN_CHAIN_VARS = SCAN_CHAINS SCAN_FIXED_ENDS $(PLACE_VARS)

$(B)/4_scan.inputs: $(B)/3_place.odb FORCE
	$(call inputs,$< flow/4_scan.tcl flow/clock_domains.tcl flow/report_timing.tcl $(COMMON_TCL) $(SDC_FILES),$(SCAN_CHAIN_VARS))

$(B)/4_scan.odb: $(B)/4_scan.inputs
	$(call run_openroad,4_scan)
	@cat $(B)/reports/4_scan_summary.rpt

scan-chains: $(B)/4_scan.odb

# CLOCK TREE AND TIMING REPAIR
CTS_VARS = CTS_BUFFER CTS_ROOT_BUFFER CTS_GATE CTS_SRAM_GATE CTS_MUX CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER GATE_SKEW_PS HOLD_MARGIN HOLD_DELAY_CELLS FAST_CORNER $(PLACE_VARS)

$(B)/5_1_cts.inputs: $(B)/4_scan.odb FORCE
	$(call inputs,$< flow/5_1_cts.tcl flow/report_timing.tcl $(COMMON_TCL) $(SDC_FILES),$(CTS_VARS))

$(B)/5_1_cts.odb: $(B)/5_1_cts.inputs
	$(call run_openroad,5_1_cts)
	@grep -E '^latency|leaf buffer on' $(B)/logs/5_1_cts.log

$(B)/5_2_repair.inputs: $(B)/5_1_cts.odb FORCE
	$(call inputs,$< flow/5_2_repair.tcl flow/report_timing.tcl $(COMMON_TCL) $(SDC_FILES),$(CTS_VARS))

$(B)/5_2_repair.odb: $(B)/5_2_repair.inputs
	$(call run_openroad,5_2_repair)
	@cat $(B)/reports/5_2_repair_summary.rpt

# Hold repair at the fast corner, one session for each mode.
run_hold = @mkdir -p $(B)/logs $(B)/reports && echo "openroad flow/5_3_hold.tcl ($(1))" && \
           HOLD_STAGE=$(1) HOLD_INPUT=$(2) HOLD_SDC=$(3) HOLD_CELL_LIBS="$(FAST_CELL_LIBS)" \
           $(OPENROAD) flow/5_3_hold.tcl > $(B)/logs/$(1).log 2>&1 || { tail -20 $(B)/logs/$(1).log; exit 1; }

$(B)/5_3_hold.inputs: $(B)/5_2_repair.odb FORCE
	$(call inputs,$< flow/5_3_hold.tcl flow/report_timing.tcl $(COMMON_TCL) $(SDC_FILES),$(CTS_VARS))

$(B)/5_3_hold.odb: $(B)/5_3_hold.inputs | $(FAST_CELL_LIBS)
	$(call run_hold,5_3_hold,5_2_repair,$(SDC_DIR)/func.sdc)
	@cat $(B)/reports/5_3_hold_summary.rpt

$(B)/5_4_shift_hold.inputs: $(B)/5_3_hold.odb FORCE
	$(call inputs,$< flow/5_3_hold.tcl flow/report_timing.tcl $(COMMON_TCL) $(SDC_FILES),$(CTS_VARS))

$(B)/5_4_shift_hold.odb: $(B)/5_4_shift_hold.inputs | $(FAST_CELL_LIBS)
	$(call run_hold,5_4_shift_hold,5_3_hold,$(SDC_DIR)/shift.sdc)
	@cat $(B)/reports/5_4_shift_hold_summary.rpt

cts: $(B)/5_4_shift_hold.odb

# ROUTING
ROUTE_VARS = ROUTING_ADJUSTMENT $(PLACE_VARS)

$(B)/6_1_groute.inputs: $(B)/5_4_shift_hold.odb FORCE
	$(call inputs,$< flow/6_1_groute.tcl flow/report_timing.tcl $(COMMON_TCL) $(SDC_FILES),$(ROUTE_VARS))

$(B)/6_1_groute.odb: $(B)/6_1_groute.inputs
	$(call run_openroad,6_1_groute)
	@cat $(B)/reports/6_1_groute_summary.rpt

$(B)/6_route.inputs: $(B)/6_1_groute.odb FORCE
	$(call inputs,$< flow/6_2_droute.tcl $(COMMON_TCL) $(SDC_FILES),$(ROUTE_VARS))

$(B)/6_route.odb: $(B)/6_route.inputs
	$(call run_openroad,6_2_droute)
	@grep -E 'DRT-0199|Number of violations' $(B)/logs/6_2_droute.log | tail -3

groute: $(B)/6_1_groute.odb
route: $(B)/6_route.odb

# FINISHING
FINAL_VARS = FILL_CELLS HOLD_MARGIN ECO_HOLD_TARGET ECO_HOLD_MARGIN HOLD_DELAY_CELLS $(PLACE_VARS)
ECO_VARS = $(FINAL_VARS) ECO_VT_SWAP ECO_SPLIT_BUFFER ECO_DELAY_CELL ECO_CLOCK_SLEW_PS CTS_BUFFER ECO_LEAKAGE_SLACK_PS ECO_LEAKAGE_FLOOR_PS

$(B)/7_1_finish.inputs: $(B)/6_route.odb FORCE
	$(call inputs,$< flow/7_1_finish.tcl flow/report_timing.tcl $(COMMON_TCL) $(SDC_FILES),$(FINAL_VARS))

$(B)/7_1_finish.odb: $(B)/7_1_finish.inputs
	$(call run_openroad,7_1_finish)
	@cat $(B)/reports/7_1_finish_summary.rpt

# ECO STAGE
# The routed database is judged one corner and one mode a session, with extracted parasitics, and
# a repair round runs only where violations are found: hold at the fast corner in each mode, then
# hold in shift mode and everything in func mode at the slow corner, so that setup is judged after
# every hold buffer is in.
run_eco = @mkdir -p $(B)/logs $(B)/reports && echo "openroad flow/7_2_eco.tcl ($(1))" && \
          ECO_STAGE=$(1) ECO_INPUT=$(2) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_CELL_LIBS="$(5)" \
          $(OPENROAD) flow/7_2_eco.tcl > $(B)/logs/$(1).log 2>&1 || { tail -20 $(B)/logs/$(1).log; exit 1; }; \
          grep -E '^(routed database|no repair|repair round|after the round)' $(B)/logs/$(1).log

$(B)/7_2_eco_fast_shift.inputs: $(B)/7_1_finish.odb FORCE
	$(call inputs,$< flow/7_2_eco.tcl flow/boundary_pins.tcl flow/eco_split.tcl flow/eco_leakage.tcl $(COMMON_TCL) $(SDC_FILES),$(ECO_VARS))

$(B)/7_2_eco_fast_shift.odb: $(B)/7_2_eco_fast_shift.inputs | $(FAST_CELL_LIBS)
	$(call run_eco,7_2_eco_fast_shift,7_1_finish,shift,$(FAST_CORNER),$(FAST_CELL_LIBS))

$(B)/7_3_eco_fast_func.inputs: $(B)/7_2_eco_fast_shift.odb FORCE
	$(call inputs,$< flow/7_2_eco.tcl flow/boundary_pins.tcl flow/eco_split.tcl flow/eco_leakage.tcl $(COMMON_TCL) $(SDC_FILES),$(ECO_VARS))

$(B)/7_3_eco_fast_func.odb: $(B)/7_3_eco_fast_func.inputs | $(FAST_CELL_LIBS)
	$(call run_eco,7_3_eco_fast_func,7_2_eco_fast_shift,func,$(FAST_CORNER),$(FAST_CELL_LIBS))

$(B)/7_4_eco_slow_shift.inputs: $(B)/7_3_eco_fast_func.odb FORCE
	$(call inputs,$< flow/7_2_eco.tcl flow/boundary_pins.tcl flow/eco_split.tcl flow/eco_leakage.tcl $(COMMON_TCL) $(SDC_FILES),$(ECO_VARS))

$(B)/7_4_eco_slow_shift.odb: $(B)/7_4_eco_slow_shift.inputs
	$(call run_eco,7_4_eco_slow_shift,7_3_eco_fast_func,shift,$(CORNER),$(CELL_LIBS))

$(B)/7_final.inputs: $(B)/7_4_eco_slow_shift.odb FORCE
	$(call inputs,$< flow/7_2_eco.tcl flow/boundary_pins.tcl flow/eco_split.tcl flow/eco_leakage.tcl $(COMMON_TCL) $(SDC_FILES),$(ECO_VARS))

$(B)/7_final.odb: $(B)/7_final.inputs
	$(call run_eco,7_final,7_4_eco_slow_shift,func,$(CORNER),$(CELL_LIBS))

$(B)/7_final.def $(B)/7_final.spef: $(B)/7_final.odb

$(B)/reports/7_final_ss_summary.rpt: $(B)/7_final.odb flow/7_report.tcl
	REPORT_STAGE=7_final_ss REPORT_CELL_LIBS="$(CELL_LIBS)" $(OPENROAD) flow/7_report.tcl > $(B)/logs/7_final_ss.log 2>&1 || \
	  { tail -20 $(B)/logs/7_final_ss.log; exit 1; }
	@cat $@

$(B)/reports/7_final_ff_summary.rpt: $(B)/7_final.odb flow/7_report.tcl | $(FAST_CELL_LIBS)
	REPORT_STAGE=7_final_ff REPORT_CELL_LIBS="$(FAST_CELL_LIBS)" $(OPENROAD) flow/7_report.tcl > $(B)/logs/7_final_ff.log 2>&1 || \
	  { tail -20 $(B)/logs/7_final_ff.log; exit 1; }
	@cat $@

# The technology file names its LEFs from the DEF's folder, so the stream reads the DEF in place.
$(B)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(B)

# The GDS follows the database, since the DEF has no recipe of its own: make would keep the date it
# read for the DEF before the ECO stage rewrote it, and leave a stale GDS after a repair.
$(B)/7_final.gds: $(B)/7_final.odb $(B)/klayout.lyt
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(B)/7_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(B)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B)/logs/7_gds.log 2>&1 || { tail -20 $(B)/logs/7_gds.log; exit 1; }

final: $(B)/7_final.gds $(B)/reports/7_final_ss_summary.rpt $(B)/reports/7_final_ff_summary.rpt

eco: $(B)/7_final.odb

# CLOCK REPORT
CLOCK_DB ?= $(B)/7_final.odb
CLOCK_SPEF ?= $(B)/7_final.spef

clock-report: $(CLOCK_DB)
	@mkdir -p $(B)/logs $(B)/reports
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/clock_report.tcl > $(B)/reports/clock_report.rpt 2>&1; \
	  status=$$?; grep -v -E '^\[(WARNING|INFO)' $(B)/reports/clock_report.rpt; exit $$status

# The check must refuse a tree that misses the limits: the bad case tightens them below the built tree.
clock-report-bad: $(CLOCK_DB)
	@mkdir -p $(B)/logs
	@if CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_LIMITS=tests/cases/clock_report_bad.tcl \
	      $(OPENROAD) scripts/clock_report.tcl > $(B)/logs/clock_report_bad.log 2>&1; then \
	   cat $(B)/logs/clock_report_bad.log; echo "clock_report passed a bad input"; exit 1; fi
	@grep -E '^FAIL' $(B)/logs/clock_report_bad.log
	@echo "clock_report refused the tightened limits as expected"

# REPORTS
$(B)/%.png: $(B)/%.odb flow/save_image.py
	IMAGE_STAGE=$* klayout -zz -r flow/save_image.py > $(B)/logs/save_image_$*.log 2>&1 || \
	  { tail -20 $(B)/logs/save_image_$*.log; exit 1; }

image: $(B)/3_place.png
final-image: $(B)/7_final.png

# The unit picture reads the routed DEF as it stands and never asks make to rebuild the database.
UNITS_DEF ?= $(B)/7_final.def

.PHONY: units-image
units-image:
	@test -f $(UNITS_DEF) || { echo "$(UNITS_DEF) is missing, run make final first"; exit 1; }
	@mkdir -p $(B)/logs
	UNITS_DEF=$(UNITS_DEF) UNITS_IMAGE=$(B)/7_final_units.png klayout -zz -r flow/save_units_image.py \
	  > $(B)/logs/save_units_image.log 2>&1 || { tail -20 $(B)/logs/save_units_image.log; exit 1; }

# CHECKS
# A grade with its own outline or pins gives the check its settings, limits and pin order.
FLOORPLAN_CHECK_ARGS ?=

ci-flow: $(B)/3_1_gplace.odb
	@mkdir -p $(B)/logs
	CHECK_DB=$(B)/3_1_gplace.odb $(OPENROAD) scripts/check_setup.tcl > $(B)/logs/ci_setup.log 2>&1 || \
	  { grep -E '^(FAIL|Warning)' $(B)/logs/ci_setup.log; exit 1; }
	@grep -E '^(PASS|FAIL|NOTE)' $(B)/logs/ci_setup.log
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(B)/3_1_gplace.odb --settings flow/settings.mk $(FLOORPLAN_CHECK_ARGS)

check-floorplan: $(B)/3_place.odb
	@mkdir -p $(B)/logs
	CHECK_DB=$(B)/3_place.odb CHECK_LEGAL=1 $(OPENROAD) scripts/check_setup.tcl > $(B)/logs/check_placed.log 2>&1 || \
	  { grep -E '^(FAIL|Warning)' $(B)/logs/check_placed.log; exit 1; }
	@grep -E '^(PASS|FAIL|NOTE)' $(B)/logs/check_placed.log
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(B)/3_place.odb --settings flow/settings.mk $(FLOORPLAN_CHECK_ARGS) --legal

# The check must refuse a floorplan that breaks the targets. With a pin order, the bad case also
# swaps two pins of the order as the check reads it.
check-floorplan-bad: $(B)/3_1_gplace.odb
	@mkdir -p $(B)/logs
	@$(if $(PIN_ORDER_FILE),sed -e 's/\thost_rd_data\[0\]\t/\tSWAP\t/' -e 's/\thost_rd_data\[1\]\t/\thost_rd_data[0]\t/' \
	   -e 's/\tSWAP\t/\thost_rd_data[1]\t/' $(PIN_ORDER_FILE) > $(B)/logs/pins_swapped.tsv)
	@if $(OPENROAD_PYTHON) scripts/check_floorplan.py --db $(B)/3_1_gplace.odb --settings flow/settings.mk $(FLOORPLAN_CHECK_ARGS) \
	      --override tests/cases/floorplan_bad_settings.mk $(if $(PIN_ORDER_FILE),--pin-order $(B)/logs/pins_swapped.tsv) \
	      > $(B)/logs/check_floorplan_bad.log 2>&1; then \
	   cat $(B)/logs/check_floorplan_bad.log; echo "check_floorplan passed a bad input"; exit 1; fi
	@grep '^FAIL' $(B)/logs/check_floorplan_bad.log
	@grep -q 'FAIL routing' $(B)/logs/check_floorplan_bad.log && grep -q 'FAIL channel' $(B)/logs/check_floorplan_bad.log && \
	  grep -q 'FAIL outline' $(B)/logs/check_floorplan_bad.log
	@$(if $(PIN_ORDER_FILE),grep -q 'FAIL pin order: west' $(B)/logs/check_floorplan_bad.log)
	@echo "check_floorplan refused the bad settings as expected"

SIGNOFF_CONFIG ?= signoff/cmp_lane.toml

signoff-early: $(B)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/3_place.odb --out $(SIGNOFF_EARLY_DIR)

clean-flow:
	rm -rf $(B) $(E)

# HAND-OFF
# The views are written from the routed database, its parasitics and its GDS as they stand. No
# hand-off target rebuilds them, so that a hand-off never starts a run of the flow: make final first.
.PHONY: handoff handoff-inputs handoff-copies handoff-lef handoff-netlist handoff-sdc handoff-liberty handoff-readback

HANDOFF_DIR = $(B)/handoff
HANDOFF_INPUTS = $(B)/7_final.odb $(B)/7_final.spef $(B)/7_final.gds
HANDOFF_VIEWS = $(TOP).gds $(TOP).spef $(TOP).lef $(TOP).v $(TOP)_lvs.v $(TOP)_func.sdc $(TOP)_shift.sdc \
                $(TOP)_ss.lib $(TOP)_ff.lib

handoff_log = $(B)/logs/$(1)$(if $(2),_$(2)).log
run_handoff = @mkdir -p $(B)/logs $(HANDOFF_DIR) && echo "openroad flow/$(1).tcl $(2)" && \
              $(3) $(OPENROAD) flow/$(1).tcl > $(call handoff_log,$(1),$(2)) 2>&1 || { tail -20 $(call handoff_log,$(1),$(2)); exit 1; }

handoff-inputs:
	@for file in $(HANDOFF_INPUTS); do \
	   test -f $$file || { echo "$$file is missing: the hand-off is written from a finished run (make final)"; exit 1; }; \
	 done

handoff-copies: handoff-inputs
	@mkdir -p $(HANDOFF_DIR)
	cp $(B)/7_final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(B)/7_final.spef $(HANDOFF_DIR)/$(TOP).spef

handoff-lef: handoff-inputs
	$(call run_handoff,8_1_lef)

handoff-netlist: handoff-inputs
	$(call run_handoff,8_3_netlist)

handoff-sdc: handoff-inputs | $(CELL_LIBS) $(FAST_CELL_LIBS)
	$(call run_handoff,8_4_sdc,func,HANDOFF_MODE=func)
	$(call run_handoff,8_4_sdc,shift,HANDOFF_MODE=shift)

# One corner a session: with both loaded, the fast view gets the slow corner's clock-to-output.
handoff-liberty: handoff-sdc | $(CELL_LIBS) $(FAST_CELL_LIBS)
	$(call run_handoff,8_2_liberty,ss,HANDOFF_CORNER=ss HANDOFF_CELL_LIBS="$(CELL_LIBS)")
	$(call run_handoff,8_2_liberty,ff,HANDOFF_CORNER=ff HANDOFF_CELL_LIBS="$(FAST_CELL_LIBS)")

handoff: handoff-copies handoff-lef handoff-netlist handoff-sdc handoff-liberty
	@ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))

# READ-BACK
# The views as an integrator reads them: OpenSTA from the netlist, SPEF and each mode's SDC, one
# corner a session, and OpenROAD from the technology LEF, the abstract and the timing models.
run_readback = echo "sta scripts/handoff_readback.tcl ($(1) $(2))" && \
               READBACK_MODE=$(1) READBACK_CORNER=$(2) READBACK_CELL_LIBS="$(3)" sta -no_init -no_splash -exit -threads $(THREADS) \
                 scripts/handoff_readback.tcl > $(B)/logs/handoff_readback_$(1)_$(2).log 2>&1 || \
                 { tail -20 $(B)/logs/handoff_readback_$(1)_$(2).log; exit 1; }; \
               grep '^readback' $(B)/logs/handoff_readback_$(1)_$(2).log >> $(B)/reports/handoff_readback.rpt

handoff-readback: | $(CELL_LIBS) $(FAST_CELL_LIBS)
	@for view in $(HANDOFF_VIEWS); do \
	   test -f $(HANDOFF_DIR)/$$view || { echo "$(HANDOFF_DIR)/$$view is missing: run make handoff"; exit 1; }; \
	 done
	@mkdir -p $(B)/logs $(B)/reports && rm -f $(B)/reports/handoff_readback.rpt
	@$(call run_readback,func,ss,$(CELL_LIBS))
	@$(call run_readback,func,ff,$(FAST_CELL_LIBS))
	@$(call run_readback,shift,ss,$(CELL_LIBS))
	@$(call run_readback,shift,ff,$(FAST_CELL_LIBS))
	@echo "openroad scripts/handoff_abstract.tcl" && $(OPENROAD) scripts/handoff_abstract.tcl > $(B)/logs/handoff_abstract.log 2>&1 || \
	  { tail -20 $(B)/logs/handoff_abstract.log; exit 1; }
	@grep -E '^(lef|liberty)' $(B)/logs/handoff_abstract.log >> $(B)/reports/handoff_readback.rpt
	@cat $(B)/reports/handoff_readback.rpt

# GRADE PLAN
# A routed database timed with a grade's func constraints at SS and at FF, one corner a session,
# with failing endpoints and TNS by path class.
GRADE_DB ?= $(B)/7_final.odb
GRADE_SPEF ?= $(B)/7_final.spef
GRADE_SDC ?= constraints/fast/func.sdc
GRADE_REPORT ?= $(B)/reports/grade_slack.rpt
run_grade = echo "openroad scripts/grade_slack.tcl ($(1))" && \
            GRADE_DB=$(GRADE_DB) GRADE_SPEF=$(GRADE_SPEF) GRADE_SDC=$(GRADE_SDC) GRADE_CELL_LIBS="$(2)" \
              $(OPENROAD) scripts/grade_slack.tcl > $(B)/logs/grade_slack_$(1).log 2>&1 || \
              { tail -20 $(B)/logs/grade_slack_$(1).log; exit 1; }

.PHONY: grade-slack
grade-slack: | $(CELL_LIBS) $(FAST_CELL_LIBS)
	@mkdir -p $(B)/logs $(B)/reports
	@$(call run_grade,ss,$(CELL_LIBS))
	@$(call run_grade,ff,$(FAST_CELL_LIBS))
	python3 scripts/grade_slack_table.py --log ss=$(B)/logs/grade_slack_ss.log --log ff=$(B)/logs/grade_slack_ff.log > $(GRADE_REPORT)
	@cat $(GRADE_REPORT)

# LEAKAGE AND SLVT BY UNIT
# Leakage does not follow the activity, so the TT Liberty alone serves, without a bench's switching.
TT_CELL_LIBS := $(subst _$(CORNER)_,_TT_,$(CELL_LIBS))
UNIT_DB ?= $(B)/7_final.odb

.PHONY: unit-power lef-pins lef-pins-bad
unit-power: | $(TT_CELL_LIBS)
	@mkdir -p $(B)/logs $(B)/reports
	UNIT_DB=$(UNIT_DB) UNIT_LIB_DIR=$(B)/lib UNIT_CELL_LIBS="$(notdir $(TT_CELL_LIBS))" $(OPENROAD) scripts/unit_power.tcl \
	  > $(B)/logs/unit_power.log 2>&1 || { tail -20 $(B)/logs/unit_power.log; exit 1; }
	@grep -v -E '^\[(WARNING|INFO)' $(B)/logs/unit_power.log | tee $(B)/reports/unit_power.rpt

# PINS AND OUTLINE AGAINST ANOTHER RELEASE
# The reference is another build's hand-off LEF, e.g. release 1.1's build/eco/handoff/cmp_lane.lef.
LEF_REFERENCE ?= build/eco/handoff/cmp_lane.lef

lef-pins:
	python3 scripts/lef_pins.py $(LEF_REFERENCE) $(HANDOFF_DIR)/$(TOP).lef

# The bad case moves one host pin by one grid in the grade's LEF as it is read.
lef-pins-bad:
	@if python3 scripts/lef_pins.py $(LEF_REFERENCE) $(HANDOFF_DIR)/$(TOP).lef --move-pin 'host_wr_data[0]'; then \
	   echo "lef_pins passed a moved pin"; exit 1; fi
	@echo "lef_pins refused the moved pin as expected"

# Every grade keeps release 1.1's pins on each edge, with their layers and order, and the compact
# derivative not their positions, so each grade's LEF is held to that order. The reference can be a
# LEF or a pin order table in the format of pins.tsv.
LEF_ORDER_REFERENCE ?= constraints/compact/pins.tsv

.PHONY: lef-pins-order lef-pins-order-bad
lef-pins-order:
	python3 scripts/lef_pins.py --order $(LEF_ORDER_REFERENCE) $(HANDOFF_DIR)/$(TOP).lef

# The bad case swaps two neighbouring host pins in the grade's LEF as it is read. The refusal must
# name the swap, because a missing or unreadable file fails as well.
lef-pins-order-bad:
	@if output=$$(python3 scripts/lef_pins.py --order $(LEF_ORDER_REFERENCE) $(HANDOFF_DIR)/$(TOP).lef \
	      --swap-pins 'host_rd_data[0]' 'host_rd_data[1]'); then \
	   echo "$$output"; echo "lef_pins passed two swapped pins"; exit 1; fi; \
	 echo "$$output"; \
	 echo "$$output" | grep -q '^FAIL lef_pins: west edge, index 0: host_rd_data\[0\] against host_rd_data\[1\]$$' || \
	   { echo "lef_pins failed on something other than the swapped pins"; exit 1; }
	@echo "lef_pins refused the swapped pins as expected"

# CONTINUOUS INTEGRATION
SIGNOFF_CI_DIR ?= build/signoff_ci
CI_CHECKS ?= lock,design,bench,coverage,mutants

model-tests:
	python3 -m pytest -q tests/test_model.py

# The command takes every core it sees unless told, so each part's share is pinned. The three
# designs' function checks run side by side with the flows: the base's, with its mutants, is the
# longest and gets the most cores.
SIGNOFF_CI_CORES ?= 6
SIGNOFF_CI_SIDE_CORES ?= 4

signoff-function:
	signoff run signoff/cmp_lane.toml -j $(SIGNOFF_CI_CORES) --only $(CI_CHECKS) --out $(SIGNOFF_CI_DIR)

# The fast grade's mutants run in its full sign-off run, to keep CI within its 20 minutes.
CI_SIDE_CHECKS ?= lock,design,bench,coverage

signoff-function-fast:
	signoff run signoff/cmp_lane_fast.toml -j $(SIGNOFF_CI_SIDE_CORES) --only $(CI_SIDE_CHECKS) --out $(SIGNOFF_CI_DIR)_fast

# The parts run side by side, so the sign-off simulations start together with synthesis.
# With -k every part runs to its end, and the target still fails if any part failed.
# The fast grade's flow runs through placement in its own folder, judged by the early sign-off.
.PHONY: signoff-early-fast
signoff-early-fast:
	$(FAST) signoff-early

# The fast grade's RTL differs in its SRAM wrappers, so its four-state check runs too.
.PHONY: check-xprop-fast
check-xprop-fast:
	$(MAKE) --no-print-directory check-xprop SIM_DESIGN=fast/design.json \
	  SIM_CHECK_DIR=build/sim_fast_ci

# The compact derivative's RTL is the fast grade's, so its function checks are the fast grade's. Its
# flow runs through placement in its own folder, one make for its three checks.
.PHONY: ci-compact
ci-compact:
	$(COMPACT) -k ci-flow check-floorplan-bad signoff-early

CI_PARTS = signoff-function signoff-function-fast ci-flow check-floorplan-bad signoff-early signoff-early-fast ci-compact model-tests check-divider \
           check-divider-bad check-xprop check-xprop-bad check-xprop-fast check-fast-patch check-fast-patch-bad
CI_JOBS ?= 8

ci:
	$(MAKE) -k -j $(CI_JOBS) --output-sync=target --no-print-directory $(CI_PARTS)

# SIGN-OFF
# A clean build of the base grade to GDS, its sign-off with the record, the project's own checks on
# its RTL and database and its hand-off views. Every part runs, and the target fails if any part
# failed. The sign-off command runs alone, since its tools have time-outs.
.PHONY: signoff project-checks handoff-views
SIGNOFF_DIR ?= build/signoff
PROJECT_CHECKS = check-divider check-divider-bad check-xprop check-xprop-bad check-floorplan check-floorplan-bad \
                 clock-report clock-report-bad check-scan check-scan-bad

signoff:
	$(MAKE) clean-flow
	$(MAKE) final
	status=0; signoff run signoff/cmp_lane.toml --record --out $(SIGNOFF_DIR)/cmp_lane || status=1; \
	$(MAKE) -k -j 2 project-checks handoff-views || status=1; exit $$status

# FAST SPEED GRADE
# A clean build of the fast grade to GDS in its own folder, its sign-off with the record, the own
# checks on its RTL and database and its hand-off views. Release 1.1's build is left alone.
.PHONY: signoff-fast project-checks-fast handoff-views-fast
FAST = $(MAKE) GRADE=fast
FAST_CHECK_VARS = SIM_DESIGN=fast/design.json SIM_CHECK_DIR=build/sim_fast \
                  SCAN_CHECK_DIR=build/scan_fast

signoff-fast:
	$(FAST) clean-flow
	$(FAST) final
	status=0; signoff run signoff/cmp_lane_fast.toml --record --out $(SIGNOFF_DIR)/cmp_lane_fast || status=1; \
	$(MAKE) -k -j 2 project-checks-fast handoff-views-fast || status=1; exit $$status

# The fast grade's own RTL files are rtl/'s with fast/rtl.patch applied. The bad target changes a
# line of a copy of them, which the check must refuse.
.PHONY: check-fast-patch check-fast-patch-bad
FAST_RTL_DIR ?= fast/rtl

check-fast-patch:
	@work=$$(mktemp -d) && cp -r rtl $$work/rtl && patch -s -d $$work -p1 < fast/rtl.patch && \
	 for file in $(notdir $(wildcard fast/rtl/*.sv)); do \
	   cmp -s $$work/rtl/$$file $(FAST_RTL_DIR)/$$file || { echo "check-fast-patch: FAIL $$file differs from rtl/$$file with fast/rtl.patch"; rm -rf $$work; exit 1; }; \
	 done; rm -rf $$work; echo "check-fast-patch: PASS fast/rtl equals rtl/ with fast/rtl.patch"

check-fast-patch-bad:
	@work=$$(mktemp -d) && cp -r fast/rtl $$work/rtl && sed -i 's/(ce),/(we),/' $$work/rtl/sram_256x64.sv && \
	 if $(MAKE) --no-print-directory check-fast-patch FAST_RTL_DIR=$$work/rtl; then rm -rf $$work; echo "check-fast-patch passed a changed copy"; exit 1; fi; \
	 rm -rf $$work; echo "check-fast-patch-bad: PASS (the check refused a copy with the enable changed)"

project-checks-fast:
	$(FAST) -k $(PROJECT_CHECKS) $(FAST_CHECK_VARS)

handoff-views-fast:
	$(FAST) -k handoff final-image units-image
	$(FAST) handoff-readback
	$(FAST) lef-pins-order lef-pins-order-bad

# The checks run one at a time beside the views, since the scan check has a time-out.
project-checks:
	$(MAKE) -k $(PROJECT_CHECKS)

handoff-views:
	$(MAKE) -k handoff final-image units-image
	$(MAKE) handoff-readback
	$(MAKE) lef-pins-order lef-pins-order-bad

# COMPACT DERIVATIVE
# A clean build of the compact derivative to GDS in its own folder, its sign-off with the record, the
# own checks on its RTL and database and its hand-off views. The other releases' builds are left alone.
.PHONY: signoff-compact project-checks-compact handoff-views-compact signoff-early-compact
COMPACT = $(MAKE) GRADE=compact
COMPACT_CHECK_VARS = SIM_DESIGN=compact/design.json SIM_CHECK_DIR=build/sim_compact \
                     SCAN_CHECK_DIR=build/scan_compact

signoff-compact:
	$(COMPACT) clean-flow
	$(COMPACT) final
	status=0; signoff run signoff/cmp_lane_compact.toml --record --out $(SIGNOFF_DIR)/cmp_lane_compact || status=1; \
	$(MAKE) -k -j 2 project-checks-compact handoff-views-compact || status=1; exit $$status

project-checks-compact:
	$(COMPACT) -k $(PROJECT_CHECKS) check-power check-power-bad $(COMPACT_CHECK_VARS)

# POWER TARGETS
# The limits file holds no power figure, so the grade's targets are held to its sign-off run's
# power check here. The bad case reads a leakage just over the target.
POWER_REPORT ?= $(SIGNOFF_DIR)/$(basename $(notdir $(SIGNOFF_CONFIG)))/report.json
.PHONY: check-power check-power-bad

check-power:
	python3 scripts/check_power.py $(POWER_REPORT) --max-power $(POWER_MAX_MW) --max-leakage $(LEAKAGE_MAX_MW)

check-power-bad:
	@mkdir -p $(B)/logs
	@if python3 scripts/check_power.py $(POWER_REPORT) --max-power $(POWER_MAX_MW) --max-leakage $(LEAKAGE_MAX_MW) \
	      --leakage $$(python3 -c 'print($(LEAKAGE_MAX_MW) + 0.01)') > $(B)/logs/check_power_bad.log; then \
	   cat $(B)/logs/check_power_bad.log; echo "check_power passed a leakage over the target"; exit 1; fi
	@cat $(B)/logs/check_power_bad.log
	@grep -q '^FAIL leakage' $(B)/logs/check_power_bad.log
	@echo "check_power refused the leakage over the target as expected"

handoff-views-compact:
	$(COMPACT) -k handoff final-image units-image
	$(COMPACT) handoff-readback
	$(COMPACT) lef-pins-order lef-pins-order-bad

signoff-early-compact:
	$(COMPACT) signoff-early

# RELEASE FOLDERS
# Once a release run has ended, its build folder is made immutable, so that no later make, from this
# checkout or another, writes into it. Root ignores the write bits, hence the attribute. A clone's
# git objects may be hard links to another sealed clone's, so chmod failing on them is expected.
.PHONY: seal
SEAL_DIR ?= build

seal:
	@folder=$$(readlink -f $(SEAL_DIR)) && { chmod -R a-w $$folder 2>/dev/null || true; } && \
	 find $$folder ! -type l -exec chattr +i {} + && \
	 echo "sealed $$folder (make unseal SEAL_DIR=$(SEAL_DIR) undoes it)"

.PHONY: unseal
unseal:
	@folder=$$(readlink -f $(SEAL_DIR)) && find $$folder ! -type l -exec chattr -i {} + && chmod -R u+w $$folder && \
	 echo "unsealed $$folder"
