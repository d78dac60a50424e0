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

.PHONY: test-eco-rtl test-eco-review test-eco-bad
