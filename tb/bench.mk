# TOP-LEVEL TESTBENCH
# make test-rtl               every run of the top-level testbench
# make test-rtl RUN=hold_min  the runs whose plusargs name it
# make test-review            the directed runs of the review cases
# make test-review-bad        window_full_rate on the RTL edited by the window cases of tests/cases

.PHONY: test-rtl test-review
test-rtl:
	scripts/run_bench.sh $(RUN)

test-review:
	RUN_SET=review scripts/run_bench.sh $(RUN)

# The review run window_full_rate must fail on copies of the RTL edited by tests/cases/:
# window_no_hold.sed starts table accesses without the front end's hold, which the quadrant's
# assertion must catch, and window_no_guard.sed also lets them meet lookups on the macros,
# which the reference model must catch.
REVIEW_BAD := $(BUILD)/review_bad

# $(call review_bad,CASE,EXPECTED), one recipe: the run on the RTL edited by CASE.sed fails with EXPECTED
define review_bad
	@rm -rf $(REVIEW_BAD)/$(1) && mkdir -p $(REVIEW_BAD)/$(1)/rtl
	@for file in rtl/*.sv; do sed -f tests/cases/$(1).sed $$file > $(REVIEW_BAD)/$(1)/$$file; done
	@! diff -rq rtl $(REVIEW_BAD)/$(1)/rtl > /dev/null || { echo "test-review-bad: $(1) changed nothing"; exit 1; }
	@if RTL_DIR=$(REVIEW_BAD)/$(1)/rtl BENCH_BUILD=$(REVIEW_BAD)/$(1)/tb RUN_SET=review \
	    scripts/run_bench.sh window_full_rate > $(REVIEW_BAD)/$(1).log 2>&1; then \
	  echo "test-review-bad: window_full_rate passed on $(1)"; exit 1; fi
	@grep -m 1 "$(2)" "$(REVIEW_BAD)/$(1)/tb/test=window_full_rate.log" \
	  || { echo "test-review-bad: no \"$(2)\" on $(1)"; exit 1; }
	@echo "test-review-bad: window_full_rate fails on $(1), as it must"
endef

.PHONY: test-review-bad
test-review-bad:
	$(call review_bad,window_no_hold,window_without_allocation)
	$(call review_bad,window_no_guard,ERROR model)
