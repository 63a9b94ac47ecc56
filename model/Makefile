# Protocol models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)/../build/model)
MODEL_SECONDS ?= 300
MODEL_THREADS := 2
MODEL_NAMES := handshake pipeline

.PHONY: model model-broken model-clean
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.checker

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_NAMES)))
	@echo "model: all models pass"

$(MODEL_BUILD):
	mkdir -p $@

# generate and compile the checkers
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | $(MODEL_BUILD)
	@echo "model: generating the $* checker"
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	@echo "model: compiling the $* checker"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run a checker under the time limit. A time-out, a crash or a missing summary line
# fails the same way as a counterexample.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.checker
	@rm -f $@
	@echo "model: checking $* (limit $(MODEL_SECONDS) s, $(MODEL_THREADS) threads)"
	@{ timeout $(MODEL_SECONDS) $< 2>&1; status=$$?; echo; echo "checker exit $$status"; } | tee $(MODEL_BUILD)/$*.log
	@! grep -q '^checker exit 124$$' $(MODEL_BUILD)/$*.log || { echo "model: $* TIMED OUT after $(MODEL_SECONDS) s"; exit 1; }
	@grep -q '^checker exit 0$$' $(MODEL_BUILD)/$*.log || { echo "model: $* FAILED, see $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "model: $* FAILED, no summary in $(MODEL_BUILD)/$*.log"; exit 1; }
	@grep -A2 '^State Space Explored' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*/model: $* passes with /'
	@touch $@

# Every copy below must fail with the message given. Copies run on one thread so that
# the search is breadth first and the trace is the shortest.
# arguments: copy name, model, sed script, expected message
define model_broken_copy
	@echo "model: broken copy $(1)"
	sed -e '$(3)' $(MODEL_DIR)/$(2).m > $(MODEL_BUILD)/$(1).m
	@! cmp -s $(MODEL_DIR)/$(2).m $(MODEL_BUILD)/$(1).m || { echo "model: sed changed nothing in $(1)"; exit 1; }
	rumur --threads 1 --colour off --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1).checker $(MODEL_BUILD)/$(1).c -lpthread
	@{ timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1).checker 2>&1; status=$$?; echo; echo "checker exit $$status"; } > $(MODEL_BUILD)/$(1).log
	@grep -q '^checker exit 1$$' $(MODEL_BUILD)/$(1).log || { echo "model: $(1) did not fail, see $(MODEL_BUILD)/$(1).log"; exit 1; }
	@grep -q '$(4)' $(MODEL_BUILD)/$(1).log || { echo "model: $(1) failed on another check, see $(MODEL_BUILD)/$(1).log"; exit 1; }
	@echo "model: $(1) fails as expected ($(4))"

endef

model-broken: | $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	$(call model_broken_copy,pipeline-no-bypass,pipeline,s/if writeback.valid & writeback.write & writeback.index = port.access.index then/if false then/,old word misses an older access)
	$(call model_broken_copy,pipeline-late-compare,pipeline,s/fwd_u := read.access.valid & read.access.write & read.access.index/fwd_u := update.valid \& update.write \& update.index/;s/fwd_w := update.valid & update.write & update.index/fwd_w := writeback.valid \& writeback.write \& writeback.index/,old word misses an older access)
	$(call model_broken_copy,pipeline-store-forwards,pipeline,s/fwd_u := read.access.valid & read.access.write & /fwd_u := read.access.valid \& /,old word misses an older access)
	$(call model_broken_copy,handshake-ack-cleared,handshake,s/^  core_resets_left := core_resets_left - 1;/&\n  ack := false;/,acknowledge falls while the request is high)
	$(call model_broken_copy,handshake-edge-cleared,handshake,s/^  core_resets_left := core_resets_left - 1;/&\n  req_sync := false;\n  req_edge := false;/,acknowledge falls while the request is high)
	$(call model_broken_copy,handshake-raise-in-reset,handshake,s/^  RAISE_ONLY_OUT_OF_RESET: true;/  RAISE_ONLY_OUT_OF_RESET: false;/,pslverr for an access that took effect)
	$(call model_broken_copy,handshake-flag-cleared,handshake,s/^  FLAG_HELD_IN_APB_RESET: true;/  FLAG_HELD_IN_APB_RESET: false;/,pslverr for an access that took effect)
	$(call model_broken_copy,handshake-short-presetn,handshake,s/^  APB_RESET_WAITS_FOR_ACK: true;/  APB_RESET_WAITS_FOR_ACK: false;/,acknowledge rises with no request)
	@echo "model: every broken copy fails"

model-clean:
	rm -rf $(MODEL_BUILD)
