# Speed grade timing

# Failing setup endpoints of the placed and the routed layout with clk at
# the grade's period, by path class, at the slow corner. GRADE_SPEF takes
# the routed layout's slow-corner parasitics, such as the sign-off
# command's; without it the routes are extracted with the flow's slow rules.
# The databases are no prerequisites, so that the target never rebuilds a
# stage; the script stops where one is missing.
GRADE_PERIOD ?= 9.722
GRADE_SPEF ?=
GRADE_THREADS ?= 2
GRADE_NEAR ?= 1.0
.PHONY: grade-timing
grade-timing: | $(REPORTS) $(LOGS)
	for stage in placed routed; do \
	  GRADE_STAGE=$$stage GRADE_PERIOD=$(GRADE_PERIOD) GRADE_NEAR=$(GRADE_NEAR) GRADE_SPEF=$(GRADE_SPEF) THREADS=$(GRADE_THREADS) \
	    $(LAYOUT) scripts/grade_timing.tcl 2>&1 | tee $(LOGS)/grade_timing_$$stage.log; \
	  python3 scripts/grade_classes.py $(REPORTS)/grade_timing_$$stage.tsv \
	    --ports $(REPORTS)/grade_timing_$${stage}_ports.tsv \
	    --near $(REPORTS)/grade_timing_$${stage}_near.tsv | tee $(REPORTS)/grade_timing_$$stage.txt; \
	done
