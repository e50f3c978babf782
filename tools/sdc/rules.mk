# CONSTRAINTS THAT MATCH NOTHING
# The layout tool reports an SDC object that matches nothing, or an exception
# left with an empty list, only as a warning, so the stage logs are searched.
SDC_UNMATCHED := STA-036[0-9]|STA-0471
SDC_CHECK_LOGS ?= build/cabac_enh/logs/floorplan.log build/cabac_enh/logs/place.log

.PHONY: sdc-match-check sdc-match-check-bad

sdc-match-check:
	@for log in $(SDC_CHECK_LOGS); do \
	    test -s $$log || { echo "FAIL  $$log is missing"; exit 1; }; \
	    if grep -E '$(SDC_UNMATCHED)' $$log; then echo "FAIL  $$log: a constraint matches nothing"; exit 1; fi; \
	done; echo "PASS  every constraint matches an object ($(SDC_CHECK_LOGS))"

sdc-match-check-bad:
	@mkdir -p build/ci
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	CELL_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	CELL_LIB=$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	    laypnr -exit -no_init -no_splash -threads 1 tools/sdc/unmatched.tcl > build/ci/sdc_unmatched.log 2>&1
	! $(MAKE) --no-print-directory sdc-match-check SDC_CHECK_LOGS=build/ci/sdc_unmatched.log
	@echo "The constraint check fails on tests/cases/sdc_unmatched as it should."
