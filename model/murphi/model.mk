# Murphi models of the buffer-half protocol, run outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := halves pipeline
MODEL_THREADS := 8
MODEL_SECONDS := 300

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The log is written only when the checker ends in time and reports no error, so a failed or
# cut-off run is repeated on the next make.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@echo "model: checking $*"
	@status=0; \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.out 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $* ran past $(MODEL_SECONDS) s and must be cut down"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.out \
	   || ! grep -q "states, .* rules fired in" $(MODEL_BUILD)/$*.out; then \
	  tail -n 60 $(MODEL_BUILD)/$*.out; echo "model: $* failed (exit $$status)"; exit 1; \
	fi
	@grep "states, .* rules fired in" $(MODEL_BUILD)/$*.out | sed 's/^[[:space:]]*/model: $* /'
	@mv $(MODEL_BUILD)/$*.out $@
