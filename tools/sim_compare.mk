# The bench in both simulators, on the RTL and on the netlists

# Each bench run of the design description runs in four views: the RTL in
# Verilator, as the sign-off command builds it, the RTL in poppy, and the
# sky130 netlist (SIMS_NETLIST) and the IHP reference netlist
# (SIMS_REFERENCE) in poppy, with the same netlist models as compare-ihp.
# Every view must pass its own checks, print the same summary line for each
# test (pilots, updates, cycles and checks) and give the same residual
# stream, line for line. SIMS_TESTS names the runs to take by their first
# test (for example SIMS_TESTS="config miso"), or all are taken. Include
# this file after tools/reference_sim.mk.
#
# Each simulation has a script of its own, $(SIMS)/runs/RUN/VIEW.sh, that
# repeats it. The 48 simulations of the twelve runs took 110 to 120 s with
# SIMS_JOBS=3, and the whole target 2.5 minutes at three lanes with the
# synthesized sky130 netlist and 4 minutes at four lanes with the final one.
# To see the check fail, run it with the IHP netlist that has one residual
# bit inverted:
#   tests/faults/invert_ihp_residual_bit.py $(IHP)/1_synth.v $(SIMS)/bad.v
#   make -f Makefile -f tools/sim_compare.mk compare-sims SIMS_REFERENCE=$(SIMS)/bad.v
SIMS := $(BUILD)/sims
SIMS_NETLIST ?= $(RESULTS)/6_final.v
SIMS_REFERENCE ?= $(IHP)/1_synth.v
SIMS_TESTS ?=
SIMS_JOBS ?= 3
SIMS_TIMEOUT ?= 1200
SIMS_VIEWS := rtl_two_state rtl_four_state sky130 ihp
comma := ,
space := $(subst ,, )
SIMS_PERIOD := $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

# Verilator with the options of the sign-off command's bench build
SIMS_VERILATOR = verilator --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --x-initial unique --x-assign unique --prefix Vbench -o bench

.PHONY: compare-sims
compare-sims: $(RTL_FILES) $(BENCH_FILES) $(SIMS_NETLIST) $(SIMS_REFERENCE) design.json scripts/compare_runs.py
	rm -rf $(SIMS)/models $(SIMS)/runs $(SIMS)/verilator
	mkdir -p $(SIMS)/models $(SIMS)/runs

	# Copy the SRAM models quiet, and the IHP cells with the flop delay
	for macro in $(MACROS); do \
	  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_DIR)/verilog/$$macro.v > $(SIMS)/models/$$macro.v; \
	  grep -q 'parameter VERBOSE = 0' $(SIMS)/models/$$macro.v; \
	done
	sed 's/^\(\s*ihp_dff\w*\) (/\1 #$(COMPARE_FLOP_DELAY) (/' $(IHP_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  > $(SIMS)/models/sg13g2_stdcell.v
	test $$(grep -c '^\s*ihp_dff\w* #$(COMPARE_FLOP_DELAY) (' $(SIMS)/models/sg13g2_stdcell.v) -gt 0

	# List the sources of each view
	{ $(foreach define,$(RTL_DEFINES),echo -D$(define); )for macro in $(MACROS); do echo $(SIMS)/models/$$macro.v; done; \
	  echo tb/sky130_clock_gate_model.sv; for f in $(RTL_FILES) $(BENCH_FILES); do echo $$f; done; } > $(SIMS)/rtl.f
	{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=#$(COMPARE_FLOP_DELAY); echo -nospecify; $(foreach define,$(RTL_DEFINES),echo -D$(define); )\
	  echo $(SKY130_CELL_MODELS)/primitives.v; echo $(SKY130_CELL_MODELS)/sky130_fd_sc_hd.v; \
	  for macro in $(MACROS); do echo $(SIMS)/models/$$macro.v; done; \
	  echo $(SIMS_NETLIST); echo rtl/ec_pkg.sv; for f in $(BENCH_FILES); do echo $$f; done; } > $(SIMS)/sky130.f
	{ echo -DFUNCTIONAL; echo -nospecify; $(foreach define,$(RTL_DEFINES),echo -D$(define); )\
	  echo $(IHP_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v; echo $(SIMS)/models/sg13g2_stdcell.v; \
	  echo $(IHP_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  for macro in $(IHP_MACROS); do echo $(IHP_SRAM_MODELS)/$$macro.v; done; \
	  echo $(SIMS_REFERENCE); echo rtl/ec_pkg.sv; for f in $(BENCH_FILES); do echo $$f; done; } > $(SIMS)/ihp.f

	# Build the RTL in Verilator
	start=$$SECONDS; \
	$(SIMS_VERILATOR) --Mdir $(SIMS)/verilator --top-module tb_echo_canceller \
	  $$(cat $(SIMS)/rtl.f) > $(SIMS)/verilator.log 2>&1; \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -s -C $(SIMS)/verilator -f Vbench.mk -j $(SIMS_JOBS) \
	  OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(SIMS)/verilator.log 2>&1; \
	echo "compare-sims: Verilator build took $$((SECONDS - start)) s, log $(SIMS)/verilator.log"

	# Write one script for each view of each run, the netlists first
	python3 -c "import json, sys; keep = sys.argv[1:]; \
	  [print(args) for args in json.load(open('design.json'))['bench']['plusargs'] \
	   if not keep or args.split()[0].split('=')[1] in keep]" $(SIMS_TESTS) > $(SIMS)/runs.txt
	test -s $(SIMS)/runs.txt
	number=0; \
	while read -r args; do \
	  number=$$((number + 1)); \
	  dir=$(SIMS)/runs/$$(printf '%02d' $$number)_$$(echo "$$args" | sed 's/^+test=\([a-z_]*\).*/\1/'); \
	  mkdir -p $$dir; \
	  for view in $(SIMS_VIEWS); do \
	    case $$view in \
	      rtl_two_state) command="$(SIMS)/verilator/bench +verilator+seed+1";; \
	      rtl_four_state) command="$(SIMULATE) -f $(SIMS)/rtl.f --top tb_echo_canceller --seed 1 --threads 1 --build-threads 1";; \
	      *) command="$(SIMULATE) -f $(SIMS)/$$view.f --top tb_echo_canceller --seed 1 --threads 1 --build-threads 1";; \
	    esac; \
	    { echo "cd $(CURDIR)"; \
	      echo "start=\$$SECONDS"; \
	      echo "timeout $(SIMS_TIMEOUT) $$command $$args +period_ns=$(SIMS_PERIOD) +residual_log > $$dir/$$view.log 2>&1"; \
	      echo "echo \$$? > $$dir/$$view.exit"; \
	      echo "echo \"compare-sims: $$(basename $$dir) $$view ended with exit \$$(cat $$dir/$$view.exit) in \$$((SECONDS - start)) s\""; \
	    } > $$dir/$$view.sh; \
	  done; \
	done < $(SIMS)/runs.txt
	{ ls $(SIMS)/runs/*/sky130.sh $(SIMS)/runs/*/ihp.sh; \
	  ls $(SIMS)/runs/*/rtl_four_state.sh $(SIMS)/runs/*/rtl_two_state.sh; } > $(SIMS)/jobs.txt

	# Run them, SIMS_JOBS at a time
	start=$$SECONDS; \
	xargs -P $(SIMS_JOBS) -n 1 bash < $(SIMS)/jobs.txt; \
	echo "compare-sims: $$(wc -l < $(SIMS)/jobs.txt) simulations took $$((SECONDS - start)) s"

	# Compare the views of every run
	python3 scripts/compare_runs.py --views $(subst $(space),$(comma),$(SIMS_VIEWS)) $(SIMS)/runs/* 2>&1 | tee $(SIMS)/compare.log
