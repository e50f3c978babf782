ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/engine/unit
CASES ?= $(ROOT)/tests/cases
SEED ?= 1
SETS ?= i_basic p_basic b_basic pcm skip_run back_to_back epb workload peak svc_1to1 svc_2to1 mvc \
	bad_descriptor corrupt length

RTL := $(addprefix $(ROOT)/rtl/,cabac_pkg.sv models/fakeram_256x64.sv models/fakeregfile_128x64.sv \
	cabac_ctx_ram.sv cabac_in_fifo.sv cabac_aligner.sv cabac_arith_dec.sv cabac_bin_pipe.sv cabac_nb_ram.sv \
	cabac_debin.sv cabac_ctx_select.sv cabac_se_predict.sv cabac_neighbor.sv cabac_se_format.sv \
	cabac_mb_parser.sv cabac_engine_monitor.sv cabac_engine.sv)

.PHONY: test clean $(SETS)

test: $(SETS)

$(SETS): $(OUT)/obj/tb_engine
	$(OUT)/obj/tb_engine +set=$@ +cases=$(CASES) +seed=$(SEED) > $(OUT)/$@.log 2>&1; status=$$?; \
	  grep "^set \|^engine" $(OUT)/$@.log; [ $$status -eq 0 ] && grep -q "^set $@: PASS" $(OUT)/$@.log

$(OUT)/obj/tb_engine: $(RTL) tb_engine.sv
	mkdir -p $(OUT)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-TIMESCALEMOD \
		--top-module tb_engine -Mdir $(OUT)/obj -o tb_engine $(RTL) tb_engine.sv > $(OUT)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(OUT)/build.log; exit 1; }

clean:
	rm -rf $(OUT)
