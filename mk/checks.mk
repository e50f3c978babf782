# OWN CHECKS
PYTHON ?= python3
CHECKS_OUT ?= build/checks$(PRODUCT)
CHECK_THREADS ?= 4
ENH_INSTANCE := u_enh

# PRODUCT
# Each product's checks read its own UPF, case sets and engine count. Levels keep the module
# names, so only their folders carry the product's suffix.
CHECK_UPF ?= upf/$(TOP).upf
CHECK_CASES ?= tests/cases$(PRODUCT)
CHECK_DEFINES := $(addprefix +define+,$(RTL_DEFINES))
ENH_CHAINS := $(if $(filter _x4,$(PRODUCT)),\(1[4-9]\|2[0-5]\),1[4-9])

# The latest netlist or DEF of a level: the routed one once it exists, else the placed one.
latest = $(firstword $(wildcard build/$1/final.$2) build/$1/place.$2)

PARTITION_LEF := build/$(PARTITION)/abstract/$(PARTITION_MODULE).lef
CHECK_LIBRARY = --platform $(PLATFORM_DIR) $(addprefix --lef ,$(PARTITION_LEF) $(MACRO_LEFS))

KIT_VERILOG ?= $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
VT_MODELS := $(CHECKS_OUT)/cells/vt_models.v
MACRO_MODELS := rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv
NETLIST_MODELS = $(KIT_MODELS) $(VT_MODELS) $(MACRO_MODELS)

CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

OWN_CHECKS := floorplan-check floorplan-check-top scan-shift-check reset-x-check clamp-check \
  isolation-check power-sequence-check vt-utilization-check flat-timing-check

# Bad inputs of a check that has several; any other check has CHECK-bad.
BAD_floorplan-check-top := floorplan-check-top-bad floorplan-check-top-outline-bad
BAD_clamp-check := clamp-check-bad clamp-check-value-bad clamp-check-missing-bad
bad_variants = $(or $(BAD_$1),$1-bad)
CHECK_SEQUENCE := $(foreach check,$(OWN_CHECKS),$(call bad_variants,$(check)) $(check))

.PHONY: checks $(OWN_CHECKS) $(foreach check,$(OWN_CHECKS),$(call bad_variants,$(check)))

# Each check is first seen to fail on its bad inputs. Every check runs, and the target
# fails if any of them did.
checks:
	@failed=""; for target in $(CHECK_SEQUENCE); do \
	  $(CHECKS_MAKE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed"

# File lists are written on every call, so a bench never runs on another call's files.
write_list = mkdir -p $(dir $1) && printf '%s\n' $2 > $1

$(VT_MODELS): $(KIT_MODELS) scripts/vt_models.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/vt_models.py $(KIT_MODELS) --flavour L --flavour SL -o $@

$(KIT_MODELS):
	@echo "no kit cell model $@ (PLATFORM_DIR is '$(PLATFORM_DIR)')" >&2; exit 1

# FLOORPLAN
# The partition's check and its bad case stand with CI's (mk/ci.mk). The top's holds its pin
# sides, macro orientations, outline, keep-outs, layers and chains, from its latest DEF and
# its settings. The partition's DEF gives the content of u_enh to the utilization over
# both levels.
FLOORPLAN_OUT ?= $(CHECKS_OUT)/floorplan
FLOORPLAN_TOP_DEF ?= $(call latest,$(TOP),def)
FLOORPLAN_PARTITION_DEF ?= $(call latest,$(PARTITION),def)
FLOORPLAN_SETTINGS := flow/settings/outline$(PRODUCT).mk flow/settings/$(TOP).mk

floorplan-check-top:
	@mkdir -p $(FLOORPLAN_OUT)
	$(PYTHON) scripts/check_floorplan.py --design $(TOP_MODULE) --level $(TOP) --def $(FLOORPLAN_TOP_DEF) \
	  $(addprefix --settings ,$(FLOORPLAN_SETTINGS)) --lef $(PARTITION_LEF) \
	  --block $(PARTITION_MODULE)=$(FLOORPLAN_PARTITION_DEF) > $(FLOORPLAN_OUT)/floorplan.log; \
	  status=$$?; cat $(FLOORPLAN_OUT)/floorplan.log; exit $$status

# The bad layout has ahb_hresp on the west edge and the partition mirrored, so that its pins
# face north.
floorplan-check-top-bad:
	@mkdir -p $(CHECKS_OUT)/floorplan_bad
	sed -f tests/cases/floorplan_top_bad.sed $(FLOORPLAN_TOP_DEF) > $(CHECKS_OUT)/floorplan_bad/$(TOP).def
	! cmp -s $(FLOORPLAN_TOP_DEF) $(CHECKS_OUT)/floorplan_bad/$(TOP).def
	! $(CHECKS_MAKE) floorplan-check-top FLOORPLAN_OUT=$(CHECKS_OUT)/floorplan_bad \
	  FLOORPLAN_TOP_DEF=$(CHECKS_OUT)/floorplan_bad/$(TOP).def
	@echo "The top's floorplan check fails on tests/cases/floorplan_top_bad.sed as it should."
	grep -q '^FAIL  orientation  u_enh (FS) faces north$$' $(CHECKS_OUT)/floorplan_bad/floorplan.log
	grep -q '^FAIL  pin_sides .*; 1 on the wrong side (ahb_hresp on west, wanted south)$$' \
	  $(CHECKS_OUT)/floorplan_bad/floorplan.log
	test "$$(grep -c '^FAIL' $(CHECKS_OUT)/floorplan_bad/floorplan.log)" -eq 2

# The bad outline is 200 um tall, which leaves the aspect and the utilization out of their
# bands while the partition stays north of the core's centre.
floorplan-check-top-outline-bad:
	@mkdir -p $(CHECKS_OUT)/floorplan_outline_bad
	sed -f tests/cases/floorplan_top_outline_bad.sed $(FLOORPLAN_TOP_DEF) > $(CHECKS_OUT)/floorplan_outline_bad/$(TOP).def
	! cmp -s $(FLOORPLAN_TOP_DEF) $(CHECKS_OUT)/floorplan_outline_bad/$(TOP).def
	! $(CHECKS_MAKE) floorplan-check-top FLOORPLAN_OUT=$(CHECKS_OUT)/floorplan_outline_bad \
	  FLOORPLAN_TOP_DEF=$(CHECKS_OUT)/floorplan_outline_bad/$(TOP).def
	@echo "The top's floorplan check fails on tests/cases/floorplan_top_outline_bad.sed as it should."
	grep -q '^FAIL  aspect       die [0-9.]* by 200.0 um, ' $(CHECKS_OUT)/floorplan_outline_bad/floorplan.log
	grep -q '^FAIL  utilization  [0-9.]*% of ' $(CHECKS_OUT)/floorplan_outline_bad/floorplan.log
	test "$$(grep -c '^FAIL' $(CHECKS_OUT)/floorplan_outline_bad/floorplan.log)" -eq 2

# SCAN SHIFT
# The chains are traced in the top's netlist with the partition's own netlist in place of
# its macro, and each is shifted with 0011 and 1100 from scan_in to scan_out.
SCAN_OUT ?= $(CHECKS_OUT)/scan
SCAN_TOP_NETLIST ?= $(call latest,$(TOP),v)
SCAN_PARTITION_NETLIST ?= $(call latest,$(PARTITION),v)

scan-shift-check: $(VT_MODELS)
	@mkdir -p $(SCAN_OUT)
	$(PYTHON) scripts/scan_chains.py --netlist $(SCAN_TOP_NETLIST) --top $(TOP_MODULE) \
	  --block $(PARTITION_MODULE)=$(SCAN_PARTITION_NETLIST) $(CHECK_LIBRARY) --table $(SCAN_OUT)/chains.hex
	@$(call write_list,$(SCAN_OUT)/files.f,$(CHECK_DEFINES) $(NETLIST_MODELS) $(SCAN_PARTITION_NETLIST) \
	  $(SCAN_TOP_NETLIST) tests/scan/scan_shift_tb.sv)
	$(call sim_netlist,$(SCAN_OUT)/files.f,scan_shift_tb,+chains=$(SCAN_OUT)/chains.hex) > $(SCAN_OUT)/shift.log 2>&1; \
	  status=$$?; grep -v '^PASS' $(SCAN_OUT)/shift.log | tail -25; \
	  [ $$status -eq 0 ] && grep -q '^scan shift: [0-9]* chains, 0 failed' $(SCAN_OUT)/shift.log

# The bad netlist has the test enable of the partition's clock gates tied low.
scan-shift-check-bad: $(VT_MODELS)
	@mkdir -p $(CHECKS_OUT)/scan_bad
	sed -f tests/cases/scan_shift_bad.sed $(SCAN_PARTITION_NETLIST) > $(CHECKS_OUT)/scan_bad/$(PARTITION).v
	! $(CHECKS_MAKE) scan-shift-check SCAN_OUT=$(CHECKS_OUT)/scan_bad \
	  SCAN_PARTITION_NETLIST=$(CHECKS_OUT)/scan_bad/$(PARTITION).v
	@echo "The scan shift check fails on tests/cases/scan_shift_bad.sed as it should."
	grep -q '^FAIL  chain $(ENH_CHAINS):' $(CHECKS_OUT)/scan_bad/shift.log
	! grep -q '^FAIL  chain [0-9]:' $(CHECKS_OUT)/scan_bad/shift.log

# RESET WITH UNKNOWN STATE
# The RTL starts with every register and memory unknown, and no control output may be
# unknown once the resets are released.
RESET_OUT ?= $(CHECKS_OUT)/reset_x
RESET_RTL ?= $(RTL_FILES)
RESET_MODELS := $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

reset-x-check: $(RESET_MODELS)
	@$(call write_list,$(RESET_OUT)/files.f,$(CHECK_DEFINES) $(RESET_MODELS) $(MACRO_MODELS) $(RESET_RTL) \
	  tests/xsim/reset_x_tb.sv)
	$(call sim_run,$(RESET_OUT)/files.f,reset_x_tb,) > $(RESET_OUT)/reset.log 2>&1; \
	  status=$$?; tail -8 $(RESET_OUT)/reset.log; \
	  [ $$status -eq 0 ] && grep -q '^reset: [0-9]* cycles after reset, 0 with an unknown' $(RESET_OUT)/reset.log

# The bad RTL leaves se_last out of the packer's reset.
reset-x-check-bad:
	@mkdir -p $(CHECKS_OUT)/reset_x_bad/rtl
	sed -f tests/cases/reset_x_bad.sed rtl/cabac_packer.sv > $(CHECKS_OUT)/reset_x_bad/rtl/cabac_packer.sv
	! cmp -s rtl/cabac_packer.sv $(CHECKS_OUT)/reset_x_bad/rtl/cabac_packer.sv
	! $(CHECKS_MAKE) reset-x-check RESET_OUT=$(CHECKS_OUT)/reset_x_bad \
	  RESET_RTL="$(patsubst rtl/cabac_packer.sv,$(CHECKS_OUT)/reset_x_bad/rtl/cabac_packer.sv,$(RTL_FILES))"
	@echo "The reset check fails on tests/cases/reset_x_bad.sed as it should."
	grep -q '^FAIL .*unknown se_last$$' $(CHECKS_OUT)/reset_x_bad/reset.log

# CLAMP COUNT
# The switched domain, its isolation strategy and interface cells come from the UPF. The
# isolation signal is a net of the top's RTL, found in the netlist by the kept cell that
# drives it.
CLAMP_OUT ?= $(CHECKS_OUT)/clamps
CLAMP_NETLIST ?= $(call latest,$(TOP),v)
CLAMP_UPF ?= $(CHECK_UPF)
CLAMP_CLOSED_WHEN := enh_iso_en=1 test_mode=0

clamp-check:
	@mkdir -p $(CLAMP_OUT)
	$(PYTHON) scripts/clamp_count.py --upf $(CLAMP_UPF) --netlist $(CLAMP_NETLIST) --top $(TOP_MODULE) \
	  --rtl rtl/$(TOP_MODULE).sv \
	  $(addprefix --liberty ,$(SS_LIBS)) $(addprefix --closed-when ,$(CLAMP_CLOSED_WHEN)) $(CHECK_LIBRARY) \
	  > $(CLAMP_OUT)/clamps.log; status=$$?; cat $(CLAMP_OUT)/clamps.log; exit $$status

# The bad netlist ties the enable of the clamp on the partition's scan_out[0] high.
clamp-check-bad:
	@mkdir -p $(CHECKS_OUT)/clamps_bad
	sed -f tests/cases/clamp_bad.sed $(CLAMP_NETLIST) > $(CHECKS_OUT)/clamps_bad/$(TOP).v
	! $(CHECKS_MAKE) clamp-check CLAMP_OUT=$(CHECKS_OUT)/clamps_bad \
	  CLAMP_NETLIST=$(CHECKS_OUT)/clamps_bad/$(TOP).v
	@echo "The clamp count fails on tests/cases/clamp_bad.sed as it should."
	grep -q "^FAIL  $(ENH_INSTANCE)/scan_out\[0\]: .*B comes from 1'b1, not " $(CHECKS_OUT)/clamps_bad/clamps.log

# The bad UPF asks for a clamp value of 1, which no AND clamp gives.
clamp-check-value-bad:
	@mkdir -p $(CHECKS_OUT)/clamps_value_bad
	sed -f tests/cases/clamp_value_bad.sed $(CHECK_UPF) > $(CHECKS_OUT)/clamps_value_bad/$(notdir $(CHECK_UPF))
	! cmp -s $(CHECK_UPF) $(CHECKS_OUT)/clamps_value_bad/$(notdir $(CHECK_UPF))
	! $(CHECKS_MAKE) clamp-check CLAMP_OUT=$(CHECKS_OUT)/clamps_value_bad \
	  CLAMP_UPF=$(CHECKS_OUT)/clamps_value_bad/$(notdir $(CHECK_UPF))
	@echo "The clamp count fails on tests/cases/clamp_value_bad.sed as it should."
	grep -q '^FAIL  $(ENH_INSTANCE)/rec_valid\[0\]: .*clamps to 0 with data 0, the UPF asks 1' \
	  $(CHECKS_OUT)/clamps_value_bad/clamps.log
	grep -q '^clamps: .* 0 clamped as the UPF gives,' $(CHECKS_OUT)/clamps_value_bad/clamps.log

# The bad netlist has a buffer in place of the clamp on the partition's in_credit[0], so the
# output reaches the landing logic unclamped.
clamp-check-missing-bad:
	@mkdir -p $(CHECKS_OUT)/clamps_missing_bad
	sed -f tests/cases/clamp_missing.sed $(CLAMP_NETLIST) > $(CHECKS_OUT)/clamps_missing_bad/$(TOP).v
	! cmp -s $(CLAMP_NETLIST) $(CHECKS_OUT)/clamps_missing_bad/$(TOP).v
	! $(CHECKS_MAKE) clamp-check CLAMP_OUT=$(CHECKS_OUT)/clamps_missing_bad \
	  CLAMP_NETLIST=$(CHECKS_OUT)/clamps_missing_bad/$(TOP).v
	@echo "The clamp count fails on tests/cases/clamp_missing.sed as it should."
	grep -q '^FAIL  $(ENH_INSTANCE)/in_credit\[0\]: .* comes from .*, not ' $(CHECKS_OUT)/clamps_missing_bad/clamps.log

# ISOLATION
# Two copies of the top's netlist decode the base engines' slices of one case with the
# domain isolated. The outputs of the UPF's switched domain are unknown in one copy and at
# the UPF's clamp value in the other. Both start with their flops at 0, so that the
# partition and unwritten memory words are the only sources of unknowns.
ISOLATION_OUT ?= $(CHECKS_OUT)/isolation
ISOLATION_CASE ?= $(CHECK_CASES)/i_basic
ISOLATION_NETLIST ?= $(call latest,$(TOP),v)

isolation-check: $(VT_MODELS)
	@mkdir -p $(ISOLATION_OUT)
	$(PYTHON) scripts/flop_list.py --netlist $(ISOLATION_NETLIST) --top $(TOP_MODULE) --module enh_off_flops \
	  --copy off=enh_off_tb.dut_off --copy reference=enh_off_tb.dut_reference -o $(ISOLATION_OUT)/flops.sv
	$(PYTHON) scripts/domain_bench.py --upf $(CHECK_UPF) --netlist $(ISOLATION_NETLIST) --top $(TOP_MODULE) \
	  $(CHECK_LIBRARY) --module enh_domain --copy off=enh_off_tb.dut_off --copy reference=enh_off_tb.dut_reference \
	  -o $(ISOLATION_OUT)/domain.sv
	@$(call write_list,$(ISOLATION_OUT)/files.f,$(CHECK_DEFINES) $(NETLIST_MODELS) rtl/cabac_pkg.sv \
	  tests/xsim/cabac_enh_box.sv $(ISOLATION_NETLIST) $(ISOLATION_OUT)/flops.sv $(ISOLATION_OUT)/domain.sv \
	  tests/xsim/enh_off_tb.sv)
	$(call sim_netlist_from_zero,$(ISOLATION_OUT)/files.f,enh_off_tb,+case=$(ISOLATION_CASE)) > $(ISOLATION_OUT)/isolation.log 2>&1; \
	  status=$$?; grep '^FAIL\|^isolation:' $(ISOLATION_OUT)/isolation.log | tail -20; \
	  [ $$status -eq 0 ] && grep -q '^isolation: 0 cycles with differing outputs, 0 flop differences, 0 cycles with an unknown control output, 0 wrong records' $(ISOLATION_OUT)/isolation.log

isolation-check-bad: $(VT_MODELS)
	@mkdir -p $(CHECKS_OUT)/isolation_bad
	sed -f tests/cases/clamp_bad.sed $(ISOLATION_NETLIST) > $(CHECKS_OUT)/isolation_bad/$(TOP).v
	! $(CHECKS_MAKE) isolation-check ISOLATION_OUT=$(CHECKS_OUT)/isolation_bad \
	  ISOLATION_NETLIST=$(CHECKS_OUT)/isolation_bad/$(TOP).v
	@echo "The isolation check fails on tests/cases/clamp_bad.sed as it should."
	grep -q '^FAIL  cycle [0-9]*: outputs differ: scan_out' $(CHECKS_OUT)/isolation_bad/isolation.log

# POWER SEQUENCE
# Both levels' netlists decode two coupled access units. The domain is powered down in the
# middle of an enhancement slice and powered up again with its state unknown, in the order
# of the interface specification, while the base engines keep decoding. The run starts with
# every flop and every word of the top's memories at 0, so that the partition is the only
# source of unknowns.
POWER_OUT ?= $(CHECKS_OUT)/power
POWER_CASE ?= $(CHECK_CASES)/svc_1to1
POWER_NETLIST ?= $(call latest,$(TOP),v)
POWER_PARTITION_NETLIST ?= $(call latest,$(PARTITION),v)
POWER_OPTIONS ?=

power-sequence-check: $(VT_MODELS)
	@mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/flop_list.py --netlist $(POWER_NETLIST) --top $(TOP_MODULE) --module power_sequence_flops \
	  --copy dut=power_sequence_tb.dut -o $(POWER_OUT)/flops.sv
	$(PYTHON) scripts/domain_bench.py --upf $(CHECK_UPF) --netlist $(POWER_NETLIST) --top $(TOP_MODULE) \
	  $(CHECK_LIBRARY) --module enh_domain --copy dut=power_sequence_tb.dut --state $(POWER_PARTITION_NETLIST) \
	  --clear-memories -o $(POWER_OUT)/domain.sv
	@$(call write_list,$(POWER_OUT)/files.f,$(CHECK_DEFINES) $(NETLIST_MODELS) $(POWER_PARTITION_NETLIST) \
	  $(POWER_NETLIST) $(POWER_OUT)/flops.sv $(POWER_OUT)/domain.sv tests/xsim/power_sequence_tb.sv)
	$(call sim_netlist_from_zero,$(POWER_OUT)/files.f,power_sequence_tb,+case=$(POWER_CASE) $(POWER_OPTIONS)) \
	  > $(POWER_OUT)/power.log 2>&1; \
	  status=$$?; grep '^FAIL\|^note\|^power:' $(POWER_OUT)/power.log | tail -24; \
	  [ $$status -eq 0 ] && grep -q '^power: 0 cycles with an unknown always-on flop, 0 with an unknown output, 0 wrong records' $(POWER_OUT)/power.log

# The bad sequence switches the rail off before the isolation is enabled.
power-sequence-check-bad: $(VT_MODELS)
	! $(CHECKS_MAKE) power-sequence-check POWER_OUT=$(CHECKS_OUT)/power_bad POWER_OPTIONS=+isolation_late
	@echo "The power sequence check fails with the isolation enabled late, as it should."
	grep -q '^FAIL  cycle [0-9]* (off): always-on flop ' $(CHECKS_OUT)/power_bad/power.log

# SLVT SHARE AND UTILIZATION
CELLS_OUT ?= $(CHECKS_OUT)/cells
CELLS_TOP_DEF ?= $(call latest,$(TOP),def)
CELLS_PARTITION_DEF ?= $(call latest,$(PARTITION),def)

vt-utilization-check:
	@mkdir -p $(CELLS_OUT)
	$(PYTHON) scripts/vt_utilization.py --def $(CELLS_TOP_DEF) --block $(PARTITION_MODULE)=$(CELLS_PARTITION_DEF) \
	  $(CHECK_LIBRARY) > $(CELLS_OUT)/vt_utilization.log; status=$$?; cat $(CELLS_OUT)/vt_utilization.log; exit $$status

# The bad layout has every RVT cell of the top turned into its SLVT twin.
vt-utilization-check-bad:
	@mkdir -p $(CHECKS_OUT)/cells_bad
	sed -f tests/cases/vt_bad.sed $(CELLS_TOP_DEF) > $(CHECKS_OUT)/cells_bad/$(TOP).def
	! $(CHECKS_MAKE) vt-utilization-check CELLS_OUT=$(CHECKS_OUT)/cells_bad \
	  CELLS_TOP_DEF=$(CHECKS_OUT)/cells_bad/$(TOP).def
	@echo "The SLVT and utilization check fails on tests/cases/vt_bad.sed as it should."
	grep -q '^FAIL  cells: SLVT is .* over 28%' $(CHECKS_OUT)/cells_bad/vt_utilization.log

# FLAT TIMING
# Both levels' netlists are timed as one design with the top's constraints, each with its
# own parasitics, in one session for each corner and mode. A level's parasitics come from
# its file for the corner if the router writes one, else from its single file.
FLAT_OUT ?= $(CHECKS_OUT)/flat
FLAT_CORNERS := SS FF
FLAT_MODES := func func_enh_off scan_shift
FLAT_NETLIST ?= $(call latest,$(TOP),v)
FLAT_PARTITION_NETLIST ?= $(call latest,$(PARTITION),v)
FLAT_SPEF ?= build/$(TOP)/final_CORNER.spef build/$(TOP)/final.spef
FLAT_PARTITION_SPEF ?= build/$(PARTITION)/final_CORNER.spef build/$(PARTITION)/final.spef

flat-timing-check: private THREADS = $(CHECK_THREADS)
flat-timing-check:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.tsv
	@for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  echo "flat timing: $$corner $$mode"; \
	  FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_INSTANCE=$(ENH_INSTANCE) FLAT_NETLIST=$(FLAT_NETLIST) \
	  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_SPEF="$(FLAT_SPEF)" \
	  FLAT_PARTITION_SPEF="$(FLAT_PARTITION_SPEF)" FLAT_RESULT=$(FLAT_OUT)/$${corner}_$$mode.tsv \
	    $(LAYOUT_RUN) scripts/flat_timing.tcl > $(FLAT_OUT)/$${corner}_$$mode.log 2>&1 \
	    || grep -h 'flat timing:\|^flat:' $(FLAT_OUT)/$${corner}_$$mode.log; \
	done; done
	$(PYTHON) scripts/flat_timing_table.py --folder $(FLAT_OUT) $(addprefix --corner ,$(FLAT_CORNERS)) \
	  $(addprefix --mode ,$(FLAT_MODES)) > $(FLAT_OUT)/table.txt; status=$$?; cat $(FLAT_OUT)/table.txt; exit $$status

# The bad parasitics hold one net, and are read for both levels.
flat-timing-check-bad:
	! $(CHECKS_MAKE) flat-timing-check FLAT_OUT=$(CHECKS_OUT)/flat_bad \
	  FLAT_SPEF=tests/cases/flat_timing_bad.spef FLAT_PARTITION_SPEF=tests/cases/flat_timing_bad.spef
	@echo "The flat timing check fails on tests/cases/flat_timing_bad.spef as it should."
	grep -q 'loaded nets without parasitics' $(CHECKS_OUT)/flat_bad/SS_func.log

# MUTANT PROOFS
# Survivors of the mutant check that change no output of their unit. Each proof is built
# from the RTL and a mutation in tests/cases, runs under its own time-out, and any result
# but a proof fails. The proofs take about half an hour, so they stay out of OWN_CHECKS.
.PHONY: mutant-proofs mutant-proofs-bad
PROOFS_OUT ?= build/proofs/mutants
MUTANT_PROOF_NAMES ?=
PROOF_JOBS ?= 3
PROOF_TIMEOUT ?=

mutant-proofs:
	@mkdir -p $(PROOFS_OUT)
	$(PYTHON) scripts/mutant_proofs.py --out $(PROOFS_OUT) --jobs $(PROOF_JOBS) \
	  $(if $(PROOF_TIMEOUT),--timeout $(PROOF_TIMEOUT)) $(MUTANT_PROOF_NAMES) > $(PROOFS_OUT)/proofs.log 2>&1; \
	  status=$$?; cat $(PROOFS_OUT)/proofs.log; \
	  [ $$status -eq 0 ] && grep -q '^mutant proofs: [1-9][0-9]* run, 0 failed' $(PROOFS_OUT)/proofs.log

# The bad inputs are a mutant that the bench catches, in the load of the inter-layer
# controller's enh_data, and the longest proof cut short by a time-out of 30 s.
mutant-proofs-bad:
	! $(CHECKS_MAKE) mutant-proofs PROOFS_OUT=build/proofs/mutants_bad MUTANT_PROOF_NAMES=enh2
	@echo "The mutant proofs fail on tests/cases/mutant_enh2.sed as they should."
	grep -q '^FAIL  enh2 .*: refuted;' build/proofs/mutants_bad/proofs.log
	! $(CHECKS_MAKE) mutant-proofs PROOFS_OUT=build/proofs/mutants_short MUTANT_PROOF_NAMES=top7_activation \
	  PROOF_TIMEOUT=30
	@echo "The mutant proofs fail on a time-out as they should."
	grep -q '^FAIL  top7_activation .*: undecided; time-out;' build/proofs/mutants_short/proofs.log
