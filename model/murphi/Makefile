# Murphi models of reassembly

BUILD ?= $(CURDIR)/../../build/murphi
THREADS ?= 4
TIMEOUT ?= 300

RUMUR = rumur --threads $(THREADS) --pack-state off
CC = cc
CFLAGS = -O2 -mcx16 -pthread

# Run a verifier with a time limit; a time-out or any error fails the target.
define verify
	@echo "model $(1): compiling"
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c
	@echo "model $(1): checking (limit $(TIMEOUT) s)"
	@timeout $(TIMEOUT) stdbuf -oL $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E 'cover |states, ' $(BUILD)/$(1).log; \
	  if [ $$status -eq 124 ]; then echo "model $(1): FAIL, time-out"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$(1).log; then \
	    grep -A2 'failed\|Assertion\|deadlock' $(BUILD)/$(1).log | head -8; \
	    echo "model $(1): FAIL, see $(BUILD)/$(1).log"; exit 1; fi; \
	  echo "model $(1): PASS"
endef

.PHONY: model messages messages-live pipeline broken broken-messages broken-pipeline broken-overrun clean

model: messages messages-live pipeline

$(BUILD):
	mkdir -p $@

# full size, safety and stuck states
messages: | $(BUILD)
	sed '/^-- no deadlock/,/^$$/d' reasm_messages.m > $(BUILD)/messages.m
	$(RUMUR) --deadlock-detection stuck --output $(BUILD)/messages.c $(BUILD)/messages.m
	$(call verify,messages)

# Two frames a flow, so that the liveness search ends in time. No fragment
# can then be two frames ahead or behind the newest frame, so the covers
# that need one are left out.
messages-live: | $(BUILD)
	sed 's/^  FRAMES: 3;/  FRAMES: 2;/; /^cover "a fragment two frames ahead/,/^$$/d; /^cover "a parked fragment is started again"/,/^$$/d; /^cover "a fresh start behind the newest frame/,/^$$/d' reasm_messages.m > $(BUILD)/messages-live.m
	$(RUMUR) --deadlock-detection off --output $(BUILD)/messages-live.c $(BUILD)/messages-live.m
	$(call verify,messages-live)

pipeline: | $(BUILD)
	cp reasm_pipeline.m $(BUILD)/pipeline.m
	$(RUMUR) --deadlock-detection off --output $(BUILD)/pipeline.c $(BUILD)/pipeline.m
	$(call verify,pipeline)

# Deliberately broken variants. Each must fail: the first frees a dropped
# slot before its ring arrives, the second forwards from the oldest access,
# the third clears synced where an overrun ends.
broken: broken-messages broken-pipeline broken-overrun

broken-messages: | $(BUILD)
	sed '/^-- no deadlock/,/^$$/d; s/tag\[s\]\.state = T_DEAD & tag\[s\]\.ended & (tag\[s\]\.fragment\.index != 0 | tag\[s\]\.ring_valid)/tag[s].state = T_DEAD \& tag[s].ended/' reasm_messages.m > $(BUILD)/broken-messages.m
	grep -q 'T_DEAD & tag\[s\]\.ended$$' $(BUILD)/broken-messages.m || { echo "broken-messages: the change did not apply"; exit 1; }
	$(RUMUR) --deadlock-detection stuck --output $(BUILD)/broken-messages.c $(BUILD)/broken-messages.m
	$(call verify,broken-messages)

broken-pipeline: | $(BUILD)
	sed 's/a\.forward := update\.valid & update\.flow = a\.flow;/a.forward := command.valid \& command.flow = a.flow;/' reasm_pipeline.m > $(BUILD)/broken-pipeline.m
	grep -q 'a\.forward := command\.valid' $(BUILD)/broken-pipeline.m || { echo "broken-pipeline: the change did not apply"; exit 1; }
	$(RUMUR) --deadlock-detection off --output $(BUILD)/broken-pipeline.c $(BUILD)/broken-pipeline.m
	$(call verify,broken-pipeline)

broken-overrun: | $(BUILD)
	sed '/^-- no deadlock/,/^$$/d; s/^\( *\)if !any_bit(r\.next) & !r\.parked then$$/\1if r.overrun \& !any_bit(r.next) \& !r.parked then r.synced := false; endif;\n&/' reasm_messages.m > $(BUILD)/broken-overrun.m
	test $$(grep -c 'then r\.synced := false; endif;' $(BUILD)/broken-overrun.m) -eq 2 || { echo "broken-overrun: the change did not apply"; exit 1; }
	$(RUMUR) --deadlock-detection stuck --output $(BUILD)/broken-overrun.c $(BUILD)/broken-overrun.m
	$(call verify,broken-overrun)

clean:
	rm -rf $(BUILD)
