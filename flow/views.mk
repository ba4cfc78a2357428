# Hand-off views of the block

export VIEWS := $(BUILD)/views
export VIEWS_WORK := $(BUILD)/views_work
export LIB_TYPICAL ?= $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

# Extraction rules of each corner, beside the maximum ones
export VIEW_RULES_SLOW := $(EXTRACT_RULES)
export VIEW_RULES_TYPICAL := $(subst .max.,.nom.,$(EXTRACT_RULES))
export VIEW_RULES_FAST := $(subst .max.,.min.,$(EXTRACT_RULES))

# The open timer, which resolves the constraints views as the read-back
# reads them
VIEW_TIMER := sta -no_init -no_splash -exit

# Router settings for timing models
export VIEW_TIMING_HOOK ?= tools/timing_view.tcl

# Speed grades, each named as its sign-off level, and the core period of each
VIEW_GRADES := $(LEVELS)
$(foreach level,$(LEVELS),$(eval VIEW_PERIOD_$(level) := $(LEVEL_PERIOD_$(level))))

VIEW_CORNERS := slow typical fast
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).spef)
VIEW_LIBS := $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(grade)_$(corner).lib))
VIEW_SDCS := $(foreach grade,$(VIEW_GRADES),$(VIEWS)/$(grade)_func.sdc) $(VIEWS)/$(DESIGN_TOP)_shift.sdc
VIEW_FILES := $(VIEWS)/$(DESIGN_TOP).gds $(VIEWS)/$(DESIGN_TOP).def $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v \
  $(VIEWS)/$(DESIGN_TOP)_power.v $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)
VIEW_LAYOUT_INPUTS := $(RESULTS)/6_final.odb flow/common.tcl flow/views.mk

.PHONY: views check-views

views: $(VIEW_FILES)

$(VIEWS) $(VIEWS_WORK):
	mkdir -p $@

# Merged layout, as sign-off reads it, and the final DEF
$(VIEWS)/$(DESIGN_TOP).gds: $(RESULTS)/6_final.gds | $(VIEWS)
	cp $< $@
$(VIEWS)/$(DESIGN_TOP).def: $(RESULTS)/6_final.def | $(VIEWS)
	cp $< $@

# Abstract and the netlists with and without supply pins
$(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP)_power.v &: \
    scripts/write_abstract.tcl $(VIEW_LAYOUT_INPUTS) | $(VIEWS) $(LOGS)
	$(LAYOUT) scripts/write_abstract.tcl 2>&1 | tee $(LOGS)/views_abstract.log

# Parasitics with the minimum rules at the fast corner, the nominal ones at
# the typical corner and the maximum ones at the slow corner
$(VIEW_SPEFS) &: scripts/write_parasitics.tcl $(VIEW_LAYOUT_INPUTS) | $(VIEWS) $(LOGS)
	$(LAYOUT) scripts/write_parasitics.tcl 2>&1 | tee $(LOGS)/views_parasitics.log

# Timing models and functional constraints of one grade. Each model is
# written in a session of its own corner, because with several corners
# loaded the fast model gets the slow clock-to-output times.
define grade_views
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)_$(corner).lib): $(VIEWS)/$(1)_%.lib: $(VIEWS)/$(DESIGN_TOP)_%.spef \
    scripts/write_timing_view.tcl $(VIEW_TIMING_HOOK) constraints/func.sdc $(VIEW_LAYOUT_INPUTS) | $(LOGS)
	VIEW_GRADE=$(1) VIEW_CORNER=$$* CORE_PERIOD=$(VIEW_PERIOD_$(1)) \
	  $$(LAYOUT) scripts/write_timing_view.tcl 2>&1 | tee $$(LOGS)/views_timing_$(1)_$$*.log

$(VIEWS)/$(1)_func.sdc: constraints/func.sdc $(VIEWS)/$(DESIGN_TOP).v $(VIEW_SPEFS) scripts/write_sdc_view.tcl $(VIEW_LAYOUT_INPUTS) | $(LOGS)
	VIEW_GRADE=$(1) VIEW_MODE=func CORE_PERIOD=$(VIEW_PERIOD_$(1)) \
	  $$(VIEW_TIMER) scripts/write_sdc_view.tcl 2>&1 | tee $$(LOGS)/views_sdc_$(1)_func.log
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call grade_views,$(grade))))

# Shift mode constraints, the same at both grades
$(VIEWS)/$(DESIGN_TOP)_shift.sdc: constraints/shift.sdc $(VIEWS)/$(DESIGN_TOP).v $(VIEW_SPEFS) scripts/write_sdc_view.tcl $(VIEW_LAYOUT_INPUTS) | $(LOGS)
	VIEW_GRADE=$(DESIGN_TOP) VIEW_MODE=shift $(VIEW_TIMER) scripts/write_sdc_view.tcl 2>&1 | tee $(LOGS)/views_sdc_shift.log

# Layers that the abstract must block, and the layer of its supply pins
export CHECK_ROUTING_LAYERS := met1 met2 met3 met4
export CHECK_SUPPLY_LAYER := met5

# Read-back of every view against the final database, in OpenSTA and
# KLayout, with each grade's models and functional constraints. To see it
# fail, shift one setup arc in a copy of a timing model and check that copy
# in place of the model (CHECK_LIB_SLOW for the block's level,
# CHECK_LIB_BW10_SLOW for the faster grade's):
#   tests/faults/shift_setup_arc.py $(VIEWS)/echo_canceller_bw10_slow.lib $(VIEWS_WORK)/bad_bw10_slow.lib
#   make check-views CHECK_LIB_BW10_SLOW=$(VIEWS_WORK)/bad_bw10_slow.lib
check-views: $(VIEW_FILES) $(RESULTS)/6_final.def scripts/check_views.py scripts/check_views_timing.tcl | $(VIEWS_WORK) $(LOGS)
	CHECK_DEF=$(RESULTS)/6_final.def CHECK_JOBS=$(THREADS) \
	  CHECK_GRADES="$(foreach grade,$(VIEW_GRADES),$(grade):$(VIEW_PERIOD_$(grade)))" \
	  $(PYTHON_EXE) scripts/check_views.py 2>&1 | tee $(LOGS)/check_views.log
