# Macro clock activity on the workload in poppy

# Include this file after tools/reference_sim.mk, whose netlist models and
# flop delay the workload run takes.
MACRO_CLOCK := $(BUILD)/macro_clock
MACRO_CLOCK_NETLIST ?= $(RESULTS)/6_final.v
MACRO_CLOCK_LEVELS ?= $(LEVELS)
MACRO_CLOCK_THREADS ?= 2
MACRO_CLOCK_DUMP := tests/power/macro_clock_dump.sv
MACRO_CLOCK_BANKS := $(if $(filter 512,$(HISTORY_DEPTH)),1,2)
MACRO_CLOCK_PINS := $(if $(filter 512,$(HISTORY_DEPTH)),7,8)
MACRO_CLOCK_SOURCES := scripts/macro_clock_check.py $(MACRO_CLOCK_DUMP) $(BENCH_FILES) rtl/ec_pkg.sv design.json tools/macro_clock.mk

# Checked with every layout, at the clk period of each of its levels
LAYOUT_CHECKS += macro-clock

.PHONY: macro-clock macro-clock-fault

# Copy the SRAM models quiet into $(1)/models and list the netlist $(2)
# with its models, the bench and the dump module in $(1)/files.f
define macro_clock_files
mkdir -p $(1)/models
for macro in $(MACROS); do \
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_DIR)/verilog/$$macro.v > $(1)/models/$$macro.v; \
  grep -q 'parameter VERBOSE = 0' $(1)/models/$$macro.v; \
done
{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=#$(COMPARE_FLOP_DELAY); echo -nospecify; $(foreach define,$(RTL_DEFINES),echo -D$(define); )\
  $(if $(filter 1,$(MACRO_CLOCK_BANKS)),echo -DMACRO_CLOCK_ONE_HISTORY_BANK;) \
  echo $(SKY130_CELL_MODELS)/primitives.v; echo $(SKY130_CELL_MODELS)/sky130_fd_sc_hd.v; \
  for macro in $(MACROS); do echo $(1)/models/$$macro.v; done; \
  echo $(2); echo rtl/ec_pkg.sv; for f in $(BENCH_FILES); do echo $$f; done; \
  echo $(MACRO_CLOCK_DUMP); } > $(1)/files.f
python3 -c "import json; runs = [args for args in json.load(open('design.json'))['bench']['plusargs'] \
  if args.split()[0] == '+test=workload']; print(runs[0] if len(runs) == 1 else '')" > $(1)/workload.txt
@if [ ! -s $(1)/workload.txt ]; then echo "macro-clock: FAIL, design.json has no single run of +test=workload"; exit 1; fi
endef

# Simulate the workload of $(1)/files.f at the clk period $(2), with the
# dump module as a second top, into $(1)/$(3).vcd, then check the file and
# add its table for the netlist $(5) to the report $(4). The file's last
# time is held against the end time that the dump module prints, so that a
# cut file fails.
define macro_clock_run
start=$$SECONDS; status=0; \
$(SIMULATE) -f $(1)/files.f --top tb_echo_canceller --top macro_clock_dump --seed 1 \
  --threads $(MACRO_CLOCK_THREADS) --build-threads $(MACRO_CLOCK_THREADS) $$(cat $(1)/workload.txt) \
  +period_ns=$(2) +macro_clock_vcd=$(1)/$(3).vcd > $(1)/$(3).log 2>&1 || status=$$?; \
verdict=$$(grep -v '^\s*$$' $(1)/$(3).log | grep -v '^poppy:' | grep -v '^macro_clock_dump:' | tail -n 1); \
end=$$(sed -n 's/^macro_clock_dump: run ended at \([0-9]*\) ps$$/\1/p' $(1)/$(3).log); \
echo "macro-clock: $(3) at $(2) ns simulated in $$((SECONDS - start)) s, exit $$status, '$$verdict', log $(1)/$(3).log"; \
if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(1)/$(3).log; then \
  echo "macro-clock: FAIL, the workload run failed at $(2) ns, see $(1)/$(3).log"; \
  echo "macro-clock: FAIL, $(3): the workload run failed at $(2) ns, see $(1)/$(3).log" >> $(4); exit 1; \
fi; \
if [ -z "$$end" ]; then \
  echo "macro-clock: FAIL, the dump module gave no end time in $(1)/$(3).log"; \
  echo "macro-clock: FAIL, $(3): no end time in $(1)/$(3).log" >> $(4); exit 1; \
fi; \
echo "macro-clock: $$(du -k $(1)/$(3).vcd | cut -f1) kB of activity in $(1)/$(3).vcd"; \
python3 scripts/macro_clock_check.py $(1)/$(3).vcd --end-ps $$end --report $(4) --history-banks $(MACRO_CLOCK_BANKS) \
  --title "$(3) at $(2) ns, $(5)"
endef

# Each used macro clock pin of MACRO_CLOCK_NETLIST, at every level's period
macro-clock: $(MACRO_CLOCK_NETLIST) $(MACRO_CLOCK_SOURCES) | $(REPORTS)
	mkdir -p $(MACRO_CLOCK)
	$(call macro_clock_files,$(MACRO_CLOCK),$(MACRO_CLOCK_NETLIST))
	@rm -f $(REPORTS)/macro_clock.txt
	@failed=0; \
	$(foreach level,$(MACRO_CLOCK_LEVELS),\
	  if [ -z "$(LEVEL_PERIOD_$(level))" ]; then \
	    echo "macro-clock: FAIL, level $(level) has no clk period"; failed=$$((failed + 1)); \
	  elif ! ( $(call macro_clock_run,$(MACRO_CLOCK),$(LEVEL_PERIOD_$(level)),$(level),$(REPORTS)/macro_clock.txt,$(MACRO_CLOCK_NETLIST)) ); then \
	    failed=$$((failed + 1)); \
	  fi;) \
	echo "macro-clock: table in $(REPORTS)/macro_clock.txt"; \
	if [ $$failed -eq 0 ]; then echo "macro-clock: PASS at $(words $(MACRO_CLOCK_LEVELS)) levels on $(MACRO_CLOCK_NETLIST)"; \
	else echo "macro-clock: FAIL at $$failed of $(words $(MACRO_CLOCK_LEVELS)) levels on $(MACRO_CLOCK_NETLIST)"; exit 1; fi

# The check on a copy of the netlist with the enable of one macro clock
# gate tied high. It must fail on that gate's pin alone, with a complete
# file and the workload passing, since the macro ignores the extra edges.
MACRO_CLOCK_FAULT := $(MACRO_CLOCK)/fault
MACRO_CLOCK_FAULT_GATE := u_history.u_sram0.u_clk0_gate.u_cell
MACRO_CLOCK_FAULT_PIN := u_history.u_sram0.u_macro/clk0
MACRO_CLOCK_FAULT_PERIOD = $(LEVEL_PERIOD_$(firstword $(MACRO_CLOCK_LEVELS)))
macro-clock-fault: $(MACRO_CLOCK_NETLIST) $(MACRO_CLOCK_SOURCES) tests/faults/tie_macro_clock_enable.py
	mkdir -p $(MACRO_CLOCK_FAULT)
	python3 tests/faults/tie_macro_clock_enable.py $(MACRO_CLOCK_NETLIST) $(MACRO_CLOCK_FAULT)/tied.v $(MACRO_CLOCK_FAULT_GATE)
	$(call macro_clock_files,$(MACRO_CLOCK_FAULT),$(MACRO_CLOCK_FAULT)/tied.v)
	@rm -f $(MACRO_CLOCK_FAULT)/macro_clock.txt
	@status=0; \
	( $(call macro_clock_run,$(MACRO_CLOCK_FAULT),$(MACRO_CLOCK_FAULT_PERIOD),tied,$(MACRO_CLOCK_FAULT)/macro_clock.txt,$(MACRO_CLOCK_FAULT)/tied.v) ) \
	  > $(MACRO_CLOCK_FAULT)/check.log 2>&1 || status=$$?; \
	grep -E '^macro-clock: tied|^(PASS|FAIL) ' $(MACRO_CLOCK_FAULT)/check.log | cut -c1-200 || true; \
	summary=$$(grep '^macro-clock: \(PASS\|FAIL\)' $(MACRO_CLOCK_FAULT)/check.log | tail -n 1); \
	failed=$$(sed -n 's/^FAIL \([^:]*\): .*/\1/p' $(MACRO_CLOCK_FAULT)/check.log | paste -sd' '); \
	echo "$${summary:-macro-clock-fault: no verdict in $(MACRO_CLOCK_FAULT)/check.log}" | cut -c1-200; \
	if [ $$status -eq 0 ]; then echo "macro-clock-fault: FAIL, the check passed with $(MACRO_CLOCK_FAULT_GATE) tied open"; exit 1; fi; \
	if [ "$$summary" != "macro-clock: FAIL, 1 of $(MACRO_CLOCK_PINS) pins: $(MACRO_CLOCK_FAULT_PIN)" ] || [ "$$failed" != "$(MACRO_CLOCK_FAULT_PIN)" ] \
	   || ! grep -q '^FAIL $(MACRO_CLOCK_FAULT_PIN): [0-9]* edges while not selected$$' $(MACRO_CLOCK_FAULT)/check.log; then \
	  echo "macro-clock-fault: FAIL, the check did not fail on $(MACRO_CLOCK_FAULT_PIN) alone for edges while not selected, see $(MACRO_CLOCK_FAULT)/check.log"; exit 1; \
	fi; \
	echo "macro-clock-fault: PASS, the check fails on $(MACRO_CLOCK_FAULT_PIN) alone with $(MACRO_CLOCK_FAULT_GATE) tied open"
