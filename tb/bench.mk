# TOP-LEVEL TESTBENCH
# make test-rtl               every run of the top-level testbench
# make test-rtl RUN=hold_min  the runs whose plusargs name it

.PHONY: test-rtl
test-rtl:
	scripts/run_bench.sh $(RUN)
