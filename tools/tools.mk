# Tool commands and their own options

# Synthesis
SYNTHESIZE = gatesyn --run-record "$$REPORTS/1_synth.run.json" tools/synth.tcl
SYNTHESIZE_REFERENCE = gatesyn ref

# Layout, which runs OpenROAD scripts, with the options of the tool's own
# repair in a hook that the scripts source
LAYOUT = laypnr -exit
export LAYOUT_HOOKS := tools/layout_hooks.tcl
export ROUTE_HOOKS := tools/route_hooks.tcl

# Equivalence of a netlist with the RTL
EQUIVALENCE = eqcheck

# Reference of the RTL for the equivalence check, without the scan outputs
# that the netlist drives once the chains are stitched
$(BUILD)/equiv/in/reference.v: $(RTL_FILES) design.json
	mkdir -p $(@D)
	$(SYNTHESIZE_REFERENCE) --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  $(foreach define,$(RTL_DEFINES),-D $(define)) \
	  --remove-port scan_out --findings $(BUILD)/equiv/findings.txt -o $@ $(RTL_FILES)

# Prove a netlist of the layout equal to the RTL in the functional mode
# (EQUIV_NETLIST); the job runs in the real folder, with inputs one below
equiv: $(BUILD)/equiv/in/reference.v $(EQUIV_NETLIST)
	cp $(EQUIV_NETLIST) $(BUILD)/equiv/in/netlist.v
	rm -rf $(BUILD)/equiv/in/stages
	cp -r $(RESULTS)/1_synth_stages $(BUILD)/equiv/in/stages
	tclsh tools/equiv_job.tcl $(BUILD)/equiv $(DESIGN_TOP) "$(abspath $(SYNTH_LIBS))"
	cd $$(realpath $(BUILD)/equiv) && $(EQUIVALENCE) --config job.yaml 2>&1 | tee $(abspath $(LOGS))/equiv.log

# The testbench in the four-state simulator, every run of the design
# description, with the kit's SRAM models and the bench's clock gate model.
# It stands in for the mutant check while that check's simulation is open.
# BENCH_PERIOD gives another clk period, such as 9.722 for the faster grade.
# HISTORY_DEPTH other than 1,024 compiles the RTL and the bench with that
# history depth, and BENCH_DESIGN names the design description whose bench
# files and runs are taken.
SIMULATE = poppy sim
BENCH_PERIOD ?= 12.152
HISTORY_DEPTH ?= 1024
BENCH_DESIGN ?= design.json
BENCH_DEFINES := $(if $(filter-out 1024,$(HISTORY_DEPTH)),+define+EC_HISTORY_DEPTH=$(HISTORY_DEPTH))
BENCH_DIR := $(BUILD)/bench4$(if $(filter-out 12.152,$(BENCH_PERIOD)),_$(BENCH_PERIOD))$(if $(BENCH_DEFINES),_h$(HISTORY_DEPTH))
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))")
bench-4state: $(RTL_FILES) $(BENCH_FILES) $(BENCH_DESIGN) | $(LOGS)
	mkdir -p $(BENCH_DIR)
	echo "bench-4state: every run$(if $(filter-out design.json,$(BENCH_DESIGN)), of $(BENCH_DESIGN)) at a clk period of $(BENCH_PERIOD) ns$(if $(BENCH_DEFINES), and a history depth of $(HISTORY_DEPTH))"
	{ ls $(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAM_DIR)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v; \
	  echo tb/sky130_clock_gate_model.sv; for f in $(RTL_FILES) $(BENCH_FILES); do echo $$f; done; } > $(BENCH_DIR)/files.f
	python3 -c "import json; print('\n'.join(json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))" > $(BENCH_DIR)/runs.txt
	passed=0; failed=0; number=0; \
	while read -r args; do \
	  number=$$((number + 1)); \
	  $(SIMULATE) -f $(BENCH_DIR)/files.f --top tb_echo_canceller --seed 1 $(BENCH_DEFINES) $$args +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_DIR)/run$$number.log 2>&1 || true; \
	  if [ "$$(grep -v '^\s*$$' $(BENCH_DIR)/run$$number.log | grep -v '^poppy:' | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/run$$number.log; then \
	    passed=$$((passed + 1)); echo "bench-4state: $$args passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench-4state: $$args FAILED, see $(BENCH_DIR)/run$$number.log"; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench-4state: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# Elaboration of the RTL at a history depth that is neither one bank nor
# two, which the top level's depth check must stop
DEPTH_FAULT := $(BUILD)/depth_fault
DEPTH_FAULT_VALUE := 768
.PHONY: depth-check-fault
depth-check-fault: $(RTL_FILES)
	rm -rf $(DEPTH_FAULT)
	mkdir -p $(DEPTH_FAULT)
	{ ls $(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAM_DIR)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v; \
	  echo tb/sky130_clock_gate_model.sv; for f in $(RTL_FILES); do echo $$f; done; } > $(DEPTH_FAULT)/files.f
	for depth in 1024 512 $(DEPTH_FAULT_VALUE); do \
	  $(SIMULATE) -f $(DEPTH_FAULT)/files.f --top $(DESIGN_TOP) --seed 1 +define+EC_HISTORY_DEPTH=$$depth \
	    > $(DEPTH_FAULT)/depth_$$depth.log 2>&1 && status=0 || status=$$?; \
	  stopped=$$(grep -c "HISTORY_DEPTH is $$depth, not 512 or 1024" $(DEPTH_FAULT)/depth_$$depth.log || true); \
	  if [ $$depth = $(DEPTH_FAULT_VALUE) ]; then \
	    if [ $$status -eq 0 ] || [ $$stopped -eq 0 ]; then \
	      echo "depth-check-fault: FAIL, a depth of $$depth elaborated (exit $$status), see $(DEPTH_FAULT)/depth_$$depth.log"; exit 1; fi; \
	    echo "depth-check-fault: a depth of $$depth stops elaboration: $$(grep -m 1 'HISTORY_DEPTH is' $(DEPTH_FAULT)/depth_$$depth.log)"; \
	  elif [ $$status -ne 0 ] || [ $$stopped -ne 0 ]; then \
	    echo "depth-check-fault: FAIL, a depth of $$depth did not elaborate (exit $$status), see $(DEPTH_FAULT)/depth_$$depth.log"; exit 1; \
	  else echo "depth-check-fault: a depth of $$depth elaborates"; fi; \
	done
	echo "depth-check-fault: PASS"

# The schedule-check mutants of tests/mutants/schedule.tsv, each applied
# alone to a copy of the sources and run with the tests that must catch it.
# A mutant counts as caught only where a run ends on failed checks of the
# bench, so one that does not compile, crashes or hangs fails the target.
# The unchanged copy must first pass the same tests. The SRAM models' access
# lines are left out of the logs.
MUTANT_TABLE := tests/mutants/schedule.tsv
MUTANT_BUILD := $(BUILD)/mutants
.PHONY: mutants-schedule
mutants-schedule: $(RTL_FILES) $(BENCH_FILES) $(BENCH_DESIGN) $(MUTANT_TABLE) scripts/apply_mutant.py
	rm -rf $(MUTANT_BUILD)
	mkdir -p $(MUTANT_BUILD)/clean
	$(if $(BENCH_DEFINES),echo "mutants-schedule: $(MUTANT_TABLE) at a history depth of $(HISTORY_DEPTH)")
	cp -r rtl tb $(sort design.json $(BENCH_DESIGN)) $(MUTANT_BUILD)/clean/
	{ ls $(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAM_DIR)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v; \
	  echo tb/sky130_clock_gate_model.sv; for f in $(RTL_FILES) $(BENCH_FILES); do echo $$f; done; } > $(MUTANT_BUILD)/files.f
	python3 scripts/apply_mutant.py $(MUTANT_TABLE) --list > $(MUTANT_BUILD)/mutants.txt
	@files=$$(realpath $(MUTANT_BUILD)/files.f); \
	simulate() { \
	  ( cd $$1 && $(SIMULATE) -f $$files --top tb_echo_canceller --seed 1 $(BENCH_DEFINES) +test=$$2 +period_ns=$(BENCH_PERIOD) < /dev/null 2>&1 || true ) \
	    | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > $$1/$$2.log || true; \
	}; \
	for test in $$(cut -f2 $(MUTANT_BUILD)/mutants.txt | tr ';' '\n' | sort -u); do \
	  log=$(MUTANT_BUILD)/clean/$$test.log; \
	  simulate $(MUTANT_BUILD)/clean $$test; \
	  if [ "$$(grep -v '^\s*$$' $$log | grep -v '^poppy:' | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    echo "mutants-schedule: FAIL, $$test does not pass without a mutant, see $$log"; exit 1; \
	  fi; \
	  echo "mutants-schedule: $$test passes without a mutant"; \
	done; \
	caught=0; missed=0; \
	while IFS=$$'\t' read -r name tests; do \
	  tree=$(MUTANT_BUILD)/$$name; \
	  cp -r $(MUTANT_BUILD)/clean $$tree; \
	  rm -f $$tree/*.log; \
	  if python3 scripts/apply_mutant.py $(MUTANT_TABLE) --mutant $$name --tree $$tree > $$tree/apply.log 2>&1; then \
	    verdict="not caught by $$tests"; \
	    for test in $$(echo "$$tests" | tr ';' ' '); do \
	      log=$$tree/$$test.log; \
	      simulate $$tree $$test; \
	      if ! grep -q -E '^BENCH (PASS|FAIL)' $$log; then \
	        verdict="no verdict from $$test, which did not compile or crashed, see $$log"; break; \
	      elif grep -q -E '^BENCH FAIL: [0-9]+ errors in ' $$log && grep -q '^MISMATCH' $$log; then \
	        verdict="caught by $$test with $$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors.*/\1/p' $$log) failed checks, first: $$(grep -m 1 '^MISMATCH' $$log | sed 's/^MISMATCH [^:]*: //')"; break; \
	      elif grep -q '^BENCH FAIL' $$log; then \
	        verdict="no failed check in $$test: $$(grep -m 1 '^BENCH FAIL' $$log)"; break; \
	      fi; \
	    done; \
	  else \
	    verdict="not applied: $$(tail -n 1 $$tree/apply.log)"; \
	  fi; \
	  case "$$verdict" in \
	    caught*) caught=$$((caught + 1)); echo "mutants-schedule: $$name $$verdict";; \
	    *) missed=$$((missed + 1)); echo "mutants-schedule: $$name FAILED, $$verdict";; \
	  esac; \
	done < $(MUTANT_BUILD)/mutants.txt; \
	echo "mutants-schedule: $$caught passed, $$missed failed"; \
	test $$missed -eq 0 && test $$caught -gt 0
