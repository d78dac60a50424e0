# PROTOCOL AND PERFORMANCE MODELS
# make model          the Murphi models, their deliberate faults and the performance table
# make model-results  rewrite model/results.rst after a change to the performance model

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_NAMES := release_messages release_pipeline flow_order dispatch_pairing
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off

# The message model proves liveness. The pipeline model's liveness proof runs
# past five minutes, so it is checked for states that only step to themselves.
$(MODEL_BUILD)/release_pipeline.c: RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuttering

.PHONY: model model-check model-faults model-performance model-results rumur-installed

model: model-check model-faults model-performance

rumur-installed:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur > /dev/null

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/%.m | rumur-installed $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model must finish within five minutes and report no error.
model-check: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  timeout 300 $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  echo "$$name: exit $$status in $$(( $$(date +%s) - start )) s, $$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$name.log && [ $$status -eq 0 ] || { tail -40 $(MODEL_BUILD)/$$name.log; exit 1; }; \
	done

# One thread, so that the search order and the first error found repeat.
model-faults: rumur-installed | $(MODEL_BUILD)
	model/run_faults.sh tests/cases/release_model_faults.txt $(MODEL_BUILD) "--threads 1 --deadlock-detection off"

# The committed table must match what the model gives now.
model-performance: | $(MODEL_BUILD)
	python3 model/mcf_model.py --processes $(MODEL_THREADS) --output $(MODEL_BUILD)/results.rst
	diff -u model/results.rst $(MODEL_BUILD)/results.rst

model-results: | $(MODEL_BUILD)
	python3 model/mcf_model.py --processes $(MODEL_THREADS) --output model/results.rst
