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
# The top's abstract leaves M7 open in the reserved stripes. The constraints are written from the
# routed database, with the budgets' reference pins resolved.
$(HANDOFF)/$(1)/SHA256SUMS: $(BUILD)/$(1)/views/$(2).lef flow/handoff_pins.tcl flow/handoff_sdc.tcl flow/handoff_abstract.py \
  constraints/$(2)_func.sdc constraints/$(2)_shift.sdc
	@rm -rf $$(@D) && mkdir -p $$(@D)/logs
	@echo "hand-off views of $(1)"
	cp $(addprefix $(BUILD)/$(1)/views/,$(2).gds $(2).v $(foreach corner,$(VIEW_CORNERS),$(2)_$(corner).lib)) $$(@D)/
	$(if $(filter mcf_slice,$(2)),python3 flow/handoff_abstract.py $(BUILD)/$(1)/views/$(2).lef $(BUILD)/$(1)/eco/eco.def \
	  > $$(@D)/$(2).lef,cp $(BUILD)/$(1)/views/$(2).lef $$(@D)/)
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

# TIMING VIEW AGAINST FLAT TIMING
# A wrapper around the top's Liberty view is timed at SS and FF with the functional limits, and
# its port paths are compared with flat timing of the same layout under the port budgets. Like the
# flat timing, these targets time what the flow has built and never build it.
MODEL_CHECK := $(HANDOFF)/model
MODEL_CORNERS := slow fast
MODEL_LIMITS := signoff/mcf_slice.limits.toml

# $(call model_sessions,LEVEL,VIEW_DIR,OUTDIR): the wrapper and its sessions, one shell command
model_sessions = python3 scripts/model_wrapper.py $(2)/mcf_slice_slow.lib $(MODEL_LIMITS) $(3) \
  $(foreach corner,$(MODEL_CORNERS),&& LEVEL=mcf_slice CORNER=$(corner) MODEL_DIR=$(3) VIEW=$(2)/mcf_slice_$(corner).lib \
    LIBS="$(FLAT_LIBS_$(corner))" $(call layout,scripts/model_check.tcl,$(3)/view_$(corner).log))

# The flat sessions' own verdict belongs to flat-timing-LEVEL; here only their port paths are read.
define model_level
model-check-$(1): THREADS = $$(FLAT_THREADS)
model-check-$(1):
	@rm -rf $(MODEL_CHECK)/$(1) && mkdir -p $(MODEL_CHECK)/$(1)/flat
	$(foreach corner,$(MODEL_CORNERS),$$(call flat_session,$(BUILD)/$(1),$(BUILD),$(MODEL_CHECK)/$(1)/flat,func,$(corner)) \
	  || grep "^FLAT " $(MODEL_CHECK)/$(1)/flat/func_$(corner).log;)
	$$(call model_sessions,$(1),$(BUILD)/$(1)/views,$(MODEL_CHECK)/$(1))
	python3 scripts/model_compare.py $(MODEL_LIMITS) $(MODEL_CHECK)/$(1)/report.txt $(MODEL_CHECK)/$(1)/flat \
	  $(MODEL_CHECK)/$(1) $(MODEL_CORNERS) | tail -1

.PHONY: model-check-$(1)
endef
$(eval $(call model_level,mcf_slice))
$(eval $(call model_level,mcf_slice_b))

# model-check-bad must see the check fail on revision A's view with the arcs that
# tests/cases/model_fast_output.awk makes faster, against flat timing of the layout.
MODEL_BAD := $(MODEL_CHECK)/bad
model-check-bad: THREADS = $(FLAT_THREADS)
model-check-bad:
	@rm -rf $(MODEL_BAD) && mkdir -p $(MODEL_BAD)/view $(MODEL_BAD)/flat
	@$(foreach corner,$(MODEL_CORNERS),awk -f tests/cases/model_fast_output.awk $(BUILD)/mcf_slice/views/mcf_slice_$(corner).lib \
	  > $(MODEL_BAD)/view/mcf_slice_$(corner).lib && ! cmp -s $(BUILD)/mcf_slice/views/mcf_slice_$(corner).lib \
	  $(MODEL_BAD)/view/mcf_slice_$(corner).lib || { echo "model-check-bad: the case changed nothing"; exit 1; };)
	@$(foreach corner,$(MODEL_CORNERS),$(call flat_session,$(BUILD)/mcf_slice,$(BUILD),$(MODEL_BAD)/flat,func,$(corner)) \
	  || grep "^FLAT " $(MODEL_BAD)/flat/func_$(corner).log;)
	@{ $(call model_sessions,mcf_slice,$(MODEL_BAD)/view,$(MODEL_BAD)); } > $(MODEL_BAD)/wrapper.log
	@if python3 scripts/model_compare.py $(MODEL_LIMITS) $(MODEL_BAD)/report.txt $(MODEL_BAD)/flat $(MODEL_BAD) \
	    $(MODEL_CORNERS) > /dev/null; then echo "model-check-bad: the check passed a view faster than the layout"; exit 1; fi
	@grep -E "MODEL FAIL: .* disp_valid" $(MODEL_BAD)/report.txt \
	  || { echo "model-check-bad: no failure on disp_valid"; exit 1; }
	@echo "model-check-bad: the check fails on the faster view, as it must"

# INTEGRATION TABLES
# The layout tables of the integration notes, from the hand-off views, the routed layouts and
# the timing view checks of what build/ holds; RUN names the run that built them.
integration-tables:
	@test -n "$(RUN)" || { echo "integration-tables: name the run of the layouts, RUN=..."; exit 1; }
	python3 scripts/integration_tables.py $(RUN) $(BUILD) $(TECH_LEF) > doc/integration_layout.rst.new
	mv doc/integration_layout.rst.new doc/integration_layout.rst

.PHONY: handoff compare-pins compare-pins-route compare-pins-bad model-check-bad integration-tables

# WHOLE SIGN-OFF
# Every level and both revisions are rebuilt to GDS, release 1.1's ECO included, with their hand-off views.
# Then the sign-off command runs on each level and after it the project's own checks. Each
# prints one verdict line, with its log under build/signoff_all, and the target fails if any of
# them fails. make -n signoff prints every command instead. The sign-off runs go in waves: the
# two partitions side by side, then the two revisions of the top, which read the partitions'
# reports; SIGNOFF_WAVES=serial runs them one at a time, as a machine with less memory needs.
SIGNOFF_ALL := $(BUILD)/signoff_all
SIGNOFF_PARTITION_WAVE := signoff-mcf_quadrant signoff-mcf_frontend
SIGNOFF_TOP_WAVE := signoff-mcf_slice signoff-mcf_slice_b
# Release 1.1's ECO of both revisions, after the top it starts from (mk/release.mk)
SIGNOFF_ECO_WAVE := signoff-eco-a signoff-eco-b
SIGNOFF_LEVELS = $(SIGNOFF_PARTITION_WAVE) $(SIGNOFF_TOP_WAVE) $(SIGNOFF_ECO_WAVE)
SIGNOFF_WAVES ?= parallel
OWN_CHECKS = flat-timing-mcf_slice flat-timing-mcf_slice_b scan-check x-check \
  check-mcf_quadrant check-mcf_frontend check-mcf_slice check-mcf_slice_b \
  check-clock-mcf_quadrant check-clock-mcf_frontend clocks-mcf_slice clocks-mcf_slice_b \
  check-power-mcf_quadrant check-power-mcf_frontend compare-pins-route model-check-mcf_slice model-check-mcf_slice_b \
  $(ECO_OWN_CHECKS)
# Options for the make of each check alone, such as -o FILE to time a copied layout without rebuilding it
CHECK_MAKEFLAGS ?=
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))

signoff:
	$(MAKE) --no-print-directory handoff handoff-eco
	$(MAKE) --no-print-directory signoff-checks

# One check: its make, its log and its exit status, for the verdict line below
# $(call signoff_one,TARGET)
# A target's name may hold a slash (model-check-eco/a): its log and status go in a subfolder.
signoff_one = { mkdir -p $$(dirname $(SIGNOFF_ALL)/$(1)); \
  $(MAKE) --no-print-directory $(CHECK_MAKEFLAGS) $(1) > $(SIGNOFF_ALL)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_ALL)/$(1).status; }

# The verdicts alone, on what is built
signoff-checks:
	@mkdir -p $(SIGNOFF_ALL)
ifeq ($(DRY_RUN),n)
	$(foreach target,$(SIGNOFF_LEVELS) $(OWN_CHECKS),$(MAKE) --no-print-directory $(CHECK_MAKEFLAGS) $(target);)
else
	@find $(SIGNOFF_ALL) -name '*.status' -delete
	@for wave in "$(SIGNOFF_PARTITION_WAVE)" "$(SIGNOFF_TOP_WAVE)" "$(SIGNOFF_ECO_WAVE)"; do \
	  for target in $$wave; do \
	    if [ "$(SIGNOFF_WAVES)" = serial ]; then $(call signoff_one,$$target); else $(call signoff_one,$$target) & fi; \
	  done; wait; \
	done
	@failed=0; for target in $(SIGNOFF_LEVELS) $(OWN_CHECKS); do \
	  test -f $(SIGNOFF_ALL)/$$target.status || $(call signoff_one,$$target); \
	  if [ "$$(cat $(SIGNOFF_ALL)/$$target.status)" = 0 ]; then verdict=PASS; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  detail=$$(grep -v -e '^make' -e 'poppy sim' $(SIGNOFF_ALL)/$$target.log \
	    | grep -E 'PASS|FAIL|insertion .* skew|^scan: .* wrong|^x_check: [0-9]' | tail -1); \
	  [ -n "$$detail" ] || detail=$$(tail -1 $(SIGNOFF_ALL)/$$target.log); \
	  printf "signoff: %-26s %s  (%s)\n" $$target $$verdict "$$detail"; \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_LEVELS) $(OWN_CHECKS)) failed"; test $$failed -eq 0
endif

.PHONY: signoff signoff-checks
