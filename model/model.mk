# ===========================================================================
# model.mk    Murphi models of the OCO protocol
# ===========================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_NAMES   := oco_messages link_admission
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300

RUMUR         ?= rumur
MODEL_CC      ?= gcc
MODEL_CFLAGS  ?= -O2 -mcx16

# The cycle model runs its clock in every state, so a deadlock there shows
# as a state that no rule changes.
DEADLOCK_oco_messages   := stuck
DEADLOCK_link_admission := stuttering

# -------------------------------------------------------------------------
# Generate, compile and check
# -------------------------------------------------------------------------
# A model that finds an error or a deadlock exits non-zero, and one that
# runs past the limit is killed, so either fails the target.
.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --deadlock-detection $(DEADLOCK_$*) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_LIMIT) $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	grep -A 3 'Status:' $@
	grep 'states,' $@
