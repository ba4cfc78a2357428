# Gate-level and four-state checks in the simulator

GATESIM := $(BUILD)/gatesim
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_REPORT ?= $(REPORTS)/check_floorplan.txt
RESET_NETLIST ?= $(SCAN_NETLIST)
GATE_THREADS ?= 4
GATE_SIMULATE = poppy sim --threads $(GATE_THREADS) --seed 1

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

# The kit's cell models are read in their functional form with UNIT_DELAY
# at 1 ns, which the kit applies to the outputs of flops and resettable
# latches only. Gates, clock buffers and clock gates switch in zero time, so
# a clock edge reaches every leaf of a clock tree, however deep, within its
# own time step and before any flop output moves, and data cannot race
# through a deeper leaf. The lockup latch and the clock gate's latch have no
# delay in the kit's models, and need none, because each one opens only in
# the low phase, while the flops ahead of it hold still.
GATE_MODEL_FILES = -DFUNCTIONAL '-DUNIT_DELAY=\#1' $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS)

.PHONY: scan-shift reset-4state

# Shift a pattern through every scan chain of a layout netlist, and measure
# each chain against the length that the floorplan check traced
scan-shift: $(SCAN_NETLIST) tb/tb_scan_shift.sv
	mkdir -p $(GATESIM)/scan
	@if [ ! -f $(SCAN_REPORT) ]; then echo "scan-shift: FAIL, no floorplan report $(SCAN_REPORT)"; exit 1; fi
	sed -n 's/^\(PASS\|FAIL\) chain_\([0-9]\+\): \([0-9]\+\) flops.*/\2 \3/p' $(SCAN_REPORT) > $(GATESIM)/scan/lengths.txt
	@if [ "$$(cut -d' ' -f1 $(GATESIM)/scan/lengths.txt | paste -sd' ')" != "$$(seq -s' ' 0 $$(($(SCAN_CHAINS) - 1)))" ]; then \
	  echo "scan-shift: FAIL, $(SCAN_REPORT) gives no length for each of chains 0 to $$(($(SCAN_CHAINS) - 1))"; exit 1; \
	fi
	printf '%s\n' $(foreach define,$(RTL_DEFINES),-D$(define)) $(GATE_MODEL_FILES) $(SCAN_NETLIST) tb/tb_scan_shift.sv > $(GATESIM)/scan/files.f
	@start=$$(date +%s); status=0; \
	$(GATE_SIMULATE) -f $(GATESIM)/scan/files.f --top tb_scan_shift \
	  +lengths=$$(cut -d' ' -f2 $(GATESIM)/scan/lengths.txt | paste -sd,) > $(GATESIM)/scan/shift.log 2>&1 || status=$$?; \
	grep '^scan-shift:' $(GATESIM)/scan/shift.log || true; \
	echo "scan-shift: $(SCAN_NETLIST) simulated in $$(($$(date +%s) - start)) s, exit $$status, log $(GATESIM)/scan/shift.log"; \
	test $$status -eq 0 && [ "$$(grep '^scan-shift:' $(GATESIM)/scan/shift.log | tail -n 1)" = "scan-shift: PASS" ]

# Release both resets from an unknown start and look for unknown control
# outputs, first on the RTL and then on a layout netlist
RESET_BENCH := tb/tb_reset_check.sv
reset-4state: $(RTL_FILES) $(RESET_NETLIST) $(RESET_BENCH) design.json
	mkdir -p $(GATESIM)/reset
	printf '%s\n' $(foreach define,$(RTL_DEFINES),-D$(define)) $(SRAM_MODELS) tb/sky130_clock_gate_model.sv $(RTL_FILES) $(RESET_BENCH) > $(GATESIM)/reset/rtl.f
	printf '%s\n' $(foreach define,$(RTL_DEFINES),-D$(define)) $(GATE_MODEL_FILES) $(RESET_NETLIST) $(RESET_BENCH) > $(GATESIM)/reset/netlist.f
	@failed=0; \
	for view in rtl netlist; do \
	  start=$$(date +%s); status=0; \
	  $(GATE_SIMULATE) -f $(GATESIM)/reset/$$view.f --top tb_reset_check > $(GATESIM)/reset/$$view.log 2>&1 || status=$$?; \
	  grep '^reset-4state:' $(GATESIM)/reset/$$view.log | sed "s/^reset-4state:/reset-4state: $$view:/" || true; \
	  echo "reset-4state: $$view simulated in $$(($$(date +%s) - start)) s, exit $$status, log $(GATESIM)/reset/$$view.log"; \
	  if [ $$status -ne 0 ] || [ "$$(grep '^reset-4state:' $(GATESIM)/reset/$$view.log | tail -n 1)" != "reset-4state: PASS" ]; then \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "reset-4state: PASS on the RTL and $(RESET_NETLIST)"; \
	else echo "reset-4state: FAIL in $$failed of 2 runs"; exit 1; fi
