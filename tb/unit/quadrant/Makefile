ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rtl_quadrant
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
THREADS ?= 2
SEED ?= 1

RTL := rtl/mcf_clock_gate.sv rtl/mcf_ram_256x64.sv rtl/qd_first_one.sv rtl/qd_arbiter.sv \
  rtl/qd_entry_table.sv rtl/qd_status.sv rtl/qd_fire.sv rtl/qd_lookup.sv rtl/mcf_quadrant.sv \
  model/macros/fakeram_256x64.sv
SOURCES := $(addprefix $(ROOT)/,$(RTL))
VERILATOR_FLAGS := -Wall --timescale 1ns/1ps $(CURDIR)/lint.vlt -v $(KIT_CELLS)

.PHONY: all lint sim sizes
all: lint sim sizes

lint:
	verilator --lint-only $(VERILATOR_FLAGS) --top-module mcf_quadrant \
	  $(ROOT)/rtl/mcf_pkg.sv $(SOURCES) --Mdir $(BUILD)/lint

# Simulation at the package's size
sim: $(BUILD)/sim_$(SEED).log

$(BUILD)/sim_$(SEED).log: $(SOURCES) $(ROOT)/rtl/mcf_pkg.sv tb_quadrant.sv
	verilator --binary --timing --assert -j $(THREADS) $(VERILATOR_FLAGS) -Wno-fatal --top-module tb_quadrant \
	  $(ROOT)/rtl/mcf_pkg.sv $(SOURCES) tb_quadrant.sv --Mdir $(BUILD)/sim -o tb_quadrant > $(BUILD)/sim_build.log 2>&1
	$(BUILD)/sim/tb_quadrant +verilator+seed+$(SEED) | tee $@.part
	grep -q "^1 passed, 0 failed" $@.part
	mv $@.part $@

# Lint and simulation with 16 and 32 entries, from a copy of the package
sizes: $(BUILD)/size_16.log $(BUILD)/size_32.log

$(BUILD)/size_%.log: $(SOURCES) $(ROOT)/rtl/mcf_pkg.sv tb_quadrant.sv
	mkdir -p $(BUILD)/size_$*
	sed 's/ENTRIES = [0-9]*;/ENTRIES = $*;/' $(ROOT)/rtl/mcf_pkg.sv > $(BUILD)/size_$*/mcf_pkg.sv
	verilator --lint-only $(VERILATOR_FLAGS) --top-module mcf_quadrant \
	  $(BUILD)/size_$*/mcf_pkg.sv $(SOURCES) --Mdir $(BUILD)/size_$*/lint
	verilator --binary --timing --assert -j $(THREADS) $(VERILATOR_FLAGS) -Wno-fatal --top-module tb_quadrant \
	  $(BUILD)/size_$*/mcf_pkg.sv $(SOURCES) tb_quadrant.sv --Mdir $(BUILD)/size_$*/sim -o tb_quadrant \
	  > $(BUILD)/size_$*/build.log 2>&1
	$(BUILD)/size_$*/sim/tb_quadrant +verilator+seed+$(SEED) | tee $@.part
	grep -q "^1 passed, 0 failed" $@.part
	mv $@.part $@
