# PARTITIONS FROM PLACEMENT TO GDS
# Clock tree, global route, detailed route and fill of each partition at the slow and fast
# corners, then its GDS, parasitics and the views that the top reads under build/LEVEL/views/.
# Each stage saves a database and reruns only when its inputs change.

CORNER_LIBS := LAYOUT_LIBS="$(LIBS_SLOW) $(MACRO_LIBS)" FAST_LIBS="$(LIBS_FAST) $(MACRO_LIBS)"
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
SHIFT_SDC_mcf_quadrant := constraints/mcf_quadrant_shift.sdc
SHIFT_SDC_mcf_frontend := constraints/mcf_frontend_shift.sdc
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

define partition_stages
# CLOCK TREE
$(call stamp_rule,$(1),cts,$(BUILD)/$(1)/place/place.def $(FLOW_COMMON) flow/$(1)/settings.tcl flow/cts.tcl flow/hold_shift.tcl flow/summary.tcl $(FLOW_SDC_$(1)) $(SHIFT_SDC_$(1)),$(BUILD)/$(1)/place/place.def)

$(BUILD)/$(1)/cts/cts.def: $(BUILD)/$(1)/cts.stamp
	@mkdir -p $$(@D)
	@echo "clock tree of $(1)"
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/cts PLACE_DB=$(BUILD)/$(1)/place/place.odb SDC=$(FLOW_SDC_$(1)) \
	  $(CORNER_LIBS) $$(call layout,flow/cts.tcl,$(BUILD)/$(1)/cts/cts.log)
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/cts FROM_DB=$(BUILD)/$(1)/cts/cts_func.odb SDC=$(SHIFT_SDC_$(1)) STAGE_NAME=cts \
	  $(CORNER_LIBS) $$(call layout,flow/hold_shift.tcl,$(BUILD)/$(1)/cts/hold_shift.log)
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/cts FROM_DB=$(BUILD)/$(1)/cts/cts.odb SDC=$(FLOW_SDC_$(1)) \
	  $(CORNER_LIBS) $$(call layout,flow/stage_report.tcl,$(BUILD)/$(1)/cts/report_func.log)
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/cts FROM_DB=$(BUILD)/$(1)/cts/cts.odb SDC=$(SHIFT_SDC_$(1)) \
	  $(CORNER_LIBS) $$(call layout,flow/stage_report.tcl,$(BUILD)/$(1)/cts/report_shift.log)
	@cat $(BUILD)/$(1)/cts/summary_func.txt $(BUILD)/$(1)/cts/summary_shift.txt

# GLOBAL ROUTE
$(call stamp_rule,$(1),groute,$(BUILD)/$(1)/cts/cts.def $(FLOW_COMMON) flow/$(1)/settings.tcl flow/groute.tcl flow/summary.tcl $(FLOW_SDC_$(1)),$(BUILD)/$(1)/cts/cts.def)

$(BUILD)/$(1)/groute/groute.def: $(BUILD)/$(1)/groute.stamp
	@mkdir -p $$(@D)
	@echo "global route of $(1)"
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/groute FROM_DB=$(BUILD)/$(1)/cts/cts.odb SDC=$(FLOW_SDC_$(1)) \
	  $(CORNER_LIBS) $$(call layout,flow/groute.tcl,$(BUILD)/$(1)/groute/groute.log)
	@grep -h -E "overflow|Overflow" $(BUILD)/$(1)/groute/groute.log | tail -2 || true
	@cat $(BUILD)/$(1)/groute/summary_func.txt

# DETAILED ROUTE AND FILL
$(call stamp_rule,$(1),route,$(BUILD)/$(1)/groute/groute.def $(FLOW_COMMON) flow/$(1)/settings.tcl flow/droute.tcl $(FLOW_SDC_$(1)),$(BUILD)/$(1)/groute/groute.def)

$(BUILD)/$(1)/route/route.def: $(BUILD)/$(1)/route.stamp
	@mkdir -p $$(@D)
	@echo "detailed route of $(1)"
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/route FROM_DB=$(BUILD)/$(1)/groute/groute.odb GUIDES=$(BUILD)/$(1)/groute/route.guide \
	  SDC=$(FLOW_SDC_$(1)) $(CORNER_LIBS) $$(call layout,flow/droute.tcl,$(BUILD)/$(1)/route/route.log)

# PARASITICS, FINAL TIMING AND GDS
$(BUILD)/$(1)/final/$(1).spef: $(BUILD)/$(1)/route/route.def flow/final.tcl flow/parasitics.tcl flow/summary.tcl flow/gds.py
	@mkdir -p $$(@D)
	@echo "parasitics, timing and GDS of $(1)"
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/final FROM_DB=$(BUILD)/$(1)/route/route.odb SDC=$(FLOW_SDC_$(1)) RC_RULES=$(RC_RULES) \
	  $(CORNER_LIBS) $$(call layout,flow/final.tcl,$(BUILD)/$(1)/final/final_func.log)
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/final FROM_DB=$(BUILD)/$(1)/route/route.odb SDC=$(SHIFT_SDC_$(1)) \
	  SPEF=$(BUILD)/$(1)/final/$(1).spef $(CORNER_LIBS) $$(call layout,flow/stage_report.tcl,$(BUILD)/$(1)/final/final_shift.log)
	klayout -zz -rd def_file=$(BUILD)/$(1)/route/route.def -rd gds=$(BUILD)/$(1)/final/$(1).gds -rd top=$(1) \
	  -rd tech=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -r flow/gds.py > $(BUILD)/$(1)/final/gds.log 2>&1
	@cat $(BUILD)/$(1)/final/summary_func.txt $(BUILD)/$(1)/final/summary_shift.txt

# VIEWS FOR THE TOP
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/final/$(1).spef flow/views_final.tcl
	@mkdir -p $$(@D)
	@echo "views of $(1)"
	sed '/^set_driving_cell/d' $(FLOW_SDC_$(1)) > $(BUILD)/$(1)/views/$(1)_views.sdc
	$$(foreach corner,slow typical fast,LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)/views FROM_DB=$(BUILD)/$(1)/route/route.odb \
	  SDC=$(BUILD)/$(1)/views/$(1)_views.sdc SPEF=$(BUILD)/$(1)/final/$(1).spef VIEW_CORNER=$$(corner) \
	  LAYOUT_LIBS="$$(LIBS_$$(call upper,$$(corner))) $(MACRO_LIBS)" \
	  $$(call layout,flow/views_final.tcl,$(BUILD)/$(1)/views/views_$$(corner).log) &&) true
	cp $(BUILD)/$(1)/final/$(1).spef $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/route/route.v $(BUILD)/$(1)/views/
	mv $(BUILD)/$(1)/views/route.v $(BUILD)/$(1)/views/$(1).v
	cp $(FLOW_SDC_$(1)) $(BUILD)/$(1)/views/$(1).sdc

cts-$(1): $(BUILD)/$(1)/cts/cts.def
groute-$(1): $(BUILD)/$(1)/groute/groute.def
route-$(1): $(BUILD)/$(1)/route/route.def
final-$(1): $(BUILD)/$(1)/final/$(1).spef
views-$(1): $(BUILD)/$(1)/views/$(1).lef
.PHONY: cts-$(1) groute-$(1) route-$(1) final-$(1) views-$(1)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_stages,$(level))))

# PICTURES OF THE ROUTED PARTITIONS
define partition_picture
runs/$(1)_route.png: $(BUILD)/$(1)/route/route.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$$< IMAGE=$$@ RESOLUTION=$(PICTURE_RESOLUTION_$(1)) BLOCK_LEFS= \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/route/picture.log 2>&1

picture-route-$(1): runs/$(1)_route.png
.PHONY: picture-route-$(1)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_picture,$(level))))

# SIGN-OFF OF THE PARTITIONS
# One whole run at a time, in its own folder; SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_THREADS ?= 4
SIGNOFF_FLAGS ?=
define partition_signoff
signoff-$(1): $(BUILD)/$(1)/views/$(1).lef
	signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/$(1)/signoff \
	  > $(BUILD)/$(1)/signoff.log 2>&1; status=$$$$?; tail -1 $(BUILD)/$(1)/signoff.log; test $$$$status -eq 0

# Clock insertion delay and skew of the routed partition, one corner a session.
check-clock-$(1): $(BUILD)/$(1)/views/$(1).lef
	@$$(foreach corner,slow fast,LEVEL=$(1) BUILD=$(BUILD) CORNER=$$(corner) \
	  LIBS="$$(LIBS_$$(call upper,$$(corner))) $(MACRO_LIBS)" \
	  openroad -no_init -exit scripts/clock_tree.tcl > $(BUILD)/$(1)/views/clock_$$(corner).log 2>&1; \
	  status=$$$$?; grep -E "^(check|CHECK)" $(BUILD)/$(1)/views/clock_$$(corner).log; test $$$$status -eq 0 &&) true

# Power that the drop analysis counted for each SRAM, from the last whole sign-off run.
check-power-$(1):
	@python3 scripts/sram_power.py $(BUILD)/$(1)/signoff

.PHONY: signoff-$(1) check-clock-$(1) check-power-$(1)
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_signoff,$(level))))
