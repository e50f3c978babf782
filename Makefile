# PRODUCTS
# The release builds three engines. PRODUCT=_x4 builds the four-engine derivative, whose
# levels carry the suffix in their names, folders and settings but keep the module names.
# A level named with the suffix selects its product.
ifeq ($(origin PRODUCT),undefined)
PRODUCT := $(if $(filter %_x4,$(LEVEL)),_x4)
endif
LEVEL ?= cabac_enh$(PRODUCT)
PARTITION := cabac_enh$(PRODUCT)
TOP := iwerne_cabac$(PRODUCT)
PARTITION_MODULE := cabac_enh
TOP_MODULE := iwerne_cabac
ifeq ($(filter $(LEVEL),$(PARTITION) $(TOP)),)
$(error LEVEL $(LEVEL) is neither $(PARTITION) nor $(TOP) of PRODUCT '$(PRODUCT)')
endif
THREADS ?= 4
SYNTH_GOAL ?= balanced
PLACE_THREADS ?= 8
ROUTE_THREADS ?= 8

# A level that sets ECO_STAGE mends the routed layout in a stage of its own. Both are set
# here, ahead of the level's settings, so that a top's values never reach its partition's
# make through the environment.
ECO_STAGE :=
ECO_HELD_PARTITION_PINS :=

include flow/kit.mk
include tools/tools.mk
include flow/settings/outline$(PRODUCT).mk
include flow/settings/$(LEVEL).mk

B := build/$(LEVEL)
RTL_FILES ?= rtl/cabac_pkg.sv $(filter-out rtl/cabac_pkg.sv,$(sort $(wildcard rtl/*.sv)))
UPF_FILE ?= upf/iwerne_cabac.upf
STAMP := python3 flow/stamp.py
LEVEL_SETTINGS := flow/settings/$(LEVEL).mk flow/settings/outline$(PRODUCT).mk flow/kit.mk tools/tools.mk
# Values that a stage reads go into its signature too, since make may take them from its command line.
values = $(foreach name,$1,"-$(name)=$($(name))")
# The top's layout stages also read the partition's views.
PARTITION_VIEWS := $(if $(filter $(TOP),$(LEVEL)),$(addprefix build/$(PARTITION)/,abstract/$(PARTITION_MODULE).lef \
  abstract/$(PARTITION_MODULE)_SS.lib abstract/$(PARTITION_MODULE)_FF.lib reports/place_area.txt))

export LEVEL DESIGN_NAME THREADS PLATFORM_DIR TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIBS SS_LIBS FF_LIBS TT_LIBS
export SDC_FILE SCAN_SDC_FILE UPF_FILE MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V
export MACRO_ROWS_HALO PDN_TCL SCAN_CHAINS SCAN_PLAN PLACE_DENSITY DONT_USE REPAIR_DESIGN_ARGS PLACE_REPORTS_TCL CORE_UTILIZATION CORE_ASPECT CORE_SIZE FENCE_SHARE
export CTS_ROOT_BUFFER CTS_BUFFERS CTS_ARGS SETUP_MARGIN HOLD_MARGIN ROUTE_SETTINGS_TCL
export ECO_STAGE ECO_HELD_PARTITION_PINS HOLD_CELLS MIN_CLOCK_LAYER ROUTING_ADJUSTMENT ROUTE_SETUP_FLOOR ROUTE_HOLD_FLOOR FILL_CELLS DETAILED_ROUTE_ARGS
export PARTITION TOP PARTITION_MODULE TOP_MODULE

.PHONY: synth floorplan power_grid scan place cts groute route eco gds abstract handoff signoff ci-flow run versions clean ir-maps FORCE
FORCE:

# SYNTHESIS
synth: $(B)/synth.v

$(B)/stamps/synth: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FILE) constraints/margins.sdc tools/synth.tcl $(LEVEL_SETTINGS) \
	  $(call values,VTS DONT_USE SYNTH_CLOCK_GATE SYNTH_CLOCK_GATE_BITS SYNTH_BLACKBOXES SYNTH_EFFORT SYNTH_GOAL) \
	  $(if $(RTL_DEFINES),$(call values,RTL_DEFINES))

$(B)/synth.v: $(B)/stamps/synth
	@mkdir -p $(B)/logs
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_OUT=$(B) SYNTH_FILES="$(RTL_FILES)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" SYNTH_DEFINES="$(RTL_DEFINES)" \
	SYNTH_LIBS="$(SS_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(SDC_FILE) \
	SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" SYNTH_CLOCK_GATE_BITS=$(SYNTH_CLOCK_GATE_BITS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_GOAL=$(SYNTH_GOAL) $(SYNTH_RUN) > $(B)/logs/synth.log 2>&1 \
	  || { tail -20 $(B)/logs/synth.log; exit 1; }
	@grep -h "cells\|area" $(B)/synth_area.json

# FLOORPLAN
# Both levels share one outline, so each floorplan reads the other level's cell area.
floorplan: $(B)/floorplan.odb

$(B)/stamps/floorplan: build/$(PARTITION)/synth.v build/$(TOP)/synth.v \
  $(if $(filter $(TOP),$(LEVEL)),build/$(PARTITION)/abstract/$(PARTITION_MODULE).lef) FORCE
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
	$(if $(filter $(TOP),$(LEVEL)),@$(SOURCES_CHECK))

# The top's sign-off reads the bumps' feed points from a committed copy, so the stage fails
# when the grid script writes others.
SOURCES_COPY := signoff/$(TOP).sources.toml
SOURCES_CHECK = grep -v '^\#' $(SOURCES_COPY) | cmp -s - $(B)/power_sources.toml \
  || { echo "power grid: the feed points in $(B)/power_sources.toml differ from $(SOURCES_COPY)"; exit 1; }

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

# CLOCK TREE
cts: $(B)/cts.odb

$(B)/stamps/cts: $(B)/place.odb FORCE
	@$(STAMP) $@ $(B)/place.odb $(SDC_FILE) constraints/margins.sdc flow/load.tcl flow/figures.tcl flow/clock_tree.tcl \
	  $(ROUTE_SETTINGS_TCL) $(LEVEL_SETTINGS) $(PARTITION_VIEWS) \
	  $(call values,ROUTE_THREADS CTS_ROOT_BUFFER CTS_BUFFERS CTS_ARGS SETUP_MARGIN HOLD_MARGIN DONT_USE HOLD_CELLS)

$(B)/cts.odb: private THREADS = $(ROUTE_THREADS)
$(B)/cts.odb: $(B)/stamps/cts
	$(LAYOUT_RUN) flow/clock_tree.tcl > $(B)/logs/cts.log 2>&1 || { tail -30 $(B)/logs/cts.log; exit 1; }
	@$(CONSTRAINTS_MATCH) $(B)/logs/cts.log

# GLOBAL ROUTE
groute: $(B)/groute.odb

$(B)/stamps/groute: $(B)/cts.odb FORCE
	@$(STAMP) $@ $(B)/cts.odb $(SDC_FILE) constraints/margins.sdc flow/load.tcl flow/figures.tcl flow/global_route.tcl \
	  $(ROUTE_SETTINGS_TCL) $(LEVEL_SETTINGS) $(PARTITION_VIEWS) \
	  $(call values,ROUTE_THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT SETUP_MARGIN \
	  HOLD_MARGIN ROUTE_SETUP_FLOOR ROUTE_HOLD_FLOOR DONT_USE HOLD_CELLS)

$(B)/groute.odb: private THREADS = $(ROUTE_THREADS)
$(B)/groute.odb: $(B)/stamps/groute
	$(LAYOUT_RUN) flow/global_route.tcl > $(B)/logs/groute.log 2>&1 || { tail -30 $(B)/logs/groute.log; exit 1; }
	@$(CONSTRAINTS_MATCH) $(B)/logs/groute.log

# DETAILED ROUTE
# Fillers, detailed routing, checks, the final database and netlist, extraction and the picture.
# With an ECO stage the route's outputs are named route.*, and the picture waits for the ECO.
ROUTE_OUTPUT := $(if $(ECO_STAGE),route,final)
FINAL_IMAGE = IMAGE_STAGE=final $(IMAGE_RUN) flow/image.tcl > $(B)/logs/final_image.log 2>&1 \
  || { tail -30 $(B)/logs/final_image.log; exit 1; }
route: $(B)/$(ROUTE_OUTPUT).def

$(B)/stamps/route: $(B)/groute.odb FORCE
	@$(STAMP) $@ $(B)/groute.odb $(SDC_FILE) constraints/margins.sdc flow/load.tcl flow/figures.tcl flow/detail_route.tcl \
	  flow/image.tcl $(ROUTE_SETTINGS_TCL) $(LEVEL_SETTINGS) $(PARTITION_VIEWS) \
	  $(call values,ROUTE_THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER FILL_CELLS DETAILED_ROUTE_ARGS) \
	  $(if $(ECO_STAGE),$(call values,ECO_STAGE))

$(B)/$(ROUTE_OUTPUT).def: private THREADS = $(ROUTE_THREADS)
$(B)/$(ROUTE_OUTPUT).def: $(B)/stamps/route
	$(LAYOUT_RUN) flow/detail_route.tcl > $(B)/logs/route.log 2>&1 || { tail -30 $(B)/logs/route.log; exit 1; }
	@$(CONSTRAINTS_MATCH) $(B)/logs/route.log
	$(if $(ECO_STAGE),,$(FINAL_IMAGE))

# ECO
# Hold repair on the routed level, and at the top the drivers of held partition inputs. Only the new and resized cells are legalized, and only
# their nets are routed again.
ifneq ($(ECO_STAGE),)
eco: $(B)/final.def

$(B)/stamps/eco: $(B)/route.def FORCE
	@$(STAMP) $@ $(B)/route.odb $(B)/route.spef $(SDC_FILE) constraints/margins.sdc flow/load.tcl flow/figures.tcl \
	  flow/eco.tcl flow/image.tcl $(ROUTE_SETTINGS_TCL) $(LEVEL_SETTINGS) $(PARTITION_VIEWS) \
	  $(call values,ROUTE_THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER HOLD_MARGIN DONT_USE HOLD_CELLS \
	  FILL_CELLS DETAILED_ROUTE_ARGS) $(if $(ECO_HELD_PARTITION_PINS),$(call values,ECO_HELD_PARTITION_PINS))

$(B)/final.def: private THREADS = $(ROUTE_THREADS)
$(B)/final.def: $(B)/stamps/eco
	$(LAYOUT_RUN) flow/eco.tcl > $(B)/logs/eco.log 2>&1 || { tail -30 $(B)/logs/eco.log; exit 1; }
	@$(CONSTRAINTS_MATCH) $(B)/logs/eco.log
	$(FINAL_IMAGE)
endif

# GDS
# KLayout streams the routed DEF with the cells' own layouts, and the partition's GDS at the top.
# The memories have no layout, and stay empty cells.
gds: $(B)/final.gds

LEVEL_GDS := $(SC_GDS) $(if $(filter $(TOP),$(LEVEL)),build/$(PARTITION)/final.gds)
LEVEL_LEFS := $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS) $(if $(filter $(TOP),$(LEVEL)),build/$(PARTITION)/abstract/$(PARTITION_MODULE).lef)

$(B)/stamps/gds: $(B)/final.def $(if $(filter $(TOP),$(LEVEL)),build/$(PARTITION)/final.gds) FORCE
	@$(STAMP) $@ $(B)/final.def flow/gds.py $(KLAYOUT_TECH) $(LEVEL_LEFS) $(LEVEL_GDS) $(call values,GDS_ALLOW_EMPTY)

$(B)/final.gds: $(B)/stamps/gds
	python3 flow/gds.py --def $(B)/final.def --tech $(KLAYOUT_TECH) --lef $(LEVEL_LEFS) --gds $(LEVEL_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_NAME) --out $@ > $(B)/logs/gds.log 2>&1 \
	  || { tail -30 $(B)/logs/gds.log; exit 1; }
	@tail -1 $(B)/logs/gds.log

# VIEWS
# LEF and a timing view for each corner, from the routed level, one session a corner. The top
# places the partition by them.
abstract: $(B)/abstract/$(DESIGN_NAME).lef

$(B)/stamps/abstract: $(B)/final.def FORCE
	@$(STAMP) $@ $(B)/final.odb $(B)/final.spef flow/load.tcl flow/abstract.tcl $(SDC_FILE) constraints/margins.sdc \
	  $(PARTITION_VIEWS) $(if $(filter $(TOP),$(LEVEL)),build/$(PARTITION)/abstract/$(PARTITION_MODULE)_TT.lib)

$(B)/abstract/$(DESIGN_NAME).lef: $(B)/stamps/abstract
	@mkdir -p $(B)/abstract
	for corner in SS FF TT; do \
	  VIEW_CORNER=$$corner $(LAYOUT_RUN) flow/abstract.tcl > $(B)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -30 $(B)/logs/abstract_$$corner.log; exit 1; }; \
	done

ifeq ($(LEVEL),$(TOP))
build/$(PARTITION)/abstract/$(PARTITION_MODULE).lef build/$(PARTITION)/final.gds &: FORCE
	$(MAKE) --no-print-directory LEVEL=$(PARTITION) abstract gds
endif

# HAND-OFF
# Views and routed databases of both levels, copied under their own names, and the UPF.
HANDOFF := build/handoff$(PRODUCT)
HANDOFF_RUN ?=

# Each mode's constraints are written out plain by the layout tool, since the sources read
# helpers that only this machine has. doc/handoff.sha256 is the manifest that is committed.
handoff:
	$(MAKE) --no-print-directory LEVEL=$(PARTITION) gds abstract
	$(MAKE) --no-print-directory LEVEL=$(TOP) gds abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(TOP) $(HANDOFF)/ir
	cp $(UPF_FILE) $(HANDOFF)/$(TOP)/$(TOP).upf
	cp $(IR_MAP_FILES) $(HANDOFF)/ir/
	for level in $(PARTITION) $(TOP); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp build/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
	  cp build/$$level/final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp build/$$level/final.odb $(HANDOFF)/$$level/$$level.odb; \
	  cp build/$$level/final.def $(HANDOFF)/$$level/$$level.def; \
	  module=$${level%$(PRODUCT)}; \
	  cp build/$$level/abstract/$$module.lef $(HANDOFF)/$$level/$$level.lef; \
	  for corner in SS TT FF; do \
	    cp build/$$level/abstract/$${module}_$$corner.lib $(HANDOFF)/$$level/$${level}_$$corner.lib; \
	  done; \
	  for sdc in constraints/$${level}_func*.sdc constraints/$${level}_scan_shift.sdc; do \
	    mode=$$(basename $$sdc .sdc); \
	    $(MAKE) --no-print-directory LEVEL=$$level run SCRIPT=flow/mode_sdc.tcl MODE_SDC=$$sdc \
	      MODE_SDC_OUT=$(HANDOFF)/$$level/$$mode.sdc > build/$$level/logs/handoff_$$mode.log 2>&1 \
	      || { tail -20 build/$$level/logs/handoff_$$mode.log; exit 1; }; \
	  done; \
	done
	{ echo "# make handoff$(if $(HANDOFF_RUN), of $(HANDOFF_RUN)), commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with changes')"; \
	  cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum; } > $(HANDOFF)/SHA256SUMS
	cp $(HANDOFF)/SHA256SUMS doc/handoff$(PRODUCT).sha256

# SIGN-OFF
# Both levels to GDS, then the partition's sign-off ahead of the top's, which reads its result,
# and then the project's own checks. Each is run even if one before it fails, and the target
# fails if any does.
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv after a change that moves the figures, and --release
# judges a level by the release bars. Each level can take its own.
SIGNOFF_FLAGS ?=
PARTITION_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
TOP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff:
	$(MAKE) --no-print-directory LEVEL=$(PARTITION) gds abstract
	$(MAKE) --no-print-directory LEVEL=$(TOP) gds abstract
	status=0; \
	$(SIGNOFF) run $(PARTITION_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) signoff/$(PARTITION).toml || status=1; \
	$(SIGNOFF) run $(TOP_SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) signoff/$(TOP).toml || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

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
include mk/checks.mk

# Layout pictures, from each level's routed image: the top for the README, and the partition
doc/layout.png: build/iwerne_cabac/final.png
	convert $< -resize 640x -colors 64 $@

doc/layout_cabac_enh.png: build/cabac_enh/final.png
	convert $< -resize 640x -colors 64 $@

doc/layout_x4.png: build/iwerne_cabac_x4/final.png
	convert $< -resize 640x -colors 64 $@

doc/layout_cabac_enh_x4.png: build/cabac_enh_x4/final.png
	convert $< -resize 640x -colors 64 $@

# IR maps, from the static drop of a sign-off run of each level, by default its last whole
# run. Red marks the level's limit, and ground nets are drawn by their rise. The switched
# rail is the partition's VDD; at the top it has one load point, the partition's pin.
SUPPLY_V := 0.7
PARTITION_IR_RUN ?= build/signoff/$(PARTITION)
TOP_IR_RUN ?= build/signoff/$(TOP)
IR_MAPS := $(PARTITION):VDD $(PARTITION):VSS $(TOP):VDD $(TOP):VDD_ENH $(TOP):VSS
IR_MAP_FILES = $(foreach map,$(IR_MAPS),doc/ir/$(subst :,_,$(map)).png)

ir-maps:
	@mkdir -p doc/ir
	for map in $(IR_MAPS); do \
	  level=$${map%%:*}; net=$${map#*:}; supply=$(SUPPLY_V); \
	  run=$(PARTITION_IR_RUN); if [ $$level = $(TOP) ]; then run=$(TOP_IR_RUN); fi; \
	  if [ $$net = VSS ]; then supply=0; fi; \
	  limit=$$(awk '/^ir_drop_pct/ {print $$3 * $(SUPPLY_V) * 10}' signoff/$$level.limits.toml); \
	  test -n "$$limit" || exit 1; \
	  python3 scripts/ir_map.py --voltages $$run/ir/$$net.voltage.csv --supply $$supply \
	    --scale-mv $$limit --def build/$$level/final.def --out doc/ir/$${level}_$$net.png || exit 1; \
	done
	! python3 scripts/ir_mission.py --top tests/cases/ir_mission_bad.json --partition $(PARTITION_IR_RUN)/report.json \
	  > /dev/null
	@echo "The drop at 1.25 times the workload's power fails on tests/cases/ir_mission_bad.json as it should."
	python3 scripts/ir_mission.py --top $(TOP_IR_RUN)/report.json --partition $(PARTITION_IR_RUN)/report.json \
	  --out doc/ir/mission$(PRODUCT).rst
