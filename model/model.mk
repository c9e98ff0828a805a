MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CHECK = rumur --threads $(MODEL_THREADS) --deadlock-detection stuck

# order.m again with two response entries per slice, the largest size that
# still checks inside the time limit
ORDER_WIDE = -e 's/^  RSP_ENTRIES: .*/  RSP_ENTRIES: 2;/'

MODELS = order order_wide bank

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.run

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/order_wide.m: model/order.m | $(MODEL_BUILD)
	sed $(ORDER_WIDE) $< > $@

$(MODEL_BUILD)/%.m: model/%.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(MODEL_CHECK) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the verifier's exit code alone is not trusted, so the summary line is checked too
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.run
	timeout $(MODEL_TIME_LIMIT) $< > $@.partial 2>&1 || { tail -60 $@.partial; echo "model $* failed or ran past $(MODEL_TIME_LIMIT) s"; exit 1; }
	grep -q "No error found" $@.partial || { tail -60 $@.partial; exit 1; }
	mv $@.partial $@
	grep -A2 "State Space Explored" $@
