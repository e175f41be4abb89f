# Murphi protocol models (make model, outside CI)

MODEL_SRC     := model
MODEL_OUT     := build/model
RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  := -O2 -mcx16 -std=c11
MODEL_THREADS := 2
MODEL_TIMEOUT ?= 300

MODEL_RUNS := messages_resets messages_traffic issue_loop

# The full message model does not finish in five minutes, so it runs in two configurations.
messages_resets_EDIT  := -e ''
messages_traffic_EDIT := -e 's/^  REQUESTS: 1;/  REQUESTS: 2;/' -e 's/^  RESETS: 2;/  RESETS: 0;/' \
                         -e 's/^  REFRESH: false;/  REFRESH: true;/'
issue_loop_EDIT       :=

# Bounded traffic ends in a state with nothing to do, so the message model checks progress
# with its liveness property instead of deadlock detection.
messages_resets_DEADLOCK  := off
messages_traffic_DEADLOCK := off
issue_loop_DEADLOCK       := stuttering

.PHONY: model
.SECONDARY: $(foreach run,$(MODEL_RUNS),$(MODEL_OUT)/$(run).m $(MODEL_OUT)/$(run).c $(MODEL_OUT)/$(run).verifier)
model: $(addprefix $(MODEL_OUT)/,$(addsuffix .log,$(MODEL_RUNS)))
	@for run in $(MODEL_RUNS); do \
	  printf '%-18s %s\n' $$run "$$(grep -E 'states, .* rules fired' $(MODEL_OUT)/$$run.log | tr -s ' \t' ' ')"; \
	done

$(MODEL_OUT):
	mkdir -p $@

$(MODEL_OUT)/messages_%.m: $(MODEL_SRC)/messages.m $(MODEL_SRC)/model.mk | $(MODEL_OUT)
	sed $(messages_$*_EDIT) $< > $@

$(MODEL_OUT)/issue_loop.m: $(MODEL_SRC)/issue_loop.m $(MODEL_SRC)/model.mk | $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --colour off \
	  --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The traffic configuration must differ from the reset one, or the edit above has failed.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.verifier
	@if [ "$*" = messages_traffic ] && cmp -s $(MODEL_OUT)/messages_traffic.m $(MODEL_SRC)/messages.m; then \
	  echo "messages_traffic: configuration edit did not apply"; exit 1; fi
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { grep -v 'states explored' $@.tmp | tail -n 60; exit 1; }
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
