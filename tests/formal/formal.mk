# survivor proofs
# Each proof runs the original RTL against a mutated copy made here. A failed,
# undecided or timed-out proof fails the target.
BUILD ?= build/varde_dpc
FORMAL = $(BUILD)/formal
FORMAL_MUTANTS = $(FORMAL)/mutants
FORMAL_TIMEOUT ?= 180
SBY ?= sby
RUN_SBY = env FORMAL_MUTANTS=$(FORMAL_MUTANTS) timeout $(FORMAL_TIMEOUT) $(SBY) -j 1 -f

.PHONY: formal-survivors formal-survivors-selftest

formal-survivors: $(FORMAL_MUTANTS)/dpc_registers_mutant.sv $(FORMAL_MUTANTS)/dpc_pass_sequencer_mutant.sv
	$(RUN_SBY) --prefix $(FORMAL)/mask_index tests/formal/mask_index.sby proof
	$(RUN_SBY) --prefix $(FORMAL)/mask_index tests/formal/mask_index.sby reach
	$(RUN_SBY) --prefix $(FORMAL)/step_busy tests/formal/step_busy.sby one_unit
	$(RUN_SBY) --prefix $(FORMAL)/step_busy tests/formal/step_busy.sby two_units
	$(RUN_SBY) --prefix $(FORMAL)/step_busy tests/formal/step_busy.sby three_units

# bad inputs: the spacing rule dropped, and tiles started at any time.
# They have a prefix of their own, because sby keeps one status database
# for each prefix and the proofs above may run at the same time.
formal-survivors-selftest: $(FORMAL_MUTANTS)/dpc_registers_mutant.sv $(FORMAL_MUTANTS)/dpc_pass_sequencer_mutant.sv
	@mkdir -p $(FORMAL)/selftest
	scripts/selftest/expect_fail.sh $(FORMAL)/selftest/no_spacing.log "Assert failed in mask_index_miter: output_check" \
	  $(RUN_SBY) --prefix $(FORMAL)/selftest/mask_index tests/formal/mask_index.sby no_spacing
	scripts/selftest/expect_fail.sh $(FORMAL)/selftest/free_start.log "Assert failed in step_busy_miter: output_check" \
	  $(RUN_SBY) --prefix $(FORMAL)/selftest/step_busy tests/formal/step_busy.sby free_start

# mutant 95: the accepted mask data write no longer holds off the address increment
$(FORMAL_MUTANTS)/dpc_registers_mutant.sv: rtl/dpc_registers.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed -e 's/^module dpc_registers (/module dpc_registers_mutant (/' \
	    -e 's/^      end else if (mask_write) begin$$/      end\n      if (!(write_taken \&\& held_address == ADDRESS_MASK_ADDR) \&\& mask_write) begin/' \
	    $< > $@.tmp
	test $$(grep -c -e '^module dpc_registers_mutant (' -e '^      if (!(write_taken && held_address == ADDRESS_MASK_ADDR) && mask_write) begin$$' $@.tmp) -eq 2
	mv $@.tmp $@

# mutant 109: step_busy held at 1, its flop kept under another name
$(FORMAL_MUTANTS)/dpc_pass_sequencer_mutant.sv: rtl/dpc_pass_sequencer.sv tests/formal/formal.mk
	@mkdir -p $(@D)
	sed -e 's/^module dpc_pass_sequencer #(/module dpc_pass_sequencer_mutant #(/' \
	    -e "s/^  logic            step_busy;$$/  logic            step_busy_register;\n  logic            step_busy;\n\n  assign step_busy = 1'b1;/" \
	    -e 's/^\( *\)step_busy <= /\1step_busy_register <= /' \
	    $< > $@.tmp
	test $$(grep -c -e '^module dpc_pass_sequencer_mutant #(' -e "^  assign step_busy = 1'b1;" -e 'step_busy_register <= ' $@.tmp) -eq 5
	test $$(grep -c 'step_busy <= ' $@.tmp) -eq 0
	mv $@.tmp $@
