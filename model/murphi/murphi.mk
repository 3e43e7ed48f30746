# Window protocol models

MURPHI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
MURPHI_SOURCE := $(MURPHI_ROOT)/model/murphi
MURPHI_BUILD := $(MURPHI_ROOT)/build/murphi
MURPHI_THREADS ?= 4
MURPHI_TIME_LIMIT ?= 300
RUMUR_FLAGS := --threads $(MURPHI_THREADS) --deadlock-detection stuck --value-type int32_t --colour off
MURPHI_CC := cc -O2 -mcx16 -pthread

.PHONY: model model-tools model-messages model-pipeline model-mutants

model: model-messages model-pipeline model-mutants
	@echo "model: both models passed and every mutant failed as expected"

# Install rumur when it is missing
model-tools:
	@if ! command -v rumur > /dev/null; then \
	  echo "model: installing rumur"; \
	  apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }; \
	fi
	@rumur --version

# Generate, compile and run one verifier: name, source
define murphi_build
	@mkdir -p $(MURPHI_BUILD)
	@echo "model: $(1) from $(notdir $(2))"
	rumur $(RUMUR_FLAGS) --output $(MURPHI_BUILD)/$(1).c $(2)
	$(MURPHI_CC) -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c
	@echo "model: running $(1), at most $(MURPHI_TIME_LIMIT) s on $(MURPHI_THREADS) threads"
	@start=$$(date +%s); status=0; \
	timeout $(MURPHI_TIME_LIMIT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || status=$$?; \
	echo "$$status $$(( $$(date +%s) - start ))" > $(MURPHI_BUILD)/$(1).status; \
	grep -A 2 "State Space Explored" $(MURPHI_BUILD)/$(1).log | tail -n 1 | sed "s/^\s*/model: $(1): /"
endef

# A model passes only with a clean finish and its summary in the log
define murphi_pass
	$(call murphi_build,$(1),$(2))
	@read status seconds < $(MURPHI_BUILD)/$(1).status; \
	if [ "$$status" = 124 ]; then echo "model: $(1) FAILED, not finished in $(MURPHI_TIME_LIMIT) s"; exit 1; fi; \
	if [ "$$status" != 0 ] || ! grep -q "No error found" $(MURPHI_BUILD)/$(1).log \
	   || ! grep -q "State Space Explored" $(MURPHI_BUILD)/$(1).log; then \
	  sed -n '/error trace for the error/,+2p' $(MURPHI_BUILD)/$(1).log; \
	  echo "model: $(1) FAILED, see $(MURPHI_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "model: $(1) passed in $$seconds s"
endef

# A mutant must fail on its own property: name, source, text, replacement, property
define murphi_mutant
	@mkdir -p $(MURPHI_BUILD)
	@grep -qF '$(3)' $(2) || { echo "model: $(1) FAILED, '$(3)' not in $(notdir $(2))"; exit 1; }
	sed 's|$(3)|$(4)|' $(2) > $(MURPHI_BUILD)/$(1).m
	$(call murphi_build,$(1),$(MURPHI_BUILD)/$(1).m)
	@read status seconds < $(MURPHI_BUILD)/$(1).status; \
	if [ "$$status" != 0 ] && [ "$$status" != 124 ] && grep -qF '$(5)' $(MURPHI_BUILD)/$(1).log; then \
	  echo "model: $(1) failed as expected on \"$(5)\""; \
	else \
	  echo "model: $(1) FAILED, expected a failure on \"$(5)\""; exit 1; \
	fi
endef

model-messages: model-tools
	$(call murphi_pass,window_messages,$(MURPHI_SOURCE)/window_messages.m)

model-pipeline: model-tools
	$(call murphi_pass,window_pipeline,$(MURPHI_SOURCE)/window_pipeline.m)

# Each mutant breaks one rule of the protocol
model-mutants: model-tools
	$(call murphi_mutant,messages_admit_62,$(MURPHI_SOURCE)/window_messages.m,ADMIT_LAST : SLOTS - 3;,ADMIT_LAST : SLOTS - 2;,block dropped as a duplicate of another block)
	$(call murphi_mutant,messages_margin_65,$(MURPHI_SOURCE)/window_messages.m,MARGIN_MAX : SAMPLES;,MARGIN_MAX : SAMPLES + 1;,block dropped as a duplicate of another block)
	$(call murphi_mutant,messages_missing_head,$(MURPHI_SOURCE)/window_messages.m,MISSING_HEAD_STAYS : true;,MISSING_HEAD_STAYS : false;,deadline for a head slot that is already missing)
	$(call murphi_mutant,pipeline_admit_62,$(MURPHI_SOURCE)/window_pipeline.m,ADMIT_LAST : SLOTS - 3;,ADMIT_LAST : SLOTS - 2;,block dropped as a duplicate of another block)
	$(call murphi_mutant,pipeline_read_not_valid,$(MURPHI_SOURCE)/window_pipeline.m,READ_ONLY_VALID : true;,READ_ONLY_VALID : false;,no slot written while it is read)
	$(call murphi_mutant,pipeline_valid_not_filling,$(MURPHI_SOURCE)/window_pipeline.m,VALID_NEEDS_FILLING : true;,VALID_NEEDS_FILLING : false;,missing slot changed before it was played)
