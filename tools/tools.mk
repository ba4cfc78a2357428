# Tool commands and their own options

# Synthesis
SYNTHESIZE = gatesyn --run-record "$$REPORTS/1_synth.run.json" tools/synth.tcl
SYNTHESIZE_REFERENCE = gatesyn ref

# Layout, which runs OpenROAD scripts
LAYOUT = laypnr -exit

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
