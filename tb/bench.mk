# TOP-LEVEL TESTBENCH
# make test-rtl               every run of the top-level testbench
# make test-rtl RUN=hold_min  the runs whose plusargs name it
# make test-review            the directed runs of the review cases

.PHONY: test-rtl test-review
test-rtl:
	scripts/run_bench.sh $(RUN)

test-review:
	RUN_SET=review scripts/run_bench.sh $(RUN)
