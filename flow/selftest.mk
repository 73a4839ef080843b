# check self-test
# each of the project's checks is run on a copy with one real defect. It
# must exit non-zero with the message for that defect, because a crash
# also exits non-zero. The good runs are those of checks, scan-sim and
# reset-x. The clock check's bad input is the placed database itself,
# which has no clock tree.
SELFTEST = $(BUILD)/selftest
EXPECT_FAIL = scripts/selftest/expect_fail.sh
BREAK_ODB = $(RUN_PYTHON) scripts/selftest/break_odb.py

SELFTEST_CASES := selftest-slvt selftest-clone selftest-inverter selftest-copy selftest-outline selftest-macro selftest-chain \
  selftest-clock-no-tree selftest-scan-cut selftest-scan-negedge selftest-reset-x
.PHONY: check-selftest check-selftest-clock check-selftest-clones $(SELFTEST_CASES)

# each bad input is a target of its own, so that make -j runs them side by side
check-selftest: $(SELFTEST_CASES)

selftest-slvt: $(SELFTEST)/slvt.odb
	$(EXPECT_FAIL) $(SELFTEST)/slvt.log "^FAIL slvt_share_pct" \
	  $(CHECK) scripts/check_slvt.py $(SELFTEST)/slvt.odb

selftest-clone: $(SELFTEST)/clone.odb
	$(EXPECT_FAIL) $(SELFTEST)/clone.log "^FAIL register_fanout_max" \
	  $(CHECK) scripts/check_fanout.py $(SELFTEST)/clone.odb

selftest-inverter: $(SELFTEST)/inverter.odb
	$(EXPECT_FAIL) $(SELFTEST)/inverter.log "^FAIL register_fanout_max" \
	  $(CHECK) scripts/check_fanout.py $(SELFTEST)/inverter.odb

selftest-copy: $(SELFTEST)/copy.odb
	$(EXPECT_FAIL) $(SELFTEST)/copy.log "^FAIL clones .* 1 differ" \
	  $(CHECK) scripts/check_clones.py $(SELFTEST)/copy.odb

selftest-outline: $(SELFTEST)/outline.odb $(BUILD)/7_dplace.odb
	$(EXPECT_FAIL) $(SELFTEST)/outline.log "starting utilization .* is not within" \
	  $(CHECK) scripts/check_utilization.py $(SELFTEST)/outline.odb $(BUILD)/7_dplace.odb

selftest-macro: $(SELFTEST)/macro.odb
	$(EXPECT_FAIL) $(SELFTEST)/macro.log "is not on the north core edge" \
	  $(CHECK) scripts/check_floorplan.py $(SELFTEST)/macro.odb

selftest-chain: $(SELFTEST)/chain.odb
	$(EXPECT_FAIL) $(SELFTEST)/chain.log "core chains are unbalanced" \
	  $(CHECK) scripts/check_floorplan.py $(SELFTEST)/chain.odb

selftest-clock-no-tree: $(BUILD)/7_dplace.odb
	@mkdir -p $(SELFTEST)
	$(EXPECT_FAIL) $(SELFTEST)/clock_no_tree.log "core_clk has no tree" \
	  $(CHECK) scripts/check_clock.py --max-skew-ps $(CLOCK_SKEW_LIMIT_PS) $(BUILD)/7_dplace.odb

selftest-scan-cut: $(SELFTEST)/scan/cut.v
	SCAN_SIM_BUILD=$(SELFTEST)/scan_cut $(EXPECT_FAIL) $(SELFTEST)/scan_cut.log "reaches 0 scan inputs or ports" \
	  scripts/scan_shift_sim.sh $(SELFTEST)/scan/cut.v

selftest-scan-negedge: $(SELFTEST)/scan/negedge.v
	SCAN_SIM_BUILD=$(SELFTEST)/scan_negedge $(EXPECT_FAIL) $(SELFTEST)/scan_negedge.log "^FAIL chain [0-9]+: .* bits wrong" \
	  scripts/scan_shift_sim.sh $(SELFTEST)/scan/negedge.v

selftest-reset-x: $(SELFTEST)/reset_x/rtl/dpc_moment_queue.sv
	RESET_X_BUILD=$(SELFTEST)/reset_x $(EXPECT_FAIL) $(SELFTEST)/reset_x.log "^FAIL mom_valid unknown" \
	  scripts/reset_x_sim.sh $(SELFTEST)/reset_x/rtl

# clone list
# the placed database with one register's copies merged back must be
# refused, because a copy of the list is missing from it
check-selftest-clones: $(CLONE_LIST)/after.tsv $(SELFTEST)/clone.odb
	$(EXPECT_FAIL) $(SELFTEST)/clone_list.log "^FAIL clone list: [0-9]+ registers are missing" \
	  $(RUN_PYTHON) flow/clone_list.py measure --registers $(CLONE_LIST)/after.tsv $(SELFTEST)/clone.odb $(SELFTEST)/clone_list.tsv

# bad databases
# the starting utilization is read from the floorplan database
$(SELFTEST)/outline.odb: $(BUILD)/2_floorplan.odb scripts/selftest/break_odb.py
	@mkdir -p $(@D)
	$(BREAK_ODB) outline $< $@ > $(SELFTEST)/outline_edit.log 2>&1 || (tail -20 $(SELFTEST)/outline_edit.log; false)
	@tail -1 $(SELFTEST)/outline_edit.log

$(SELFTEST)/%.odb: $(BUILD)/7_dplace.odb scripts/selftest/break_odb.py
	@mkdir -p $(@D)
	$(BREAK_ODB) $* $< $@ > $(SELFTEST)/$*_edit.log 2>&1 || (tail -20 $(SELFTEST)/$*_edit.log; false)
	@tail -1 $(SELFTEST)/$*_edit.log

# netlist as scan-sim writes it
$(SELFTEST)/scan/netlist.v: $(BUILD)/7_dplace.odb
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_netlist.tcl
	$(OPENROAD) -no_init -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || (tail -20 $(@D)/write_netlist.log; false)

$(SELFTEST)/scan/%.v: $(SELFTEST)/scan/netlist.v scripts/selftest/break_netlist.py
	$(PYTHON) scripts/selftest/break_netlist.py $* $< $@

# rtl copy with tail_valid left out of the reset
$(SELFTEST)/reset_x/rtl/dpc_moment_queue.sv: $(RTL_FILES) scripts/selftest/drop_reset.py
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp $(filter-out %/dpc_moment_queue.sv,$(RTL_FILES)) $(@D)
	$(PYTHON) scripts/selftest/drop_reset.py $(RTL_DIR)/dpc_moment_queue.sv tail_valid $@

# skew measurement
# only the clock tree database has a skew to measure, so this part runs
# after cts, with the good run from check-clock
check-selftest-clock: check-clock $(SELFTEST)/clock.odb
	$(EXPECT_FAIL) $(SELFTEST)/clock_delay.log "^FAIL core_clk skew .* over" \
	  $(CHECK) scripts/check_clock.py --max-skew-ps $(CLOCK_SKEW_LIMIT_PS) $(SELFTEST)/clock.odb

$(SELFTEST)/clock.odb: $(BUILD)/8_cts.odb scripts/selftest/break_odb.py
	@mkdir -p $(@D)
	$(BREAK_ODB) clock $< $@ > $(SELFTEST)/clock_edit.log 2>&1 || (tail -20 $(SELFTEST)/clock_edit.log; false)
	@tail -1 $(SELFTEST)/clock_edit.log
