LEVEL ?= cabac_enh
PARTITION := cabac_enh
TOP := iwerne_cabac
THREADS ?= 4
PLACE_THREADS ?= 8

include flow/kit.mk
include tools/tools.mk
include flow/settings/outline.mk
include flow/settings/$(LEVEL).mk

B := build/$(LEVEL)
RTL_FILES ?= rtl/cabac_pkg.sv $(filter-out rtl/cabac_pkg.sv,$(sort $(wildcard rtl/*.sv)))
UPF_FILE ?= upf/iwerne_cabac.upf
STAMP := python3 flow/stamp.py
LEVEL_SETTINGS := flow/settings/$(LEVEL).mk flow/settings/outline.mk flow/kit.mk tools/tools.mk
# Values that a stage reads go into its signature too, since make may take them from its command line.
values = $(foreach name,$1,"-$(name)=$($(name))")
# The top's layout stages also read the partition's views.
PARTITION_VIEWS := $(if $(filter $(TOP),$(LEVEL)),$(addprefix build/$(PARTITION)/,abstract/$(PARTITION).lef \
  abstract/$(PARTITION)_SS.lib reports/place_area.txt))

export LEVEL DESIGN_NAME THREADS PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS FF_LIBS TT_LIBS
export SDC_FILE SCAN_SDC_FILE UPF_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V
export MACRO_ROWS_HALO PDN_TCL SCAN_CHAINS SCAN_PLAN PLACE_DENSITY DONT_USE REPAIR_DESIGN_ARGS PLACE_REPORTS_TCL CORE_UTILIZATION CORE_ASPECT CORE_SIZE FENCE_SHARE
export PARTITION TOP

.PHONY: synth floorplan power_grid scan place abstract ci-flow run versions clean FORCE
FORCE:

# SYNTHESIS
synth: $(B)/synth.v

$(B)/stamps/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILE) constraints/margins.sdc tools/synth.tcl $(LEVEL_SETTINGS) \
	  $(call values,VTS DONT_USE SYNTH_CLOCK_GATE SYNTH_CLOCK_GATE_BITS SYNTH_BLACKBOXES)

$(B)/synth.v: $(B)/stamps/synth
	@mkdir -p $(B)/logs
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_OUT=$(B) SYNTH_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(SDC_FILE) \
	SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS) $(SYNTH_RUN) > $(B)/logs/synth.log 2>&1 \
	  || { tail -20 $(B)/logs/synth.log; exit 1; }
	@grep -h "cells\|area" $(B)/synth_area.json

# FLOORPLAN
# Both levels share one outline, so each floorplan reads the other level's cell area.
floorplan: $(B)/floorplan.odb

$(B)/stamps/floorplan: build/$(PARTITION)/synth.v build/$(TOP)/synth.v \
  $(if $(filter $(TOP),$(LEVEL)),build/$(PARTITION)/abstract/$(PARTITION).lef) FORCE
	@$(STAMP) $@ $(B)/synth.v build/$(PARTITION)/synth_area.json build/$(TOP)/synth_area.json \
	  $(SDC_FILE) constraints/margins.sdc flow/load.tcl flow/floorplan.tcl flow/floorplan.py $(LEVEL_SETTINGS) \
	  $(if $(filter $(TOP),$(LEVEL)),$(UPF_FILE)) $(PARTITION_VIEWS) \
	  $(call values,CORE_UTILIZATION CORE_ASPECT CORE_SIZE FENCE_SHARE MACRO_ROWS_HALO MIN_ROUTING_LAYER MAX_ROUTING_LAYER)

$(B)/floorplan.odb: $(B)/stamps/floorplan
	$(LAYOUT_RUN) flow/floorplan.tcl > $(B)/logs/floorplan.log 2>&1 || { tail -30 $(B)/logs/floorplan.log; exit 1; }
	@$(CONSTRAINTS_MATCH) $(B)/logs/floorplan.log

ifeq ($(LEVEL),$(PARTITION))
build/$(TOP)/synth.v: FORCE
	$(MAKE) --no-print-directory LEVEL=$(TOP) synth
else
build/$(PARTITION)/synth.v: FORCE
	$(MAKE) --no-print-directory LEVEL=$(PARTITION) synth
endif

# POWER GRID
power_grid: $(B)/power_grid.odb

$(B)/stamps/power_grid: $(B)/floorplan.odb FORCE
	@$(STAMP) $@ $(B)/floorplan.odb flow/load.tcl flow/power_grid.tcl $(PDN_TCL) $(LEVEL_SETTINGS) $(PARTITION_VIEWS) \
	  $(call values,PDN_TCL)

$(B)/power_grid.odb: $(B)/stamps/power_grid
	$(LAYOUT_RUN) flow/power_grid.tcl > $(B)/logs/power_grid.log 2>&1 || { tail -30 $(B)/logs/power_grid.log; exit 1; }

# SCAN SWAP
scan: $(B)/scan.odb

$(B)/stamps/scan: $(B)/power_grid.odb FORCE
	@$(STAMP) $@ $(B)/power_grid.odb flow/load.tcl flow/scan_swap.tcl $(LEVEL_SETTINGS) $(PARTITION_VIEWS)

$(B)/scan.odb: $(B)/stamps/scan
	$(LAYOUT_RUN) flow/scan_swap.tcl > $(B)/logs/scan.log 2>&1 || { tail -30 $(B)/logs/scan.log; exit 1; }

# GLOBAL PLACEMENT
# One long run, so it may take more threads.
place: $(B)/place.odb

$(B)/stamps/place: $(B)/scan.odb FORCE
	@$(STAMP) $@ $(B)/scan.odb $(SDC_FILE) constraints/margins.sdc flow/load.tcl flow/place.tcl flow/scan_stitch.py \
	  flow/image.tcl $(PLACE_REPORTS_TCL) $(LEVEL_SETTINGS) $(PARTITION_VIEWS) \
	  $(call values,PLACE_THREADS PLACE_DENSITY SCAN_CHAINS SCAN_PLAN DONT_USE REPAIR_DESIGN_ARGS)

$(B)/place.odb: private THREADS = $(PLACE_THREADS)
$(B)/place.odb: $(B)/stamps/place
	$(LAYOUT_RUN) flow/place.tcl > $(B)/logs/place.log 2>&1 \
	  || { tail -30 $(B)/logs/place.log; exit 1; }
	@$(CONSTRAINTS_MATCH) $(B)/logs/place.log
	$(IMAGE_RUN) flow/image.tcl > $(B)/logs/image.log 2>&1 || { tail -30 $(B)/logs/image.log; exit 1; }

# PARTITION VIEWS
# The top places against the partition's abstract and its timing views, one session a corner.
ifeq ($(LEVEL),$(PARTITION))
abstract: $(B)/abstract/$(PARTITION).lef

$(B)/stamps/abstract: $(B)/place.odb FORCE
	@$(STAMP) $@ $(B)/place.odb flow/load.tcl flow/abstract.tcl $(SDC_FILE) constraints/margins.sdc

$(B)/abstract/$(PARTITION).lef: $(B)/stamps/abstract
	@mkdir -p $(B)/abstract
	for corner in SS FF TT; do \
	  VIEW_CORNER=$$corner $(LAYOUT_RUN) flow/abstract.tcl > $(B)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(B)/logs/abstract_$$corner.log; exit 1; }; \
	done
else
abstract build/$(PARTITION)/abstract/$(PARTITION).lef: FORCE
	$(MAKE) --no-print-directory LEVEL=$(PARTITION) abstract
endif

# LATER STAGES
# Clock tree, routing, GDS and the hand-off views follow the placement here.

# CONTINUOUS INTEGRATION
ci-flow:
	$(MAKE) --no-print-directory LEVEL=$(PARTITION) place

# Any script in the layout tool with this level's settings, for debugging.
run:
	$(LAYOUT_RUN) $(SCRIPT)

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf build/$(LEVEL)
include mk/ci.mk
