# ============================================================================
# model.mk  Murphi models of half-bank ownership and bank pipeline
# ============================================================================

MODEL_DIR        := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_GOAL       := $(.DEFAULT_GOAL)
MODEL_OUT        ?= build/model
RUMUR            ?= rumur
MODEL_CC         ?= cc
MODEL_CFLAGS     := -O2 -mcx16 -pthread
MODEL_THREADS    ?= 2
MODEL_TIME_LIMIT ?= 300

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# SOURCE is the model, SET its constants, EXPECT empty for a run that must
# pass, or the errors (extended regular expression) of a run that must fail.

MODEL_RUNS := ownership ownership_wide \
              ownership_v1 ownership_v2 ownership_v3 ownership_v4 \
              ownership_v5 ownership_v5_liveness ownership_v6 ownership_v7 \
              bank_pipeline bank_pipeline_lines2 \
              bank_pipeline_v1 bank_pipeline_v2 bank_pipeline_v3 \
              bank_pipeline_v4 bank_pipeline_v5

SOURCE_ownership := ownership
SET_ownership    :=

SOURCE_ownership_wide := ownership
SET_ownership_wide    := STRIPES=2 HALVES=3

SOURCE_ownership_v1 := ownership
SET_ownership_v1    := VARIANT=1
EXPECT_ownership_v1 := only half banks that it owns|one stripe at a time|does not hold

SOURCE_ownership_v2 := ownership
SET_ownership_v2    := VARIANT=2
EXPECT_ownership_v2 := only half banks that it owns|one stripe at a time

SOURCE_ownership_v3 := ownership
SET_ownership_v3    := VARIANT=3
EXPECT_ownership_v3 := third claim while the allocator holds two frames|owner count exceeds two|claim for a frame that the allocator still holds

SOURCE_ownership_v4 := ownership
SET_ownership_v4    := VARIANT=4
EXPECT_ownership_v4 := a claim takes a half bank on which an earlier claim waits

SOURCE_ownership_v5 := ownership
SET_ownership_v5    := VARIANT=5
EXPECT_ownership_v5 := deadlock

SOURCE_ownership_v5_liveness := ownership
SET_ownership_v5_liveness    := VARIANT=5
OPTIONS_ownership_v5_liveness := --deadlock-detection off
EXPECT_ownership_v5_liveness := liveness property "every claim is granted" violated

SOURCE_ownership_v6 := ownership
SET_ownership_v6    := VARIANT=6
EXPECT_ownership_v6 := passes a waiter that claimed it earlier

SOURCE_ownership_v7 := ownership
SET_ownership_v7    := VARIANT=7
EXPECT_ownership_v7 := count equals the owner

SOURCE_bank_pipeline := bank_pipeline
SET_bank_pipeline    :=

SOURCE_bank_pipeline_lines2 := bank_pipeline
SET_bank_pipeline_lines2    := LINES=2 WITH_LIVENESS=false

SOURCE_bank_pipeline_v1 := bank_pipeline
SET_bank_pipeline_v1    := VARIANT=1
EXPECT_bank_pipeline_v1 := half bank that the stripe does not own|write over a word that has not been read|read returns a value

SOURCE_bank_pipeline_v2 := bank_pipeline
SET_bank_pipeline_v2    := VARIANT=2
EXPECT_bank_pipeline_v2 := request granted twice

SOURCE_bank_pipeline_v3 := bank_pipeline
SET_bank_pipeline_v3    := VARIANT=3
EXPECT_bank_pipeline_v3 := read of a word that has not been written

SOURCE_bank_pipeline_v4 := bank_pipeline
SET_bank_pipeline_v4    := VARIANT=4
EXPECT_bank_pipeline_v4 := read data with no read outstanding|read data out of order|read returns a value

SOURCE_bank_pipeline_v5 := bank_pipeline
SET_bank_pipeline_v5    := VARIANT=5
EXPECT_bank_pipeline_v5 := half bank that the stripe does not own|write over a word that has not been read

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

MODEL_RESULTS := $(foreach run,$(MODEL_RUNS),$(MODEL_OUT)/$(run).result)

.PHONY: model
model: $(MODEL_RESULTS)
	@cat $^ > $(MODEL_OUT)/summary.txt
	@echo "model: all runs as expected, see $(MODEL_OUT)/summary.txt"

# one run at a time, even under make -j, to keep to two threads
$(foreach pair,$(join $(addsuffix :|,$(wordlist 2,$(words $(MODEL_RESULTS)),$(MODEL_RESULTS))),$(wordlist 2,$(words $(MODEL_RESULTS)),x $(MODEL_RESULTS))),$(eval $(pair)))

# A run that must fail is accepted only with one of its own errors, never on a
# time-out or a crash, so that a broken check does not pass unnoticed.
$(MODEL_OUT)/%.result: $(MODEL_DIR)/ownership.m $(MODEL_DIR)/bank_pipeline.m $(MODEL_DIR)/model.mk
	@mkdir -p $(MODEL_OUT)
	@rm -f $@
	@command -v $(RUMUR) > /dev/null || { echo "$*: $(RUMUR) not found"; exit 1; }
	@sed -e '' $(foreach set,$(SET_$*),-e 's/^\(  $(word 1,$(subst =, ,$(set))) *: \)[^;]*;/\1$(word 2,$(subst =, ,$(set)));/') \
	  $(MODEL_DIR)/$(SOURCE_$*).m > $(MODEL_OUT)/$*.m
	@for set in $(SET_$*); do \
	  grep -Eq "^  $${set%%=*} *: $${set#*=};" $(MODEL_OUT)/$*.m || { echo "$*: setting $$set not applied"; exit 1; }; \
	done
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) $(OPTIONS_$*) --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_OUT)/$*.log | tail -n 1); \
	expect='$(EXPECT_$*)'; \
	if [ $$status -eq 124 ]; then \
	  echo "$*: no result within $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ -z "$$expect" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_OUT)/$*.log; then \
	    echo "$*: FAIL (exit $$status), see $(MODEL_OUT)/$*.log"; exit 1; \
	  fi; \
	  verdict="pass"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -Eq "$$expect" $(MODEL_OUT)/$*.log; then \
	    echo "$*: expected failure not seen (exit $$status), see $(MODEL_OUT)/$*.log"; exit 1; \
	  fi; \
	  verdict="fails as expected: $$(grep -Eo "$$expect" $(MODEL_OUT)/$*.log | head -n 1)"; \
	fi; \
	if [ -z "$$states" ]; then echo "$*: state count missing from the log"; exit 1; fi; \
	printf '%-30s %10s states %5s s  %s\n' $* $$states $$seconds "$$verdict" | tee $@.new; \
	mv $@.new $@

# keep the including makefile's default goal
.DEFAULT_GOAL := $(MODEL_GOAL)
