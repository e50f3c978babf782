ROOT := $(abspath ../../..)
OUT ?= $(ROOT)/build/bin/unit
SEED ?= 1
RAM_MODEL ?= $(ROOT)/rtl/models/fakeregfile_128x64.sv

RTL := $(addprefix $(ROOT)/rtl/,cabac_pkg.sv cabac_in_fifo.sv cabac_ctx_ram.sv \
	cabac_arith_dec.sv cabac_aligner.sv cabac_bin_pipe.sv)

.PHONY: test clean

test: $(OUT)/obj/Vtb_bin_pipe
	python3 gen_vectors.py $(OUT)/vectors --seed $(SEED)
	$(OUT)/obj/Vtb_bin_pipe +vectors=$(OUT)/vectors

$(OUT)/obj/Vtb_bin_pipe: $(RTL) $(RAM_MODEL) tb_bin_pipe.sv
	mkdir -p $(OUT)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-TIMESCALEMOD \
		--top-module tb_bin_pipe -Mdir $(OUT)/obj $(RTL) $(RAM_MODEL) tb_bin_pipe.sv

clean:
	rm -rf $(OUT)
