# SRAM read path timing

# Slack of the SRAM read paths at the slow corner of a stage, and the SRAM
# derate at which it reaches zero. SRAM_SPEF takes extracted parasitics,
# such as the sign-off command's for ss_100C_1v60. SRAM_DERATES are also
# timed: the standard cells' delay ratio from tt_025C_1v80 to ss_100C_1v60,
# and the ratio of the older 32x256 macro's TT 100 C view to its TT 25 C view.
SRAM_STAGE ?= 6_final
SRAM_SPEF ?=
SRAM_DERATES ?= 1.82 13.18
.PHONY: sram-timing sram-corners
sram-timing: $(RESULTS)/$(SRAM_STAGE).odb | $(REPORTS) $(LOGS)
	SRAM_STAGE=$(SRAM_STAGE) SRAM_SPEF=$(SRAM_SPEF) SRAM_DERATES="$(SRAM_DERATES)" \
	  SRAM_REPORT=$(REPORTS)/sram_timing_$(SRAM_STAGE).txt \
	  $(LAYOUT) scripts/sram_timing.tcl 2>&1 | tee $(LOGS)/sram_timing_$(SRAM_STAGE).log

# Clock-to-output delay of the older 32x256 macro in each of its views, and
# the delay ratios of the standard cells and of the IHP SRAMs between corners
sram-corners: | $(REPORTS)
	python3 scripts/corner_ratio.py --sram-lib-dir $(SRAM_DIR)/lib --cell-lib-dir $(KIT_LIB_DIR) \
	  --ihp-dir $(IHP_DIR) --ihp-macros $(IHP_MACROS) | tee $(REPORTS)/sram_corners.txt
