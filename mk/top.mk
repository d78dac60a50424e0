# STAGES OF THE TOP AFTER PLACEMENT, AND REVISION B
TOP := mcf_slice
TOP_B := mcf_slice_b
TOP_SDC := $(FLOW_SDC_$(TOP))
TOP_SHIFT_SDC := constraints/$(TOP)_shift.sdc
TOP_LAYOUT = LEVEL=$(TOP) SDC=$(TOP_SDC) BLOCK_DIR=$(BUILD)

# REVISION B
# The same netlist and partitions as revision A, with the north edge moved in. Its floorplan
# and placement run the top's scripts with REVISION=b into a folder of its own.
$(eval $(call stamp_rule,$(TOP_B),floorplan,$(BUILD)/$(TOP)/synth/synth.v $(FLOW_COMMON) $(call FLOORPLAN_SCRIPTS,$(TOP)) $(TOP_SDC) $(BLOCK_VIEWS),$(BUILD)/$(TOP)/synth/synth.v $(BLOCK_VIEWS)))

$(BUILD)/$(TOP_B)/floorplan/floorplan.def: $(BUILD)/$(TOP_B)/floorplan.stamp
	@mkdir -p $(@D)
	@echo "floorplan of $(TOP), revision b"
	REVISION=b STAGE_DIR=$(@D) NETLIST=$(BUILD)/$(TOP)/synth/synth.v $(TOP_LAYOUT) \
	  $(call layout,flow/floorplan.tcl,$(@D)/floorplan.log)

$(eval $(call stamp_rule,$(TOP_B),place,$(BUILD)/$(TOP_B)/floorplan/floorplan.def $(FLOW_COMMON) $(PLACE_SCRIPTS) $(TOP_SDC) $(PLACE_SETTINGS_$(TOP)),$(BUILD)/$(TOP_B)/floorplan/floorplan.def))

$(BUILD)/$(TOP_B)/place/place.def: $(BUILD)/$(TOP_B)/place.stamp
	@mkdir -p $(@D)
	@echo "placement of $(TOP), revision b"
	REVISION=b STAGE_DIR=$(@D) FROM_DB=$(BUILD)/$(TOP_B)/floorplan/floorplan.odb $(TOP_LAYOUT) \
	  $(call layout,flow/place.tcl,$(@D)/place.log)
	REVISION=b STAGE_DIR=$(@D) $(TOP_LAYOUT) $(call layout,flow/repair.tcl,$(@D)/repair.log)
	REVISION=b STAGE_DIR=$(@D) $(TOP_LAYOUT) REPORT_HOOK=$(LAYOUT_REPORT_HOOK) \
	  $(call layout,flow/report.tcl,$(@D)/report.log)
	@$(call no_unmatched,$(@D)/report.log)
	@cat $(@D)/summary.txt

floorplan-$(TOP_B): $(BUILD)/$(TOP_B)/floorplan/floorplan.def
place-$(TOP_B): $(BUILD)/$(TOP_B)/place/place.def

check-$(TOP_B): $(BUILD)/$(TOP_B)/place/place.def
	LEVEL=$(TOP) REVISION=b LAYOUT_DIR=$(BUILD)/$(TOP_B) BUILD=$(BUILD) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD)/$(TOP_B)/place/check.log | grep -E "^(check|CHECK)"

# check-reservation-bad must see the check fail on a reservation one stripe short.
check-reservation-bad: $(BUILD)/$(TOP)/place/place.def
	@if LEVEL=$(TOP) BUILD=$(BUILD) CHECK_PATCH=tests/cases/short_reservation.tcl \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/$(TOP)/place/check_reservation_bad.log 2>&1; then \
	  echo "check-reservation-bad: the check passed a short reservation"; exit 1; fi
	@grep -E "^(check: M7|CHECK FAIL)" $(BUILD)/$(TOP)/place/check_reservation_bad.log
	@grep -q "^CHECK FAIL: reservation: M7 stripes take .* short of a third" $(BUILD)/$(TOP)/place/check_reservation_bad.log \
	  || { echo "check-reservation-bad: no failure on the reservation"; exit 1; }
	@echo "check-reservation-bad: the check fails on the short reservation, as it must"

# check-ratio-bad must see the check fail on an outline far wider than 1.3:1.
check-ratio-bad: $(BUILD)/$(TOP)/place/place.def
	@if LEVEL=$(TOP) BUILD=$(BUILD) CHECK_PATCH=tests/cases/wide_outline.tcl \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/$(TOP)/place/check_ratio_bad.log 2>&1; then \
	  echo "check-ratio-bad: the check passed an outline of 1.42:1"; exit 1; fi
	@grep -E "^(check: outline|CHECK FAIL: outline)" $(BUILD)/$(TOP)/place/check_ratio_bad.log
	@grep -q "^CHECK FAIL: outline: ratio 1.42.* is outside 1.25 to 1.35" $(BUILD)/$(TOP)/place/check_ratio_bad.log \
	  || { echo "check-ratio-bad: no failure on the outline's ratio"; exit 1; }
	@echo "check-ratio-bad: the check fails on the wide outline, as it must"

# check-csr-bad must see the check fail on a CSR cell placed outside its region.
check-csr-bad: $(BUILD)/$(TOP)/place/place.def
	@if LEVEL=$(TOP) BUILD=$(BUILD) CHECK_PATCH=tests/cases/csr_outside.tcl \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/$(TOP)/place/check_csr_bad.log 2>&1; then \
	  echo "check-csr-bad: the check passed a CSR cell outside its region"; exit 1; fi
	@grep -q "^CHECK FAIL: CSR region: 1 cells of u_csr outside it" $(BUILD)/$(TOP)/place/check_csr_bad.log \
	  || { echo "check-csr-bad: no failure on the CSR region"; exit 1; }
	@echo "check-csr-bad: the check fails on a CSR cell outside its region, as it must"

# The sign-off configuration reads each revision's layout from build/mcf_slice_$(revision).
$(BUILD)/$(TOP)_a:
	ln -sfn $(TOP) $@

early-$(TOP_B): $(BUILD)/$(TOP_B)/place/place.def
	signoff run signoff/$(TOP).toml -D revision=b $(EARLY_FLAGS_$(TOP)) -j $(THREADS) --early $< \
	  --out $(BUILD)/$(TOP_B)/early > $(BUILD)/$(TOP_B)/early.log 2>&1; status=$$?; tail -1 $(BUILD)/$(TOP_B)/early.log; \
	  test $$status -eq 0 && grep -q "SIGNOFF PARTIAL" $(BUILD)/$(TOP_B)/early.log

# PARTITION VIEWS FOR THE TOP
# TOP_BLOCKS names the partitions' stage that the top's clock trees and routes read: views
# (their routed hand-off views), cts (views that the top writes from the partitions' clock tree
# databases, while their routes are not built) or place.
TOP_BLOCKS ?= views
BLOCK_SOURCE_place := BLOCK_DIR=$(BUILD) BLOCK_STAGE=place
BLOCK_SOURCE_cts := BLOCK_DIR=$(BUILD)/$(TOP)/blocks BLOCK_STAGE=cts
BLOCK_SOURCE_views := BLOCK_DIR=$(BUILD) BLOCK_STAGE=views
block_files = $(foreach p,$(PARTITIONS),$(1)/$(p)/$(2)/$(p).lef $(1)/$(p)/$(2)/$(p)_slow.lib $(1)/$(p)/$(2)/$(p)_fast.lib)
BLOCK_FILES_place := $(call block_files,$(BUILD),place)
BLOCK_FILES_cts := $(call block_files,$(BUILD)/$(TOP)/blocks,cts)
BLOCK_FILES_views := $(call block_files,$(BUILD),views)
TOP_CORNERS := LAYOUT_LIBS="$(LIBS_SLOW) $(MACRO_LIBS)" FAST_LIBS="$(LIBS_FAST) $(MACRO_LIBS)"
TOP_STAGE = LEVEL=$(TOP) SDC=$(TOP_SDC) $(BLOCK_SOURCE_$(TOP_BLOCKS)) $(TOP_CORNERS)

define block_views
$(BUILD)/$(TOP)/blocks/$(1)/cts/$(1).lef: $(BUILD)/$(1)/cts/cts.odb flow/block_views_top.tcl
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $(FLOW_SDC_$(1)) > $$(@D)/$(1)_views.sdc
	$$(foreach corner,slow fast,LEVEL=$(1) STAGE_DIR=$$(@D) FROM_DB=$$< SDC=$$(@D)/$(1)_views.sdc VIEW_CORNER=$$(corner) \
	  LAYOUT_LIBS="$$(LIBS_$$(call upper,$$(corner))) $(MACRO_LIBS)" \
	  $$(call layout,flow/block_views_top.tcl,$$(@D)/views_$$(corner).log) &&) true
endef
$(foreach partition,$(PARTITIONS),$(eval $(call block_views,$(partition))))
blocks-cts: $(foreach partition,$(PARTITIONS),$(BUILD)/$(TOP)/blocks/$(partition)/cts/$(partition).lef)

# CLOCK TREES
define top_cts
$(call stamp_rule,$(1),cts,$(2)/place/place.def flow/cts_top.tcl flow/hold_shift.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_SHIFT_SDC) flow/$(TOP)/settings.tcl $(BLOCK_FILES_$(TOP_BLOCKS)),$(2)/place/place.def $(filter %.lef,$(BLOCK_FILES_$(TOP_BLOCKS))))

# The shift mode's hold repair follows the functional one, as in the partitions: the scan
# shift paths and the resets, which shift mode times as data, are timed there alone.
$(2)/cts/cts.def: $(BUILD)/$(1)/cts.stamp
	@mkdir -p $$(@D)
	@echo "clock trees of $(1)"
	REVISION=$(3) $$(TOP_STAGE) STAGE_DIR=$(2)/cts PLACE_DB=$(2)/place/place.odb $$(call layout,flow/cts_top.tcl,$(2)/cts/cts.log)
	REVISION=$(3) $$(TOP_STAGE) SDC=$(TOP_SHIFT_SDC) STAGE_DIR=$(2)/cts FROM_DB=$(2)/cts/cts.odb STAGE_NAME=cts \
	  $$(call layout,flow/hold_shift.tcl,$(2)/cts/hold_shift.log)
	@cat $(2)/cts/summary_func.txt

# Insertion delay and skew, by the project's own report
clocks-$(1): $(2)/cts/cts.def
	REVISION=$(3) $$(TOP_STAGE) FAST_LIBS= STAGE_DIR=$(2)/cts CHECK_DB=$(2)/cts/cts.odb \
	  $$(call layout,scripts/clock_report.tcl,$(2)/cts/clock_report.log); status=$$$$?; \
	  cat $(2)/cts/clock_report.txt | head -20; test $$$$status -eq 0

cts-$(1): $(2)/cts/cts.def
endef
$(eval $(call top_cts,$(TOP),$(BUILD)/$(TOP),a))
$(eval $(call top_cts,$(TOP_B),$(BUILD)/$(TOP_B),b))

# The clock report must fail on a placement, which has no tree.
clock-report-bad: $(BUILD)/$(TOP)/place/place.def
	@mkdir -p $(BUILD)/$(TOP)/clock_bad
	@if $(TOP_STAGE) FAST_LIBS= STAGE_DIR=$(BUILD)/$(TOP)/clock_bad CHECK_DB=$(BUILD)/$(TOP)/place/place.odb \
	    $(call layout,scripts/clock_report.tcl,$(BUILD)/$(TOP)/clock_bad/clock_report.log); then \
	  echo "clock-report-bad: the report passed a design without a tree"; exit 1; fi
	@grep "CLOCKS FAIL" $(BUILD)/$(TOP)/clock_bad/clock_report.txt

.PHONY: floorplan-$(TOP_B) place-$(TOP_B) check-$(TOP_B) check-reservation-bad check-ratio-bad check-csr-bad early-$(TOP_B) \
  blocks-cts cts-$(TOP) cts-$(TOP_B) clocks-$(TOP) clocks-$(TOP_B) clock-report-bad

# CONTINUOUS INTEGRATION
# Revision B is held to the same floorplan targets and early sign-off as revision A, and its
# pins are compared with revision A's. The floorplan check must also fail on a short M7 reservation,
# on an outline far from 1.3:1 and on a CSR cell outside its region.
ci-layout: check-$(TOP_B) check-reservation-bad check-ratio-bad check-csr-bad early-$(TOP_B) compare-pins compare-pins-bad

# ROUTING
# Global route with repair at both corners, then the partitions' detailed route, antennas
# and fill, up to M7 beside the reserved M7 stripes.
define top_route
$(call stamp_rule,$(1),groute,$(2)/cts/cts.def $(FLOW_COMMON) flow/groute_top.tcl flow/summary.tcl flow/$(TOP)/settings.tcl $(TOP_SDC) $(BLOCK_FILES_$(TOP_BLOCKS)),$(2)/cts/cts.def)

$(2)/groute/groute.def: $(BUILD)/$(1)/groute.stamp
	@mkdir -p $$(@D)
	@echo "global route of $(1)"
	REVISION=$(3) $$(TOP_STAGE) STAGE_DIR=$$(@D) FROM_DB=$(2)/cts/cts.odb $$(call layout,flow/groute_top.tcl,$$(@D)/groute.log)
	@grep -h -E "GRT-0096|GRT-0103|overflow" $$(@D)/groute.log | tail -3 || true
	@cat $$(@D)/summary_func.txt

$(call stamp_rule,$(1),route,$(2)/groute/groute.def $(FLOW_COMMON) flow/droute.tcl flow/$(TOP)/settings.tcl $(TOP_SDC),$(2)/groute/groute.def)

$(2)/route/route.def: $(BUILD)/$(1)/route.stamp
	@mkdir -p $$(@D)
	@echo "detailed route of $(1)"
	REVISION=$(3) $$(TOP_STAGE) STAGE_DIR=$$(@D) FROM_DB=$(2)/groute/groute.odb GUIDES=$(2)/groute/route.guide \
	  $$(call layout,flow/droute.tcl,$$(@D)/route.log)
	REVISION=$(3) $$(TOP_STAGE) STAGE_DIR=$$(@D) FROM_DB=$(2)/route/route.odb \
	  $$(call layout,flow/stage_report.tcl,$$(@D)/report.log)
	@cat $$(@D)/summary_func.txt

# Repair on extracted parasitics, with the changed nets routed again
$(2)/eco/eco.def: $(2)/route/route.def flow/route_repair_top.tcl $(ROUTED_REPAIR_HOOK)
	@mkdir -p $$(@D)
	@echo "repair of the routed $(1)"
	REVISION=$(3) $$(TOP_STAGE) STAGE_DIR=$$(@D) FROM_DB=$(2)/route/route.odb RC_RULES=$(RC_RULES) \
	  ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) $$(call layout,flow/route_repair_top.tcl,$$(@D)/eco.log)

# Parasitics and timing of the routed top at both corners
$(2)/final/$(TOP).spef: $(2)/eco/eco.def flow/final.tcl flow/parasitics.tcl flow/summary.tcl
	@mkdir -p $$(@D)
	@echo "parasitics and timing of $(1)"
	REVISION=$(3) $$(TOP_STAGE) STAGE_DIR=$$(@D) FROM_DB=$(2)/eco/eco.odb RC_RULES=$(RC_RULES) \
	  $$(call layout,flow/final.tcl,$$(@D)/final_func.log)
	@cat $$(@D)/summary_func.txt

# GDS with the partitions' own GDS merged in; it stops where a partition has none.
$(2)/final/$(TOP).gds: $(2)/eco/eco.def flow/gds.py $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).gds)
	@mkdir -p $$(@D)
	klayout -zz -rd def_file=$$< -rd gds=$$@ -rd top=$(TOP) -rd tech=$(LAYER_MAP) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)" \
	  -rd cells="$(GDS_CELLS) $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).gds)" \
	  -r flow/gds.py > $$(@D)/gds.log 2>&1

# Hand-off views: abstract, Liberty per corner (one session each, from the SDC without its
# driving cells), netlist, parasitics, constraints and GDS
$(2)/views/$(TOP).lef: $(2)/final/$(TOP).spef $(2)/final/$(TOP).gds flow/views_top.tcl
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $(TOP_SDC) > $$(@D)/$(TOP)_views.sdc
	$$(foreach corner,slow typical fast,LEVEL=$(TOP) STAGE_DIR=$$(@D) FROM_DB=$(2)/eco/eco.odb BLOCK_DIR=$(BUILD) \
	  SDC=$$(@D)/$(TOP)_views.sdc SPEF=$(2)/final/$(TOP).spef VIEW_CORNER=$$(corner) \
	  LAYOUT_LIBS="$$(LIBS_$$(call upper,$$(corner))) $(MACRO_LIBS)" \
	  $$(call layout,flow/views_top.tcl,$$(@D)/views_$$(corner).log) &&) true
	cp $(2)/final/$(TOP).spef $(2)/final/$(TOP).gds $$(@D)/
	cp $(2)/eco/eco.v $$(@D)/$(TOP).v
	cp $(TOP_SDC) $$(@D)/$(TOP).sdc

views-$(1): $(2)/views/$(TOP).lef
groute-$(1): $(2)/groute/groute.def
route-$(1): $(2)/route/route.def
eco-$(1): $(2)/eco/eco.def
final-$(1): $(2)/final/$(TOP).spef
gds-$(1): $(2)/final/$(TOP).gds
endef
$(eval $(call top_route,$(TOP),$(BUILD)/$(TOP),a))
$(eval $(call top_route,$(TOP_B),$(BUILD)/$(TOP_B),b))

.PHONY: views-$(TOP) views-$(TOP_B) eco-$(TOP) eco-$(TOP_B) groute-$(TOP) route-$(TOP) final-$(TOP) gds-$(TOP) groute-$(TOP_B) route-$(TOP_B) final-$(TOP_B) gds-$(TOP_B)

# PICTURE OF THE ROUTED TOP
runs/$(TOP)_route.png: $(BUILD)/$(TOP)/eco/eco.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ RESOLUTION=0.4 \
	  BLOCK_LEFS="$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef)" \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/$(TOP)/eco/picture.log 2>&1

picture-route-$(TOP): runs/$(TOP)_route.png
.PHONY: picture-route-$(TOP)

# WHOLE SIGN-OFF OF EACH REVISION
# One whole run on the machine at a time; revision A's layout is read through build/mcf_slice_a.
signoff-$(TOP): $(BUILD)/$(TOP)_a $(BUILD)/$(TOP)/final/$(TOP).gds $(BUILD)/$(TOP)/final/$(TOP).spef
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/$(TOP)/signoff \
	  > $(BUILD)/$(TOP)/signoff.log 2>&1; status=$$?; tail -1 $(BUILD)/$(TOP)/signoff.log; test $$status -eq 0

signoff-$(TOP_B): $(BUILD)/$(TOP_B)/final/$(TOP).gds $(BUILD)/$(TOP_B)/final/$(TOP).spef
	signoff run signoff/$(TOP).toml -D revision=b -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/$(TOP_B)/signoff \
	  > $(BUILD)/$(TOP_B)/signoff.log 2>&1; status=$$?; tail -1 $(BUILD)/$(TOP_B)/signoff.log; test $$status -eq 0

.PHONY: signoff-$(TOP) signoff-$(TOP_B)
