ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rtl_top
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
THREADS ?= 2
SEED ?= 1

UNITS := $(ROOT)/rtl/mcf_pkg.sv \
         $(ROOT)/rtl/mcf_clock_gate.sv \
         $(ROOT)/rtl/mcf_reset_sync.sv \
         $(ROOT)/rtl/top_reset.sv \
         $(ROOT)/rtl/top_combine.sv \
         $(ROOT)/rtl/top_dispatch.sv \
         $(ROOT)/rtl/top_csr_axi.sv \
         $(ROOT)/rtl/top_csr_regs.sv \
         $(ROOT)/rtl/top_csr.sv

TESTS := tb_top_combine tb_top_dispatch tb_top_csr

.PHONY: all lint sim $(TESTS)

all: lint sim

lint:
	for unit in top_reset top_combine top_dispatch top_csr; do \
	  verilator --lint-only -Wall --timescale 1ps/1ps --top-module $$unit lint.vlt $(UNITS) $(CELLS) || exit 1; \
	done

$(BUILD)/%: %.sv $(UNITS) lint.vlt
	verilator --binary --timing --assert --timescale 1ns/1ps -j $(THREADS) --top-module $* -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(BUILD)/obj_$* -o $@ lint.vlt $(UNITS) $(CELLS) $<

$(TESTS): %: $(BUILD)/%
	$(BUILD)/$* +verilator+seed+$(SEED) +verilator+rand+reset+2

sim: $(TESTS)
