# RELEASE 1.1: VIEWS, OWN CHECKS AND SIGN-OFF OF THE ECO
# The ECO's layouts (mk/eco.mk) get the top's hand-off views and the project's own checks, the
# same as release 1.0's top, and one whole sign-off run for each revision. Each ECO folder
# build/eco/REVISION holds the stages that the top's scripts read (eco/, final/, views/).

define eco_release
# Hand-off views of the patched top
$(ECO)/$(1)/views/mcf_slice.lef: $(ECO)/$(1)/final/mcf_slice.spef $(ECO)/$(1)/final/mcf_slice.gds flow/views_top.tcl
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $$(TOP_SDC) > $$(@D)/mcf_slice_views.sdc
	$$(foreach corner,slow typical fast,LEVEL=mcf_slice STAGE_DIR=$$(@D) FROM_DB=$(ECO)/$(1)/eco/eco.odb BLOCK_DIR=$(BUILD) \
	  SDC=$$(@D)/mcf_slice_views.sdc SPEF=$(ECO)/$(1)/final/mcf_slice.spef VIEW_CORNER=$$(corner) \
	  LAYOUT_LIBS="$$(LIBS_$$(call upper,$$(corner))) $(MACRO_LIBS)" \
	  $$(call layout,flow/views_top.tcl,$$(@D)/views_$$(corner).log) &&) true
	cp $(ECO)/$(1)/final/mcf_slice.spef $(ECO)/$(1)/final/mcf_slice.gds $$(@D)/
	cp $(ECO)/$(1)/eco/eco.v $$(@D)/mcf_slice.v
	cp $$(TOP_SDC) $$(@D)/mcf_slice.sdc

views-eco-$(1): $(ECO)/$(1)/views/mcf_slice.lef

$(call handoff_level,eco/$(1),mcf_slice,$(ECO)/$(1)/eco/eco.odb,$(1))

# Pins of the ECO against release 1.0's routed pins of the same revision: equal in every field
# but the header line, which names the database
compare-pins-eco-$(1): $(HANDOFF)/eco/$(1)/SHA256SUMS $(HANDOFF)/$(ECO_RELEASE_LEVEL_$(1))/SHA256SUMS
	@grep -v '^#' $(HANDOFF)/$(ECO_RELEASE_LEVEL_$(1))/mcf_slice_pins.txt > $(HANDOFF)/eco/$(1)/release_pins.txt
	@grep -v '^#' $(HANDOFF)/eco/$(1)/mcf_slice_pins.txt > $(HANDOFF)/eco/$(1)/eco_pins.txt
	@if test -s $(HANDOFF)/eco/$(1)/eco_pins.txt && cmp -s $(HANDOFF)/eco/$(1)/release_pins.txt $(HANDOFF)/eco/$(1)/eco_pins.txt; then \
	  echo "PINS PASS: revision $(1), $$$$(grep -c . $(HANDOFF)/eco/$(1)/eco_pins.txt) pin lines equal to release 1.0's"; \
	else diff $(HANDOFF)/eco/$(1)/release_pins.txt $(HANDOFF)/eco/$(1)/eco_pins.txt | head; \
	  echo "PINS FAIL: revision $(1) differs from release 1.0's pins"; exit 1; fi

# Flat timing in every mode at SS and FF, with the partitions' final netlists and parasitics
flat-timing-eco-$(1): THREADS := $(FLAT_THREADS)
flat-timing-eco-$(1):
	$$(call flat_timing,$(ECO)/$(1),$(FLAT)/eco_$(1))

$(call model_level,eco/$(1))

# Scan shift through every chain, the ECO's flops included
scan-check-eco-$(1):
	ECO_NETLIST=$(ECO)/$(1)/eco/eco.v SCAN_LAYOUT=$(ECO_RELEASE_LEVEL_$(1)) ECO_SUMMARY=$(ECO)/$(1)/edit/summary.txt \
	  $$(call scan_shift,mcf_slice,$$(VERIFY)/scan/eco_$(1),)

# Insertion delay and skew of the routed ECO
clocks-eco-$(1): $(ECO)/$(1)/eco/eco.def
	REVISION=$(1) $$(TOP_STAGE) FAST_LIBS= STAGE_DIR=$(ECO)/$(1)/eco CHECK_DB=$(ECO)/$(1)/eco/eco.odb \
	  $$(call layout,scripts/clock_report.tcl,$(ECO)/$(1)/eco/clock_report.log); status=$$$$?; \
	  cat $(ECO)/$(1)/eco/clock_report.txt | head -20; test $$$$status -eq 0

# The release's floorplan targets, held on the ECO's layout in place of the placement. Utilization
# and the CSR block's cells are counted from the release's floorplan, to which the ECO adds 188
# cells outside the CSR block (about 31 um2).
check-eco-$(1): $(ECO)/$(1)/eco/eco.def
	@mkdir -p $(ECO)/$(1)/place
	ln -sfn ../eco/eco.def $(ECO)/$(1)/place/place.def
	ln -sfn ../../$(ECO_RELEASE_LEVEL_$(1))/floorplan $(ECO)/$(1)/floorplan
	LEVEL=mcf_slice REVISION=$(1) LAYOUT_DIR=$(ECO)/$(1) BUILD=$(BUILD) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO)/$(1)/check.log | grep -E "^(check|CHECK)"

# The frozen check starts from the release's routed layout, which revision A reads through
# build/mcf_slice_a.
signoff-eco-$(1): $(ECO)/$(1)/final/mcf_slice.gds $(ECO)/$(1)/final/mcf_slice.spef $(ECO)/synth/synth.v \
  $(BUILD)/mcf_slice_$(1)
	signoff run signoff/mcf_slice_eco.toml -D revision=$(1) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO)/$(1)/signoff \
	  > $(ECO)/$(1)/signoff.log 2>&1; status=$$$$?; tail -1 $(ECO)/$(1)/signoff.log; test $$$$status -eq 0

.PHONY: views-eco-$(1) compare-pins-eco-$(1) flat-timing-eco-$(1) scan-check-eco-$(1) clocks-eco-$(1) check-eco-$(1) \
  signoff-eco-$(1)
endef
ECO_RELEASE_LEVEL_a := mcf_slice
ECO_RELEASE_LEVEL_b := mcf_slice_b
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_release,$(revision))))

# The two revisions of the ECO against each other, as the release's
compare-pins-eco: $(HANDOFF)/eco/a/SHA256SUMS $(HANDOFF)/eco/b/SHA256SUMS
	python3 scripts/compare_pins.py $(HANDOFF)/eco/a/mcf_slice_pins.txt $(HANDOFF)/eco/b/mcf_slice_pins.txt \
	  | tee $(HANDOFF)/eco/compare_pins.txt

# Four-state run of the patched RTL
x-check-eco: $(ECO_SRC)/rtl/mcf_slice.sv
	$(call x_run,$(VERIFY)/x_eco,$(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(X_FILES)))

handoff-eco: $(foreach revision,$(ECO_REVISIONS),handoff-eco/$(revision)) compare-pins-eco

ECO_OWN_CHECKS := $(foreach revision,$(ECO_REVISIONS),flat-timing-eco-$(revision) scan-check-eco-$(revision) \
  check-eco-$(revision) clocks-eco-$(revision) compare-pins-eco-$(revision) model-check-eco/$(revision)) \
  compare-pins-eco x-check-eco

.PHONY: compare-pins-eco x-check-eco handoff-eco

# scan-check-eco-bad must see the shift check fail on a patch summary that names an ECO flop
# which no chain holds (tests/cases/eco_flop_unchained.sed).
scan-check-eco-bad:
	@mkdir -p $(VERIFY)/scan/eco_bad
	@sed -f tests/cases/eco_flop_unchained.sed $(ECO)/a/edit/summary.txt > $(VERIFY)/scan/eco_bad/summary.txt
	@if ECO_NETLIST=$(ECO)/a/eco/eco.v SCAN_LAYOUT=mcf_slice ECO_SUMMARY=$(VERIFY)/scan/eco_bad/summary.txt \
	    scripts/scan_prepare.sh mcf_slice $(VERIFY)/scan/eco_bad/run > $(VERIFY)/scan/eco_bad.log 2>&1; then \
	  echo "scan-check-eco-bad: the check passed an ECO flop on no chain"; exit 1; fi
	@grep "flops of the ECO are on no chain" $(VERIFY)/scan/eco_bad.log \
	  || { tail -3 $(VERIFY)/scan/eco_bad.log; echo "scan-check-eco-bad: no failure on the unchained flop"; exit 1; }
	@echo "scan-check-eco-bad: the check fails on the unchained ECO flop, as it must"

.PHONY: scan-check-eco-bad

# PICTURE OF THE ECO
# Revision A's die, partitions and released cells, with the ECO's cells drawn large in red.
runs/mcf_slice_eco_a.png: $(ECO)/a/eco/eco.def scripts/eco_picture.py
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_START_DIR_a)/eco/eco.def $< $(CELL_LEFS) $(MACRO_LEFS) \
	  $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef) --out $@

picture-eco: runs/mcf_slice_eco_a.png
.PHONY: picture-eco
