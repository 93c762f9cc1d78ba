MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

MODELS := messages pipeline

# every rule below must be seen to break its model when switched off
MESSAGES_RULES := RING_ORDER WRAP_SWEEP TAIL_ORDER TAIL_SEQUENCE RUN_BUMP OPEN_RESERVE REFUSED_NO_MARKER PORT_RESET PARKED_READ_STALL
PIPELINE_RULES := MERGE_LOCK PARKED_READ_STALL WAIT_UNTIL_FREED WRAP_SWEEP

MODEL_RULE_RUNS := $(MESSAGES_RULES:%=messages.%) $(PIPELINE_RULES:%=pipeline.%)

.PHONY: model model-rules

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

model-rules: $(MODEL_RULE_RUNS:%=$(MODEL_BUILD)/rules/%.fails)

$(MODEL_BUILD) $(MODEL_BUILD)/rules:
	mkdir -p $@

$(MODEL_BUILD)/%.c: model/ule_%.m | $(MODEL_BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install -y rumur)"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# a pass needs exit 0, the verifier's own verdict and a state count; a time-out fails
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) ./$< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_BUILD)/$*.log | tail -1 | awk '{ print $$1 }'); \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, cut off after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log || [ -z "$$states" ]; then \
	  echo "model $*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log"; \
	  sed -n '/error trace for the error/,+3p' $(MODEL_BUILD)/$*.log; exit 1; fi; \
	echo "model $*: PASS, $$states states, $$seconds s" | tee $@

# one rule switched off: the model must report an error within the time limit
$(MODEL_BUILD)/rules/%.m: | $(MODEL_BUILD)/rules
	@model=$(word 1,$(subst ., ,$*)); rule=$(word 2,$(subst ., ,$*)); \
	sed "s/^\(  $$rule : \)true;/\1false;/" model/ule_$$model.m > $@; \
	grep -q "^  $$rule : false;" $@ || { echo "model rule $*: no switch named $$rule"; rm -f $@; exit 1; }

$(MODEL_BUILD)/rules/%.fails: $(MODEL_BUILD)/rules/%.m
	@rm -f $@
	@$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_BUILD)/rules/$*.c $<
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/rules/$*.verifier $(MODEL_BUILD)/rules/$*.c -lpthread
	@timeout $(MODEL_TIME_LIMIT) ./$(MODEL_BUILD)/rules/$*.verifier > $(MODEL_BUILD)/rules/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "model rule $*: FAIL, no error found before the time limit"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q 'error(s) found' $(MODEL_BUILD)/rules/$*.log; then \
	  echo "model rule $*: FAIL, the model passes without the rule"; exit 1; fi; \
	message=$$(sed -n '/error trace for the error/{n;n;p;q}' $(MODEL_BUILD)/rules/$*.log | sed 's/^[[:space:]]*//'); \
	echo "model rule $*: needed ($$message)" | tee $@
