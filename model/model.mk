# PROTOCOL MODELS

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS ?= 4
MODEL_VARIANT_THREADS ?= 1
MODEL_TIMEOUT ?= 300
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_NAME ?= pipeline
MODEL_VARIANT ?= 1
MODEL_EXPECT ?= fail

# variants that must fail
MODEL_MESSAGE_FAULTS := 1 2 3
MODEL_PIPELINE_FAULTS := 1 2 5 6 7 9 10

# Arguments: model name, variant, expected result (pass or fail), threads.
# A run that times out, crashes or prints no verdict is neither a pass nor a fail.
define model_check
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  VARIANT: 0;/  VARIANT: $(2);/' $(MODEL_DIR)/ccu_$(1).m > $(MODEL_BUILD)/$(1)_$(2).m
	grep -q '^  VARIANT: $(2);' $(MODEL_BUILD)/$(1)_$(2).m
	rumur --quiet --threads $(4) --deadlock-detection stuck --pack-state off \
	  --output $(MODEL_BUILD)/$(1)_$(2).c $(MODEL_BUILD)/$(1)_$(2).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)_$(2) $(MODEL_BUILD)/$(1)_$(2).c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) nice $(MODEL_BUILD)/$(1)_$(2) > $(MODEL_BUILD)/$(1)_$(2).log 2>&1 || status=$$?; \
	log=$(MODEL_BUILD)/$(1)_$(2).log; \
	explored=$$(grep -E '^[[:space:]]+[0-9]+ states, ' $$log | tail -1 | sed 's/^[[:space:]]*//' || true); \
	if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then result=pass; \
	elif [ $$status -eq 1 ] && grep -q 'error(s) found' $$log; then result=fail; \
	else result="no verdict, exit $$status"; fi; \
	echo "MODEL $(1) variant $(2): $$result ($$explored)"; \
	grep -E 'Assertion failed|invariant .* failed|liveness property .* violated|deadlock' $$log | head -1 || true; \
	[ "$$result" = "$(3)" ] || { echo "MODEL $(1) variant $(2): expected $(3), see $$log"; exit 1; }
endef

.PHONY: model model-variant model-variants

model:
	$(call model_check,message,0,pass,$(MODEL_THREADS))
	$(call model_check,pipeline,0,pass,$(MODEL_THREADS))

# One thread gives a breadth-first search, so the trace is a shortest one.
model-variant:
	$(call model_check,$(MODEL_NAME),$(MODEL_VARIANT),$(MODEL_EXPECT),$(MODEL_VARIANT_THREADS))

model-variants:
	for variant in $(MODEL_MESSAGE_FAULTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-variant MODEL_NAME=message MODEL_VARIANT=$$variant || exit 1; \
	done
	for variant in $(MODEL_PIPELINE_FAULTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) model-variant MODEL_NAME=pipeline MODEL_VARIANT=$$variant || exit 1; \
	done
