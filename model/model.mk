# Protocol models, checked by rumur outside CI

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODELS := messages release_pipeline

.PHONY: model model-faults

# The pipeline model runs a second time with the mapper table one cycle late.
$(MODEL_BUILD)/release_pipeline_lag1.m: model/release_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed "s/^  MAPPER_LAG: 2;/  MAPPER_LAG: 1;/" $< > $@

$(MODEL_BUILD)/release_pipeline_lag1.c: $(MODEL_BUILD)/release_pipeline_lag1.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

model: $(addprefix $(MODEL_BUILD)/,$(MODELS) release_pipeline_lag1)
	@for name in $(MODELS) release_pipeline_lag1; do \
	  echo "model $$name"; \
	  timeout $(MODEL_LIMIT) ./$(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "states, |error|No error found" $(MODEL_BUILD)/$$name.log | grep -v "^The following" | head -n 4; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name failed (exit $$status), trace in $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(addprefix $(MODEL_BUILD)/,$(MODELS) release_pipeline_lag1): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Each switch puts back a rule of the plan as first written, or a choice we
# rejected. Every variant must fail with the error named here, and its log
# holds the trace. One thread keeps the search breadth first, so the same
# trace comes back on every run.
model-faults:
	mkdir -p $(MODEL_BUILD)/faults
	@check() { \
	  name=$$1; model=$$2; from=$$3; to=$$4; expected=$$5; \
	  sed "s/^  $$from;/  $$to;/" model/$$model.m > $(MODEL_BUILD)/faults/$$name.m; \
	  rumur --threads 1 --output $(MODEL_BUILD)/faults/$$name.c $(MODEL_BUILD)/faults/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/faults/$$name $(MODEL_BUILD)/faults/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) ./$(MODEL_BUILD)/faults/$$name > $(MODEL_BUILD)/faults/$$name.log 2>&1; \
	  if grep -q "$$expected" $(MODEL_BUILD)/faults/$$name.log; then \
	    echo "$$name: found \"$$expected\""; \
	  else \
	    echo "$$name: expected \"$$expected\" was not found"; exit 1; \
	  fi; \
	}; \
	check head_wait messages "HEAD_WAIT_NEEDS_WRITES: true" "HEAD_WAIT_NEEDS_WRITES: false" \
	  "bank write after its edge was released" && \
	check late_write release_pipeline "PICK_TAKES_LATE_WRITE: true" "PICK_TAKES_LATE_WRITE: false" \
	  "pick read a word that was never written" && \
	check early_allowance release_pipeline "ALLOW_SEES_WRITE_EARLY: false" "ALLOW_SEES_WRITE_EARLY: true" \
	  "slot overwritten by a word of another edge" && \
	check wait_on_advance release_pipeline "WAIT_COMPARES_TABLE: true" "WAIT_COMPARES_TABLE: false" \
	  "deadlock"
