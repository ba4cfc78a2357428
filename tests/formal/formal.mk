# Formal proof of the pilot gate mutant

PILOT_GATE := $(BUILD)/formal/pilot_gate
PILOT_GATE_SOURCES := tests/formal/pilot_gate
PILOT_GATE_MODEL := tb/sky130_clock_gate_model.sv $(PILOT_GATE_SOURCES)/pilot_path.sv $(PILOT_GATE_SOURCES)/macro_stub.v
PILOT_GATE_SCRIPTS := $(PILOT_GATE_SOURCES)/prep.tcl $(PILOT_GATE_SOURCES)/cut_mul.py

.PHONY: mutant-proof mutant-proof-control

# Mutant and control copies of the pilot input stage
$(PILOT_GATE)/mutant/ec_pilot_in.sv: rtl/ec_pilot_in.sv
	mkdir -p $(@D)
	sed "298s/(stage_valid\[3\] | ~rst_n)/(stage_valid[3] | 1'b1)/" $< >$@
	if cmp -s $< $@; then echo "pilot_gate: line 298 of $< no longer reads (stage_valid[3] | ~rst_n)"; exit 1; fi
$(PILOT_GATE)/control/ec_pilot_in.sv: $(PILOT_GATE)/mutant/ec_pilot_in.sv
	mkdir -p $(@D)
	sed "304s/(unrotated_phase >> unrotated_shift);/(unrotated_phase >> unrotated_shift) ^ 9'd1;/" $< >$@
	if cmp -s $< $@; then echo "pilot_gate: line 304 of rtl/ec_pilot_in.sv no longer sets pilot_phase"; exit 1; fi

# Flatten each design with its multipliers cut out
define pilot_gate_prep
	@echo "pilot_gate: preparing the $(1) pilot path"
	PREP_SOURCES="$(2) $(PILOT_GATE_MODEL)" PREP_NAME=$(1) PREP_RTLIL=$@ \
	  PREP_REGISTERS=$(PILOT_GATE)/$(1)_registers.txt \
	  yosys -q -l $(PILOT_GATE)/prep_$(1).log -c $(PILOT_GATE_SOURCES)/prep.tcl
	python3 $(PILOT_GATE_SOURCES)/cut_mul.py $@ pilot_path_$(1)
endef
$(PILOT_GATE)/original.il: $(RTL_FILES) $(PILOT_GATE_MODEL) $(PILOT_GATE_SCRIPTS)
	mkdir -p $(@D)
	$(call pilot_gate_prep,original,$(RTL_FILES))
$(PILOT_GATE)/mutant.il $(PILOT_GATE)/control.il: $(PILOT_GATE)/%.il: $(PILOT_GATE)/%/ec_pilot_in.sv $(RTL_FILES) $(PILOT_GATE_MODEL) $(PILOT_GATE_SCRIPTS)
	$(call pilot_gate_prep,$*,$(filter-out rtl/ec_pilot_in.sv,$(RTL_FILES)) $<)

# Pair each with the original
$(PILOT_GATE)/miter_%.sv: $(PILOT_GATE)/original.il $(PILOT_GATE)/%.il $(PILOT_GATE_SOURCES)/make_miter.py
	python3 $(PILOT_GATE_SOURCES)/make_miter.py $(PILOT_GATE)/original.il $(PILOT_GATE)/$*.il \
	  $(PILOT_GATE)/original_registers.txt $@

# Prove the mutant equivalent on the pilot path
mutant-proof: $(PILOT_GATE)/original.il $(PILOT_GATE)/mutant.il $(PILOT_GATE)/miter_mutant.sv
	cp $(PILOT_GATE_SOURCES)/pilot_gate.sby $(PILOT_GATE)/pilot_gate.sby
	rm -rf $(PILOT_GATE)/pilot_gate_prove
	start=$$(date +%s); \
	(cd $(PILOT_GATE) && sby -f pilot_gate.sby prove) || true; \
	status=$$(cut -d' ' -f1 $(PILOT_GATE)/pilot_gate_prove/status 2>/dev/null || echo ERROR); \
	seconds=$$(($$(date +%s) - start)); \
	if [ "$$status" = PASS ]; then \
	  echo "mutant-proof: PASS, the indexed gate mutant of rtl/ec_pilot_in.sv line 298 is equivalent on the pilot path (k-induction depth 4, $$seconds s)"; \
	else \
	  echo "mutant-proof: FAIL, sby gave $$status for the indexed gate mutant after $$seconds s, see $(PILOT_GATE)/pilot_gate_prove/logfile.txt"; \
	  exit 1; \
	fi

# See the proof fail on the mutant with pilot_phase ^ 1, which differs
mutant-proof-control: $(PILOT_GATE)/original.il $(PILOT_GATE)/control.il $(PILOT_GATE)/miter_control.sv
	cp $(PILOT_GATE_SOURCES)/pilot_gate.sby $(PILOT_GATE)/pilot_gate.sby
	rm -rf $(PILOT_GATE)/pilot_gate_control
	start=$$(date +%s); \
	(cd $(PILOT_GATE) && sby -f pilot_gate.sby control) || true; \
	status=$$(cut -d' ' -f1 $(PILOT_GATE)/pilot_gate_control/status 2>/dev/null || echo ERROR); \
	seconds=$$(($$(date +%s) - start)); \
	step=$$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\)$$/\1/p' $(PILOT_GATE)/pilot_gate_control/logfile.txt 2>/dev/null | head -1) || step=; \
	if [ "$$status" = FAIL ] && [ -n "$$step" ]; then \
	  echo "mutant-proof-control: PASS, the proof fails on the control as it must, with a counterexample at step $$step ($$seconds s)"; \
	else \
	  echo "mutant-proof-control: FAIL, sby gave $$status for the control after $$seconds s where a failed assertion was expected, see $(PILOT_GATE)/pilot_gate_control/logfile.txt"; \
	  exit 1; \
	fi

# Formal proof of the history read gate mutant

# HISTORY_DEPTH other than 1,024 builds both histories at that depth, in a
# folder of its own
HISTORY_GATE := $(BUILD)/formal/history_gate$(if $(filter-out 1024,$(HISTORY_DEPTH)),_h$(HISTORY_DEPTH))
HISTORY_GATE_AT := $(if $(filter-out 1024,$(HISTORY_DEPTH)), at a history depth of $(HISTORY_DEPTH))
HISTORY_GATE_SOURCES := tests/formal/history_gate
HISTORY_GATE_MODEL := tb/sky130_clock_gate_model.sv $(HISTORY_GATE_SOURCES)/history_pair.sv $(PILOT_GATE_SOURCES)/macro_stub.v
HISTORY_GATE_CHECK := $(HISTORY_GATE_SOURCES)/make_miter.py $(HISTORY_GATE_SOURCES)/pairing_check.svh

.PHONY: mutant-proof-history mutant-proof-history-control

# Mutant history and control sample input
$(HISTORY_GATE)/mutant/ec_history_mutant.sv: rtl/ec_history.sv
	mkdir -p $(@D)
	sed -e "3s/^module ec_history$$/module ec_history_mutant/" \
	  -e "186s/(history_read | ~rst_n)/(history_read | rst_n)/" $< >$@
	if [ "$$(diff $< $@ | grep -c '^>')" != 2 ]; then \
	  echo "history_gate: lines 3 and 186 of $< no longer read module ec_history and (history_read | ~rst_n)"; exit 1; fi
$(HISTORY_GATE)/control/ec_sample_in.sv: rtl/ec_sample_in.sv
	mkdir -p $(@D)
	sed "137s/(off_schedule | ~paired | tx_slip | tx_rephase)/(off_schedule | ~paired | tx_rephase)/" $< >$@
	if cmp -s $< $@; then echo "history_gate: line 137 of $< no longer sets pair_start"; exit 1; fi

# Flatten the pair of histories with their sample input
define history_gate_prep
	@echo "history_gate: preparing the $(1) pair$(HISTORY_GATE_AT)"
	PREP_SOURCES="$(2) $(HISTORY_GATE_MODEL)" PREP_NAME=$(1) PREP_RTLIL=$@ PREP_DEPTH=$(HISTORY_DEPTH) \
	  PREP_REGISTERS=$(HISTORY_GATE)/$(1)_registers.txt \
	  yosys -q -l $(HISTORY_GATE)/prep_$(1).log -c $(HISTORY_GATE_SOURCES)/prep.tcl
endef
$(HISTORY_GATE)/mutant.il: $(HISTORY_GATE)/mutant/ec_history_mutant.sv $(RTL_FILES) $(HISTORY_GATE_MODEL) $(HISTORY_GATE_SOURCES)/prep.tcl
	$(call history_gate_prep,mutant,$(RTL_FILES) $<)
$(HISTORY_GATE)/control.il: $(HISTORY_GATE)/control/ec_sample_in.sv $(HISTORY_GATE)/mutant/ec_history_mutant.sv $(RTL_FILES) $(HISTORY_GATE_MODEL) $(HISTORY_GATE_SOURCES)/prep.tcl
	$(call history_gate_prep,control,$(filter-out rtl/ec_sample_in.sv,$(RTL_FILES)) $(HISTORY_GATE)/control/ec_sample_in.sv $(HISTORY_GATE)/mutant/ec_history_mutant.sv)

# Add the equality of the copies and the pairing check
$(HISTORY_GATE)/miter_%.sv: $(HISTORY_GATE)/%.il $(HISTORY_GATE_CHECK)
	python3 $(HISTORY_GATE_SOURCES)/make_miter.py $(HISTORY_DEPTH) $< $(HISTORY_GATE)/$*_registers.txt \
	  $(HISTORY_GATE_SOURCES)/pairing_check.svh $@

# Run one task, leaving its status, seconds and failing step in shell variables
define history_gate_run
	@echo "history_gate: running the $(1) task$(HISTORY_GATE_AT)"
	@cp $(HISTORY_GATE_SOURCES)/history_gate.sby $(HISTORY_GATE)/history_gate.sby; \
	rm -rf $(HISTORY_GATE)/history_gate_$(1); \
	start=$$(date +%s); \
	(cd $(HISTORY_GATE) && sby -f history_gate.sby $(1) >/dev/null) || true; \
	log=$(HISTORY_GATE)/history_gate_$(1)/logfile.txt; \
	status=$$(cut -d' ' -f1 $(HISTORY_GATE)/history_gate_$(1)/status 2>/dev/null || echo ERROR); \
	seconds=$$(($$(date +%s) - start)); \
	line=$$(sed -n 's/.*summary: *failed assertion .* at miter_[a-z]*\.sv:\([0-9]*\)\..* step [0-9]*$$/\1/p' $$log 2>/dev/null | head -1) || line=; \
	step=$$(sed -n 's/.*summary: *failed assertion .* step \([0-9]*\)$$/\1/p' $$log 2>/dev/null | head -1) || step=; \
	if [ -z "$$line" ] || ! sed -n "$${line}p" $(HISTORY_GATE)/miter_$(2).sv | grep -q 'rx_strobe && dirty'; then step=; fi;
endef

# Prove the mutant equivalent on the pairing, and see the check reached
mutant-proof-history: $(HISTORY_GATE)/mutant.il $(HISTORY_GATE)/miter_mutant.sv
	$(call history_gate_run,prove,mutant) \
	if [ "$$status" != PASS ]; then \
	  echo "mutant-proof-history: FAIL$(HISTORY_GATE_AT), sby gave $$status for the read gate mutant after $$seconds s, see $$log"; \
	  exit 1; \
	fi; \
	depth=$$(sed -n 's/^prove: depth //p' $(HISTORY_GATE)/history_gate.sby); \
	echo "history_gate: prove PASS by k-induction at depth $$depth in $$seconds s"
	$(call history_gate_run,reach,mutant) \
	if [ "$$status" != FAIL ] || [ -z "$$step" ]; then \
	  echo "mutant-proof-history: FAIL$(HISTORY_GATE_AT), sby gave $$status for the reach task after $$seconds s where a trace was expected, see $$log"; \
	  exit 1; \
	fi; \
	echo "history_gate: reach found a differing window sample at a strobe at step $$step in $$seconds s"; \
	echo "mutant-proof-history: PASS$(HISTORY_GATE_AT), with the read gate mutant of rtl/ec_history.sv line 186 the strobe after every differing window sample is a pair_start"

# See the check fail on the mutant with pair_start lacking tx_slip
mutant-proof-history-control: $(HISTORY_GATE)/control.il $(HISTORY_GATE)/miter_control.sv
	$(call history_gate_run,control,control) \
	if [ "$$status" = FAIL ] && [ -n "$$step" ]; then \
	  echo "mutant-proof-history-control: PASS$(HISTORY_GATE_AT), the check fails on the control as it must, with a trace from reset to step $$step ($$seconds s)"; \
	else \
	  echo "mutant-proof-history-control: FAIL$(HISTORY_GATE_AT), sby gave $$status for the control after $$seconds s where a failed pairing check was expected, see $$log"; \
	  exit 1; \
	fi
