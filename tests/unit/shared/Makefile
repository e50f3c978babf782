ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/unit/shared
RTL := $(ROOT)/rtl

# KIT CELL MODELS
# Read in place from the installed flow, for the clamp, inverter, reset multiplexer and clock-gate cells.
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS := $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

# BENCHES
ahb_regs_tb_FILES := $(addprefix $(RTL)/,cabac_pkg.sv cabac_sync2.sv cabac_reset_sync.sv \
	cabac_clock_gate.sv cabac_ahb_bridge.sv cabac_regs.sv) ahb_regs_tb.sv
dispatch_packer_tb_FILES := $(addprefix $(RTL)/,cabac_pkg.sv cabac_clock_gate.sv cabac_dispatch.sv \
	cabac_packer.sv) unit_engine_model.sv dispatch_packer_tb.sv
il_ctrl_tb_FILES := $(addprefix $(RTL)/,models/fakeram_256x64.sv cabac_il_ram.sv cabac_il_ctrl.sv) il_ctrl_tb.sv

BENCHES := ahb_regs_tb dispatch_packer_tb il_ctrl_tb

VERILATOR_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-Wno-TIMESCALEMOD --timescale 1ns/1ps

.PHONY: test clean $(BENCHES)
.SECONDEXPANSION:

test: $(BENCHES)

$(BENCHES): %: $(OUT)/%/sim
	$(OUT)/$@/sim > $(OUT)/$@.log 2>&1; status=$$?; grep "^BENCH" $(OUT)/$@.log; \
	  [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(OUT)/$@.log

$(OUT)/%/sim: $$($$*_FILES) $(KIT_CELLS)
	@mkdir -p $(OUT)/$*
	verilator $(VERILATOR_FLAGS) --top-module $* -Mdir $(OUT)/$* -o sim $^ > $(OUT)/$*/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(OUT)/$*/build.log; exit 1; }

$(KIT_CELLS):
	@echo "missing kit cell model $@ (FLOW_HOME is '$(FLOW_HOME)')" >&2; exit 1

clean:
	rm -rf $(OUT)
