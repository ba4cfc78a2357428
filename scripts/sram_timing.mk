# SRAM path timing

# Slack of the paths out of the SRAM read ports and into the SRAM input pins
# of a stage, setup at the slow corner and hold at the fast one, and the
# SRAM factor at which each port's worst path reaches zero. SRAM_SPEF_SLOW
# and SRAM_SPEF_FAST take extracted parasitics, such as the sign-off
# command's for ss_100C_1v60 and ff_n40C_1v95; without them the kit's maximum
# and minimum RC rules are extracted. The factors are those of the
# constraints, which the script checks; SRAM_FACTORS are timed as well, at
# the slow corner. Each corner is timed with clk at every period of
# SRAM_PERIODS, the two speed grades' by default, into a report of its own.
SRAM_STAGE ?= 6_final
SRAM_PERIODS ?= 12.152 9.722
SRAM_SPEF_SLOW ?=
SRAM_SPEF_FAST ?=
SRAM_LATE_FACTOR ?= 2.2
SRAM_EARLY_FACTOR ?= 0.55
SRAM_FACTORS ?= 1.1 1.82 13.18
.PHONY: sram-timing sram-timing-slow sram-timing-fast sram-corners
sram-timing: sram-timing-slow sram-timing-fast
sram-timing-slow sram-timing-fast: sram-timing-%: $(RESULTS)/$(SRAM_STAGE).odb | $(REPORTS) $(LOGS)
	for period in $(SRAM_PERIODS); do \
	  CORE_PERIOD=$$period SRAM_STAGE=$(SRAM_STAGE) SRAM_CORNER=$* SRAM_SPEF=$(SRAM_SPEF_$(shell echo $* | tr a-z A-Z)) \
	    SRAM_LATE_FACTOR=$(SRAM_LATE_FACTOR) SRAM_EARLY_FACTOR=$(SRAM_EARLY_FACTOR) \
	    $(if $(filter slow,$*),SRAM_FACTORS="$(SRAM_FACTORS)") \
	    SRAM_REPORT=$(REPORTS)/sram_timing_$(SRAM_STAGE)_$*_$$period.txt \
	    $(LAYOUT) scripts/sram_timing.tcl 2>&1 | tee $(LOGS)/sram_timing_$(SRAM_STAGE)_$*_$$period.log; \
	done

# Clock-to-output delay of the older 32x256 macro in each of its views, and
# the delay, setup and hold ratios of the standard cells and of the IHP SRAMs
# between corners
sram-corners: | $(REPORTS)
	python3 scripts/corner_ratio.py --sram-lib-dir $(SRAM_DIR)/lib --cell-lib-dir $(KIT_LIB_DIR) \
	  --ihp-dir $(IHP_DIR) --ihp-macros $(IHP_MACROS) | tee $(REPORTS)/sram_corners.txt
