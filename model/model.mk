# Protocol models

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_RUMUR := rumur
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_SOURCES := link_messages replay_pipeline
MODEL_COPIES := link_messages_no_timeout
MODELS := link_messages link_messages_no_timeout replay_pipeline
MODEL_VERIFIERS := $(MODELS:%=$(MODEL_BUILD)/%)

.PHONY: model

define model_verifier
	@command -v $(MODEL_RUMUR) >/dev/null || { echo "model: $(MODEL_RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@echo "model: generating $*"
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $@.c $<
	@echo "model: compiling $*"
	cc -O2 -mcx16 -o $@ $@.c -lpthread
endef

# Copy the link model with its restart timeout switched off. The copy must
# still come to rest from every state, through the restart rules alone.
$(MODEL_BUILD)/link_messages_no_timeout.m: $(MODEL_DIR)/link_messages.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  RESTART_TIMEOUT: true;$$/  RESTART_TIMEOUT: false;/' $< > $@
	@grep -q '^  RESTART_TIMEOUT: false;$$' $@ || { echo "model: no RESTART_TIMEOUT constant in $<"; rm -f $@; exit 1; }

# generate and compile each verifier
$(MODEL_SOURCES:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_DIR)/%.m
	$(model_verifier)

$(MODEL_COPIES:%=$(MODEL_BUILD)/%): $(MODEL_BUILD)/%: $(MODEL_BUILD)/%.m
	$(model_verifier)

# Run every model, then fail if any of them found an error, a deadlock,
# or ran past the time limit.  A log without the verifier's own verdict
# counts as a failure.
model: $(MODEL_VERIFIERS)
	@failed=""; \
	for name in $(MODELS); do \
	  echo "model: checking $$name (limit $(MODEL_SECONDS) s)"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -oE '[0-9]+ states,' $(MODEL_BUILD)/$$name.log | tail -1 | tr -d ,); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED, over $(MODEL_SECONDS) s"; failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log"; \
	    grep -A2 'error trace for the error' $(MODEL_BUILD)/$$name.log | sed -n 3p; \
	    failed="$$failed $$name"; \
	  else \
	    echo "model: $$name passed, $$states ($$seconds s)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model: failed:$$failed"; exit 1; fi; \
	echo "model: all models passed"
