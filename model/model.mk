# Flush protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Run one configuration of a model.
# $(1) run name, $(2) model file, $(3) constant settings NAME=VALUE,
# $(4) deadlock detection, $(5) threads, $(6) pass or the error that a
# variant must give (deadlock, overflow, buffer).
define run_model
	@echo "model: $(1): generate from $(2) $(3)"
	@cp $(MODEL_DIR)/murphi/$(2) $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: .*;" $(MODEL_BUILD)/$(1).m \
	    || { echo "model: $(1): $(2) has no constant $$name" >&2; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	@rumur --threads $(5) --deadlock-detection $(4) --output $(MODEL_BUILD)/$(1).c \
	  $(MODEL_BUILD)/$(1).m > $(MODEL_BUILD)/$(1).rumur.log 2>&1 \
	  || { cat $(MODEL_BUILD)/$(1).rumur.log >&2; echo "model: $(1): rumur failed" >&2; exit 1; }
	@echo "model: $(1): compile"
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: $(1): check, expecting $(6)"
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1): ran past $(MODEL_TIMEOUT) s, cut the model down" >&2; exit 1; \
	fi; \
	explored=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' $(MODEL_BUILD)/$(1).log \
	  | sed -E 's/^[[:space:]]*([0-9]+) states, [0-9]+ rules fired in ([0-9]+)s\./\1 \2/'); \
	set -- $$explored; \
	if [ $$# -ne 2 ]; then \
	  echo "model: $(1): no state count in $(MODEL_BUILD)/$(1).log" >&2; exit 1; \
	fi; \
	if [ "$(6)" = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    grep -A3 -E 'error trace for|violated' $(MODEL_BUILD)/$(1).log >&2; \
	    echo "model: $(1): FAIL, trace in $(MODEL_BUILD)/$(1).log" >&2; exit 1; \
	  fi; \
	else \
	  case $(6) in \
	    deadlock) expected='liveness property "job completes" violated' ;; \
	    overflow) expected='push into a full pending-flush queue' ;; \
	    buffer) expected='beat 0 without a free line buffer' ;; \
	    *) echo "model: $(1): unknown expectation $(6)" >&2; exit 1 ;; \
	  esac; \
	  if [ $$status -eq 0 ] || ! grep -qF "$$expected" $(MODEL_BUILD)/$(1).log; then \
	    echo "model: $(1): FAIL, the expected error ($(6)) was not found" >&2; exit 1; \
	  fi; \
	fi; \
	printf '%-30s %-9s %10s states %5s s\n' $(1) $(6) $$1 $$2 | tee -a $(MODEL_BUILD)/summary.txt
endef

.PHONY: model

model:
	@command -v rumur > /dev/null 2>&1 \
	  || { echo "model: rumur is not on PATH; install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null 2>&1 \
	  || { echo "model: C compiler $(MODEL_CC) not found" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rumur --version > $(MODEL_BUILD)/summary.txt
	$(call run_model,flush_messages,flush_messages.m,,stuck,$(MODEL_THREADS),pass)
	$(call run_model,flush_messages_32b,flush_messages.m,ROW_SEGMENTS=2 ROWS=5,stuck,$(MODEL_THREADS),pass)
	$(call run_model,flush_messages_merge_after_aw,flush_messages.m,MERGE_FREES_AFTER_AW=true,stuck,1,buffer)
	$(call run_model,fill_pipeline,fill_pipeline.m,,off,$(MODEL_THREADS),pass)
	$(call run_model,fill_pipeline_128,fill_pipeline.m,BANK_MAP=128,off,$(MODEL_THREADS),pass)
	$(call run_model,fill_pipeline_32b,fill_pipeline.m,ROW_SEGMENTS=2 ROWS=6,off,$(MODEL_THREADS),pass)
	$(call run_model,fill_pipeline_bypass_only,fill_pipeline.m,CLEAR_BYPASS_ONLY=true,off,1,deadlock)
	$(call run_model,fill_pipeline_stale_last_row,fill_pipeline.m,CLEAR_MISSES_NEW_LAST_ROW=true,off,1,deadlock)
	$(call run_model,fill_pipeline_late_stall,fill_pipeline.m,QUEUE_STALL=3,off,1,overflow)
	@echo "model: all configurations gave their expected result, see $(MODEL_BUILD)/summary.txt"
