# MURPHI MODELS
MODEL_BUILD := build/model
MODEL_NAMES := slot_protocol bank_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model $(addprefix model-,$(MODEL_NAMES))
model: $(addprefix model-,$(MODEL_NAMES))

.PRECIOUS: $(MODEL_BUILD)/%.c

$(MODEL_BUILD)/%.c: model/%.m
	@command -v rumur >/dev/null || { echo "rumur not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier is stopped after MODEL_SECONDS, and a run that ends without its summary counts as a failure
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	@timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | tail -n 1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "$*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: PASS"
