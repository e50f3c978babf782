# CONTINUOUS INTEGRATION
PYTHON ?= python3
SIGNOFF ?= signoff
CI_CORES ?= 4
CI_OUT := build/ci

ENH_PLACED_DEF ?= build/$(PARTITION)/place.def
ENH_SETTINGS ?= flow/settings/$(PARTITION).mk
TOP_SYNTH ?= build/$(TOP)/synth.v

# Each tool folder brings the rules that name its tool.
include $(wildcard tools/*/rules.mk)

# The four-engine calls name their level, because LEVEL reaches them in the environment
# and PRODUCT=_x4 alone would pair it with the wrong product.
.PHONY: ci ci-function ci-early ci-early-partition ci-early-top floorplan-check floorplan-check-bad

ci:
	$(MAKE) ci-function
	$(MAKE) ci-flow
	$(MAKE) sdc-match-check-bad sdc-match-check
	$(MAKE) equivalence
	$(MAKE) ci-early
	$(MAKE) floorplan-check-bad floorplan-check
	$(MAKE) LEVEL=cabac_enh_x4 ci-flow
	$(MAKE) LEVEL=cabac_enh_x4 equivalence

# FUNCTION
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The model's self-test also checks that the committed case files equal the generator's.
ci-function:
	$(PYTHON) model/test_model.py
	$(SIGNOFF) run -j $(CI_CORES) signoff/iwerne_cabac.toml --only $(CI_FUNCTION_CHECKS)
	$(SIGNOFF) run -j $(CI_CORES) signoff/cabac_enh.toml --only lock,design,bench
	$(SIGNOFF) run -j $(CI_CORES) signoff/iwerne_cabac_x4.toml --only lock,design,bench
	$(SIGNOFF) run -j $(CI_CORES) signoff/cabac_enh_x4.toml --only lock,design
	$(MAKE) bench-regress

# REGRESSION
# Runs of the top-level bench at three engines that once failed and are not among the twelve of
# sign-off. With seeds 9 and 12 the reset in mid-traffic of the core reset run falls while the
# core's acknowledge of an ID read is still crossing to the fabric clock.
REGRESS_OUT ?= build/regress
REGRESS_SEEDS := 9 12

.PHONY: bench-regress

bench-regress:
	@$(call write_list,$(REGRESS_OUT)/files.f,$(KIT_MODELS) $(MACRO_MODELS) $(RTL_FILES) tb/iwerne_cabac_tb.sv)
	@failed=""; for seed in $(REGRESS_SEEDS); do \
	  log=$(REGRESS_OUT)/reset_core_seed$$seed.log; \
	  $(call sim_run,$(REGRESS_OUT)/files.f,iwerne_cabac_tb,+test=reset_core +seed=$$seed) > $$log 2>&1; \
	  status=$$?; echo "reset_core seed $$seed: $$(grep -m1 '^BENCH' $$log)"; grep -m1 '^ERROR' $$log; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench regression failed for reset_core seeds:$$failed"; exit 1; fi; \
	echo "bench regression passed"

# CONSTRAINTS BEFORE ROUTING
# The two levels are judged side by side, each on its own cores.
ci-early: $(TOP_SYNTH)
	$(MAKE) -j 2 --output-sync ci-early-partition ci-early-top

ci-early-partition:
	$(SIGNOFF) run -j $(CI_CORES) signoff/$(PARTITION).toml --early $(ENH_PLACED_DEF)

ci-early-top:
	$(SIGNOFF) run -j $(CI_CORES) signoff/$(TOP).toml --early $(TOP_SYNTH)

# FLOORPLAN AND SCAN TARGETS
# CI places the partition alone, so it checks the partition's floorplan. The project's own
# checks run this one and the top's (mk/checks.mk), each on the latest DEF of its level.
ENH_FLOORPLAN_DEF ?= $(firstword $(wildcard build/$(PARTITION)/final.def) $(ENH_PLACED_DEF))

floorplan-check:
	$(PYTHON) scripts/check_floorplan.py --design $(PARTITION_MODULE) --level $(PARTITION) --def $(ENH_FLOORPLAN_DEF) $(addprefix --settings ,$(ENH_SETTINGS))

# The bad case turns one memory outwards and moves one scan output to the east edge.
floorplan-check-bad:
	@mkdir -p $(CI_OUT)
	! $(PYTHON) scripts/check_floorplan.py --design cabac_enh --def tests/cases/floorplan_bad.def \
	    --settings tests/cases/floorplan_bad.mk > $(CI_OUT)/floorplan_bad.log
	@echo "The floorplan check fails on tests/cases/floorplan_bad.def as it should:"
	@grep '^FAIL' $(CI_OUT)/floorplan_bad.log
	grep -q '^FAIL  orientation  u_ctx_ram_3 (E) faces north$$' $(CI_OUT)/floorplan_bad.log
	grep -q '^FAIL  pin_sides .*scan_out\[5\] on east, wanted south' $(CI_OUT)/floorplan_bad.log
	test "$$(grep -c '^FAIL' $(CI_OUT)/floorplan_bad.log)" -eq 2
