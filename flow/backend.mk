# clock gates whose registers span more than CTS_GATE_SPLIT_UM (half
# perimeter) or number more than CTS_GATE_SPLIT_SINKS are copied before the
# tree, one copy for each part of their registers (flow/gate_split.tcl),
# with no part under CTS_GATE_SPLIT_LEAST registers; 0 leaves them as
# synthesized. At 40 um and 128 registers the tree's skew at SS fell from
# 87.6 to 64.4 ps (runs K4 and K5), and at 32 registers, which also splits
# the 64-register gates of the mask fetch and the integrator's banks, to
# 52.4 ps at SS and 30.3 ps at FF (run K11); 16 registers in parts of 8
# (K12) and 20 um (K13) left more skew than 32
CTS_GATE_SPLIT_UM ?= 40
CTS_GATE_SPLIT_SINKS ?= 32
CTS_GATE_SPLIT_LEAST ?= 16
# ungated leaf buffers hang on the gate tree net, within CTS_LEAF_HANG_UM
# beyond the nearest, whose arrival suits them best (cts.tcl); 0 takes
# the nearest net. It is off: the arrival that it estimates before the
# move leaves out the new wire, and runs K6 and K7 ended with more skew
CTS_LEAF_HANG_UM ?= 0
export CTS_GATE_SPLIT_UM CTS_GATE_SPLIT_SINKS CTS_GATE_SPLIT_LEAST CTS_LEAF_HANG_UM

# scan order
# a chain link whose capture clock would arrive more than SCAN_STEP_SS_PS
# or SCAN_STEP_FF_PS after its launch clock (with the derate below their
# common pin) costs SCAN_STEP_PENALTY_UM of wire per ps beyond it. With no
# skew a link has about 47 ps of hold slack at SS and 18 ps at FF.
SCAN_STEP_SS_PS ?= 30
SCAN_STEP_FF_PS ?= 5
SCAN_STEP_PENALTY_UM ?= 10
export SCAN_STEP_SS_PS SCAN_STEP_FF_PS SCAN_STEP_PENALTY_UM

# global route
# ROUTE_ADJUSTMENT is the share of each layer's tracks held back from
# the global router, and ROUTE_SETUP_FLOOR_PS the worst SS setup slack
# at which detailed routing is still started
ROUTE_ADJUSTMENT ?= 0.25
ROUTE_ADJUSTMENT_M2 ?= 0.25
ROUTE_SETUP_FLOOR_PS ?= -50
# hold repair at global route aims at ROUTE_HOLD_MARGIN_PS above zero at
# SS and FF and leaves setup at least ROUTE_SETUP_MARGIN_PS. Hold moved by
# 13 to 17 ps from one reroute to the next in run R7, but at 17 ps the
# repair of run S2's state found 4,963 endpoints to mend (170 at 5 ps)
ROUTE_HOLD_MARGIN_PS ?= 5
ROUTE_SETUP_MARGIN_PS ?= 10
# sites of padding on each side of the line store's read multiplexer
# cells from global route on. Three sites cleared route D11's square in
# route D12 (37 markers after iteration 6 against D11's 203), whose
# markers then gathered in the strap pair's windows further south
READ_MUX_PADDING ?= 3
# sites of padding on each side of the combinational cells in windows
# along an M5 strap pair, ROUTE_STRAP_MARGIN um each side of it, whose
# signal pins pass ROUTE_STRAP_PIN_DENSITY per um2. With the read
# multiplexers padded and the clock gates split, three sites end global
# route R12 at -2.2 ps of setup and -6.2 ps of hold at FF; on the scan
# order of the unsplit tree (R11) the stage stopped at -86.3 ps, below
# its setup floor. The windows' adjustment below is off, because it
# ended 11 ps worse in setup at global route than R8 (run H4).
ROUTE_STRAP_PADDING ?= 3
ROUTE_STRAP_MARGIN ?= 1.0
ROUTE_STRAP_PIN_DENSITY ?= 20
# share of the tracks on ROUTE_STRAP_LAYERS held back in those windows
# from the global router, so that nets without a pin there leave them
ROUTE_STRAP_ADJUSTMENT ?= 0
ROUTE_STRAP_LAYERS ?= M4 M5
# each legalization of the stage sets every cell back to its row's
# orientation, which undid the tree stage's mirroring of 21,477 cells in
# run R8 (run H3); ROUTE_MIRRORING=1 mirrors them again after each one
# (runs R11 and R12)
ROUTE_MIRRORING ?= 1
# the router's iterations are capped so that a database is written in
# bounded time. Run D2 stopped in its seventh iteration with DRT-0206
# (checkConnectivity) on six nets at a mask bank's pins, after 1 h 43 min
# for the first six. At 6 the router's last iteration is numbered 6
# (run D9 ran iterations 0 to 6 without DRT-0206), and the markers that
# are left are DRC misses. Route D12 still had 37 markers after
# iteration 6 and went on past it, so the cap is 10; the router stops
# by itself when no marker is left. The stage keeps its database when
# DRT-0206 stops it (detail_route.tcl).
ROUTE_ITERATIONS ?= 10
# the detailed router's thread count is pinned, so that a route repeats.
# It was 12 through run D10 and is 14 from run D11, which routed R9 as D10
# did and gave D10's markers after each of iterations 0 to 3 (29,773,
# 5,850, 4,835, 925) in 55, 69, 54 and 54 minutes against D10's 54, 72,
# 62 and 65 (the CI ran beside the first iteration in both): the two
# extra threads took about a tenth off those iterations, less than their
# share of the threads
ROUTE_THREADS := 14
export ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2 ROUTE_SETUP_FLOOR_PS ROUTE_HOLD_MARGIN_PS ROUTE_SETUP_MARGIN_PS READ_MUX_PADDING ROUTE_STRAP_PADDING ROUTE_STRAP_MARGIN ROUTE_STRAP_PIN_DENSITY ROUTE_STRAP_ADJUSTMENT ROUTE_STRAP_LAYERS ROUTE_MIRRORING ROUTE_ITERATIONS

# the ECO stage (ECO=1) repairs slew by buffers (repair_design, with
# margins in percent of the limits) and parts the clock leaves that
# leave a register clock pin over ECO_CLOCK_SLEW_PS at its worst corner
# (flow/eco.tcl) on the routed database's extracted timing, and routes
# the new and stripped nets; its setup and hold repair by buffers is off
# (ECO_REPAIR_TIMING=0), because the threshold-voltage ECO follows it.
# Its router stopped with DRT-1231 on two register D pins without an
# access point in run E4; eco_route.tcl now strips such nets and starts
# the router again. With the timing repair on, it touched 234 nets, and
# its route did not complete (runs E7 and E8: 1,305 and 9,700 markers
# after a first iteration of 40 to 46 min). On route D14 it touched 28
# nets (14 slew buffers, 3 clock leaves parted), and its router left
# 2,747 and 1,993 markers after iterations 0 and 1 (22 min each), then
# stopped with DRT-1231 on an untouched scan enable pin; the next attempt
# was stopped in its iteration 1 for time (run E10). It stays off, so
# that a clean make signoff ends in bounded time.
ECO ?= 0
ECO_SLEW_MARGIN ?= 10
ECO_CAP_MARGIN ?= 10
ECO_CLOCK_SLEW_PS ?= 55
ECO_CLOCK_BUFFER ?= BUFx6f_ASAP7_75t_L
ECO_REPAIR_TIMING ?= 0
export ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_CLOCK_SLEW_PS ECO_CLOCK_BUFFER ECO_REPAIR_TIMING
ECO_ITERATIONS ?= 10
# the router sessions that the ECO route may take, each after stripping
# the nets whose pins had no access point in the one before
ECO_ACCESS_ATTEMPTS ?= 4
export ECO_ITERATIONS
# the threshold-voltage ECO (flow/eco_vt.tcl) mends setup, hold and slew
# on the routed database by swapping cells between their RVT, LVT and
# SLVT variants, which are drawn alike on every routing and cut layer, so
# that no wire changes and the router is not run again. It is the
# block's last stage before the finish unless ECO=1. Its margins are
# small because it reads the same extraction and timer setup as the
# sign-off (run V2 gave Q6's setup, hold and slew figures to 0.1 ps
# before its first swap).
ECO_VT ?= 1
ECO_VT_SETUP_MARGIN_PS ?= 5
ECO_VT_HOLD_MARGIN_PS ?= 3
ECO_VT_SLEW_LIMIT_PS ?= 320
ECO_VT_SLEW_MARGIN_PS ?= 10
ECO_VT_CLOCK_SLEW_PS ?= 50
ECO_VT_PASSES ?= 3
# the most registers below a clock buffer or gate on a hold path's clock
# path that its swap may move (mend_hold_clock_path)
ECO_VT_CLOCK_SUBTREE ?= 64
# port registers within 5% of the period of their clock's mean arrival
ECO_VT_PORT_SKEW_PS ?= 50
ECO_VT_PORT_SKEW_MARGIN_PS ?= 2
export ECO_VT_CLOCK_SUBTREE ECO_VT_SETUP_MARGIN_PS ECO_VT_HOLD_MARGIN_PS ECO_VT_SLEW_LIMIT_PS ECO_VT_SLEW_MARGIN_PS ECO_VT_CLOCK_SLEW_PS ECO_VT_PASSES ECO_VT_PORT_SKEW_PS ECO_VT_PORT_SKEW_MARGIN_PS
# the threshold-voltage ECO reads the ECO stage's route when ECO=1, and
# the route stage's otherwise (ECO_VT_INPUT.odb and ECO_VT_INPUT.spef)
ifeq ($(ECO),1)
export ECO_VT_INPUT := $(BUILD)/11_eco
else
export ECO_VT_INPUT := $(BUILD)/10_route
endif
ifeq ($(ECO_VT),1)
export FINISH_INPUT := $(BUILD)/11_vt.odb
else ifeq ($(ECO),1)
export FINISH_INPUT := $(BUILD)/11_eco.odb
else
export FINISH_INPUT := $(BUILD)/10_route.odb
endif

# layout and views
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
VIEWS_DIR := $(BUILD)/views
# the specification's clock tree budget (Clocking and timing budgets)
CLOCK_SKEW_LIMIT_PS ?= 22
CLOCK_INSERTION_LIMIT_PS ?= 300

.PHONY: cts scan-order groute route eco eco-vt finish gds views check-clock route-picture marker-picture backend signoff

backend: gds views route-picture check-clock

cts: $(BUILD)/8_cts.odb
scan-order: $(BUILD)/8_scan_order.odb
groute: $(BUILD)/9_grt.odb
route: $(BUILD)/10_route.odb
eco: $(BUILD)/11_eco.odb
eco-vt: $(BUILD)/11_vt.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# stamps
$(BUILD)/stamps/cts: $(BUILD)/7_dplace.odb FORCE
	@$(STAMP) $@ $(BUILD)/7_dplace.odb flow/cts.tcl flow/clock_split.tcl flow/gate_split.tcl $(FUNC_SDC) -- $(CTS_GATE_SPLIT_UM) $(CTS_GATE_SPLIT_SINKS) $(CTS_GATE_SPLIT_LEAST) $(CTS_LEAF_HANG_UM)
$(BUILD)/stamps/scan_order: $(BUILD)/8_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/8_cts.odb flow/scan_order.py flow/netlist.py flow/load.tcl $(FUNC_SDC) -- $(SCAN_CHAINS) $(SCAN_STEP_SS_PS) $(SCAN_STEP_FF_PS) $(SCAN_STEP_PENALTY_UM)
$(BUILD)/stamps/groute: $(BUILD)/8_scan_order.odb FORCE
	@$(STAMP) $@ $(BUILD)/8_scan_order.odb flow/global_route.tcl $(FUNC_SDC) -- $(ROUTE_ADJUSTMENT) $(ROUTE_ADJUSTMENT_M2) $(ROUTE_SETUP_FLOOR_PS) $(ROUTE_HOLD_MARGIN_PS) $(ROUTE_SETUP_MARGIN_PS) $(READ_MUX_PADDING) $(ROUTE_STRAP_PADDING) $(ROUTE_STRAP_MARGIN) $(ROUTE_STRAP_PIN_DENSITY) $(ROUTE_STRAP_ADJUSTMENT) "$(ROUTE_STRAP_LAYERS)" $(ROUTE_MIRRORING)
$(BUILD)/stamps/route: $(BUILD)/9_grt.odb FORCE
	@$(STAMP) $@ $(BUILD)/9_grt.odb flow/detail_route.tcl -- $(ROUTE_ITERATIONS) $(ROUTE_THREADS)
$(BUILD)/stamps/extract: $(BUILD)/10_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/10_route.odb flow/extract.tcl flow/via_rc.tcl
$(BUILD)/stamps/eco: $(BUILD)/10_route.spef FORCE
	@$(STAMP) $@ $(BUILD)/10_route.odb $(BUILD)/10_route.spef flow/eco.tcl $(FUNC_SDC) -- $(ROUTE_ADJUSTMENT) $(ROUTE_ADJUSTMENT_M2) $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_CLOCK_SLEW_PS) $(ECO_CLOCK_BUFFER) $(ECO_REPAIR_TIMING)
$(BUILD)/stamps/eco_route: $(BUILD)/11_eco_placed.odb FORCE
	@$(STAMP) $@ $(BUILD)/11_eco_placed.odb flow/eco_route.tcl flow/via_rc.tcl $(FUNC_SDC) -- $(ECO_ITERATIONS) $(ECO_ACCESS_ATTEMPTS) $(ROUTE_THREADS) $(ROUTE_ADJUSTMENT) $(ROUTE_ADJUSTMENT_M2)
$(BUILD)/stamps/eco_vt: $(ECO_VT_INPUT).spef FORCE
	@$(STAMP) $@ $(ECO_VT_INPUT).odb $(ECO_VT_INPUT).spef flow/eco_vt.tcl $(FUNC_SDC) -- $(ECO_VT_SETUP_MARGIN_PS) $(ECO_VT_HOLD_MARGIN_PS) $(ECO_VT_SLEW_LIMIT_PS) $(ECO_VT_SLEW_MARGIN_PS) $(ECO_VT_CLOCK_SLEW_PS) $(ECO_VT_PASSES) $(ECO_VT_PORT_SKEW_PS) $(ECO_VT_PORT_SKEW_MARGIN_PS) $(ECO_VT_CLOCK_SUBTREE)
$(BUILD)/stamps/finish: $(FINISH_INPUT) FORCE
	@$(STAMP) $@ $(FINISH_INPUT) flow/finish.tcl
$(BUILD)/stamps/gds: $(BUILD)/final.odb FORCE
	@$(STAMP) $@ $(BUILD)/final.odb $(BUILD)/final.def flow/gds.py

# stages
$(BUILD)/8_cts.odb: $(BUILD)/stamps/cts
	$(TIME) $(RUN_OPENROAD) flow/cts.tcl > $(LOG)/8_cts.log 2>&1 || (tail -20 $(LOG)/8_cts.log; false)
	@grep -E "^(worst slack|tns)" $(LOG)/8_cts.log | tail -4

# chains restitched inside the clock leaves
$(BUILD)/8_scan_order.odb: $(BUILD)/stamps/scan_order
	$(TIME) $(RUN_PYTHON) flow/scan_order.py > $(LOG)/8_scan_order.log 2>&1 || (tail -20 $(LOG)/8_scan_order.log; false)
	@grep -E "^(before|after|links)" $(LOG)/8_scan_order.log

$(BUILD)/9_grt.odb: $(BUILD)/stamps/groute
	$(TIME) $(RUN_OPENROAD) flow/global_route.tcl > $(LOG)/9_grt.log 2>&1 || (tail -20 $(LOG)/9_grt.log; false)
	@grep -E "^(worst slack|tns|corner)" $(LOG)/9_grt.log | tail -12

$(BUILD)/10_route.odb: $(BUILD)/stamps/route
	$(TIME) $(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit flow/detail_route.tcl > $(LOG)/10_route.log 2>&1 || (tail -20 $(LOG)/10_route.log; false)
	@grep -E "DRT-0199|violations" $(LOG)/10_route.log | tail -2

# timing repair on the extracted routed database, routed again
$(BUILD)/10_route.spef: $(BUILD)/stamps/extract
	EXTRACT_DB=$(BUILD)/10_route.odb EXTRACT_SPEF=$@ $(TIME) $(RUN_OPENROAD) flow/extract.tcl > $(LOG)/10_extract.log 2>&1 || (tail -20 $(LOG)/10_extract.log; false)

$(BUILD)/11_eco_placed.odb: $(BUILD)/stamps/eco
	$(TIME) $(RUN_OPENROAD) flow/eco.tcl > $(LOG)/11_eco.log 2>&1 || (tail -20 $(LOG)/11_eco.log; false)
	@grep -E "^(worst slack|tns)|^eco:" $(LOG)/11_eco.log | tail -12

# cells swapped between threshold voltages on the routed database
$(BUILD)/11_vt.odb: $(BUILD)/stamps/eco_vt
	$(TIME) $(RUN_OPENROAD) flow/eco_vt.tcl > $(LOG)/11_vt.log 2>&1 || (tail -20 $(LOG)/11_vt.log; false)
	@grep -E "^eco_vt:" $(LOG)/11_vt.log | tail -12

# each attempt is a session of its own; an attempt that ends with code 3
# has named nets for the next one to strip (see flow/eco_route.tcl)
$(BUILD)/11_eco.odb: $(BUILD)/stamps/eco_route
	@rm -f $@ $(BUILD)/11_eco_access_nets.txt
	@for attempt in $$(seq $(ECO_ACCESS_ATTEMPTS)); do \
	  ECO_ATTEMPT=$$attempt ECO_ACCESS_NETS=$(BUILD)/11_eco_access_nets.txt /usr/bin/time -f "%e s, %M kB" -o $(LOG)/11_eco_route_$$attempt.time \
	    $(OPENROAD) -no_init -threads $(ROUTE_THREADS) -exit flow/eco_route.tcl > $(LOG)/11_eco_route_$$attempt.log 2>&1; \
	  status=$$?; \
	  grep -E "^eco_route:" $(LOG)/11_eco_route_$$attempt.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ]; then tail -20 $(LOG)/11_eco_route_$$attempt.log; exit 1; fi; \
	done; \
	test -f $@ || { echo "eco_route: DRT-1231 still after $(ECO_ACCESS_ATTEMPTS) attempts"; exit 1; }; \
	grep -E "^(worst slack|tns)|^eco:|DRT-0199" $(LOG)/11_eco_route_$$attempt.log | tail -8

# eco_route.tcl writes the extraction of its route beside it
$(BUILD)/11_eco.spef: $(BUILD)/11_eco.odb ;

# final.def and final.v are written beside final.odb
$(BUILD)/final.odb: $(BUILD)/stamps/finish
	$(TIME) $(RUN_OPENROAD) flow/finish.tcl > $(LOG)/finish.log 2>&1 || (tail -20 $(LOG)/finish.log; false)

$(BUILD)/final.gds: $(BUILD)/stamps/gds
	$(TIME) $(PYTHON) flow/gds.py $(BUILD)/final.def $@ > $(LOG)/gds.log 2>&1 || (tail -20 $(LOG)/gds.log; false)

# views
# FINAL_ODB is the database that the LEF, Liberty, SPEF, SDC and the
# clone list's final column are written from. The GDS and the netlist
# come from final.def and final.v beside final.odb.
export FINAL_ODB ?= $(BUILD)/final.odb
MODES := func shift
VIEWS := $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v \
  $(foreach corner,SS FF,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) \
  $(foreach mode,$(MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
  $(VIEWS_DIR)/$(DESIGN_NAME)_clones.rpt
views: $(VIEWS)

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(FINAL_ODB) flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	FLOW_VIEW=lef $(RUN_OPENROAD) flow/views.tcl > $(LOG)/views_lef.log 2>&1 || (tail -20 $(LOG)/views_lef.log; false)

# each corner has a session of its own, because a session with both
# loaded gives the fast view the slow clock-to-output
$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(FINAL_ODB) flow/views.tcl flow/load.tcl flow/via_rc.tcl $(FUNC_SDC)
	@mkdir -p $(VIEWS_DIR)
	FLOW_VIEW=corner FLOW_CORNER=$* $(RUN_OPENROAD) flow/views.tcl > $(LOG)/views_$*.log 2>&1 || (tail -20 $(LOG)/views_$*.log; false)

# one SDC for each mode, from constraints/MODE.sdc
$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef flow/views.tcl flow/load.tcl
	FLOW_VIEW=sdc FLOW_MODE=$* FLOW_SDC=$< $(RUN_OPENROAD) flow/views.tcl > $(LOG)/views_$*_sdc.log 2>&1 || (tail -20 $(LOG)/views_$*_sdc.log; false)
	@grep -E "^worst slack" $(LOG)/views_$*_sdc.log

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(BUILD)/final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD)/final.v $@

# clone list
# every register copy with its original, measured before cloning, after
# it and on FINAL_ODB
CLONE_LIST = $(BUILD)/clone_list
CLONE_LIST_INPUTS = flow/clone_list.py flow/netlist.py flow/load.tcl $(FUNC_SDC)

$(CLONE_LIST)/after.tsv: $(BUILD)/5_clone.odb $(CLONE_LIST_INPUTS)
	@mkdir -p $(@D)
	FLOW_CORNER=SS $(RUN_PYTHON) flow/clone_list.py measure $< $@ > $(LOG)/clone_list_after.log 2>&1 || (tail -20 $(LOG)/clone_list_after.log; false)

$(CLONE_LIST)/before.tsv: $(BUILD)/4_gplace.odb $(CLONE_LIST)/after.tsv $(CLONE_LIST_INPUTS)
	FLOW_CORNER=SS $(RUN_PYTHON) flow/clone_list.py measure --uncloned --registers $(CLONE_LIST)/after.tsv $< $@ > $(LOG)/clone_list_before.log 2>&1 || (tail -20 $(LOG)/clone_list_before.log; false)

$(CLONE_LIST)/final.tsv: $(FINAL_ODB) $(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef $(CLONE_LIST)/after.tsv $(CLONE_LIST_INPUTS)
	FLOW_CORNER=SS $(RUN_PYTHON) flow/clone_list.py measure --registers $(CLONE_LIST)/after.tsv --spef $(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef $< $@ > $(LOG)/clone_list_final.log 2>&1 || (tail -20 $(LOG)/clone_list_final.log; false)

$(VIEWS_DIR)/$(DESIGN_NAME)_clones.rpt: $(CLONE_LIST)/before.tsv $(CLONE_LIST)/after.tsv $(CLONE_LIST)/final.tsv flow/clone_list.py
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON) flow/clone_list.py table $(CLONE_LIST)/before.tsv $(CLONE_LIST)/after.tsv $(CLONE_LIST)/final.tsv $@

# clock check
check-clock: $(BUILD)/8_cts.odb
	$(CHECK) scripts/check_clock.py --max-skew-ps $(CLOCK_SKEW_LIMIT_PS) --max-insertion-ps $(CLOCK_INSERTION_LIMIT_PS) $(BUILD)/8_cts.odb 2>&1 | grep -E "^(PASS|FAIL|  )"; test $${PIPESTATUS[0]} -eq 0

# picture of the routed layout
route-picture: $(BUILD)/reports/route.png

$(BUILD)/reports/route.png: $(BUILD)/final.gds flow/route_picture.py
	$(PYTHON) flow/route_picture.py $(BUILD)/final.gds $@

# window of the route with its markers (runs/H1_square.png is D9's)
MARKER_WINDOW ?= 129.6 65.8 135.0 71.6
marker-picture: $(BUILD)/10_route.odb flow/marker_picture.py
	$(RUN_PYTHON) flow/marker_picture.py $(BUILD)/10_route.odb $(BUILD)/reports/route_drc.rpt $(MARKER_WINDOW) $(BUILD)/reports/markers.png

# a script of one's own in the flow's environment, for analysis
# (make openroad-script SCRIPT=path)
.PHONY: openroad-script
openroad-script:
	$(RUN_OPENROAD) $(SCRIPT)

# sign-off
# the sign-off command's whole run on the routed database, then the
# project's own checks on the same build; every part runs, and the
# target fails if any of them fails. The selftests run with -k, so that
# the clone list's selftest runs when the clock selftest cannot (it takes
# the clock check's pass as its good run). The whole run renews the figures in
# runs/signoff.csv.
SIGNOFF_ARGS ?= --record
signoff: gds views route-picture
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) check-clock || status=1; \
	$(MAKE) -k check-selftest check-selftest-clock check-selftest-clones || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) scan-sim SCAN_SIM_DB=$(BUILD)/final.odb || status=1; \
	$(MAKE) check-clones CLONES_DB=$(BUILD)/final.odb || status=1; \
	$(MAKE) check-slvt-final || status=1; \
	exit $$status

# the SLVT share of the finished block, since the threshold-voltage ECO
# changes it after the placement's check
.PHONY: check-slvt-final
check-slvt-final: $(BUILD)/final.odb
	$(CHECK) scripts/check_slvt.py $(BUILD)/final.odb 2>&1 | grep -E "^(PASS|FAIL|  )"; test $${PIPESTATUS[0]} -eq 0

# register clones against their originals, on the routed database once
# there is one
CLONES_DB = $(firstword $(wildcard $(BUILD)/final.odb) $(BUILD)/7_dplace.odb)
.PHONY: check-clones
check-clones: $(CLONES_DB)
	$(CHECK) scripts/check_clones.py $(CLONES_DB) 2>&1 | grep -E "^(PASS|FAIL|  )"; test $${PIPESTATUS[0]} -eq 0
