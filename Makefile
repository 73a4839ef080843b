DESIGN_NAME := varde_dpc
BUILD ?= build/varde_dpc
THREADS ?= 8
BUTTERFLY_UNITS ?= 1
RTL_DIR ?= rtl

# outline
# CORE_SIZE is the core's width and height in um, fixed at RTL freeze to
# the outline that 56% starting utilization at 3:2 gave. Set empty, the
# floorplan sizes the core from the synthesized cell area and the macros
# at CORE_UTILIZATION percent and CORE_ASPECT (width over height).
CORE_SIZE ?= 220.32 146.88
CORE_UTILIZATION ?= 56
CORE_ASPECT ?= 1.5
CORE_MARGIN ?= 2.16

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
SIGNOFF ?= signoff

export DESIGN_NAME BUTTERFLY_UNITS THREADS FLOW_HOME PLATFORM_DIR
export CORE_SIZE CORE_UTILIZATION CORE_ASPECT CORE_MARGIN
export BUILD_DIR := $(BUILD)
export RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
export FUNC_SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc
export CORE_PERIOD_PS := 1000
# ABC maps each cone against this delay, which leaves about a third of
# the period for wires, clock skew and the flop overheads
export ABC_DELAY_PS := 650

# libraries
VT_LIST := LVT RVT SLVT
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_256x32
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SS_LIBS := $(call corner_libs,SS)
export FF_LIBS := $(call corner_libs,FF)
export TT_LIBS := $(call corner_libs,TT)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# synthesis
# flops and clock buffers take the first Vt (LVT)
export SYNTH_LIBS := $(SS_LIBS)
export DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.898
export TIEHI_CELL := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL := TIELOx1_ASAP7_75t_L L
export BUFFER_CELL := BUFx2_ASAP7_75t_L A Y

# placement
export TAP_CELL := TAPCELL_ASAP7_75t_L
export PLACE_DENSITY ?= 0.62
export SCAN_CHAINS := 8

STAMP = $(PYTHON) flow/stamp.py
RUN_OPENROAD = $(OPENROAD) -no_init -threads $(THREADS) -exit
RUN_PYTHON = $(OPENROAD) -python -no_init -threads $(THREADS) -exit
LOG = $(BUILD)/logs
TIME = /usr/bin/time -f "%e s, %M kB" -o $(LOG)/$(notdir $@).time

SHELL := /bin/bash

.PHONY: all synth floorplan pdn gplace clone scan place ci ci-flow ci-function model-test reset-x report picture checks early clean FORCE
.DELETE_ON_ERROR:

all: place report picture checks

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
gplace: $(BUILD)/4_gplace.odb
clone: $(BUILD)/5_clone.odb
scan: $(BUILD)/6_scan.odb
place: $(BUILD)/7_dplace.odb

# stamps
# each stamp holds the hash of its stage's inputs and is rewritten only
# when that hash changes
$(BUILD)/stamps/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl -- $(BUTTERFLY_UNITS) $(ABC_DELAY_PS) "$(DONT_USE_CELLS)" "$(VT_LIST)" "$(SYNTH_LIBS)"
$(BUILD)/stamps/floorplan: $(BUILD)/1_synth.v FORCE
	@$(STAMP) $@ $(BUILD)/1_synth.v flow/floorplan.py flow/load.tcl -- "$(CORE_SIZE)" $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN)
$(BUILD)/stamps/pdn: $(BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/load.tcl
$(BUILD)/stamps/gplace: $(BUILD)/3_pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_pdn.odb flow/global_place.tcl flow/load.tcl $(FUNC_SDC) -- $(PLACE_DENSITY)
$(BUILD)/stamps/clone: $(BUILD)/4_gplace.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_gplace.odb flow/clone.py flow/netlist.py flow/load.tcl $(FUNC_SDC)
$(BUILD)/stamps/scan: $(BUILD)/5_clone.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_clone.odb flow/scan.py flow/netlist.py flow/load.tcl -- $(SCAN_CHAINS)
$(BUILD)/stamps/dplace: $(BUILD)/6_scan.odb FORCE
	@$(STAMP) $@ $(BUILD)/6_scan.odb flow/detail_place.tcl flow/load.tcl $(FUNC_SDC)

# stages
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(BUILD)/synth $(BUILD)/reports $(LOG)
	TMPDIR=/tmp $(TIME) $(YOSYS) -q -l $(LOG)/1_synth.log -c flow/synth.tcl
	@grep -E "Number of cells|Chip area" $(BUILD)/reports/synth_stat.txt | tail -2

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan
	$(TIME) $(RUN_PYTHON) flow/floorplan.py > $(LOG)/2_floorplan.log 2>&1 || (tail -20 $(LOG)/2_floorplan.log; false)
	@grep -E "^(outline|core|utilization)" $(LOG)/2_floorplan.log || true

$(BUILD)/3_pdn.odb: $(BUILD)/stamps/pdn
	$(TIME) $(RUN_OPENROAD) flow/pdn.tcl > $(LOG)/3_pdn.log 2>&1 || (tail -20 $(LOG)/3_pdn.log; false)

$(BUILD)/4_gplace.odb: $(BUILD)/stamps/gplace
	$(TIME) $(RUN_OPENROAD) flow/global_place.tcl > $(LOG)/4_gplace.log 2>&1 || (tail -20 $(LOG)/4_gplace.log; false)
	@if grep -E "\[(WARNING|ERROR) STA-" $(LOG)/4_gplace.log | grep -v STA-1212; then \
	  echo "constraint warnings above, such as a name that matches nothing"; rm -f $@; false; fi

$(BUILD)/5_clone.odb: $(BUILD)/stamps/clone
	$(TIME) $(RUN_PYTHON) flow/clone.py > $(LOG)/5_clone.log 2>&1 || (tail -20 $(LOG)/5_clone.log; false)

$(BUILD)/6_scan.odb: $(BUILD)/stamps/scan
	$(TIME) $(RUN_PYTHON) flow/scan.py > $(LOG)/6_scan.log 2>&1 || (tail -20 $(LOG)/6_scan.log; false)

$(BUILD)/7_dplace.odb: $(BUILD)/stamps/dplace
	$(TIME) $(RUN_OPENROAD) flow/detail_place.tcl > $(LOG)/7_dplace.log 2>&1 || (tail -20 $(LOG)/7_dplace.log; false)

# reports
# one openroad session per corner, because a session with both corners
# loaded mixes their clock latencies
report: $(BUILD)/reports/timing_SS.txt $(BUILD)/reports/timing_FF.txt

$(BUILD)/reports/timing_%.txt: $(BUILD)/7_dplace.odb flow/report.tcl
	FLOW_CORNER=$* $(RUN_OPENROAD) flow/report.tcl > $(LOG)/report_$*.log 2>&1 || (tail -20 $(LOG)/report_$*.log; false)
	@grep -E "^(worst slack|tns)" $@

picture: $(BUILD)/reports/placement.png

$(BUILD)/reports/placement.png: $(BUILD)/reports/timing_SS.txt flow/picture.py
	$(PYTHON) flow/picture.py $(BUILD)/reports/placement_boxes.txt $@

# checks
# each check is a session of its own, so that make -j runs them side by side
CHECK = $(OPENROAD) -python -no_init -exit
PLACED_CHECKS := checks-slvt checks-fanout checks-clones checks-utilization checks-floorplan
.PHONY: $(PLACED_CHECKS)
checks: $(PLACED_CHECKS)

checks-slvt: $(BUILD)/7_dplace.odb
	$(CHECK) scripts/check_slvt.py $(BUILD)/7_dplace.odb 2>&1 | grep -E "^(PASS|FAIL|  )"; test $${PIPESTATUS[0]} -eq 0

checks-fanout: $(BUILD)/7_dplace.odb
	$(CHECK) scripts/check_fanout.py $(BUILD)/7_dplace.odb 2>&1 | grep -E "^(PASS|FAIL|  )"; test $${PIPESTATUS[0]} -eq 0

checks-clones: $(BUILD)/7_dplace.odb
	$(CHECK) scripts/check_clones.py $(BUILD)/7_dplace.odb 2>&1 | grep -E "^(PASS|FAIL|  )"; test $${PIPESTATUS[0]} -eq 0

checks-utilization: $(BUILD)/2_floorplan.odb $(BUILD)/7_dplace.odb
	$(CHECK) scripts/check_utilization.py $(BUILD)/2_floorplan.odb $(BUILD)/7_dplace.odb 2>&1 | grep -E "^(PASS|FAIL|  )"; test $${PIPESTATUS[0]} -eq 0

checks-floorplan: $(BUILD)/7_dplace.odb
	$(CHECK) scripts/check_floorplan.py $(BUILD)/7_dplace.odb 2>&1 | grep -E "^(PASS|FAIL|  |chain|pair|corridor)"; test $${PIPESTATUS[0]} -eq 0

# ci
# the flow through detailed placement, because the halo and chain checks
# need a legal placement, then the project's checks and early sign-off
ci-flow: checks early scan-sim check-selftest

ci: ci-function model-test reset-x formal-survivors formal-survivors-selftest ci-flow

# the function checks read only the sources, so make -j runs them beside
# the flow, and their cores and the flow's THREADS add up to the 15 of a
# CI machine
CI_SIGNOFF_JOBS ?= 7
ci-function:
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff_function

model-test:
	$(MAKE) -C model

reset-x:
	RESET_X_BUILD=$(BUILD)/reset_x scripts/reset_x_sim.sh

early: $(BUILD)/7_dplace.odb
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml --early $(BUILD)/7_dplace.odb

FORCE:

clean:
	rm -rf $(BUILD)
include flow/backend.mk
include flow/checks.mk
include flow/selftest.mk
include tests/formal/formal.mk
