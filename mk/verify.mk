# OWN CHECKS
# make scan-check    shift through every chain of the three placed netlists (after make place)
# make x-check       four-state run of the RTL, no control output unknown after reset
# make scan-check-bad and x-check-bad must see each check fail on its case in tests/cases/.

include tools/simulation.mk

VERIFY := $(BUILD)/verif

# SCAN SHIFT
# $(call scan_shift,LEVEL,OUTDIR,FAULT), one shell line
scan_shift = scripts/scan_prepare.sh $(1) $(2) $(3) | grep -E "flops|inverting" \
  && { $(call simulate_netlist,$(2)/files.f,scan_shift_tb,1,$(2)/shift.log); status=$$?; \
  grep -E "^scan: " $(2)/shift.log | tail -4; test $$status -eq 0 && grep -q "^SCAN PASS$$" $(2)/shift.log; }

define scan_level
scan-check-$(1):
	$$(call scan_shift,$(1),$(VERIFY)/scan/$(1),)
endef
$(foreach level,$(LEVELS),$(eval $(call scan_level,$(level))))

scan-check: $(foreach level,$(LEVELS),scan-check-$(level))

# The first scan flop of the front end loses its scan enable, so the shift breaks there.
scan-check-bad:
	@if ( $(call scan_shift,mcf_frontend,$(VERIFY)/scan/bad,tests/cases/scan_fault.sed) ) > $(VERIFY)/scan_bad.log 2>&1; then \
	  echo "scan-check-bad: the shift passed a broken chain"; exit 1; fi
	@grep -q "^SCAN FAIL$$" $(VERIFY)/scan/bad/shift.log \
	  || { echo "scan-check-bad: the shift did not run to a verdict"; tail $(VERIFY)/scan_bad.log; exit 1; }
	@grep -E "bits compared" $(VERIFY)/scan/bad/shift.log
	@echo "scan-check-bad: the shift fails on the broken chain, as it must"

# FOUR-STATE RESET
X_FILES = rtl/mcf_pkg.sv $(filter-out rtl/mcf_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard model/macros/*.sv) \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/x_check_tb.sv

# $(call x_run,OUTDIR,FILES), one shell line
x_run = mkdir -p $(1) && printf '%s\n' $(2) > $(1)/files.f \
  && { $(call simulate,$(1)/files.f,x_check_tb,1,$(1)/sim.log); status=$$?; \
  grep -E "^x_check: [0-9]" $(1)/sim.log; test $$status -eq 0 && grep -q "^X CHECK PASS$$" $(1)/sim.log; }

x-check:
	$(call x_run,$(VERIFY)/x,$(X_FILES))

# A copy of the RTL with the edits of tests/cases/x_check_unreset.sed, which drop a reset.
X_BAD_FILE := rtl/fe_ingress.sv

x-check-bad:
	@rm -rf $(VERIFY)/x_bad && mkdir -p $(VERIFY)/x_bad/rtl
	@cp rtl/*.sv $(VERIFY)/x_bad/rtl/
	@sed -f tests/cases/x_check_unreset.sed $(X_BAD_FILE) > $(VERIFY)/x_bad/$(X_BAD_FILE)
	@! cmp -s $(X_BAD_FILE) $(VERIFY)/x_bad/$(X_BAD_FILE) || { echo "x-check-bad: the case changed nothing"; exit 1; }
	@if ( $(call x_run,$(VERIFY)/x_bad,$(addprefix $(VERIFY)/x_bad/,$(filter rtl/%,$(X_FILES))) \
	    $(filter-out rtl/%,$(X_FILES))) ) > $(VERIFY)/x_bad.log 2>&1; then \
	  echo "x-check-bad: the check passed an unreset flag"; exit 1; fi
	@grep -q "^x_check: desc_ready is" $(VERIFY)/x_bad/sim.log \
	  || { echo "x-check-bad: no unknown desc_ready found"; tail $(VERIFY)/x_bad.log; exit 1; }
	@grep -m 1 "^x_check: desc_ready is" $(VERIFY)/x_bad/sim.log
	@echo "x-check-bad: the check fails on the unreset flag, as it must"

.PHONY: scan-check scan-check-bad x-check x-check-bad $(foreach level,$(LEVELS),scan-check-$(level))
