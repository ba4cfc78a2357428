# IHP reference netlist against the sky130 netlist in poppy

# The sky130 netlist (COMPARE_NETLIST) and the IHP reference netlist
# (COMPARE_REFERENCE) each run the testbench, and their residual streams must
# be equal cycle for cycle. Include this file after the IHP rules.
COMPARE := $(BUILD)/compare
COMPARE_NETLIST ?= $(RESULTS)/6_final.v
COMPARE_REFERENCE ?= $(IHP)/1_synth.v
COMPARE_TESTS ?=
# The bench logs its register reads, which must be equal too
COMPARE_READS ?= 1
SKY130_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
IHP_SRAM_MODELS := $(IHP_DIR)/sg13g2_sram/verilog

# Flop output delay in ns, in both kits' models
#
# Cells run without delays, so a buffer or clock gate in a clock path
# delivers its edge some delta cycles late, and a flop on it could take data
# that another flop launched at the same edge. A delay on every flop output
# lets each flop sample before any data moves. The sky130 models take it as
# UNIT_DELAY. The IHP models have none, so a copy of them gets it on the flop
# primitives. It is 0.1 ns and not 1 ns, because reset_both asserts rst_n
# 1 ns before a clk edge and checks pil_ready at that edge. With 1 ns on each
# flop, the reset reaches pil_ready through the synchronizer only after that
# edge, and both netlists fail there.
COMPARE_FLOP_DELAY := 0.1

# The bench prints the stream with +residual_log, since it writes no files.
# Every bench run of the design description is compared, or those named in
# COMPARE_TESTS (for example COMPARE_TESTS="workload miso"). All twelve runs
# of both netlists took 73 to 89 s, with the two netlists side by side at two
# threads each, so no run is cut short. Most runs, workload and miso among
# them, drive a real echo with the taps adapting. The four-state runs start
# from X, so the random start of reset_both does not apply here.
#
# To see the comparison fail, run it on a copy of the IHP netlist with one
# residual bit inverted:
#   tests/faults/invert_ihp_residual_bit.py $(IHP)/1_synth.v $(COMPARE)/bad.v
#   make -f Makefile -f tools/reference_sim.mk compare-ihp COMPARE_REFERENCE=$(COMPARE)/bad.v
.PHONY: compare-ihp
compare-ihp: $(COMPARE_NETLIST) $(COMPARE_REFERENCE) rtl/ec_pkg.sv $(BENCH_FILES) design.json scripts/compare_residuals.py
	rm -rf $(COMPARE)/models $(COMPARE)/runs
	mkdir -p $(COMPARE)/models $(COMPARE)/runs

	# Copy the SRAM models quiet, and the IHP cells with the flop delay
	for macro in $(MACROS); do \
	  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_DIR)/verilog/$$macro.v > $(COMPARE)/models/$$macro.v; \
	  grep -q 'parameter VERBOSE = 0' $(COMPARE)/models/$$macro.v; \
	done
	sed 's/^\(\s*ihp_dff\w*\) (/\1 #$(COMPARE_FLOP_DELAY) (/' $(IHP_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  > $(COMPARE)/models/sg13g2_stdcell.v
	test $$(grep -c '^\s*ihp_dff\w* #$(COMPARE_FLOP_DELAY) (' $(COMPARE)/models/sg13g2_stdcell.v) -gt 0

	# List the sources of each netlist, with the kit's own clock gate model
	{ echo -DFUNCTIONAL; echo -DUNIT_DELAY=#$(COMPARE_FLOP_DELAY); echo -nospecify; $(foreach define,$(RTL_DEFINES),echo -D$(define); )\
	  echo $(SKY130_CELL_MODELS)/primitives.v; echo $(SKY130_CELL_MODELS)/sky130_fd_sc_hd.v; \
	  for macro in $(MACROS); do echo $(COMPARE)/models/$$macro.v; done; \
	  echo $(COMPARE_NETLIST); echo rtl/ec_pkg.sv; for f in $(BENCH_FILES); do echo $$f; done; } > $(COMPARE)/sky130.f
	{ echo -DFUNCTIONAL; echo -nospecify; $(foreach define,$(RTL_DEFINES),echo -D$(define); )\
	  echo $(IHP_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v; echo $(COMPARE)/models/sg13g2_stdcell.v; \
	  echo $(IHP_SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; \
	  for macro in $(IHP_MACROS); do echo $(IHP_SRAM_MODELS)/$$macro.v; done; \
	  echo $(COMPARE_REFERENCE); echo rtl/ec_pkg.sv; for f in $(BENCH_FILES); do echo $$f; done; } > $(COMPARE)/ihp.f

	# Run both netlists side by side, and keep each simulation's own verdict
	python3 -c "import json, sys; keep = sys.argv[1:]; \
	  [print(args) for args in json.load(open('design.json'))['bench']['plusargs'] \
	   if not keep or args.split()[0].split('=')[1] in keep]" $(COMPARE_TESTS) > $(COMPARE)/runs.txt
	test -s $(COMPARE)/runs.txt
	@number=0; \
	while read -r args; do \
	  number=$$((number + 1)); \
	  dir=$(COMPARE)/runs/$$(printf '%02d' $$number)_$$(echo "$$args" | sed 's/^+test=\([a-z_]*\).*/\1/'); \
	  mkdir -p $$dir; \
	  start=$$SECONDS; \
	  for netlist in sky130 ihp; do \
	    { $(SIMULATE) -f $(COMPARE)/$$netlist.f --top tb_echo_canceller --seed 1 --threads 2 $$args \
	        +period_ns=12.152 +residual_log > $$dir/$$netlist.log 2>&1; \
	      echo $$? > $$dir/$$netlist.exit; } & \
	  done; \
	  wait; \
	  for netlist in sky130 ihp; do \
	    sed -n 's/^RESIDUAL //p' $$dir/$$netlist.log > $$dir/$$netlist.res; \
	    sed -n 's/^REGREAD //p' $$dir/$$netlist.log > $$dir/$$netlist.reg; \
	    last=$$(grep -v '^\s*$$' $$dir/$$netlist.log | grep -v '^poppy:' | grep -v '^RESIDUAL ' | tail -n 1 || true); \
	    if [ "$$(cat $$dir/$$netlist.exit)" != 0 ]; then \
	      echo "fail: exit code $$(cat $$dir/$$netlist.exit), see $$dir/$$netlist.log" > $$dir/$$netlist.status; \
	    elif [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$dir/$$netlist.log; then \
	      echo "fail: '$$last', see $$dir/$$netlist.log" > $$dir/$$netlist.status; \
	    else \
	      echo pass > $$dir/$$netlist.status; \
	    fi; \
	  done; \
	  echo "compare-ihp: $$args ran in $$((SECONDS - start)) s, sky130 $$(cat $$dir/sky130.status | cut -d, -f1), ihp $$(cat $$dir/ihp.status | cut -d, -f1)"; \
	done < $(COMPARE)/runs.txt

	# Compare the streams
	python3 scripts/compare_residuals.py $(if $(COMPARE_READS),--reads) $(COMPARE)/runs/* 2>&1 | tee $(COMPARE)/compare.log
