# Echo canceller build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include flow/settings.mk

# Layouts: the block (VARIANT=block), the strip derivative (VARIANT=strip)
# and the short-history derivative (VARIANT=h512), each in a build folder
# of its own, from the same scripts
VARIANT ?= block
ifeq ($(VARIANT),strip)
include flow/strip.mk
BUILD ?= build/$(DESIGN_TOP)_strip
else ifeq ($(VARIANT),h512)
include flow/h512.mk
BUILD ?= build/$(DESIGN_TOP)_h512
else ifeq ($(VARIANT),block)
BUILD ?= build/$(DESIGN_TOP)
else
$(error VARIANT is block, strip or h512, not $(VARIANT))
endif

# Defines of the RTL, which set the top level's history depth
export RTL_DEFINES := $(if $(filter-out 1024,$(HISTORY_DEPTH)),EC_HISTORY_DEPTH=$(HISTORY_DEPTH))

# Every result of a build stays in its own folder. Given on the command
# line, RESULTS or REPORTS would pair one build's stamps with another's
# databases and rebuild stages into the other folder.
ifneq ($(filter command line,$(origin RESULTS) $(origin REPORTS) $(origin LOGS) $(origin KIT) $(origin STAMPS)),)
$(error set BUILD, not RESULTS, REPORTS, LOGS, KIT or STAMPS: they follow BUILD)
endif

# A build folder holds one layout only
BUILT_VARIANT := $(strip $(shell cat $(BUILD)/variant 2>/dev/null))
ifneq ($(BUILT_VARIANT),)
ifneq ($(BUILT_VARIANT),$(VARIANT))
$(error $(BUILD) holds the $(BUILT_VARIANT) layout, not the $(VARIANT) layout: give VARIANT=$(BUILT_VARIANT) or another BUILD)
endif
endif

export RESULTS := $(BUILD)/results
export REPORTS := $(BUILD)/reports
export LOGS := $(BUILD)/logs
export KIT := $(BUILD)/kit
export THREADS ?= 8

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export RTL_FILES

export MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT)/$(macro).lef)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/$(macro).lib)
export SYNTH_LIBS := $(LIB_SLOW) $(MACRO_LIBS)
export STAGES_DIR := $(RESULTS)/1_synth_stages
export NETLIST := $(RESULTS)/1_synth.v

EQUIV_NETLIST ?= $(RESULTS)/6_final.v

include tools/tools.mk

.PHONY: check-floorplan-targets-fault signoff-layout ci-flow-strip ci-bench size-goals spare-serve spare-field spare-field-grade cell-account congestion-map signoff layout-checks eco finish route groute clock-report cts layout-script bench-4state picture timing all synth synth-ihp tech-map sram-slew floorplan place detail ci ci-sources ci-flow check-floorplan check-spares-fault early equiv clean FORCE

all: detail

$(RESULTS) $(REPORTS) $(LOGS) $(KIT):
	mkdir -p $@

# Content stamps
#
# A stage depends on its stamp, not on its inputs. The stamp is checked on
# every run and rewritten only when an input's hash differs, so a fresh
# checkout or a touched file redoes nothing.
STAMPS := $(BUILD)/stamps
$(STAMPS)/%.sha256: FORCE
	@scripts/content_stamp.sh $@ $(filter-out FORCE,$^)

# Write the values of the settings, so that one given on the command line
# counts and a comment in flow/settings.mk does not
SETTINGS := $(shell sed -n 's/^export \([A-Z0-9_]*\) .*/\1/p' flow/settings.mk)
$(STAMPS)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo $(VARIANT) >$(BUILD)/variant
	@printf '%s\n' $(foreach name,$(SETTINGS),'$(name)=$($(name))') >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else echo "content_stamp: settings have new values"; mv $@.new $@; fi

# Synthesis and the kit's views read only the settings above the
# floorplan's in flow/settings.mk
SYNTH_SETTINGS := $(shell sed -n '/^\# Floorplan/q; s/^export \([A-Z0-9_]*\) .*/\1/p' flow/settings.mk)
$(STAMPS)/settings_synth.txt: FORCE
	@mkdir -p $(@D)
	@echo $(VARIANT) >$(BUILD)/variant
	@printf '%s\n' $(foreach name,$(SYNTH_SETTINGS),'$(name)=$($(name))') >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else echo "content_stamp: synthesis settings have new values"; mv $@.new $@; fi

# Count the sign-off helper that the SDC files source as constraints
SDC_INPUTS := $(SDC_FILE) /opt/signoff/sdc.tcl
LAYOUT_INPUTS := $(STAMPS)/settings.txt flow/common.tcl $(LAYOUT_HOOKS) $(SDC_INPUTS) $(MACRO_LEFS) $(MACRO_LIBS)

# Kit views
$(STAMPS)/0_kit.sha256: flow/kit_views.tcl $(STAMPS)/settings_synth.txt
$(MACRO_LEFS) $(MACRO_LIBS) &: $(STAMPS)/0_kit.sha256 | $(KIT)
	tclsh flow/kit_views.tcl $(KIT) $(SRAM_DIR) $(MACROS)

# Synthesis
synth: $(NETLIST)
$(STAMPS)/1_synth.sha256: $(RTL_FILES) design.json tools/synth.tcl $(STAMPS)/settings_synth.txt $(SDC_INPUTS) $(MACRO_LEFS) $(MACRO_LIBS)
$(NETLIST): $(STAMPS)/1_synth.sha256 | $(RESULTS) $(REPORTS) $(LOGS)
	rm -rf $(STAGES_DIR)
	$(SYNTHESIZE) 2>&1 | tee $(LOGS)/1_synth.log

# Reference synthesis for IHP SG13G2, from the same RTL with the IHP wrappers
IHP := $(BUILD)/ihp
IHP_RTL_FILES := $(subst rtl/tech/sky130/,rtl/tech/ihp/,$(RTL_FILES))
IHP_LIBS := $(IHP_LIB_SLOW) $(foreach macro,$(IHP_MACROS),$(IHP_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
synth-ihp: $(IHP)/1_synth.v
$(STAMPS)/1_synth_ihp.sha256: $(IHP_RTL_FILES) design.json tools/synth.tcl $(STAMPS)/settings_synth.txt $(SDC_INPUTS)
$(IHP)/1_synth.v: $(STAMPS)/1_synth_ihp.sha256 | $(LOGS)
	mkdir -p $(IHP)/reports $(IHP)/stages
	rm -rf $(IHP)/stages
	SYNTH_LIBS="$(IHP_LIBS)" TECH_LEF=$(IHP_TECH_LEF) SC_LEF=$(IHP_SC_LEF) \
	  MACRO_LEFS="$(foreach macro,$(IHP_MACROS),$(IHP_DIR)/sg13g2_sram/lef/$(macro).lef)" \
	  PLATFORM_DIR=$(IHP_PLATFORM_DIR) SYNTH_DONT_USE_CELLS="$(IHP_DONT_USE_CELLS)" \
	  RTL_FILES="$(IHP_RTL_FILES)" NETLIST=$@ STAGES_DIR=$(IHP)/stages REPORTS=$(IHP)/reports \
	  REFERENCE_KIT=ihp-sg13g2 $(SYNTHESIZE) 2>&1 | tee $(LOGS)/1_synth_ihp.log

# Pair the IHP reference's macros and clock gates with the sky130 netlist
tech-map: $(NETLIST) $(IHP)/1_synth.v
	tclsh scripts/tech_map.tcl $(NETLIST) $(IHP)/1_synth.v $(REPORTS)/tech_map.tsv 2>&1 | tee $(LOGS)/tech_map.log

# Floorplan, power grid, scan flops and spare cells
floorplan: $(RESULTS)/2_4_spares.odb
$(STAMPS)/2_1_floorplan.sha256: $(NETLIST) flow/floorplan.tcl $(LAYOUT_INPUTS)
$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sha256
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_1_floorplan.log
$(STAMPS)/2_2_pdn.sha256: $(RESULTS)/2_1_floorplan.odb flow/pdn.tcl $(LAYOUT_INPUTS)
$(RESULTS)/2_2_pdn.odb: $(STAMPS)/2_2_pdn.sha256
	$(LAYOUT) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_2_pdn.log
$(STAMPS)/2_3_scan.sha256: $(RESULTS)/2_2_pdn.odb flow/scan_swap.tcl $(LAYOUT_INPUTS)
$(RESULTS)/2_3_scan.odb: $(STAMPS)/2_3_scan.sha256
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_3_scan.log
$(STAMPS)/2_4_spares.sha256: $(RESULTS)/2_3_scan.odb flow/spares.tcl $(LAYOUT_INPUTS)
$(RESULTS)/2_4_spares.odb $(RESULTS)/2_4_spares.def $(RESULTS)/2_4_spares.v &: $(STAMPS)/2_4_spares.sha256
	$(LAYOUT) flow/spares.tcl 2>&1 | tee $(LOGS)/2_4_spares.log

# Global placement with the chains stitched
place: $(RESULTS)/3_1_global.odb
$(STAMPS)/3_1_global.sha256: $(RESULTS)/2_4_spares.odb flow/global_place.tcl $(LAYOUT_INPUTS)
$(RESULTS)/3_1_global.odb $(RESULTS)/3_1_global.def $(RESULTS)/3_1_global.v &: $(STAMPS)/3_1_global.sha256
	$(LAYOUT) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_global.log

# Repair and detailed placement
detail: $(RESULTS)/3_3_detail.odb
$(STAMPS)/3_2_resize.sha256: $(RESULTS)/3_1_global.odb flow/resize.tcl $(LAYOUT_INPUTS)
$(RESULTS)/3_2_resize.odb: $(STAMPS)/3_2_resize.sha256
	$(LAYOUT) flow/resize.tcl 2>&1 | tee $(LOGS)/3_2_resize.log
$(STAMPS)/3_3_detail.sha256: $(RESULTS)/3_2_resize.odb flow/detail_place.tcl $(LAYOUT_INPUTS)
$(RESULTS)/3_3_detail.odb $(RESULTS)/3_3_detail.def $(RESULTS)/3_3_detail.v &: $(STAMPS)/3_3_detail.sha256
	$(LAYOUT) flow/detail_place.tcl 2>&1 | tee $(LOGS)/3_3_detail.log

# Clock tree with setup and hold repair
cts: $(RESULTS)/4_1_cts.odb
$(STAMPS)/4_1_cts.sha256: $(RESULTS)/3_3_detail.odb flow/cts.tcl $(LAYOUT_INPUTS)
$(RESULTS)/4_1_cts.odb $(RESULTS)/4_1_cts.def $(RESULTS)/4_1_cts.v &: $(STAMPS)/4_1_cts.sha256
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

# Hold repair in the shift mode
$(STAMPS)/4_2_shift_hold.sha256: $(RESULTS)/4_1_cts.odb flow/shift_hold.tcl constraints/shift.sdc $(LAYOUT_INPUTS)
$(RESULTS)/4_2_shift_hold.odb: $(STAMPS)/4_2_shift_hold.sha256
	$(LAYOUT) flow/shift_hold.tcl 2>&1 | tee $(LOGS)/4_2_shift_hold.log

# Global routing with repair and antenna diodes
groute: $(RESULTS)/5_1_groute.odb
$(STAMPS)/5_1_groute.sha256: $(RESULTS)/4_2_shift_hold.odb flow/global_route.tcl $(LAYOUT_INPUTS)
$(RESULTS)/5_1_groute.odb: $(STAMPS)/5_1_groute.sha256
	$(LAYOUT) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_groute.log

# Detailed routing with antenna repair
route: $(RESULTS)/5_2_route.odb
$(STAMPS)/5_2_route.sha256: $(RESULTS)/5_1_groute.odb flow/detail_route.tcl $(LAYOUT_INPUTS)
$(RESULTS)/5_2_route.odb: $(STAMPS)/5_2_route.sha256
	$(LAYOUT) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# Repair of the routed design, in the functional mode and then in the
# shift mode, each on its extracted routes
eco: $(RESULTS)/5_5_hold_fast.odb
$(STAMPS)/5_3_eco_func.sha256: $(RESULTS)/5_2_route.odb flow/eco.tcl $(LAYOUT_INPUTS)
$(RESULTS)/5_3_eco_func.odb: $(STAMPS)/5_3_eco_func.sha256
	ECO_MODE=func ECO_FROM=5_2_route ECO_TO=5_3_eco_func $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco_func.log
$(STAMPS)/5_4_eco_shift.sha256: $(RESULTS)/5_3_eco_func.odb flow/eco.tcl constraints/shift.sdc $(LAYOUT_INPUTS)
$(RESULTS)/5_4_eco_shift.odb: $(STAMPS)/5_4_eco_shift.sha256
	ECO_MODE=shift ECO_FROM=5_3_eco_func ECO_TO=5_4_eco_shift $(LAYOUT) flow/eco.tcl 2>&1 | tee $(LOGS)/5_4_eco_shift.log

# Hold repair at the fast corner alone, on its own extraction, in the
# functional mode and then in the shift mode, each in a session of its own.
# The shift mode's repair above loads both corners with the maximum RC rules,
# and sign-off read its hold at ff 0.045 ns below that repair's figure.
$(STAMPS)/5_5_hold_fast.sha256: $(RESULTS)/5_4_eco_shift.odb flow/hold_fast.tcl constraints/shift.sdc $(LAYOUT_INPUTS)
$(RESULTS)/5_5_hold_fast.odb: $(STAMPS)/5_5_hold_fast.sha256
	HOLD_FAST_MODE=func HOLD_FAST_FROM=5_4_eco_shift HOLD_FAST_TO=5_5_hold_fast_func \
	  $(LAYOUT) flow/hold_fast.tcl 2>&1 | tee $(LOGS)/5_5_hold_fast_func.log
	HOLD_FAST_MODE=shift HOLD_FAST_FROM=5_5_hold_fast_func HOLD_FAST_TO=5_5_hold_fast \
	  $(LAYOUT) flow/hold_fast.tcl 2>&1 | tee $(LOGS)/5_5_hold_fast.log

# Fill, the final database and its GDS with the cells' and SRAMs' layouts
finish: $(RESULTS)/6_final.gds
ifndef ECO_START
$(STAMPS)/6_final.sha256: $(RESULTS)/5_5_hold_fast.odb flow/finish.tcl $(LAYOUT_INPUTS)
$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v &: $(STAMPS)/6_final.sha256
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log
else
# A metal-only ECO in its patched source tree: the start netlist's nets
# that the edits take (ECO_MATCH_TERMS) and the spares that serve its cells
# (ECO_CELLS), its edits on the routed start database (ECO_START), the
# routes of the changed nets with every other wire held, then the final
# database
export ECO_START
export ECO_TOP_LAYER
export ECO_MATCH_TABLE := $(REPORTS)/eco_match.tsv
export SPARE_SERVE_REPORT := $(REPORTS)/spare_serve.txt
export SPARE_USED := $(REPORTS)/eco_cells.txt
ECO_START_NETLIST := $(ECO_START:.odb=.v)
ECO_START_DEF := $(ECO_START:.odb=.def)
$(STAMPS)/eco_match.sha256: $(ECO_START_NETLIST) scripts/eco_match.py scripts/eco_netlist.py
$(ECO_MATCH_TABLE): $(STAMPS)/eco_match.sha256 | $(REPORTS)
	python3 scripts/eco_match.py $(ECO_START_NETLIST) $(LIB_SLOW) $@ $(foreach term,$(ECO_MATCH_TERMS),'$(term)') \
	  2>&1 | tee $(LOGS)/eco_match.log
$(STAMPS)/eco_serve.sha256: $(ECO_START_DEF) $(ECO_CELLS) scripts/spare_serve.py
$(SPARE_SERVE_REPORT): $(STAMPS)/eco_serve.sha256 | $(REPORTS) $(LOGS)
	python3 scripts/spare_serve.py --def $(ECO_START_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --cells $(ECO_CELLS) --reach $(SPARE_REACH) --report $@ 2>&1 | tee $(LOGS)/eco_serve.log
$(STAMPS)/7_1_eco_edit.sha256: $(ECO_START) $(ECO_MATCH_TABLE) $(SPARE_SERVE_REPORT) $(ECO_SCRIPT) $(LAYOUT_INPUTS)
$(RESULTS)/7_1_eco_edit.odb $(RESULTS)/7_1_eco_edit.def $(RESULTS)/7_1_eco_edit.nets &: $(STAMPS)/7_1_eco_edit.sha256
	$(LAYOUT) $(ECO_SCRIPT) 2>&1 | tee $(LOGS)/7_1_eco_edit.log
$(STAMPS)/7_2_eco_route.sha256: $(RESULTS)/7_1_eco_edit.def flow/eco_metal_route.tcl flow/eco_metal_time.tcl \
    scripts/def_splice.py $(ROUTE_HOOKS) $(LAYOUT_INPUTS)
$(RESULTS)/7_2_eco_route.odb: $(STAMPS)/7_2_eco_route.sha256
	$(LAYOUT) flow/eco_metal_route.tcl 2>&1 | tee $(LOGS)/7_2_eco_route.log
	python3 scripts/def_splice.py $(RESULTS)/7_1_eco_edit.def $(RESULTS)/7_2_eco_route_changed.def \
	  $(RESULTS)/7_1_eco_edit.nets $(RESULTS)/7_2_eco_route.def 2>&1 | tee -a $(LOGS)/7_2_eco_route.log
	$(LAYOUT) flow/eco_metal_time.tcl 2>&1 | tee $(LOGS)/7_2_eco_time.log
$(STAMPS)/6_final.sha256: $(RESULTS)/7_2_eco_route.odb flow/eco_finish.tcl $(LAYOUT_INPUTS)
$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v &: $(STAMPS)/6_final.sha256
	$(LAYOUT) flow/eco_finish.tcl 2>&1 | tee $(LOGS)/6_final.log
endif
$(STAMPS)/6_final_gds.sha256: $(RESULTS)/6_final.def scripts/merge_gds.py $(MACRO_LEFS) $(STAMPS)/settings.txt
$(RESULTS)/6_final.gds: $(STAMPS)/6_final_gds.sha256
	MERGE_DEF=$(RESULTS)/6_final.def MERGE_GDS=$@ MERGE_LYT=$(LAYOUT_TECH) \
	  MERGE_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	  MERGE_CELL_GDS="$(SC_GDS) $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)" \
	  $(PYTHON_EXE) scripts/merge_gds.py 2>&1 | tee $(LOGS)/6_final_gds.log

# Clock tree skew, insertion delay, SRAM and port registers, and
# utilization, per corner, of a stage from the tree on
REPORT_STAGE ?= 4_1_cts
clock-report: $(RESULTS)/$(REPORT_STAGE).odb
	for corner in slow typical fast; do \
	  REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$$corner REPORT_SPEF=$(REPORT_SPEF) \
	    REPORT_FILE=$(REPORTS)/clock_tree_$(REPORT_STAGE)_$$corner.txt \
	    $(LAYOUT) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_$(REPORT_STAGE)_$$corner.log; \
	done

# The same at the tree stage's end, where the SRAM clock pins were balanced
.PHONY: clock-report-tree
clock-report-tree:
	$(MAKE) --no-print-directory clock-report REPORT_STAGE=4_1_cts

# Floorplan and scan targets, on the placed design
CHECK_DEF ?= $(RESULTS)/3_3_detail.def
check-floorplan: $(CHECK_DEF) $(NETLIST)
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(NETLIST) CHECK_REPORT=$(REPORTS)/check_floorplan.txt \
	  $(LAYOUT) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Floorplan check on a placed DEF whose spare-cell field is broken on
# purpose. It must fail on exactly the spare items that were broken. The
# tie faults must include the floating pin, because long tie nets alone can
# fail that item. To break another build's DEF, set BUILD to a folder of
# your own and take SPARE_FAULT_DEF, SPARE_FAULT_NETLIST and KIT from the
# other build, so that make builds nothing of either.
SPARE_FAULT := $(BUILD)/spare_fault
SPARE_FAULT_DEF ?= $(CHECK_DEF)
SPARE_FAULT_NETLIST ?= $(NETLIST)
SPARE_FAULT_ITEMS := spare_keepout spare_mix spare_ties
check-spares-fault: $(SPARE_FAULT_DEF) $(SPARE_FAULT_NETLIST)
	mkdir -p $(SPARE_FAULT)
	BREAK_DEF=$(SPARE_FAULT_DEF) BREAK_OUT=$(SPARE_FAULT)/broken.def \
	  $(LAYOUT) tests/faults/break_spare_field.tcl 2>&1 | tee $(SPARE_FAULT)/break.log
	if CHECK_DEF=$(SPARE_FAULT)/broken.def CHECK_NETLIST=$(SPARE_FAULT_NETLIST) CHECK_REPORT=$(SPARE_FAULT)/check_floorplan.txt \
	  $(LAYOUT) scripts/check_floorplan.tcl >$(SPARE_FAULT)/check_floorplan.log 2>&1; then \
	  echo "check-spares-fault: the check passed on the broken field"; exit 1; fi
	report=$(SPARE_FAULT)/check_floorplan.txt; \
	grep '^[A-Z]* spare_' $$report | cut -c1-200; \
	spare=$$(sed -n 's/^FAIL \(spare_[a-z_]*\):.*/\1/p' $$report | sort | xargs); \
	other=$$(sed -n 's/^FAIL \([a-z0-9_.]*\):.*/\1/p' $$report | grep -v '^spare_' | xargs); \
	echo "check-spares-fault: spare items failed: $$spare"; \
	echo "check-spares-fault: other items failed: $${other:-none}"; \
	status=0; \
	if [ "$$spare" != "$(SPARE_FAULT_ITEMS)" ]; then echo "check-spares-fault: expected exactly $(SPARE_FAULT_ITEMS) to fail"; status=1; fi; \
	if ! grep -q '^FAIL spare_ties:.* floats' $$report; then echo "check-spares-fault: no floating pin among the tie faults"; status=1; fi; \
	if ! grep -q '^\(PASS\|FAIL\) spare_reach:' $$report; then echo "check-spares-fault: no spare_reach item"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "check-spares-fault: the check fails on the broken field as it must"; fi; \
	exit $$status

# Floorplan check of the placed design against the other layout's targets.
# It must fail, and among its failures must be the items of
# FAULT_TARGET_ITEMS. The check must also run to its end, so that a crash does not
# pass for a failure.
TARGETS_FAULT_DIR := $(BUILD)/targets_fault
check-floorplan-targets-fault: $(CHECK_DEF) $(NETLIST)
	mkdir -p $(TARGETS_FAULT_DIR)
	if FLOORPLAN_TARGETS=$(FAULT_TARGETS) CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(NETLIST) \
	  CHECK_REPORT=$(TARGETS_FAULT_DIR)/check_floorplan.txt \
	  $(LAYOUT) scripts/check_floorplan.tcl >$(TARGETS_FAULT_DIR)/check_floorplan.log 2>&1; then \
	  echo "check-floorplan-targets-fault: the check passed against $(FAULT_TARGETS)"; exit 1; fi
	report=$(TARGETS_FAULT_DIR)/check_floorplan.txt; \
	grep '^FAIL ' $$report | cut -c1-200 || true; \
	status=0; \
	if ! grep -q '^check_floorplan: [0-9]* passed, [0-9]* failed' $(TARGETS_FAULT_DIR)/check_floorplan.log; then \
	  echo "check-floorplan-targets-fault: the check stopped before its end, see $(TARGETS_FAULT_DIR)/check_floorplan.log"; status=1; fi; \
	for item in $(foreach item,$(FAULT_TARGET_ITEMS),'$(item)'); do \
	  if ! awk -v line="FAIL $$item:" 'index($$0, line) == 1 {found = 1} END {exit !found}' $$report; then \
	    echo "check-floorplan-targets-fault: no FAIL on $$item"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-targets-fault: the check fails against $(FAULT_TARGETS) as it must"; fi; \
	exit $$status

# Slew at the SRAM address and mask pins of a stage, with its SPEF if given
SLEW_STAGE ?= 3_3_detail
sram-slew: $(RESULTS)/$(SLEW_STAGE).odb
	SLEW_STAGE=$(SLEW_STAGE) SLEW_SPEF=$(SLEW_SPEF) SLEW_REPORT=$(REPORTS)/sram_pin_slew_$(SLEW_STAGE).txt \
	  $(LAYOUT) scripts/sram_pin_slew.tcl 2>&1 | tee $(LOGS)/sram_pin_slew_$(SLEW_STAGE).log

# Static IR drop of a stage with the supplies fed only at the ends of their
# met5 straps, beside the drop fed along them, with the typical corner's
# parasitics of the sign-off command, or extracted with IR_RULES instead.
# The database is no prerequisite, so that the target never rebuilds a
# stage.
IR_STAGE ?= 6_final
IR_RULES ?=
IR_SPEF ?= $(if $(IR_RULES),,$(SIGNOFF_DIR)/parasitics/tt_025C_1v80.spef)
IR_PERIOD ?=
IR_THREADS ?= 2
.PHONY: ir-edge-feed
ir-edge-feed: | $(REPORTS) $(LOGS)
	IR_STAGE=$(IR_STAGE) IR_SPEF=$(IR_SPEF) IR_RULES=$(IR_RULES) IR_PERIOD=$(IR_PERIOD) THREADS=$(IR_THREADS) \
	  $(LAYOUT) scripts/ir_edge_feed.tcl 2>&1 | tee $(LOGS)/ir_edge_feed_$(IR_STAGE).log

# Leaves of a clock tree below one tap: registers a leaf, leaf load and
# wire, and the worst clock pin slew, at the slow corner with the
# placement estimate (LEAVES_STAGE, LEAVES_NET, LEAVES_TABLE)
.PHONY: clock-leaves
clock-leaves: | $(REPORTS) $(LOGS)
	$(LAYOUT) scripts/clock_leaves.tcl 2>&1 | tee $(LOGS)/clock_leaves.log

# Power of each level by class, unit and SRAM, from the sign-off command's
# per-instance power and the workload's activity; fails unless the classes
# add up to the reported total
POWER_SOURCE ?= Source: the sign-off command's power report of this build.
.PHONY: power-tables
power-tables: | $(REPORTS)
	for level in $(LEVELS); do \
	  python3 scripts/power_table.py --level $$level --instances build/signoff/$$level/power/instances.tsv \
	    --netlist $(RESULTS)/6_final.v --report build/signoff/$$level/report.json \
	    --limits signoff/$$level.limits.toml --liberty $(LIB_TYPICAL) \
	    $(foreach lib,$(MACRO_LIBS),--macro-liberty $(lib)) \
	    --activity build/signoff/$$level/activity/activity.tcl --source "$(POWER_SOURCE)" \
	    --output $(REPORTS)/power_$$level.rst || exit 1; \
	done

# Cells that each stage adds, by cause, and the source of every buffer tree
ACCOUNT_STAGES := 2_3_scan 2_4_spares 3_1_global 3_2_resize 4_1_cts 4_2_shift_hold 5_1_groute 5_2_route 5_3_eco_func 5_4_eco_shift 5_5_hold_fast 6_final
cell-account: $(RESULTS)/6_final.odb
	mkdir -p $(REPORTS)/cells
	for stage in $(ACCOUNT_STAGES); do \
	  LIST_STAGE=$$stage LIST_FILE=$(REPORTS)/cells/$$stage.txt $(LAYOUT) scripts/cell_list.tcl 2>&1 | grep '^cell_list:'; \
	done
	python3 scripts/cell_account.py $(foreach stage,$(ACCOUNT_STAGES),$(stage)=$(REPORTS)/cells/$(stage).txt) | tee $(REPORTS)/cell_account.txt

# Placed cells of the final layout and the global route's overflow against
# the size goals
size-goals: $(RESULTS)/6_final.odb $(RESULTS)/5_1_groute.odb | $(REPORTS)
	mkdir -p $(REPORTS)/cells
	LIST_STAGE=6_final LIST_FILE=$(REPORTS)/cells/6_final.txt $(LAYOUT) scripts/cell_list.tcl 2>&1 | grep '^cell_list:'
	python3 scripts/size_goals.py $(REPORTS)/cells/6_final.txt $(REPORTS)/congestion_5_1_repair.rpt

# ECO 1's cells, each on a spare cell of its type within reach
SERVE_DEF ?= $(RESULTS)/6_final.def
spare-serve: $(SERVE_DEF) | $(REPORTS)
	python3 scripts/spare_serve.py --def $(SERVE_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --cells eco/eco1_cells.tsv --reach $(SPARE_REACH) --report $(REPORTS)/spare_serve_eco1.txt

# Reach, pitch and count of the spare field from the slow corner's cells
# and the flow's wire values, failing if the settings ask for more. The
# area is the free core, less the macros and the keep-out, and the cells
# compared with are release 1.1's placed cells.
SPARE_OUTPUT_TYPES := inv_2 nand2_2 a21o_2 and2_2 or2_2 mux2_2 buf_2
spare-field:
	python3 scripts/spare_field.py --lib $(LIB_SLOW) --types $(SPARE_OUTPUT_TYPES) --floor 0.40 \
	  --wire-rc $(PLATFORM_DIR)/setRC.tcl --allowance 0.2 --needed-groups 4 --area 967000 --group-cells 30 \
	  --placed-cells 47234 --check-reach $(SPARE_REACH) --check-pitch $(SPARE_PITCH)

# The same derivation at the faster speed grade, where every functional
# path is repaired to the flow's setup margin, not to the block's floor of
# 0.40 ns, and the floorplan check of the placed layout at the reach that
# it gives. It fails while the field, built for the block's clock, leaves a
# register beyond that reach.
GRADE_SPARE_DIR := $(BUILD)/spare_grade
spare-field-grade: $(CHECK_DEF) $(NETLIST)
	mkdir -p $(GRADE_SPARE_DIR)
	status=0; \
	python3 scripts/spare_field.py --lib $(LIB_SLOW) --types $(SPARE_OUTPUT_TYPES) --floor $(SETUP_MARGIN) \
	  --wire-rc $(PLATFORM_DIR)/setRC.tcl --allowance 0.2 --needed-groups 4 --area 967000 --group-cells 30 \
	  --placed-cells 47234 --check-reach $(SPARE_REACH) --check-pitch $(SPARE_PITCH) \
	  | tee $(GRADE_SPARE_DIR)/spare_field.txt || status=1; \
	reach=$$(sed -n 's/^spare_field: least reach .* reach \([0-9]*\) um$$/\1/p' $(GRADE_SPARE_DIR)/spare_field.txt); \
	if [ -z "$$reach" ]; then echo "spare-field-grade: FAIL, no derived reach in the report"; exit 1; fi; \
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(NETLIST) CHECK_REPORT=$(GRADE_SPARE_DIR)/check_floorplan.txt SPARE_REACH=$$reach \
	  $(LAYOUT) scripts/check_floorplan.tcl > $(GRADE_SPARE_DIR)/check_floorplan.log 2>&1 || true; \
	line=$$(grep '^\(PASS\|FAIL\) spare_reach:' $(GRADE_SPARE_DIR)/check_floorplan.txt || true); \
	if [ -z "$$line" ]; then echo "spare-field-grade: FAIL, no spare_reach item at $$reach um"; exit 1; fi; \
	echo "$$line" | cut -c1-300; \
	case "$$line" in PASS*) ;; *) status=1;; esac; \
	exit $$status

# Map of the global route's overflow, 20 um a character
congestion-map: $(RESULTS)/5_1_groute.odb
	python3 scripts/congestion_map.py $(REPORTS)/congestion_5_1_repair.rpt $(RESULTS)/4_1_cts.def

# Any layout script with the flow's settings, for inspection
SCRIPT ?=
layout-script:
	$(LAYOUT) $(SCRIPT)

# Slow-corner timing of the placed design in each mode
timing: detail
	for mode in func shift; do \
	  TIMING_MODE=$$mode $(LAYOUT) flow/report_timing.tcl 2>&1 | tee $(LOGS)/timing_$$mode.log; \
	done

# Picture of the final layout for the README, with the spare cells marked
picture: $(RESULTS)/6_final.def $(MACRO_LEFS) scripts/layout_picture.py | $(REPORTS) $(LOGS)
	python3 scripts/layout_picture.py --def $(RESULTS)/6_final.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --mark-prefix spare_ --mark-label "spare cell" \
	  --out $(REPORTS)/layout.png 2>&1 | tee $(LOGS)/picture.log

# The faster speed grade's design description, generated from the block's
# with only the period of clk changed, and the check that the committed one
# still is that
.PHONY: grade-design check-grade-design
grade-design:
	python3 scripts/grade_design.py write design.json design_bw10.json
check-grade-design:
	python3 scripts/grade_design.py check design.json design_bw10.json

# The strip's sign-off configuration against the block's
.PHONY: check-variant-config
check-variant-config:
	python3 scripts/variant_config.py check signoff/$(DESIGN_TOP).toml signoff/$(DESIGN_TOP)_strip.toml

# Sign-off levels of each layout, with the core period of each: the block
# at 12.152 ns and the faster speed grade at 9.722 ns on the one layout, and
# the strip at 12.152 ns on its own
ifeq ($(VARIANT),strip)
LEVELS := $(DESIGN_TOP)_strip
else ifeq ($(VARIANT),h512)
LEVELS := $(DESIGN_TOP)_h512
else
LEVELS := $(DESIGN_TOP) $(DESIGN_TOP)_bw10
endif
LEVEL_PERIOD_$(DESIGN_TOP) := 12.152
LEVEL_PERIOD_$(DESIGN_TOP)_bw10 := 9.722
LEVEL_PERIOD_$(DESIGN_TOP)_strip := 12.152
LEVEL_PERIOD_$(DESIGN_TOP)_h512 := 12.152

# Floorplan targets of the layout, and the other layout's, which the
# floorplan check must fail on
FLOORPLAN_TARGETS := signoff/$(firstword $(LEVELS)).targets.tcl
ifneq ($(filter strip h512,$(VARIANT)),)
FAULT_TARGETS := signoff/$(DESIGN_TOP).targets.tcl
else
FAULT_TARGETS := signoff/$(DESIGN_TOP)_strip.targets.tcl
endif
# Items that must fail against the other layout's targets: the derivative
# shares the block's pin edges, so its outline and history bank count show
ifeq ($(VARIANT),h512)
FAULT_TARGET_ITEMS := die_outline macro_orientation_history
else
FAULT_TARGET_ITEMS := pins_rx_* die_outline
endif
export FLOORPLAN_TARGETS

# Constraints and taps of the placed design, in every mode and corner, at
# both levels
EARLY_DEF ?= $(RESULTS)/3_3_detail.def
early: $(EARLY_DEF)
	status=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(EARLY_DEF) 2>&1 | tee $(LOGS)/early_$$level.log || status=1; \
	done; \
	exit $$status

# The project's own checks of the finished layout, in order, each reported
# and counted; scan-shift reads the chain lengths of the floorplan check.
# The faster grade's spare field concerns the block's layout alone.
LAYOUT_CHECKS := timing equiv early check-floorplan scan-shift reset-4state compare-ihp compare-sims tech-map clock-report clock-report-tree tree-window-fault size-goals
ifeq ($(VARIANT),block)
LAYOUT_CHECKS += spare-field-grade
endif
layout-checks: finish
	passed=0; open=0; failed=0; \
	for check in $(LAYOUT_CHECKS); do \
	  echo "layout-checks: running $$check"; \
	  if $(MAKE) $$check REPORT_STAGE=6_final; then passed=$$((passed + 1)); \
	  elif grep -q "^$$check " tb/pending; then open=$$((open + 1)); echo "layout-checks: $$check open, listed in tb/pending"; \
	  else failed=$$((failed + 1)); echo "layout-checks: $$check failed"; fi; \
	done; \
	echo "layout-checks: $$passed passed, $$open open, $$failed failed"; \
	test $$failed -eq 0

# Continuous integration: the sources' sign-off checks, the bench at the
# faster grade's clock with the schedule-check mutants and the derivative's
# mutants at its depth, and the flow of each layout through detailed
# placement with the netlist proof, the early sign-off run of its levels
# and the floorplan, scan and spare-field checks. The five parts run side
# by side, each derivative's flow in its own build folder.
CI_DEF := $(RESULTS)/3_3_detail.def
CI_NETLIST := $(RESULTS)/3_3_detail.v
CI_PARTS := ci-sources ci-flow ci-flow-strip ci-flow-h512 ci-bench
ci:
	mkdir -p $(BUILD)
	passed=0; failed=0; \
	for part in $(CI_PARTS); do \
	  ( $(MAKE) --no-print-directory $$part > $(BUILD)/$$part.log 2>&1; echo $$? > $(BUILD)/$$part.status ) & \
	done; \
	wait; \
	for part in $(CI_PARTS); do \
	  cat $(BUILD)/$$part.log; \
	  if [ "$$(cat $(BUILD)/$$part.status)" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$part failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
ci-sources:
	$(MAKE) --no-print-directory check-grade-design check-variant-config
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,mutants,coverage -j 6
	signoff run signoff/$(DESIGN_TOP)_bw10.toml --only lock,design,bench
	signoff run signoff/$(DESIGN_TOP)_strip.toml --only lock,design
	signoff run signoff/$(DESIGN_TOP)_h512.toml --only lock,design,bench
ci-flow-strip:
	$(MAKE) --no-print-directory ci-flow VARIANT=strip
ci-flow-h512:
	$(MAKE) --no-print-directory ci-flow VARIANT=h512
ci-bench:
	$(MAKE) --no-print-directory bench-4state BENCH_PERIOD=$(GRADE_PERIOD)
	$(MAKE) --no-print-directory mutants-schedule
	$(MAKE) --no-print-directory mutants-schedule MUTANT_TABLE=tests/mutants/bench.tsv MUTANT_BUILD=$(BUILD)/mutants_bench
	$(MAKE) --no-print-directory mutants-schedule HISTORY_DEPTH=512 MUTANT_TABLE=tests/mutants/h512.tsv MUTANT_BUILD=$(BUILD)/mutants_h512
	$(MAKE) --no-print-directory pilot-unit pilot-unit-fault pilot-unit-mutants
	$(MAKE) --no-print-directory pilot-unit HISTORY_DEPTH=512
	$(MAKE) --no-print-directory depth-check-fault
ifneq ($(filter strip h512,$(VARIANT)),)
CI_FLOW_CHECKS := equiv early check-floorplan check-floorplan-targets-fault check-spares-fault
else
CI_FLOW_CHECKS := equiv early check-floorplan check-floorplan-targets-fault check-spares-fault spare-serve spare-field
endif
ci-flow: $(CI_DEF) $(CI_NETLIST)
	passed=0; failed=0; \
	for check in $(CI_FLOW_CHECKS); do \
	  echo "ci-flow: running $$check"; \
	  if $(MAKE) --no-print-directory $$check EQUIV_NETLIST=$(CI_NETLIST) EARLY_DEF=$(CI_DEF) CHECK_DEF=$(CI_DEF) SERVE_DEF=$(CI_DEF); \
	  then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci-flow: $$check failed"; fi; \
	done; \
	echo "ci-flow: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off: the bench in the four-state simulator at both speed grades'
# clocks, the schedule-check mutants, the pilot unit bench, the same at the
# short-history derivative's depth with its own mutants, both mutant proofs
# with their controls, the checks of the grade's design description and the strip's
# configuration, the history depth's elaboration check on a depth of 768,
# then for the block, the strip and the derivative the whole flow to GDS
# with the project's own checks, every check of the sign-off command at
# each of its levels, each ending with its verdict, and the release
# reports. SIGNOFF_ARGS=--record writes the run's figures to
# runs/signoff.csv. Give no BUILD: each layout takes its own.
SIGNOFF_ARGS ?=
signoff:
	status=0; \
	$(MAKE) bench-4state || status=1; \
	$(MAKE) bench-4state BENCH_PERIOD=$(GRADE_PERIOD) || status=1; \
	$(MAKE) mutants-schedule || status=1; \
	$(MAKE) mutants-schedule MUTANT_TABLE=tests/mutants/bench.tsv MUTANT_BUILD=$(BUILD)/mutants_bench || status=1; \
	$(MAKE) pilot-unit pilot-unit-fault pilot-unit-mutants || status=1; \
	$(MAKE) bench-4state HISTORY_DEPTH=512 || status=1; \
	$(MAKE) mutants-schedule HISTORY_DEPTH=512 MUTANT_BUILD=$(BUILD)/mutants_schedule_h512 || status=1; \
	$(MAKE) mutants-schedule HISTORY_DEPTH=512 MUTANT_TABLE=tests/mutants/h512.tsv MUTANT_BUILD=$(BUILD)/mutants_h512 || status=1; \
	$(MAKE) pilot-unit HISTORY_DEPTH=512 || status=1; \
	$(MAKE) mutant-proof mutant-proof-control mutant-proof-history mutant-proof-history-control || status=1; \
	$(MAKE) mutant-proof-history mutant-proof-history-control HISTORY_DEPTH=512 || status=1; \
	$(MAKE) check-grade-design check-variant-config || status=1; \
	$(MAKE) depth-check-fault || status=1; \
	for variant in block strip h512; do \
	  $(MAKE) signoff-layout VARIANT=$$variant || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: a project check or the sign-off command failed"; fi; \
	exit $$status
signoff-layout:
	status=0; \
	$(MAKE) layout-checks || status=1; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) release-reports || status=1; \
	exit $$status

# The hand-off views read back with their port timing by interface, the
# SRAM paths and the macro clock pins' arrival with the sign-off command's
# parasitics, the faster grade's timing table and the layout picture, once
# the command has run
SIGNOFF_DIR := build/signoff/$(firstword $(LEVELS))
.PHONY: release-reports
release-reports:
	mkdir -p $(REPORTS)
	$(MAKE) --no-print-directory views check-views
	for grade in $(VIEW_GRADES); do \
	  python3 scripts/port_timing.py $(VIEWS_WORK)/check $$grade | tee $(REPORTS)/port_timing_$$grade.txt; \
	done
	$(MAKE) --no-print-directory sram-timing SRAM_SPEF_SLOW=$(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	  SRAM_SPEF_FAST=$(SIGNOFF_DIR)/parasitics/ff_n40C_1v95.spef \
	  SRAM_PERIODS="$(foreach grade,$(VIEW_GRADES),$(VIEW_PERIOD_$(grade)))"
	$(MAKE) --no-print-directory grade-timing GRADE_SPEF=$(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef
	$(MAKE) --no-print-directory picture
	$(MAKE) --no-print-directory power-tables
	$(MAKE) --no-print-directory ir-edge-feed
	$(MAKE) --no-print-directory macro-clock-arrival-listed
	$(MAKE) --no-print-directory macro-clock-arrival-listed-fault

# An ECO's spare cells marked on its layout
eco-picture: $(RESULTS)/6_final.def $(MACRO_LEFS) scripts/layout_picture.py | $(REPORTS) $(LOGS)
	python3 scripts/layout_picture.py --def $(RESULTS)/6_final.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --highlight $(REPORTS)/eco_cells.txt --mark-label "spare cell used" \
	  --out $(REPORTS)/layout_eco.png 2>&1 | tee $(LOGS)/picture_eco.log

# Arrival of each used SRAM clock pin after routing against the mean of
# the registers that it is judged against (for a port that writes, those
# that launch its data, mask, address and chip select; for a read-only
# port, those that capture its read data), at the slow, typical and fast
# corners, each in a session of its own with the sign-off command's
# parasitics of the corner from MACRO_ARRIVAL_SPEF_DIR. It fails on a pin
# that ends later than its bound.
#
# A late pin takes its lateness from the hold of every input of its port at
# ff and from the port's half-period read at ss. The fast corner's bound is
# the layout's own: for each kind of port, the worst input hold that make
# sram-timing gives with the same parasitics, with that port's lateness
# added back, less the hold goal of +0.05 ns. The read keeps +3.279 ns at
# ss at the faster grade's period with the lateness added back (release
# 1.7's block), so the slow bound is 3.25 ns. Nothing is timed at typical,
# where a pin's difference lies between its fast and slow ones, so typical
# takes the slow bound.
MACRO_ARRIVAL_STAGE ?= 6_final
MACRO_ARRIVAL_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
MACRO_ARRIVAL_HOLD_REPORTS ?= $(wildcard $(REPORTS)/sram_timing_$(MACRO_ARRIVAL_STAGE)_fast_*.txt)
MACRO_ARRIVAL_HOLD_GOAL := 0.05
MACRO_ARRIVAL_SLOW ?= 3.25
MACRO_ARRIVAL_OUT ?= $(REPORTS)
MACRO_ARRIVAL_LOGS ?= $(LOGS)
.PHONY: macro-clock-arrival
macro-clock-arrival: | $(REPORTS) $(LOGS)
	mkdir -p $(MACRO_ARRIVAL_OUT) $(MACRO_ARRIVAL_LOGS)
	passed=0; failed=0; \
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow) spef=ss_100C_1v60;; \
	    typical) spef=tt_025C_1v80;; \
	    fast) spef=ff_n40C_1v95;; \
	  esac; \
	  log=$(MACRO_ARRIVAL_LOGS)/macro_clock_arrival_$$corner.log; \
	  echo "macro-clock-arrival: $(MACRO_ARRIVAL_STAGE) at the $$corner corner"; \
	  if ARRIVAL_STAGE=$(MACRO_ARRIVAL_STAGE) ARRIVAL_CORNER=$$corner ARRIVAL_SPEF=$(MACRO_ARRIVAL_SPEF_DIR)/$$spef.spef \
	    ARRIVAL_BOUND_WRITE=$(MACRO_ARRIVAL_SLOW) ARRIVAL_BOUND_READ=$(MACRO_ARRIVAL_SLOW) \
	    ARRIVAL_HOLD_REPORTS="$(MACRO_ARRIVAL_HOLD_REPORTS)" ARRIVAL_HOLD_GOAL=$(MACRO_ARRIVAL_HOLD_GOAL) \
	    ARRIVAL_REPORT=$(MACRO_ARRIVAL_OUT)/macro_clock_arrival_$$corner.txt \
	    $(LAYOUT) scripts/macro_clock_arrival.tcl > $$log 2>&1 \
	    && grep -q '^macro_clock_arrival: PASS [0-9]* pins' $$log; then verdict=PASS; passed=$$((passed + 1)); \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  grep '^macro_clock_arrival: ' $$log || true; \
	  if [ $$verdict = FAIL ] && ! grep -q '^macro_clock_arrival: FAIL' $$log; then \
	    echo "macro-clock-arrival: FAIL at the $$corner corner, $$(grep -m 1 '^Error' $$log || echo 'no verdict'), see $$log"; fi; \
	done; \
	echo "macro-clock-arrival: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The same in the release reports, where a layout that misses passes only
# with an entry of its own in the pending list, named after its first
# level. macro-clock-arrival-listed-fault shows that a miss without one
# fails: it runs the check with a slow bound of -2 ns, which no pin meets, against a
# pending list that holds only another level's entry.
PENDING ?= tb/pending
MACRO_ARRIVAL_ENTRY := macro-clock-arrival/$(firstword $(LEVELS))
.PHONY: macro-clock-arrival-listed macro-clock-arrival-listed-fault
macro-clock-arrival-listed:
	if $(MAKE) --no-print-directory macro-clock-arrival; then exit 0; fi; \
	if grep -q '^$(MACRO_ARRIVAL_ENTRY) ' $(PENDING); then \
	  echo "macro-clock-arrival-listed: $(MACRO_ARRIVAL_ENTRY) open, listed in $(PENDING)"; exit 0; fi; \
	echo "macro-clock-arrival-listed: FAIL, $(MACRO_ARRIVAL_ENTRY) misses and $(PENDING) has no entry for it"; exit 1
macro-clock-arrival-listed-fault:
	fault=$(BUILD)/macro_arrival_fault; rm -rf $$fault; mkdir -p $$fault; \
	echo "macro-clock-arrival/another_level  an entry of another level" > $$fault/pending; \
	if $(MAKE) --no-print-directory macro-clock-arrival-listed MACRO_ARRIVAL_SLOW=-2.0 PENDING=$$fault/pending \
	  MACRO_ARRIVAL_OUT=$$fault MACRO_ARRIVAL_LOGS=$$fault > $$fault/fault.log 2>&1; then \
	  echo "macro-clock-arrival-listed-fault: FAIL, a miss without its own entry passed, see $$fault/fault.log"; exit 1; fi; \
	grep '^macro_clock_arrival: FAIL [0-9]* of [0-9]* pins at the slow corner' $$fault/fault.log \
	  || { echo "macro-clock-arrival-listed-fault: FAIL, the slow corner did not miss on its pins, see $$fault/fault.log"; exit 1; }; \
	grep '^macro-clock-arrival-listed: FAIL' $$fault/fault.log \
	  || { echo "macro-clock-arrival-listed-fault: FAIL, the check stopped without its verdict, see $$fault/fault.log"; exit 1; }; \
	echo "macro-clock-arrival-listed-fault: PASS, the miss without its own entry failed"

# Stop of the tree stage on a late SRAM clock pin. The fault runs the tree
# stage on the placed database in a folder of its own, with a late limit of
# -1 ns, which no pin can meet, and passes only when the stage stops with a
# late pin, its figure and the net that moved it, and writes no database.
TREE_FAULT := $(BUILD)/tree_window_fault
TREE_FAULT_LATE := -1.0
.PHONY: tree-window-fault
tree-window-fault:
	if [ ! -f $(RESULTS)/3_3_detail.odb ]; then \
	  echo "tree-window-fault: FAIL, no placed database $(RESULTS)/3_3_detail.odb"; exit 1; fi
	rm -rf $(TREE_FAULT)
	mkdir -p $(TREE_FAULT)
	cp $(RESULTS)/3_3_detail.odb $(TREE_FAULT)/
	log=$(TREE_FAULT)/fault.log; \
	if CTS_MACRO_LATE=$(TREE_FAULT_LATE) RESULTS=$(TREE_FAULT) REPORTS=$(TREE_FAULT) \
	  $(LAYOUT) flow/cts.tcl >$$log 2>&1; then \
	  echo "tree-window-fault: FAIL, the tree stage ended without a stop at a late limit of $(TREE_FAULT_LATE) ns, see $$log"; exit 1; fi; \
	grep '^cts: STOP ' $$log || { echo "tree-window-fault: FAIL, the stage stopped without naming a late pin, $$(grep -m 1 '^Error' $$log || echo 'no error line'), see $$log"; exit 1; }; \
	if [ -f $(TREE_FAULT)/4_1_cts.odb ]; then \
	  echo "tree-window-fault: FAIL, the stopped stage wrote $(TREE_FAULT)/4_1_cts.odb"; exit 1; fi; \
	echo "tree-window-fault: PASS, the tree stage stopped on a late limit of $(TREE_FAULT_LATE) ns"

# Guard of the routed repair against a repair gone wrong. The fault script
# times a routed database as the functional repair does, takes every cell
# on its worst setup path down to its weakest drive, and hands the result
# to the guard, which must keep the start database. Its result and report
# go to the fault folder alone. The target builds nothing, so the routed
# database must exist. To damage another build's, set BUILD to a folder of
# your own and GUARD_FAULT_START to that database.
GUARD_FAULT := $(BUILD)/eco_guard_fault
GUARD_FAULT_START ?= $(RESULTS)/5_2_route.odb
GUARD_FAULT_STAGE := 5_3_eco_func
.PHONY: eco-guard-fault
eco-guard-fault:
	if [ ! -f $(GUARD_FAULT_START) ]; then \
	  echo "eco-guard-fault: FAIL, no routed database $(GUARD_FAULT_START)"; exit 1; fi
	rm -rf $(GUARD_FAULT)
	mkdir -p $(GUARD_FAULT)
	log=$(GUARD_FAULT)/fault.log; \
	if ! GUARD_STAGE=$(GUARD_FAULT_STAGE) GUARD_START=$(GUARD_FAULT_START) RESULTS=$(GUARD_FAULT) REPORTS=$(GUARD_FAULT) \
	  $(LAYOUT) tests/faults/weaken_setup_path.tcl >$$log 2>&1; then \
	  grep '^\(weaken_setup_path\|eco_guard\): ' $$log || true; \
	  echo "eco-guard-fault: FAIL, the fault script stopped, $$(grep -m 1 '^Error' $$log || echo 'no error line'), see $$log"; \
	  exit 1; fi; \
	grep '^\(weaken_setup_path\|eco_guard\): ' $$log || true; \
	status=0; \
	line=$$(grep '^eco_guard: ' $$log || true); \
	if [ "$$(echo "$$line" | grep -c ', start kept, ')" != 1 ]; then \
	  echo "eco-guard-fault: FAIL, no single kept line from the guard"; status=1; fi; \
	if [ "$$(cat $(GUARD_FAULT)/$(GUARD_FAULT_STAGE)_guard.txt 2>/dev/null)" != "$$line" ]; then \
	  echo "eco-guard-fault: FAIL, $(GUARD_FAULT)/$(GUARD_FAULT_STAGE)_guard.txt differs from the printed line"; status=1; fi; \
	if ! cmp -s $(GUARD_FAULT_START) $(GUARD_FAULT)/$(GUARD_FAULT_STAGE).odb; then \
	  echo "eco-guard-fault: FAIL, $(GUARD_FAULT)/$(GUARD_FAULT_STAGE).odb is not the start database"; status=1; fi; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "eco-guard-fault: PASS, the guard kept the start database on the weakened path"

clean:
	rm -rf $(BUILD)

# Simulations of the layout and reference netlists
include tools/gate_sim.mk
include tools/reference_sim.mk
include tools/sim_compare.mk
include tools/pilot_unit.mk
include tools/macro_clock.mk

# Hand-off views and their read-back check
include flow/views.mk

# SRAM read timing and the corners behind its derate
include scripts/sram_timing.mk

# Proof that a surviving mutant is equivalent
include tests/formal/formal.mk

# Timing of the layout at the faster speed grade's clock, by path class
include flow/grade.mk

# Mask list of a metal-only change, from the XOR of every GDS layer of
# MASK_CHANGED against MASK_BASE. It fails if a layer of MASK_FROZEN
# differs. The default holds the cell layers below mcon, and mcon is listed
# on its own, because an ECO route that reaches a spare cell's li1 pin adds
# mcon. The fault target moves one standard cell of the release GDS by a
# placement site, and the mask list must then fail on a cell layer. To run
# it on another build's GDS, set BUILD to a folder of your own and
# MASK_FAULT_GDS to that GDS, so that make builds nothing of either.
MASK_BASE ?=
MASK_CHANGED ?=
MASK_FROZEN ?= base
MASK_FAULT := $(BUILD)/mask_fault
MASK_FAULT_GDS ?= $(RESULTS)/6_final.gds
.PHONY: mask-list mask-list-fault move-gds-cell
mask-list: | $(REPORTS) $(LOGS)
	if [ -z "$(MASK_BASE)" ] || [ -z "$(MASK_CHANGED)" ]; then \
	  echo "mask-list: set MASK_BASE and MASK_CHANGED to the release's and the change's GDS"; exit 1; fi
	$(PYTHON_EXE) scripts/mask_list.py --base $(MASK_BASE) --changed $(MASK_CHANGED) --top $(DESIGN_TOP) \
	  --frozen "$(MASK_FROZEN)" --report $(REPORTS)/mask_list.txt 2>&1 | tee $(LOGS)/mask_list.log
mask-list-fault: $(MASK_FAULT_GDS)
	mkdir -p $(MASK_FAULT)
	$(PYTHON_EXE) tests/faults/move_gds_cell.py $(MASK_FAULT_GDS) $(MASK_FAULT)/moved.gds 2>&1 | tee $(MASK_FAULT)/move.log
	if $(PYTHON_EXE) scripts/mask_list.py --base $(MASK_FAULT_GDS) --changed $(MASK_FAULT)/moved.gds --top $(DESIGN_TOP) \
	  --frozen base --report $(MASK_FAULT)/mask_list.txt >$(MASK_FAULT)/mask_list.log 2>&1; then \
	  echo "mask-list-fault: the mask list passed on the moved cell"; exit 1; fi
	verdict=$$(grep '^mask_list: FAIL' $(MASK_FAULT)/mask_list.log || true); \
	echo "$${verdict:-mask-list-fault: no FAIL line in $(MASK_FAULT)/mask_list.log}" | cut -c1-300; \
	if ! echo "$$verdict" | grep -q '^mask_list: FAIL, frozen layers changed:.* \(diff\|poly\|li1\)\.drawing'; then \
	  echo "mask-list-fault: the mask list did not name diff, poly or li1"; exit 1; fi; \
	echo "mask-list-fault: the mask list fails on the moved cell as it must"

# One standard cell of a GDS moved by a site, in place, for the sign-off
# command's fault run
MOVE_GDS ?=
move-gds-cell:
	$(PYTHON_EXE) tests/faults/move_gds_cell.py $(MOVE_GDS) $(MOVE_GDS)
