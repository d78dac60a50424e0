# RELEASE 1.1 TESTBENCH
# The patched copy is made by mk/eco.mk, which may be read after this file, so its path is
# expanded only when the rules run.
.SECONDEXPANSION:

ECO_BENCH = RTL_DIR=$(ECO_SRC)/rtl TB_DIR=$(ECO_SRC)/tb MODEL_DIR=$(ECO_SRC)/model

test-eco-rtl: $$(ECO_SRC)/rtl/mcf_slice.sv
	$(ECO_BENCH) BENCH_BUILD=$(ECO)/tb scripts/run_bench.sh $(RUN)

# wait_bound stays in as a listed miss: the dispatch of release 1.1 still exceeds the bound of the
# interface specification, section "Dispatch", so this target fails until that is fixed.
test-eco-review: $$(ECO_SRC)/rtl/mcf_slice.sv
	$(ECO_BENCH) BENCH_BUILD=$(ECO)/review RUN_SET=review EXTRA_RUNS="+test=wait_bound" scripts/run_bench.sh $(RUN)

# table_traffic ends with the SLICE_ID writes. Release 1.0 builds disp_ingress from SLICE_ID at
# each dispatch, so a descriptor held across the write must fail the model's ingress check there.
ECO_BAD = $(ECO)/bench_bad
ECO_BAD_TEXT = so not every dispatch names the ingress port of its lookup

test-eco-bad: $$(ECO_SRC)/rtl/mcf_slice.sv
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)
	@if RTL_DIR=rtl TB_DIR=$(ECO_SRC)/tb MODEL_DIR=$(ECO_SRC)/model BENCH_BUILD=$(ECO_BAD)/tb \
	    scripts/run_bench.sh table_traffic > $(ECO_BAD)/bench.log 2>&1; then \
	  echo "test-eco-bad: table_traffic passed on release 1.0"; exit 1; fi
	@grep -m 1 "$(ECO_BAD_TEXT)" "$(ECO_BAD)/tb/test=table_traffic.log" \
	  || { echo "test-eco-bad: no \"$(ECO_BAD_TEXT)\" on release 1.0"; exit 1; }
	@echo "test-eco-bad: table_traffic fails on release 1.0, as it must"

# Shift mode entered while entries are held, left through both resets and followed by traffic.
# The run must pass on release 1.1 and fail on a copy whose checks stay on in shift mode. Quick
# builds, since an optimized build of the bench took over an hour on this machine under load.
ECO_SHIFT = $(ECO)/shift
ECO_SHIFT_RUN = BENCH_QUICK=1 EXTRA_RUNS="+test=shift_reset" scripts/run_bench.sh shift_reset

test-eco-shift: $$(ECO_SRC)/rtl/mcf_slice.sv
	$(ECO_BENCH) BENCH_BUILD=$(ECO_SHIFT)/tb $(ECO_SHIFT_RUN)
	@rm -rf $(ECO_SHIFT)/checks_on && cp -r $(ECO_SRC)/rtl $(ECO_SHIFT)/checks_on
	@sed -i -f tests/cases/checks_on_in_shift.sed $(ECO_SHIFT)/checks_on/*.sv
	@test $$(grep -l "assign checks_off = !rst_n[_q]*;" $(ECO_SHIFT)/checks_on/*.sv | wc -l) -eq 14 \
	  || { echo "test-eco-shift: checks_on_in_shift.sed did not reach all 14 checked units"; exit 1; }
	@if RTL_DIR=$(ECO_SHIFT)/checks_on TB_DIR=$(ECO_SRC)/tb MODEL_DIR=$(ECO_SRC)/model BENCH_BUILD=$(ECO_SHIFT)/bad \
	    $(ECO_SHIFT_RUN) > $(ECO_SHIFT)/bad.log 2>&1; then \
	  echo "test-eco-shift: shift_reset passed with the checks on in shift mode"; exit 1; fi
	@grep -m 1 "Assertion failed" "$(ECO_SHIFT)/bad/test=shift_reset.log" \
	  || { echo "test-eco-shift: no failed assertion with the checks on in shift mode"; exit 1; }
	@echo "test-eco-shift: shift_reset passes on release 1.1 and fails with the checks on in shift mode, as it must"

.PHONY: test-eco-rtl test-eco-review test-eco-bad test-eco-shift
