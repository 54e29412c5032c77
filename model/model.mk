# ============================================================================
# model.mk : Murphi model checks of the flush protocol and bank
# ============================================================================

MODEL_SRC      := model/murphi
MODEL_OUT      := build/model
MODEL_THREADS  := 4
MODEL_TRACE_THREADS := 1
MODEL_SECONDS  := 300
MODEL_CFLAGS   := -O2 -mcx16

# ----------------------------------------------------------------------------
# Adopted rules, which must pass
# ----------------------------------------------------------------------------

MODEL_PASS := invalidation bank_pipeline walk_cache_fill

invalidation.source       := invalidation
invalidation.deadlock     := stuck
bank_pipeline.source      := bank_pipeline
bank_pipeline.deadlock    := off
walk_cache_fill.source    := walk_cache_fill
walk_cache_fill.deadlock  := off

# ----------------------------------------------------------------------------
# Plan as written and review faults, which must fail with their message
# ----------------------------------------------------------------------------

# These run on one thread, so that the trace is the shortest and the same on
# every run.

MODEL_FAIL := \
  inval_fill_write_only inval_fill_drop_frees inval_fill_drop_restarts \
  inval_pacing_plan inval_no_stale_write inval_mark_after_clear \
  inval_walker_not_held inval_no_fab_drain \
  bank_probe_back_to_back bank_probe_back_to_back_clean bank_replace_any \
  bank_writeback_always bank_bad_data_ignored bank_fill_over_quarantine \
  walk_cache_split walk_cache_reencode walk_cache_invalid_first \
  walk_cache_bad_word_skipped

inval_fill_write_only.source    := invalidation
inval_fill_write_only.set       := FILL_RULE=FILL_PLAN_WRITE_ONLY
inval_fill_write_only.expect    := a translation read before the command was returned after it completed

inval_fill_drop_frees.source    := invalidation
inval_fill_drop_frees.set       := FILL_RULE=FILL_DROP_FREES
inval_fill_drop_frees.expect    := a waiting request owns exactly one busy slot

inval_fill_drop_restarts.source := invalidation
inval_fill_drop_restarts.set    := FILL_RULE=FILL_DROP_RESTARTS COMMANDS=1
inval_fill_drop_restarts.expect := request answered twice

inval_pacing_plan.source        := invalidation
inval_pacing_plan.set           := CMD_PACING=PACING_PLAN
inval_pacing_plan.expect        := a walk restarted twice

inval_no_stale_write.source     := invalidation
inval_no_stale_write.set        := FAULT=FAULT_NO_STALE_WRITE
inval_no_stale_write.expect     := no old translation is held after the command completes

inval_mark_after_clear.source   := invalidation
inval_mark_after_clear.set      := FAULT=FAULT_MARK_AFTER_CLEAR
inval_mark_after_clear.expect   := no old translation is held after the command completes

inval_walker_not_held.source    := invalidation
inval_walker_not_held.set       := FAULT=FAULT_WALKER_NOT_HELD
inval_walker_not_held.expect    := no old translation is held after the command completes

inval_no_fab_drain.source       := invalidation
inval_no_fab_drain.set          := FAULT=FAULT_NO_FAB_DRAIN
inval_no_fab_drain.expect       := fabric response for a slot with no read outstanding

bank_probe_back_to_back.source  := bank_pipeline
bank_probe_back_to_back.set     := FILL_PROBES=PROBE_BACK_TO_BACK
bank_probe_back_to_back.expect  := a fill overwrote a quarantined entry

bank_probe_back_to_back_clean.source := bank_pipeline
bank_probe_back_to_back_clean.set    := FILL_PROBES=PROBE_BACK_TO_BACK POISONED_FILLS=false
bank_probe_back_to_back_clean.expect := no two valid ways hold one page

bank_replace_any.source         := bank_pipeline
bank_replace_any.set            := REPLACEMENT=REPLACE_ANY
bank_replace_any.expect         := a fill overwrote a quarantined entry

bank_writeback_always.source    := bank_pipeline
bank_writeback_always.set       := WRITEBACK=WRITEBACK_ALWAYS
bank_writeback_always.expect    := a quarantine write landed on an entry without an error

bank_bad_data_ignored.source    := bank_pipeline
bank_bad_data_ignored.set       := BAD_DATA=BAD_DATA_IGNORED
bank_bad_data_ignored.expect    := a fill overwrote a quarantined entry

bank_fill_over_quarantine.source := bank_pipeline
bank_fill_over_quarantine.set    := FAULT=FAULT_FILL_OVER_QUARANTINE
bank_fill_over_quarantine.expect := a fill answered a quarantined page clean

walk_cache_split.source         := walk_cache_fill
walk_cache_split.set            := FAULT=FAULT_SPLIT_READ_WRITE
walk_cache_split.expect         := a fill wrote an older word over a valid way

walk_cache_reencode.source      := walk_cache_fill
walk_cache_reencode.set         := FAULT=FAULT_REENCODE_OTHER
walk_cache_reencode.expect      := a walk-cache hit returned a wrong word with clean check bits

walk_cache_invalid_first.source := walk_cache_fill
walk_cache_invalid_first.set    := WAY_CHOICE=WAY_INVALID_FIRST
walk_cache_invalid_first.expect := no two valid ways hold one tag

walk_cache_bad_word_skipped.source := walk_cache_fill
walk_cache_bad_word_skipped.set    := BAD_WORD=BAD_WORD_SKIPPED
walk_cache_bad_word_skipped.expect := no two valid ways hold one tag

# Variants of the plan reuse the deadlock setting of their model.
$(foreach v,$(MODEL_FAIL),$(eval $(v).deadlock := $($($(v).source).deadlock)))

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------

.PHONY: model model-counterexamples model-tool

model-tool:
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_OUT)

# Writes the variant's source with its constants replaced, and fails when a
# constant is not found, so that a misspelt setting cannot check the default.
define model_source
	@cp $(MODEL_SRC)/$($(1).source).m $(MODEL_OUT)/$(1).m
	@for pair in $($(1).set); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$name *: " $(MODEL_OUT)/$(1).m \
	    || { echo "model $(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^\(  $$name *: \).*;/\1$$value;/" $(MODEL_OUT)/$(1).m; \
	done
endef

define model_build
	@rumur --threads $(2) --deadlock-detection $($(1).deadlock) \
	  --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	@$(CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
endef

# The checker's own exit code is kept, and a time-out gives 124.
define model_run
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; \
	echo $$? > $(MODEL_OUT)/$(1).rc; \
	echo $$(( $$(date +%s) - start )) > $(MODEL_OUT)/$(1).seconds
endef

$(MODEL_OUT)/%.pass: $(MODEL_SRC)/%.m model-tool
	$(call model_source,$*)
	$(call model_build,$*,$(MODEL_THREADS))
	$(call model_run,$*)
	@rc=$$(cat $(MODEL_OUT)/$*.rc); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_OUT)/$*.log); \
	if [ "$$rc" = 0 ] && grep -q "No error found" $(MODEL_OUT)/$*.log && [ -n "$$states" ]; then \
	  echo "PASS $* $$states states $$(cat $(MODEL_OUT)/$*.seconds) s" | tee $@; \
	else \
	  echo "FAIL $* exit $$rc, see $(MODEL_OUT)/$*.log"; rm -f $@; exit 1; \
	fi

define model_fail_rule
$(MODEL_OUT)/$(1).fail: $(MODEL_SRC)/$($(1).source).m model-tool
	$$(call model_source,$(1))
	$$(call model_build,$(1),$(MODEL_TRACE_THREADS))
	$$(call model_run,$(1))
	@rc=$$$$(cat $(MODEL_OUT)/$(1).rc); \
	if [ "$$$$rc" = 1 ] && grep -q "$($(1).expect)" $(MODEL_OUT)/$(1).log; then \
	  echo "FAILS AS EXPECTED $(1): $($(1).expect)" | tee $$@; \
	else \
	  echo "WRONG RESULT $(1) exit $$$$rc, expected: $($(1).expect)"; rm -f $$@; exit 1; \
	fi
endef
$(foreach v,$(MODEL_FAIL),$(eval $(call model_fail_rule,$(v))))

model: $(addprefix $(MODEL_OUT)/,$(addsuffix .pass,$(MODEL_PASS)))

model-counterexamples: $(addprefix $(MODEL_OUT)/,$(addsuffix .fail,$(MODEL_FAIL)))
