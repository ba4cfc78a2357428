# Formal proof of the pilot gate mutant

PILOT_GATE := $(BUILD)/formal/pilot_gate
PILOT_GATE_SOURCES := tests/formal/pilot_gate
PILOT_GATE_MODEL := tb/sky130_clock_gate_model.sv $(PILOT_GATE_SOURCES)/pilot_path.sv $(PILOT_GATE_SOURCES)/macro_stub.v
PILOT_GATE_SCRIPTS := $(PILOT_GATE_SOURCES)/prep.tcl $(PILOT_GATE_SOURCES)/cut_mul.py

.PHONY: mutant-proof mutant-proof-control

# Mutant and control copies of the pilot input stage
$(PILOT_GATE)/mutant/ec_pilot_in.sv: rtl/ec_pilot_in.sv
	mkdir -p $(@D)
	sed "249s/(stage_valid\[3\] | ~rst_n)/(stage_valid[3] | 1'b1)/" $< >$@
	if cmp -s $< $@; then echo "pilot_gate: line 249 of $< no longer reads (stage_valid[3] | ~rst_n)"; exit 1; fi
$(PILOT_GATE)/control/ec_pilot_in.sv: $(PILOT_GATE)/mutant/ec_pilot_in.sv
	mkdir -p $(@D)
	sed "255s/(unrotated_phase >> unrotated_shift);/(unrotated_phase >> unrotated_shift) ^ 9'd1;/" $< >$@
	if cmp -s $< $@; then echo "pilot_gate: line 255 of rtl/ec_pilot_in.sv no longer sets pilot_phase"; exit 1; fi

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
	  echo "mutant-proof: PASS, the indexed gate mutant of rtl/ec_pilot_in.sv line 249 is equivalent on the pilot path (k-induction depth 4, $$seconds s)"; \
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
