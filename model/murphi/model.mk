MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_OPTIONS := --colour off --pack-state off --deadlock-detection stuttering

.PHONY: model model-protocol model-variants

model: model-protocol model-variants

# SPECIFIED PROTOCOL

model-protocol: $(MODEL_BUILD)/messages.pass $(MODEL_BUILD)/tracker.pass

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	$(RUMUR) -q $(MODEL_OPTIONS) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $< -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
		|| { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep "states, " $(MODEL_BUILD)/$*.log
	touch $@

# REJECTED VARIANTS

# Each variant sets some constants and must fail with the given error. It
# runs on one thread so that the search is breadth first and the trace is a
# shortest one.
#   name, model, settings (CONSTANT=value ...), expected error
model_constant = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))

define model_variant
model-variants: $(MODEL_BUILD)/$(1).fail

$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$(2).m
	@mkdir -p $$(@D)
	sed $(foreach s,$(3),-e 's/^\(  $(call model_constant,$(s)):\) .*;/\1 $(call model_value,$(s));/') $$< > $$@
	$(foreach s,$(3),grep -q "^  $(call model_constant,$(s)): $(call model_value,$(s));" $$@ &&) true

$(MODEL_BUILD)/$(1).fail: $(MODEL_BUILD)/$(1).m
	$(RUMUR) -q $(MODEL_OPTIONS) --threads 1 --output $(MODEL_BUILD)/$(1).c $$<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; test $$$$? -eq 1
	grep -q "$(4)" $(MODEL_BUILD)/$(1).log
	grep "states, " $(MODEL_BUILD)/$(1).log
	touch $$@
endef

$(eval $(call model_variant,messages_per_message,messages,COUNTING=MESSAGE_COUNT,completion issued before every write))
$(eval $(call model_variant,messages_per_message_ordered,messages,COUNTING=MESSAGE_COUNT ORDERED_WRITES=true,completion issued before every write))
$(eval $(call model_variant,messages_live_count,messages,COUNTING=LIVE_COUNT,completion issued before every write))
$(eval $(call model_variant,messages_no_host_reset,messages,HOST_RESET=false,stored count reached before every write))
$(eval $(call model_variant,messages_release_space,messages,RELEASE_SPACE=true,deadlock))
$(eval $(call model_variant,tracker_no_table_stall,tracker,TABLE_STALL=false,table entry reused before its completion))
$(eval $(call model_variant,tracker_equal_compare,tracker,EQUAL_COMPARE=true,deadlock))
