ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rtl_frontend
CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
THREADS ?= 2
SEED ?= 1

RTL := $(ROOT)/rtl/mcf_pkg.sv \
       $(ROOT)/rtl/mcf_clock_gate.sv \
       $(ROOT)/rtl/fe_ingress.sv \
       $(ROOT)/rtl/fe_enqueue.sv \
       $(ROOT)/rtl/fe_queue_ram.sv \
       $(ROOT)/rtl/fe_grade.sv \
       $(ROOT)/rtl/fe_dequeue.sv \
       $(ROOT)/rtl/fe_entry_alloc.sv \
       $(ROOT)/rtl/fe_flow_tail.sv \
       $(ROOT)/rtl/mcf_frontend.sv \
       $(ROOT)/model/macros/fakeregfile_128x64.sv

.PHONY: all lint sim

all: lint sim

lint:
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module mcf_frontend lint.vlt $(RTL) $(CELLS)

$(BUILD)/Vtb_frontend: $(RTL) tb_frontend.sv lint.vlt
	verilator --binary --timing --assert -j $(THREADS) --top-module tb_frontend -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(BUILD)/obj_dir -o $@ lint.vlt $(RTL) $(CELLS) tb_frontend.sv

sim: $(BUILD)/Vtb_frontend
	$(BUILD)/Vtb_frontend +verilator+seed+$(SEED) +verilator+rand+reset+2
