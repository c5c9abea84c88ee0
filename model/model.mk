# PROTOCOL MODELS

MODEL_BUILD := $(BUILD)/model
MODEL_NAMES := merge bins
RUMUR := rumur
MODEL_THREADS := 2
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
RUMUR_FLAGS := --quiet --deadlock-detection off

# model, constant, wrong value, error that must be reported
MODEL_WRONG_RULES := \
  merge:MARKER_ROOM:false:end_marker_finds_its_output_FIFO_full \
  merge:CLOSE_ON_FIRST_MARKER:true:merge_sees_only_expected_stream_heads \
  bins:WINDOW_COMPARE:false:running_search_is_before_its_deadline \
  bins:COUNT_SIDE_TESTS:false:x_hit_neither_searched_nor_counted_as_dropped \
  bins:YOUNG_NUMBERING_ONLY:false:hit_inside_the_late-hit_window_dropped \
  bins:INVALIDATE_CACHE:false:cache_hit_returns_data_of_another_bunch \
  bins:START_WAITS_FOR_X_HITS:false:bucket_written_after_a_search_that_reads_it_started \
  bins:ABOVE_WAITS_FOR_CLOSE:false:bucket_written_after_a_search_that_reads_it_started \
  bins:ABOVE_WAITS_FOR_X_HITS:false:bucket_written_after_a_search_that_reads_it_started \
  bins:SEARCH_WAITS_FOR_ABOVE:false:x_hit_neither_searched_nor_counted_as_dropped \
  bins:QUEUED_COUNTS_AS_FILLED:false:u_bucket_written_after_its_pair_was_tested_or_skipped \
  bins:TEST_WAITS_FOR_U_HITS:false:u_bucket_written_after_its_pair_was_tested_or_skipped \
  bins:TEST_WAITS_FOR_COPY:false:cache_hit_misses_a_later_write \
  bins:TEST_WAITS_FOR_CLOSE:false:u_bucket_written_after_its_pair_was_tested_or_skipped \
  bins:COPY_WRITES_INTO_ENTRIES:false:cache_hit_misses_a_later_write \
  bins:LAND_BELOW_FILL:false:cache_hit_misses_a_later_write \
  bins:CLEAR_ON_ALLOCATE:false:cache_entry_holds_a_hit_that_its_bucket_lacks \
  bins:SKIP_BY_FILL:false:cache_hit_misses_a_later_write

.PHONY: model model-selftest model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur is not installed (apt-get install -y rumur)"; exit 1; }

$(MODEL_BUILD)/%.c: model/%.m | model-tool
	@mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  model/check.sh $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.log || status=1; \
	done; \
	exit $$status

# Each wrong rule is set in a copy of the model, which must then fail. The
# copies run on one thread so that each stops at the same first error and
# state count on every run.
model-selftest: | model-tool
	@mkdir -p $(MODEL_BUILD)/selftest
	@status=0; \
	for case in $(MODEL_WRONG_RULES); do \
	  set -- $$(echo $$case | tr ':' ' '); \
	  name=$$1; constant=$$2; value=$$3; expected=$$(echo $$4 | tr '_' ' '); \
	  copy=$(MODEL_BUILD)/selftest/$$name-$$constant; \
	  sed "s/^  $$constant: [a-z]*;/  $$constant: $$value;/" model/$$name.m > $$copy.m; \
	  grep -q "^  $$constant: $$value;" $$copy.m || { echo "$$name: no constant $$constant"; status=1; continue; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $$copy.c $$copy.m && \
	  gcc $(MODEL_CFLAGS) -o $$copy $$copy.c -lpthread && \
	  model/check.sh $$copy $$copy.log "$$expected" || status=1; \
	done; \
	exit $$status
