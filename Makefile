SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

# Threads of every tool run; pinned so that runs repeat exactly.
THREADS ?= 4
# Cores of the whole CI run, all of them for the sign-off command's own runs.
CI_CORES ?= $(shell nproc)

.DELETE_ON_ERROR:

BUILD := build
LEVELS := mcf_quadrant mcf_frontend mcf_slice
PARTITIONS := mcf_quadrant mcf_frontend
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Slow corner (SS, 0.63 V, 100 C), LVT and RVT; the first file sets the units.
VTS := LVT RVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIBS_SLOW := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
# Typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C) only for the partitions' timing views.
LIBS_TYPICAL := $(subst _SS_,_TT_,$(LIBS_SLOW))
LIBS_FAST := $(subst _SS_,_FF_,$(LIBS_SLOW))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Weak cells crowd the pins; DFFHQx4 has no scan twin; scan flops and clock gates come only by the flow and the RTL.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*

# LEVELS
# The top takes the partitions as hardened blocks.
mcf_slice_BLOCKS := mcf_quadrant mcf_frontend
# The top's own units stay apart in synthesis, so their cells keep the unit's name.
mcf_slice_KEEP := top_csr top_combine top_dispatch
FLOW_SDC_mcf_quadrant := constraints/mcf_quadrant_func.sdc
FLOW_SDC_mcf_frontend := constraints/mcf_frontend_func.sdc
FLOW_SDC_mcf_slice := constraints/mcf_slice_func.sdc

# RTL of a level, from its design description.
# RTL_COMMIT=<commit> takes the RTL of that commit, not of the working tree.
# A level's $(LEVEL)_RTL on the command line stands in for bring-up runs.
RTL_COMMIT ?=
rtl_files = $(if $($(1)_RTL),$($(1)_RTL),$(shell python3 scripts/rtl_files.py $(1) $(RTL_COMMIT)))

include tools/tools.mk

export PLATFORM_DIR THREADS TECH_LEF
export CELL_LEFS := $(CELL_LEFS)
export MACRO_LEFS := $(MACRO_LEFS)
export LAYOUT_LIBS := $(LIBS_SLOW) $(MACRO_LIBS)

# STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each stage
# depends on a stamp that holds the hashes of its inputs and is rewritten only when they differ.
# Each make writes its new stamp under a name of its own (its shell's process number), so makes
# that run side by side on one build, as the waves of make signoff do, don't take each other's.
# $(call stamp_rule,LEVEL,STAGE,INPUTS,ORDER)
define stamp_rule
$(BUILD)/$(1)/$(2).stamp: FORCE | $(4)
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum $(3) | cut -d' ' -f1 > $$$$new && \
	  echo "$$(THREADS) $$(VTS) $$(DONT_USE) $$($(1)_KEEP)" >> $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

FORCE:

# SYNTHESIS
define synth_level
$(call stamp_rule,$(1),synth,$$(call rtl_files,$(1)) $(FLOW_SDC_$(1)) tools/synth.tcl)

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $$(@D)
	@echo "synthesis of $(1)"
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth)
	@grep -h -E "FLOW-040" $(BUILD)/$(1)/synth/synth.log || true

synth-$(1): $(BUILD)/$(1)/synth/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# LAYOUT STAGES
FLOW_COMMON := flow/read_design.tcl flow/settings.tcl
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/scan_swap.tcl flow/outline_partition.tcl flow/pins.tcl $(wildcard flow/$(1)/*.tcl) \
  $(if $(filter $(1),$(PARTITIONS)),flow/pdn_partition.tcl,flow/pdn_top.tcl)
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl flow/repair.tcl flow/report.tcl flow/checks.tcl \
  flow/views.tcl $(LAYOUT_REPORT_HOOK)
upper = $(if $(filter slow,$(1)),SLOW,$(if $(filter typical,$(1)),TYPICAL,FAST))

# The top's own settings steer its placement. The partitions' settings reach their placement
# only through the floorplan, so a change that leaves the floorplan as it was does not
# place them again: listed as a known gap, closed at their next rebuild.
PLACE_SETTINGS_mcf_slice := flow/mcf_slice/settings.tcl

# Partition views that the top places as hardened blocks.
BLOCK_VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/place/$(p).lef $(BUILD)/$(p)/place/$(p)_slow.lib)

define layout_level
$(call stamp_rule,$(1),floorplan,$(BUILD)/$(1)/synth/synth.v $(FLOW_COMMON) $(call FLOORPLAN_SCRIPTS,$(1)) $(FLOW_SDC_$(1)) $(if $(filter $(1),mcf_slice),$(BLOCK_VIEWS)),$(BUILD)/$(1)/synth/synth.v $(if $(filter $(1),mcf_slice),$(BLOCK_VIEWS)))

$(BUILD)/$(1)/floorplan/floorplan.def: $(BUILD)/$(1)/floorplan.stamp
	@mkdir -p $$(@D)
	@echo "floorplan of $(1)"
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/floorplan NETLIST=$(BUILD)/$(1)/synth/synth.v SDC=$(FLOW_SDC_$(1)) \
	  BLOCK_DIR=$(BUILD) $$(call layout,flow/floorplan.tcl,$(BUILD)/$(1)/floorplan/floorplan.log)

$(call stamp_rule,$(1),place,$(BUILD)/$(1)/floorplan/floorplan.def $(FLOW_COMMON) $(PLACE_SCRIPTS) $(FLOW_SDC_$(1)) $(PLACE_SETTINGS_$(1)),$(BUILD)/$(1)/floorplan/floorplan.def)

$(BUILD)/$(1)/place/place.def: $(BUILD)/$(1)/place.stamp
	@mkdir -p $$(@D)
	@echo "placement of $(1)"
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/place FROM_DB=$(BUILD)/$(1)/floorplan/floorplan.odb SDC=$(FLOW_SDC_$(1)) \
	  BLOCK_DIR=$(BUILD) $$(call layout,flow/place.tcl,$(BUILD)/$(1)/place/place.log)
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/place SDC=$(FLOW_SDC_$(1)) \
	  BLOCK_DIR=$(BUILD) $$(call layout,flow/repair.tcl,$(BUILD)/$(1)/place/repair.log)
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/place SDC=$(FLOW_SDC_$(1)) \
	  BLOCK_DIR=$(BUILD) REPORT_HOOK=$(LAYOUT_REPORT_HOOK) \
	  $$(call layout,flow/report.tcl,$(BUILD)/$(1)/place/report.log)
	@$$(call no_unmatched,$(BUILD)/$(1)/place/report.log)
	$(if $(filter $(1),$(PARTITIONS)),$$(foreach corner,slow typical fast,LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/place \
	  SDC=$(FLOW_SDC_$(1)) VIEW_CORNER=$$(corner) LAYOUT_LIBS="$$(LIBS_$$(call upper,$$(corner))) $(MACRO_LIBS)" \
	  $$(call layout,flow/views.tcl,$(BUILD)/$(1)/place/views_$$(corner).log) &&) true)
	@cat $(BUILD)/$(1)/place/summary.txt

$(BUILD)/$(1)/place/$(1).lef $(BUILD)/$(1)/place/$(1)_slow.lib $(BUILD)/$(1)/place/$(1)_typical.lib \
  $(BUILD)/$(1)/place/$(1)_fast.lib: $(BUILD)/$(1)/place/place.def
	@test -f $$@

floorplan-$(1): $(BUILD)/$(1)/floorplan/floorplan.def
place-$(1): $(BUILD)/$(1)/place/place.def
endef
$(foreach level,$(LEVELS),$(eval $(call layout_level,$(level))))

# PICTURES
# Placement pictures come from the open tools, from the DEF that sign-off reads.
PICTURE_RESOLUTION_mcf_quadrant := 0.25
PICTURE_RESOLUTION_mcf_frontend := 0.15
PICTURE_RESOLUTION_mcf_slice := 0.2
define picture_level
runs/$(1)_place.png: $(BUILD)/$(1)/place/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$$< IMAGE=$$@ RESOLUTION=$(PICTURE_RESOLUTION_$(1)) \
	  BLOCK_LEFS="$(if $(filter $(1),mcf_slice),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/place/$(p).lef))" \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1

picture-$(1): runs/$(1)_place.png
endef
$(foreach level,$(LEVELS),$(eval $(call picture_level,$(level))))

# EQUIVALENCE
# The last netlist of the flow (placed, with scan) against the RTL.
comma := ,
space := $(subst ,, )
CLOCKS_mcf_quadrant := 'core_clk'
CLOCKS_mcf_frontend := 'core_clk'
CLOCKS_mcf_slice := 'core_clk', 'csr_clk'
define equiv_level
equiv-$(1): $(BUILD)/$(1)/place/place.def
	@echo "equivalence of $(1)"
	$(call prove_level,$(1),$(BUILD)/$(1)/place/place.v,$(BUILD)/$(1)/equiv,$(CLOCKS_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

# equiv-bad must see the equivalence check answer "not equivalent" (exit 1) on the quadrant's
# placed netlist with one gate changed by tests/cases/equiv_gate_swapped.sed.
EQUIV_BAD := $(BUILD)/mcf_quadrant/equiv_bad
define equiv_bad_run
equiv-bad-run:
	$(call prove_level,mcf_quadrant,$(EQUIV_BAD)/net.v,$(EQUIV_BAD)/run,$(CLOCKS_mcf_quadrant))
endef
$(eval $(call equiv_bad_run))
equiv-bad: $(BUILD)/mcf_quadrant/place/place.def
	@rm -rf $(EQUIV_BAD) && mkdir -p $(EQUIV_BAD)
	@sed -f tests/cases/equiv_gate_swapped.sed $(BUILD)/mcf_quadrant/place/place.v > $(EQUIV_BAD)/net.v
	@if cmp -s $(BUILD)/mcf_quadrant/place/place.v $(EQUIV_BAD)/net.v; then echo "equiv-bad: the case changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory equiv-bad-run > $(EQUIV_BAD)/make.log 2>&1; then \
	  echo "equiv-bad: the check passed a changed netlist"; exit 1; fi
	@grep -q "^equivalence of mcf_quadrant: exit 1$$" $(EQUIV_BAD)/make.log \
	  || { tail -3 $(EQUIV_BAD)/make.log; echo "equiv-bad: no answer of not equivalent"; exit 1; }
	@echo "equiv-bad: the check fails on the changed netlist, as it must"

# FLOORPLAN AND SCAN TARGETS
# check-bad must see the check fail on the edits of tests/cases/bad_floorplan.tcl.
define check_level
check-$(1): $(BUILD)/$(1)/place/place.def
	LEVEL=$(1) BUILD=$(BUILD) BLOCK_LEFS= openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD)/$(1)/place/check.log | grep -E "^(check|CHECK)"
endef
$(foreach level,$(LEVELS),$(eval $(call check_level,$(level))))

check-bad: $(BUILD)/mcf_quadrant/place/place.def
	@if LEVEL=mcf_quadrant BUILD=$(BUILD) CHECK_PATCH=tests/cases/bad_floorplan.tcl \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/mcf_quadrant/place/check_bad.log 2>&1; then \
	  echo "check-bad: the check passed a bad floorplan"; exit 1; fi
	@grep "^CHECK FAIL" $(BUILD)/mcf_quadrant/place/check_bad.log
	@for expected in utilization macros: pins: scan:; do \
	  grep -q "^CHECK FAIL: $$expected" $(BUILD)/mcf_quadrant/place/check_bad.log \
	    || { echo "check-bad: no failure on $$expected"; exit 1; }; done
	@echo "check-bad: the check fails on the bad floorplan, as it must"

# The flow's landing checks must stop on the faults of tests/cases/landing_faults.tcl.
LANDING_FAULTS := unconstrained overlaps "no supply net"
landing-bad: $(BUILD)/mcf_quadrant/place/place.def
	@mkdir -p $(BUILD)/mcf_quadrant/landing_bad
	@if LEVEL=mcf_quadrant STAGE_DIR=$(BUILD)/mcf_quadrant/landing_bad CHECK_DB=$(BUILD)/mcf_quadrant/place/place.odb \
	    SDC=$(FLOW_SDC_mcf_quadrant) CHECK_PATCH=tests/cases/landing_faults.tcl \
	    $(call layout,flow/landing.tcl,$(BUILD)/mcf_quadrant/landing_bad/landing.log); then \
	  echo "landing-bad: the landing checks passed a faulty placement"; exit 1; fi
	@grep -q "timing: stat_done\[0\]" $(BUILD)/mcf_quadrant/landing_bad/checks.txt \
	  || { echo "landing-bad: no unconstrained endpoint found"; exit 1; }
	@grep -q "overlaps" $(BUILD)/mcf_quadrant/landing_bad/checks.txt \
	  || { echo "landing-bad: no overlapping macro found"; exit 1; }
	@grep -q "has no supply net" $(BUILD)/mcf_quadrant/landing_bad/checks.txt \
	  || { echo "landing-bad: no unconnected supply found"; exit 1; }
	@if ( $(call no_unmatched,$(BUILD)/mcf_quadrant/landing_bad/landing.log) ) > /dev/null; then \
	  echo "landing-bad: no constraint that matches nothing found"; exit 1; fi
	@echo "landing-bad: the landing checks stop on every fault, as they must"

# EARLY SIGN-OFF
# Constraints and taps of each level on its placed DEF, each run in its own folder.
# The placed top reads the partitions' placement views, as its own placement did.
EARLY_FLAGS_mcf_slice := -D blocks=place
define early_level
early-$(1): $(BUILD)/$(1)/place/place.def
	signoff run signoff/$(1).toml $(EARLY_FLAGS_$(1)) -j $(THREADS) --early $(BUILD)/$(1)/place/place.def \
	  --out $(BUILD)/$(1)/early > $(BUILD)/$(1)/early.log 2>&1; status=$$$$?; tail -1 $(BUILD)/$(1)/early.log; \
	  test $$$$status -eq 0 && grep -q "SIGNOFF PARTIAL" $(BUILD)/$(1)/early.log
endef
$(foreach level,$(LEVELS),$(eval $(call early_level,$(level))))

# CONTINUOUS INTEGRATION
# The function part runs the sign-off command's lock, design, bench, coverage and mutant checks on the top,
# whose bench also tests the partitions where they stand, the lock and design checks of each partition,
# the directed runs of the review cases, and the lock, design and bench checks of release 1.1's ECO.
# The layout part takes every level through placement, with the landing checks of the flow,
# the quadrant's netlist proved against its RTL, the floorplan and scan targets, and early sign-off.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_LAYOUT_JOBS ?= 3

# The two parts run at once, each also into its own log under build/ci. The mutant check is the
# longest path, so the sign-off command gets every core, and the layout part runs at a lower
# priority in the cores that the mutant check leaves idle while it reads the RTL and builds its models.
# $(call ci_part,NAME,COMMAND): one part, its lines marked with its name, then its time and status
ci_part = ( start=$$(date +%s); $(2) 2>&1; status=$$?; \
  echo "$(1) part: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status ) \
  | tee $(BUILD)/ci/$(1).log | sed -u 's/^/$(1): /'

ci:
	@mkdir -p $(BUILD)/ci
	@( $(call ci_part,function,$(MAKE) --no-print-directory -j 4 -O ci-function) ) & function=$$!; \
	  $(call ci_part,layout,nice -n 10 $(MAKE) --no-print-directory -j $(CI_LAYOUT_JOBS) -O ci-layout); layout=$$?; \
	  wait $$function; function=$$?; \
	  echo "ci: function part exit $$function, layout part exit $$layout"; \
	  test $$function -eq 0 && test $$layout -eq 0

ci-function: ci-bench ci-partitions ci-review ci-eco

ci-bench:
	signoff run signoff/mcf_slice.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_CORES) --out $(BUILD)/ci/mcf_slice

ci-partitions:
	$(foreach level,$(PARTITIONS),signoff run signoff/$(level).toml --only lock,design --out $(BUILD)/ci/$(level) &&) true

ci-review:
	BENCH_QUICK=1 $(MAKE) --no-print-directory test-review

# Release 1.1's sign-off bench on the patched copy of the sources
ci-eco: eco-src
	signoff run signoff/mcf_slice_eco.toml --only lock,design,bench -j 2 --out $(BUILD)/ci/mcf_slice_eco

# Longest paths first: the quadrant's placement feeds the top's, and its early sign-off takes longest.
ci-layout: early-mcf_quadrant early-mcf_slice early-mcf_frontend equiv-mcf_quadrant equiv-bad \
  $(foreach level,$(LEVELS),check-$(level)) check-bad landing-bad

# BY STAGE
synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

pictures: $(foreach level,$(LEVELS),picture-$(level))

.PHONY: FORCE synth floorplan place pictures ci ci-function ci-bench ci-partitions ci-review ci-eco ci-layout check-bad landing-bad \
  equiv-bad equiv-bad-run \
  $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) picture-$(level) \
    equiv-$(level) check-$(level) early-$(level))

# Fragments of other stages (tests, models, sign-off).
include tb/bench.mk
include model/model.mk
-include mk/*.mk
