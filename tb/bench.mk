# TOP-LEVEL TESTBENCH
# make test-rtl               every run of the top-level testbench
# make test-rtl RUN=hold_min  the runs whose plusargs name it
# make test-review            the directed runs of the review cases
# make test-open              the runs of review cases that the design still misses (DR-22)
# make test-review-bad        the flow order run must fail on the case in tests/cases/

.PHONY: test-rtl test-review test-open test-review-bad
test-rtl:
	scripts/run_bench.sh $(RUN)

test-review:
	RUN_SET=review scripts/run_bench.sh $(RUN)

test-open:
	RUN_SET=open scripts/run_bench.sh $(RUN)

# A copy of the RTL with the edits of tests/cases/flow_order_unwaited.sed, in which an entry
# requests while it waits for the entry before it in its flow.
REVIEW_BAD := $(BUILD)/review_bad
REVIEW_BAD_FILE := rtl/qd_entry_table.sv

test-review-bad:
	@rm -rf $(REVIEW_BAD) && mkdir -p $(REVIEW_BAD)/rtl
	@cp rtl/*.sv $(REVIEW_BAD)/rtl/
	@sed -f tests/cases/flow_order_unwaited.sed $(REVIEW_BAD_FILE) > $(REVIEW_BAD)/$(REVIEW_BAD_FILE)
	@! cmp -s $(REVIEW_BAD_FILE) $(REVIEW_BAD)/$(REVIEW_BAD_FILE) || { echo "test-review-bad: the case changed nothing"; exit 1; }
	@if RTL_DIR=$(REVIEW_BAD)/rtl BENCH_BUILD=$(REVIEW_BAD)/tb RUN_SET=review scripts/run_bench.sh flow_order \
	    > $(REVIEW_BAD)/bench.log 2>&1; then \
	  echo "test-review-bad: the flow order run passed a slice that reorders a flow"; exit 1; fi
	@grep -q "against the order of their flow" $(REVIEW_BAD)/tb/test=flow_order.log \
	  || { echo "test-review-bad: no order failure found"; tail $(REVIEW_BAD)/bench.log; exit 1; }
	@grep -m 1 "against the order of their flow" $(REVIEW_BAD)/tb/test=flow_order.log
	@echo "test-review-bad: the flow order check fails on the unordered copy, as it must"
