# FLAT TIMING ACROSS THE HIERARCHY
# Setup and hold of the whole slice on the final netlists and SPEF of every level, in each mode
# and corner, one session each. These targets time what the flow has built and never build it.
FLAT := $(BUILD)/flat
FLAT_THREADS ?= 3
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_LIBS_slow = $(LIBS_SLOW) $(MACRO_LIBS)
FLAT_LIBS_fast = $(LIBS_FAST) $(MACRO_LIBS)

# $(call flat_session,TOP_DIR,BLOCK_DIR,REPORT_DIR,MODE,CORNER), one shell command
flat_session = MODE=$(4) CORNER=$(5) TOP_DIR=$(1) BLOCK_DIR=$(2) REPORT_DIR=$(3) LIBS="$(FLAT_LIBS_$(5))" \
  $(call layout,scripts/flat_timing.tcl,$(3)/$(4)_$(5).log)

# $(call flat_timing,TOP_DIR,REPORT_DIR): every mode and corner, then the verdict of all four
define flat_timing
	@mkdir -p $(2)
	@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),start=$$(date +%s); \
	  $(call flat_session,$(1),$(BUILD),$(2),$(mode),$(corner)) || status=1; \
	  grep -E "^(flat: $(mode) $(corner) |FLAT)" $(2)/$(mode)_$(corner).log; \
	  echo "flat: $(mode) $(corner) session $$(( $$(date +%s) - start )) s";)) exit $$status
endef

flat-timing-mcf_slice flat-timing-mcf_slice_b flat-timing-bad: THREADS := $(FLAT_THREADS)

flat-timing-mcf_slice:
	$(call flat_timing,$(BUILD)/mcf_slice,$(FLAT)/a)

flat-timing-mcf_slice_b:
	$(call flat_timing,$(BUILD)/mcf_slice_b,$(FLAT)/b)

# flat-timing-bad must see the flat timing fail on a front end whose SPEF lost the nets that
# tests/cases/flat_spef_drop.sed deletes; the other files are the build's own.
FLAT_BAD := $(FLAT)/bad
flat-timing-bad:
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)/blocks/mcf_quadrant $(FLAT_BAD)/blocks/mcf_frontend/views
	@ln -s $(abspath $(BUILD)/mcf_quadrant/views) $(FLAT_BAD)/blocks/mcf_quadrant/views
	@ln -s $(abspath $(filter-out %.spef,$(wildcard $(BUILD)/mcf_frontend/views/*))) $(FLAT_BAD)/blocks/mcf_frontend/views/
	@sed -f tests/cases/flat_spef_drop.sed $(BUILD)/mcf_frontend/views/mcf_frontend.spef \
	  > $(FLAT_BAD)/blocks/mcf_frontend/views/mcf_frontend.spef
	@! cmp -s $(BUILD)/mcf_frontend/views/mcf_frontend.spef $(FLAT_BAD)/blocks/mcf_frontend/views/mcf_frontend.spef \
	  || { echo "flat-timing-bad: the case changed nothing"; exit 1; }
	@if $(call flat_session,$(BUILD)/mcf_slice,$(FLAT_BAD)/blocks,$(FLAT_BAD),func,slow); then \
	  echo "flat-timing-bad: the flat timing passed a front end without all its parasitics"; exit 1; fi
	@grep -E "^(flat: annotation|FLAT)" $(FLAT_BAD)/func_slow.log
	@grep -q "^FLAT FAIL: .* loaded drivers without parasitics .*u_frontend" $(FLAT_BAD)/func_slow.log \
	  || { echo "flat-timing-bad: no unannotated net of u_frontend found"; exit 1; }
	@echo "flat-timing-bad: the flat timing fails on the missing parasitics, as it must"

.PHONY: flat-timing-mcf_slice flat-timing-mcf_slice_b flat-timing-bad
