# Pilot intake unit testbench in poppy

# The bench drives ec_pilot_in, ec_miso_split and ec_spectrum as the top
# level joins them, with the kit's 512x32 SRAM model and the bench's clock
# gate model, at both clk periods. A run passes only when poppy exits 0 and
# the log ends with PILOT UNIT PASS. Include this file after tools/tools.mk,
# whose SIMULATE it uses. HISTORY_DEPTH other than 1,024 is passed as a
# define, from which the bench takes the intake's loop delay limit, and the
# logs go to a folder of that depth.
HISTORY_DEPTH ?= 1024
PILOT_UNIT_DEFINES := $(if $(filter-out 1024,$(HISTORY_DEPTH)),+define+EC_HISTORY_DEPTH=$(HISTORY_DEPTH))
PILOT_UNIT := $(BUILD)/pilot_unit$(if $(PILOT_UNIT_DEFINES),_h$(HISTORY_DEPTH))
PILOT_UNIT_PERIODS := 9.722 12.152
PILOT_UNIT_BENCH := tests/pilot/tb_pilot_unit.sv
PILOT_UNIT_MODELS := $(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/sky130_clock_gate_model.sv
PILOT_UNIT_RTL := rtl/ec_pkg.sv rtl/tech/sky130/ec_clock_gate.sv rtl/tech/sky130/ec_sram_512x32.sv \
  rtl/ec_reset_sync.sv rtl/ec_pilot_in.sv rtl/ec_sine_table.sv rtl/ec_miso_split.sv rtl/ec_spectrum.sv

.PHONY: pilot-unit pilot-unit-fault

# Simulate the file list $(1)/files.f at every period, one log each, and
# write a line of period, exit status and last line per run to
# $(1)/verdicts.txt
define pilot_unit_runs
rm -f $(1)/verdicts.txt; \
for period in $(PILOT_UNIT_PERIODS); do \
  log=$(1)/run_$$period.log; \
  echo "$(2): clk period $$period ns$(if $(PILOT_UNIT_DEFINES), at a history depth of $(HISTORY_DEPTH))"; \
  status=0; \
  $(SIMULATE) -f $(1)/files.f --top tb_pilot_unit --seed 1 $(PILOT_UNIT_DEFINES) +period_ns=$$period > $$log 2>&1 || status=$$?; \
  verdict=$$(grep -v '^\s*$$' $$log | grep -v '^poppy:' | tail -n 1); \
  grep '^pilot-unit: FAIL' $$log | head -n 5 || true; \
  grep '^pilot-unit: [0-9]* cases' $$log || true; \
  echo "$(2): $$period ns: $$verdict, exit $$status, log $$log"; \
  echo "$$period $$status $$verdict" >> $(1)/verdicts.txt; \
done
endef

pilot-unit: $(PILOT_UNIT_BENCH) $(PILOT_UNIT_RTL) $(PILOT_UNIT_MODELS) tools/pilot_unit.mk
	mkdir -p $(PILOT_UNIT)/clean
	printf '%s\n' $(PILOT_UNIT_MODELS) $(PILOT_UNIT_RTL) $(PILOT_UNIT_BENCH) > $(PILOT_UNIT)/clean/files.f
	@$(call pilot_unit_runs,$(PILOT_UNIT)/clean,pilot-unit)
	@passed=$$(grep -c '^[0-9.]* 0 PILOT UNIT PASS$$' $(PILOT_UNIT)/clean/verdicts.txt || true); \
	failed=$$(($$(wc -l < $(PILOT_UNIT)/clean/verdicts.txt) - passed)); \
	echo "pilot-unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(PILOT_UNIT_PERIODS))

# The bench on a copy of the intake whose pil_ready update lacks the term
# ~(taken & port_last), so that pil_ready can rise in the second clock after
# a pil_last acceptance. Every run must end on failed checks of the bench;
# one that passes, does not compile or ends otherwise fails the target.
PILOT_FAULT := $(PILOT_UNIT)/fault
pilot-unit-fault: $(PILOT_UNIT_BENCH) $(PILOT_UNIT_RTL) $(PILOT_UNIT_MODELS) tools/pilot_unit.mk
	mkdir -p $(PILOT_FAULT)
	sed '/pil_ready <=/s/ & ~(taken & port_last)//' rtl/ec_pilot_in.sv > $(PILOT_FAULT)/ec_pilot_in.sv
	@if cmp -s rtl/ec_pilot_in.sv $(PILOT_FAULT)/ec_pilot_in.sv; then \
	  echo "pilot-unit-fault: FAIL, the term ~(taken & port_last) is not in the pil_ready update of rtl/ec_pilot_in.sv"; exit 1; \
	fi
	@{ diff rtl/ec_pilot_in.sv $(PILOT_FAULT)/ec_pilot_in.sv || true; } | sed -n 's/^\([<>]\) */pilot-unit-fault: \1 /p'
	printf '%s\n' $(PILOT_UNIT_MODELS) $(subst rtl/ec_pilot_in.sv,$(PILOT_FAULT)/ec_pilot_in.sv,$(PILOT_UNIT_RTL)) \
	  $(PILOT_UNIT_BENCH) > $(PILOT_FAULT)/files.f
	@$(call pilot_unit_runs,$(PILOT_FAULT),pilot-unit-fault)
	@caught=$$(grep -c '^[0-9.]* [1-9][0-9]* PILOT UNIT FAIL: [1-9][0-9]* of [0-9]* checks failed' $(PILOT_FAULT)/verdicts.txt || true); \
	missed=$$(($$(wc -l < $(PILOT_FAULT)/verdicts.txt) - caught)); \
	echo "pilot-unit-fault: the bench failed on the broken intake in $$caught runs, and did not in $$missed"; \
	test $$missed -eq 0 && test $$caught -eq $(words $(PILOT_UNIT_PERIODS))

# The bench on copies of the RTL with each mutant of
# tests/mutants/pilot_unit.tsv alone. Every run of every mutant must end on
# failed checks of the bench, also where a mutant that holds pil_ready low
# leaves the later cases to the watchdog; one that passes, does not compile
# or ends without a failed check fails the target. The first failed checks
# of each run are printed.
PILOT_MUTANTS := $(PILOT_UNIT)/mutants
PILOT_MUTANT_TABLE := tests/mutants/pilot_unit.tsv
.PHONY: pilot-unit-mutants
pilot-unit-mutants: $(PILOT_UNIT_BENCH) $(PILOT_UNIT_RTL) $(PILOT_UNIT_MODELS) $(PILOT_MUTANT_TABLE) scripts/apply_mutant.py tools/pilot_unit.mk
	rm -rf $(PILOT_MUTANTS)
	mkdir -p $(PILOT_MUTANTS)
	python3 scripts/apply_mutant.py $(PILOT_MUTANT_TABLE) --list > $(PILOT_MUTANTS)/mutants.txt
	@caught=0; missed=0; \
	while IFS=$$'\t' read -r name cases; do \
	  tree=$(PILOT_MUTANTS)/$$name; \
	  mkdir -p $$tree; \
	  cp -r rtl $$tree/; \
	  if ! python3 scripts/apply_mutant.py $(PILOT_MUTANT_TABLE) --mutant $$name --tree $$tree > $$tree/apply.log 2>&1; then \
	    missed=$$((missed + 1)); echo "pilot-unit-mutants: $$name FAILED, not applied: $$(tail -n 1 $$tree/apply.log)"; continue; \
	  fi; \
	  printf '%s\n' $(PILOT_UNIT_MODELS) $(addprefix $$tree/,$(PILOT_UNIT_RTL)) $(PILOT_UNIT_BENCH) > $$tree/files.f; \
	  echo "pilot-unit-mutants: $$name, for the cases $$cases"; \
	  $(call pilot_unit_runs,$$tree,pilot-unit-mutants: $$name); \
	  failed=$$(grep -c -E '^[0-9.]+ [1-9][0-9]* PILOT UNIT FAIL: (.*[^0-9])?[1-9][0-9]* of [0-9]+ checks failed' $$tree/verdicts.txt || true); \
	  if [ "$$failed" -eq $(words $(PILOT_UNIT_PERIODS)) ]; then \
	    caught=$$((caught + 1)); echo "pilot-unit-mutants: $$name caught in every run"; \
	  else \
	    missed=$$((missed + 1)); echo "pilot-unit-mutants: $$name FAILED, caught in $$failed of $(words $(PILOT_UNIT_PERIODS)) runs"; \
	  fi; \
	done < $(PILOT_MUTANTS)/mutants.txt; \
	echo "pilot-unit-mutants: $$caught passed, $$missed failed"; \
	test $$missed -eq 0 && test $$caught -gt 0
