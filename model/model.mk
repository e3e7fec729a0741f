MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODELS := rc_exchange ctx_pipeline

.PHONY: model $(addprefix model-,$(MODELS))
model: $(addprefix model-,$(MODELS))

# A verifier stopped at the time limit fails like one that finds an error.
$(addprefix model-,$(MODELS)): model-%: model/%.m
	@command -v rumur > /dev/null || { echo "FAIL model-$*: rumur is not installed (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -A 2 'error trace for' $(MODEL_BUILD)/$*.log; \
	  grep 'states,' $(MODEL_BUILD)/$*.log; \
	  if [ $$status -eq 124 ]; then \
	    echo "FAIL model-$* stopped after $(MODEL_SECONDS) s"; exit 1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "FAIL model-$* after $$seconds s, see $(MODEL_BUILD)/$*.log"; exit 1; \
	  else \
	    echo "PASS model-$* in $$seconds s"; \
	  fi
