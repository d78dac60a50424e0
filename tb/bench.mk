# TOP-LEVEL TESTBENCH
# make test-rtl               every run of the top-level testbench
# make test-rtl RUN=hold_min  the runs whose plusargs name it
# make test-review            the directed runs of the review cases
# make test-review-bad        review runs on copies of the RTL edited by the cases of tests/cases
# make test-bench-bad         bench runs on copies of the RTL edited by the cases of tests/cases

.PHONY: test-rtl test-review test-review-bad test-bench-bad
test-rtl:
	scripts/run_bench.sh $(RUN)

test-review:
	RUN_SET=review scripts/run_bench.sh $(RUN)

# Each review run must fail on a copy of the RTL edited by a case of tests/cases/:
# flow_order_unwaited.sed lets an entry request while it waits for the entry before it in its
# flow, which the flow order check must catch; window_no_hold.sed starts table accesses without
# the front end's hold, which the quadrant's assertion must catch, and window_no_guard.sed also
# lets them meet lookups on the macros, which the reference model must catch. flow_pred_kept.sed
# keeps a predecessor already taken, which deadlocks two entries of flow_reuse; flow_unforced.sed
# never sends a predecessor first, which lets flow_wait's successor wait past the bound; and
# flow_tail_out_of_range.sed puts an out-of-range descriptor into a flow, which breaks the order
# that flow_out_of_range checks.
REVIEW_BAD := $(BUILD)/review_bad

# $(call review_bad,CASE,RUN,EXPECTED[,SET]), one recipe: RUN of the review set, or of SET, on the
# RTL edited by CASE.sed fails with EXPECTED
define review_bad
	@rm -rf $(REVIEW_BAD)/$(1) && mkdir -p $(REVIEW_BAD)/$(1)/rtl
	@for file in rtl/*.sv; do sed -f tests/cases/$(1).sed $$file > $(REVIEW_BAD)/$(1)/$$file; done
	@! diff -rq rtl $(REVIEW_BAD)/$(1)/rtl > /dev/null || { echo "test-review-bad: $(1) changed nothing"; exit 1; }
	@if RTL_DIR=$(REVIEW_BAD)/$(1)/rtl BENCH_BUILD=$(REVIEW_BAD)/$(1)/tb RUN_SET=$(or $(4),review) \
	    scripts/run_bench.sh $(2) > $(REVIEW_BAD)/$(1).log 2>&1; then \
	  echo "test-review-bad: $(2) passed on $(1)"; exit 1; fi
	@grep -m 1 "$(3)" "$(REVIEW_BAD)/$(1)/tb/test=$(2).log" \
	  || { echo "test-review-bad: no \"$(3)\" on $(1)"; exit 1; }
	@echo "test-review-bad: $(2) fails on $(1), as it must"
endef

test-review-bad:
	$(call review_bad,flow_order_unwaited,flow_order,against the order of their flow)
	$(call review_bad,window_no_hold,window_full_rate,window_without_allocation)
	$(call review_bad,window_no_guard,window_full_rate,ERROR model)
	$(call review_bad,flow_pred_kept,flow_reuse,were not both dispatched within)
	$(call review_bad,flow_unforced,flow_wait,cycles for its dispatch)
	$(call review_bad,flow_tail_out_of_range,flow_out_of_range,the older of their flow)

# flow_key_flipped.sed inverts one bit of one entry's stored flow, which the flow key test of
# entry_reuse must catch; dispatch_entry_late.sed sends each dispatch with another readout's entry,
# which the output links' pairing must catch; and entry_free_early.sed returns entries three cycles
# early, which the reuse gap check must catch. fired_row_unreset_12.sed and _24.sed leave one
# entry's fired outputs through a core reset, which core_reset's fired rows must show at the
# entry's next dispatch; follower_unloaded.sed, pred_kept_after_last.sed and age_kept_idle.sed
# break the forced, held back and aged dispatch of one entry, which the flow pairs of entry_reuse
# must catch; and flow_tail_out_of_range.sed must fail the out-of-range flow of edge_masks.
test-bench-bad:
	$(call review_bad,flow_key_flipped,entry_reuse,the second and first of flow,bench)
	$(call review_bad,dispatch_entry_late,credit_drop,which the output holds no accept of,bench)
	$(call review_bad,entry_free_early,workload,cycles after its last dispatch,bench)
	$(call review_bad,fired_row_unreset_12,core_reset,for entry 12.*holds no accept of,bench)
	$(call review_bad,fired_row_unreset_24,core_reset,for entry 24.*holds no accept of,bench)
	$(call review_bad,follower_unloaded,entry_reuse,(entry 25) dispatched at t=[0-9]*. not ahead of the last releases,bench)
	$(call review_bad,pred_kept_after_last,entry_reuse,(entry 11) and C in P's returned entry,bench)
	$(call review_bad,age_kept_idle,entry_reuse,(entry 3) dispatched at t=[0-9]*. ahead of,bench)
	$(call review_bad,flow_tail_out_of_range,edge_masks,the older of their flow,bench)
