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
SIMULATE = poppy sim
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
bench-4state: $(RTL_FILES) $(BENCH_FILES) design.json | $(LOGS)
	mkdir -p $(BUILD)/bench4
	{ ls $(SRAM_DIR)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SRAM_DIR)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v; \
	  echo tb/sky130_clock_gate_model.sv; for f in $(RTL_FILES) $(BENCH_FILES); do echo $$f; done; } > $(BUILD)/bench4/files.f
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(BUILD)/bench4/runs.txt
	passed=0; failed=0; number=0; \
	while read -r args; do \
	  number=$$((number + 1)); \
	  $(SIMULATE) -f $(BUILD)/bench4/files.f --top tb_echo_canceller --seed 1 $$args +period_ns=12.152 \
	    > $(BUILD)/bench4/run$$number.log 2>&1 || true; \
	  if [ "$$(grep -v '^\s*$$' $(BUILD)/bench4/run$$number.log | grep -v '^poppy:' | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $(BUILD)/bench4/run$$number.log; then \
	    passed=$$((passed + 1)); echo "bench-4state: $$args passed"; \
	  else \
	    failed=$$((failed + 1)); echo "bench-4state: $$args FAILED, see $(BUILD)/bench4/run$$number.log"; \
	  fi; \
	done < $(BUILD)/bench4/runs.txt; \
	echo "bench-4state: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0
