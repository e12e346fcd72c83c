# Murphi models of the messages and of the allocator and table pipeline

MODEL_DIR := build/model
MODEL_NAMES := trm_messages trm_pipeline

.PHONY: model

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	rumur --threads 4 --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a model that runs past five minutes fails, as does any property
model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  timeout 300 $(MODEL_DIR)/$$name > $$log; \
	  code=$$?; \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, ran past five minutes"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model $$name: FAIL, see $$log"; \
	    grep -A2 "error trace for" $$log | tail -1; status=1; \
	  else \
	    echo "model $$name: PASS, $$(grep 'states,' $$log | tail -1 | sed 's/^[[:space:]]*//')"; \
	  fi; \
	done; \
	exit $$status
