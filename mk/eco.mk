# RELEASE 1.1 ECO
# The frozen sources of release 1.0 stay as they are; make applies the patches of eco/ to a
# copy of rtl/, model/ and tb/ under build/eco/src, and the ECO works from that copy.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch eco/tb_unit.patch)

$(eval $(call stamp_rule,eco,src,$(wildcard rtl/*.sv model/*.sv tb/*.sv) $(ECO_PATCHES)))

$(ECO_SRC)/rtl/mcf_slice.sv: $(BUILD)/eco/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $(patch) &&) true

eco-src: $(ECO_SRC)/rtl/mcf_slice.sv

# The top's unit testbenches on the patched copy
test-eco-unit: $(ECO_SRC)/rtl/mcf_slice.sv
	@mkdir -p $(ECO)/unit
	$(MAKE) -C $(ECO_SRC)/tb/unit/top sim BUILD=$(abspath $(ECO))/unit

# The directed SLICE_ID bench of the change's review passes on the patched RTL, and must fail on
# release 1.0's RTL and on a patched copy that takes the slice number one edge late.
ECO_DIRECTED := $(ECO)/directed
test-eco-directed: $(ECO_SRC)/rtl/mcf_slice.sv
	scripts/slice_change.sh $(ECO_SRC)/rtl $(ECO_DIRECTED)/eco
	@if scripts/slice_change.sh rtl $(ECO_DIRECTED)/release_1_0 > $(ECO_DIRECTED)/release_1_0.log 2>&1; then \
	  echo "test-eco-directed: release 1.0 passed"; exit 1; fi
	@grep -m 1 "names its own ingress port" $(ECO_DIRECTED)/release_1_0/run.log \
	  || { echo "test-eco-directed: no own ingress port found on release 1.0"; exit 1; }
	@rm -rf $(ECO_DIRECTED)/late_rtl && cp -r $(ECO_SRC)/rtl $(ECO_DIRECTED)/late_rtl
	@sed -i -f tests/cases/slice_taken_late.sed $(ECO_DIRECTED)/late_rtl/top_combine.sv
	@! cmp -s $(ECO_SRC)/rtl/top_combine.sv $(ECO_DIRECTED)/late_rtl/top_combine.sv \
	  || { echo "test-eco-directed: slice_taken_late.sed changed nothing"; exit 1; }
	@if scripts/slice_change.sh $(ECO_DIRECTED)/late_rtl $(ECO_DIRECTED)/late > $(ECO_DIRECTED)/late.log 2>&1; then \
	  echo "test-eco-directed: the late copy passed"; exit 1; fi
	@grep -m 1 "SLICE CHANGE FAIL" $(ECO_DIRECTED)/late/run.log
	@echo "test-eco-directed: passes on release 1.1 and fails on release 1.0 and on the late copy, as it must"

.PHONY: eco-src test-eco-unit test-eco-directed

# SYNTHESIS OF THE PATCHED RTL
# The reference of the ECO's equivalence and sign-off checks, with the same settings as the top's.
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(shell python3 scripts/rtl_files.py mcf_slice))

$(eval $(call stamp_rule,eco,synth,$(wildcard rtl/*.sv) eco/rtl.patch $(FLOW_SDC_mcf_slice) tools/synth.tcl,$(ECO_SRC)/rtl/mcf_slice.sv))

$(ECO)/synth/synth.v: mcf_slice_RTL = $(ECO_RTL)
$(ECO)/synth/synth.v: $(ECO)/synth.stamp
	@mkdir -p $(@D)
	@echo "synthesis of the ECO's RTL"
	$(call synthesize,mcf_slice,$(@D))

eco-synth: $(ECO)/synth/synth.v

.PHONY: eco-synth

# CONNECTIVITY DUMPS
# The resynthesized netlist and each revision's released database, read by the patch generator.
ECO_LAYOUT = LEVEL=mcf_slice SDC=$(FLOW_SDC_mcf_slice) BLOCK_DIR=$(BUILD) BLOCK_STAGE=views

# The netlist is read against the partitions' final views, so these come first in a parallel build.
$(ECO)/synth/connections.txt: $(ECO)/synth/synth.v flow/eco_dump.tcl \
  $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition).lef)
	$(ECO_LAYOUT) STAGE_DIR=$(@D) NETLIST=$< ECO_DUMP=$@ $(call layout,flow/eco_dump.tcl,$(@D)/dump.log)

# Each revision's start: release 1.0's routed and repaired database, read by content.
# ECO_START_ORDER= leaves the release's stages out of make's view, for runs on a build where they stand.
ECO_REVISIONS := a b
ECO_START_DIR_a := $(BUILD)/mcf_slice
ECO_START_DIR_b := $(BUILD)/mcf_slice_b
ECO_START_ORDER ?= 1
define eco_start
$(call stamp_rule,eco/$(1),start,$(ECO_START_DIR_$(1))/eco/eco.def,$(if $(ECO_START_ORDER),$(ECO_START_DIR_$(1))/eco/eco.def))

$(ECO)/$(1)/start/connections.txt: $(BUILD)/eco/$(1)/start.stamp flow/eco_dump.tcl
	@mkdir -p $$(@D)
	$(ECO_LAYOUT) STAGE_DIR=$$(@D) FROM_DB=$(ECO_START_DIR_$(1))/eco/eco.odb ECO_DUMP=$$@ \
	  $$(call layout,flow/eco_dump.tcl,$$(@D)/dump.log)
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_start,$(revision))))

# PATCH AND LAYOUT OF EACH REVISION
define eco_layout
$(ECO)/$(1)/edit/edit.tcl: $(ECO)/synth/connections.txt $(ECO)/$(1)/start/connections.txt scripts/eco_patch.py \
  eco/changed_registers.txt flow/settings.tcl
	@mkdir -p $$(@D)
	python3 scripts/eco_patch.py --new $(ECO)/synth/connections.txt --start $(ECO)/$(1)/start/connections.txt \
	  --changed eco/changed_registers.txt --twins flow/settings.tcl --out $$@ --summary $$(@D)/summary.txt
	@head -7 $$(@D)/summary.txt

# The ECO's routes rest on those of the release, so its route stamp is the release's: it holds the
# hashes of the partition views that the routes were built on, which flat timing compares.
$(ECO)/$(1)/eco/eco.def: $(ECO)/$(1)/edit/edit.tcl flow/eco_layout.tcl
	@mkdir -p $$(@D)
	@echo "ECO layout of revision $(1)"
	REVISION=$(1) $$(TOP_STAGE) STAGE_DIR=$$(@D) FROM_DB=$(ECO_START_DIR_$(1))/eco/eco.odb ECO_EDIT=$$< \
	  $$(call layout,flow/eco_layout.tcl,$$(@D)/eco.log)
	cp $(BUILD)/$(if $(filter a,$(1)),mcf_slice,mcf_slice_b)/groute.stamp $(ECO)/$(1)/groute.stamp
	@grep -E "^eco: " $$(@D)/eco.log

eco-layout-$(1): $(ECO)/$(1)/eco/eco.def
.PHONY: eco-layout-$(1)
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_layout,$(revision))))

# PARASITICS, TIMING AND GDS OF EACH REVISION
define eco_final
$(ECO)/$(1)/final/mcf_slice.spef: $(ECO)/$(1)/eco/eco.def flow/final.tcl flow/parasitics.tcl flow/summary.tcl
	@mkdir -p $$(@D)
	@echo "parasitics and timing of the ECO, revision $(1)"
	REVISION=$(1) $$(TOP_STAGE) STAGE_DIR=$$(@D) FROM_DB=$(ECO)/$(1)/eco/eco.odb RC_RULES=$$(RC_RULES) \
	  $$(call layout,flow/final.tcl,$$(@D)/final_func.log)
	@cat $$(@D)/summary_func.txt

$(ECO)/$(1)/final/mcf_slice.gds: $(ECO)/$(1)/eco/eco.def flow/gds.py $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).gds)
	@mkdir -p $$(@D)
	klayout -zz -rd def_file=$$< -rd gds=$$@ -rd top=mcf_slice -rd tech=$$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)" \
	  -rd cells="$$(GDS_CELLS) $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).gds)" \
	  -r flow/gds.py > $$(@D)/gds.log 2>&1

eco-final-$(1): $(ECO)/$(1)/final/mcf_slice.spef $(ECO)/$(1)/final/mcf_slice.gds
.PHONY: eco-final-$(1)
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_final,$(revision))))
