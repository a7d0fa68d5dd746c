# Protocol models, checked by rumur outside CI

MODEL_BUILD := build/model
MODEL_THREADS := 6
MODEL_LIMIT := 300
MODELS := messages release_pipeline
VARIANTS := release_pipeline_lag1 release_pipeline_step
VERIFIERS := $(MODELS) $(VARIANTS)

.PHONY: model model-faults

# The pipeline model runs a second time with the mapper table one cycle late.
$(MODEL_BUILD)/release_pipeline_lag1.m: model/release_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed "s/^  MAPPER_LAG: 2;/  MAPPER_LAG: 1;/" $< > $@

# With a fifth instant a head can wait two periods beyond the window, so its bound steps. One
# group and no header slack keep this run within the limit.
$(MODEL_BUILD)/release_pipeline_step.m: model/release_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e "s/^  LAST: 4;/  LAST: 5;/" -e "s/^  GROUPS: 2;/  GROUPS: 1;/" \
	  -e "s/^  EARLY_HEADER_SLACK: true;/  EARLY_HEADER_SLACK: false;/" $< > $@

$(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(VARIANTS))): $(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

# The verifiers run two at a time with six threads each, since the run start and L doubled
# every run and four side by side on three threads each passed the five minutes.
model:
	$(MAKE) --no-print-directory -j 4 $(addprefix $(MODEL_BUILD)/,$(VERIFIERS))
	@for batch in "$(MODELS)" "$(VARIANTS)"; do \
	  for name in $$batch; do \
	    timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 & \
	  done; \
	  wait || true; \
	done; \
	status=0; \
	for name in $(VERIFIERS); do \
	  echo "model $$name"; \
	  grep -E "states, |error|not hit|No error found" $(MODEL_BUILD)/$$name.log | grep -v "^The following" | head -n 6; \
	  if ! grep -q "No error found" $(MODEL_BUILD)/$$name.log || grep -q "not hit" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name failed, trace in $(MODEL_BUILD)/$$name.log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(addprefix $(MODEL_BUILD)/,$(VERIFIERS)): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Each switch puts back a rule of the plan as first written, or a choice we
# rejected. Every variant must fail with the error named here, and its log
# holds the trace. One thread keeps the search breadth first, so the same
# trace comes back on every run. The variants run without the early rule's
# header slack, which only widens the rule and which make model checks, so
# that each search ends within the limit. A sixth argument changes more
# constants, such as the table lag. The pipeline variants of the older rules
# also leave out the run start and L, and those of L have one group, which
# their traces do not need. Keeping the edge allowance across a run start
# (RUN_START_DROPS_EDGE false) fails in neither model, so it is not a variant
# (Protocol models, Waiting head).
model-faults:
	mkdir -p $(MODEL_BUILD)/faults
	@older="s/^  RUN_START: true;/  RUN_START: false;/;s/^  LOOK_AHEAD: true;/  LOOK_AHEAD: false;/"; \
	one_group="s/^  GROUPS: 2;/  GROUPS: 1;/"; \
	lag1="s/^  MAPPER_LAG: 2;/  MAPPER_LAG: 1;/"; \
	check() { \
	  name=$$1; model=$$2; from=$$3; to=$$4; expected=$$5; extra=$${6:-}; \
	  sed -e "s/^  $$from;/  $$to;/" -e "s/^  EARLY_HEADER_SLACK: true;/  EARLY_HEADER_SLACK: false;/" -e "$$extra" \
	    model/$$model.m > $(MODEL_BUILD)/faults/$$name.m; \
	  grep -q "^  $$to;" $(MODEL_BUILD)/faults/$$name.m || { echo "$$name: switch $$from not found"; exit 1; }; \
	  rumur --threads 1 --output $(MODEL_BUILD)/faults/$$name.c $(MODEL_BUILD)/faults/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/faults/$$name $(MODEL_BUILD)/faults/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/faults/$$name > $(MODEL_BUILD)/faults/$$name.log 2>&1; \
	  if grep -q "$$expected" $(MODEL_BUILD)/faults/$$name.log; then \
	    echo "$$name: found \"$$expected\""; \
	  else \
	    echo "$$name: expected \"$$expected\" was not found"; exit 1; \
	  fi; \
	}; \
	check head_wait messages "HEAD_WAIT_NEEDS_WRITES: true" "HEAD_WAIT_NEEDS_WRITES: false" \
	  "bank write after its edge was released" && \
	check late_write release_pipeline "PICK_TAKES_LATE_WRITE: true" "PICK_TAKES_LATE_WRITE: false" \
	  "pick read a word that was never written" "$$older" && \
	check early_allowance release_pipeline "ALLOW_SEES_WRITE_EARLY: false" "ALLOW_SEES_WRITE_EARLY: true" \
	  "slot overwritten by a word of another edge" "$$older" && \
	check wait_on_advance release_pipeline "WAIT_COMPARES_TABLE: true" "WAIT_COMPARES_TABLE: false" \
	  "deadlock" "$$older" && \
	check landing_takes_grant release_pipeline "EARLY_BELOW_TAKES_EDGE: true" "EARLY_BELOW_TAKES_EDGE: false" \
	  "bank write after its edge was released, update below the grant" "$$older" && \
	check landing_in_flight release_pipeline "EARLY_NEEDS_WRITES: true" "EARLY_NEEDS_WRITES: false" \
	  "word released at another edge, update below the grant" "$$older" && \
	check landing_output_full release_pipeline "EARLY_NEEDS_EMPTY_OUTPUT: true" "EARLY_NEEDS_EMPTY_OUTPUT: false" \
	  "bank write after its edge was released, update below the grant" "$$older" && \
	check landing_not_last release_pipeline "EARLY_NEEDS_LAST: true" "EARLY_NEEDS_LAST: false" \
	  "bank write after its edge was released, update below the grant" "$$older" && \
	check stamp_in_flight release_pipeline "EARLY_STAMP_NEEDS_WRITES: true" "EARLY_STAMP_NEEDS_WRITES: false" \
	  "slot overwritten by a word of another edge" "$$older" && \
	check head_own_stamp release_pipeline "HEAD_EDGE_BOUND: true" "HEAD_EDGE_BOUND: false" \
	  "bank write after its edge was released, update below the grant" "$$older" && \
	check head_edge_ignored release_pipeline "EDGE_BOUND_HOLDS_RELEASE: true" "EDGE_BOUND_HOLDS_RELEASE: false" \
	  "bank write after its edge was released, update below the grant" "$$older" && \
	check bound_at_full release_pipeline "BOUND_BELOW_FULL: true" "BOUND_BELOW_FULL: false" \
	  "bank write after its edge was released, update below the grant" "$$older" && \
	check bound_past_edge release_pipeline "HEAD_BOUND_STOPS: true" "HEAD_BOUND_STOPS: false" \
	  "update behind a waiting head dropped as late above the edges the release must leave" \
	  "$$older;$$lag1" && \
	check full_keeps_newest release_pipeline "FULL_ALLOWANCE_LOWERS: true" "FULL_ALLOWANCE_LOWERS: false" \
	  "bank write after its edge was released, update below the grant" "$$older" && \
	check full_keeps_bound release_pipeline "FULL_CLEARS_BOUND: true" "FULL_CLEARS_BOUND: false" \
	  "lane allowance went backwards" "$$older" && \
	check bound_ends_at_map release_pipeline "BOUND_HOLDS_TO_FULL: true" "BOUND_HOLDS_TO_FULL: false" \
	  "bank write after its edge was released, update below the grant" "$$older" && \
	check pass_any_write messages "BOUND_PASS_NEEDS_LANDING: true" "BOUND_PASS_NEEDS_LANDING: false" \
	  "bank write after its edge was released" && \
	check pass_any_write_pipeline release_pipeline "BOUND_PASS_NEEDS_LANDING: true" "BOUND_PASS_NEEDS_LANDING: false" \
	  "update never released, update below the grant" "$$older;$$lag1" && \
	check look_ahead_without_head messages "LOOK_AHEAD_HEAD_STAMP: true" "LOOK_AHEAD_HEAD_STAMP: false" \
	  "bank write after its edge was released" "$$one_group" && \
	check look_ahead_without_head_pipeline release_pipeline "LOOK_AHEAD_HEAD_STAMP: true" "LOOK_AHEAD_HEAD_STAMP: false" \
	  "bank write after its edge was released, update below the grant" "$$one_group" && \
	check look_ahead_above_grant release_pipeline "LOOK_AHEAD_BELOW_GRANT: true" "LOOK_AHEAD_BELOW_GRANT: false" \
	  "bank write after its edge was released, update below the grant" "$$one_group"

# With the link's order check restarting under a waiting head, an update behind the head may land on
# the edge that the release must leave before the head fits the window. With that drop reported as an
# error, the pipeline model must find it, which the specification lists (Release and grant, Waiting head).
.PHONY: model-order-restart
model-order-restart:
	mkdir -p $(MODEL_BUILD)/faults
	sed -e "s/^  RESTART_LATE_IS_DROP: true;/  RESTART_LATE_IS_DROP: false;/" model/release_pipeline.m > $(MODEL_BUILD)/faults/order_restart.m
	rumur --threads 4 --output $(MODEL_BUILD)/faults/order_restart.c $(MODEL_BUILD)/faults/order_restart.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/faults/order_restart $(MODEL_BUILD)/faults/order_restart.c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/faults/order_restart > $(MODEL_BUILD)/faults/order_restart.log 2>&1 || true
	@if grep -q "update dropped as late although the grant promise held" $(MODEL_BUILD)/faults/order_restart.log; then \
	  echo "model-order-restart: found \"update dropped as late although the grant promise held\""; \
	else \
	  echo "model-order-restart: the drop was not found ($(MODEL_BUILD)/faults/order_restart.log)"; exit 1; \
	fi
