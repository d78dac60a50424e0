# HAND-OFF VIEWS
# build/handoff/LEVEL/ holds, for each partition and each revision of the top, what chip
# integration takes: GDS, abstract, Liberty at SS, TT and FF, the final netlist, SPEF for each
# corner, the constraints of each mode and the pin placement, with their hashes in SHA256SUMS.
# The views of the partitions and the top are made by their views-LEVEL rules; this adds the
# files that those do not write and gathers them.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := mcf_quadrant mcf_frontend mcf_slice mcf_slice_b
VIEW_CORNERS := slow typical fast
# Both revisions of the top are the cell mcf_slice; the top's last database is the ECO's.
handoff_cell = $(if $(filter mcf_slice%,$(1)),mcf_slice,$(1))
handoff_db = $(BUILD)/$(1)/$(if $(filter mcf_slice%,$(1)),eco/eco.odb,route/route.odb)
handoff_revision = $(if $(filter mcf_slice,$(1)),a,$(if $(filter mcf_slice_b,$(1)),b))

# $(call handoff_level,LEVEL,CELL,DATABASE,REVISION)
define handoff_level
# Files that the views rule writes beside the abstract
$(addprefix $(BUILD)/$(1)/views/,$(2).gds $(2).v $(2).spef $(foreach corner,$(VIEW_CORNERS),$(2)_$(corner).lib)): \
  $(BUILD)/$(1)/views/$(2).lef
	@test -f $$@

# ASAP7 has one set of extraction rules, so the SPEF of every corner is the one extraction.
# The constraints are written from the routed database, with the budgets' reference pins resolved.
$(HANDOFF)/$(1)/SHA256SUMS: $(BUILD)/$(1)/views/$(2).lef flow/handoff_pins.tcl flow/handoff_sdc.tcl \
  constraints/$(2)_func.sdc constraints/$(2)_shift.sdc
	@rm -rf $$(@D) && mkdir -p $$(@D)/logs
	@echo "hand-off views of $(1)"
	cp $(addprefix $(BUILD)/$(1)/views/,$(2).gds $(2).lef $(2).v $(foreach corner,$(VIEW_CORNERS),$(2)_$(corner).lib)) $$(@D)/
	$(foreach corner,$(VIEW_CORNERS),cp $(BUILD)/$(1)/views/$(2).spef $$(@D)/$(2)_$(corner).spef &&) true
	$(foreach mode,func shift,LEVEL=$(2) FROM_DB=$(3) BLOCK_DIR=$(BUILD) SPEF=$(BUILD)/$(1)/views/$(2).spef \
	  LAYOUT_LIBS="$(LIBS_SLOW) $(MACRO_LIBS)" SDC=constraints/$(2)_$(mode).sdc SDC_OUT=$$(@D)/$(2)_$(mode).sdc \
	  $$(call layout,flow/handoff_sdc.tcl,$$(@D)/logs/sdc_$(mode).log) &&) true
	LEVEL=$(2) REVISION=$(4) FROM_DB=$(3) PIN_FILE=$$(@D)/$(2)_pins.txt \
	  $$(call layout,flow/handoff_pins.tcl,$$(@D)/logs/pins.log)
	cd $$(@D) && sha256sum $(2).* $(2)_* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS

handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS
.PHONY: handoff-$(1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(call handoff_cell,$(level)),$(call handoff_db,$(level)),$(call handoff_revision,$(level)))))

handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level)) compare-pins-route

# PINS OF REVISION B AGAINST REVISION A
# West, east and south pins keep name, layer, place and size; north pins keep their order and
# layers. CI compares the pin files of the placed databases, the hand-off those of the routed ones.
define placed_pins
$(BUILD)/$(1)/place/pins.txt: $(BUILD)/$(1)/place/place.def flow/handoff_pins.tcl
	LEVEL=mcf_slice REVISION=$(2) FROM_DB=$(BUILD)/$(1)/place/place.odb PIN_FILE=$$@ \
	  $$(call layout,flow/handoff_pins.tcl,$(BUILD)/$(1)/place/pins.log)
endef
$(eval $(call placed_pins,mcf_slice,a))
$(eval $(call placed_pins,mcf_slice_b,b))
PLACED_PINS := $(BUILD)/mcf_slice/place/pins.txt $(BUILD)/mcf_slice_b/place/pins.txt

compare-pins: $(PLACED_PINS)
	python3 scripts/compare_pins.py $^ | tee $(BUILD)/mcf_slice_b/place/compare_pins.txt

compare-pins-route: $(HANDOFF)/mcf_slice/SHA256SUMS $(HANDOFF)/mcf_slice_b/SHA256SUMS
	python3 scripts/compare_pins.py $(HANDOFF)/mcf_slice/mcf_slice_pins.txt $(HANDOFF)/mcf_slice_b/mcf_slice_pins.txt \
	  | tee $(HANDOFF)/compare_pins.txt

# compare-pins-bad must see the comparison fail on each case of tests/cases, applied to revision
# B's placed pin file, with the fault that the case makes.
PIN_CASES := pins_east_moved pins_south_layer pins_north_swapped
PIN_FAULT_pins_east_moved := east: out_accept\[5\] y
PIN_FAULT_pins_south_layer := south: disp_valid layer
PIN_FAULT_pins_north_swapped := north: order
PIN_BAD := $(BUILD)/mcf_slice_b/place/pins_bad

compare-pins-bad: $(PLACED_PINS)
	@mkdir -p $(PIN_BAD)
	@$(foreach case,$(PIN_CASES),awk -f tests/cases/$(case).awk $(word 2,$^) > $(PIN_BAD)/$(case).txt \
	  && { ! cmp -s $(word 2,$^) $(PIN_BAD)/$(case).txt || { echo "compare-pins-bad: $(case) changed nothing"; exit 1; }; } \
	  && if python3 scripts/compare_pins.py $(word 1,$^) $(PIN_BAD)/$(case).txt > $(PIN_BAD)/$(case)_report.txt; then \
	    echo "compare-pins-bad: the comparison passed $(case)"; exit 1; fi \
	  && grep "PINS FAIL: " $(PIN_BAD)/$(case)_report.txt \
	  && { grep -q "PINS FAIL: $(PIN_FAULT_$(case))" $(PIN_BAD)/$(case)_report.txt \
	    || { echo "compare-pins-bad: no failure on $(PIN_FAULT_$(case)) in $(case)"; exit 1; }; } &&) true
	@echo "compare-pins-bad: the comparison fails on every case, as it must"

.PHONY: handoff compare-pins compare-pins-route compare-pins-bad

