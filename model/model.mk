# ===========================================================================
# model.mk    Murphi models of the OCO protocol
# ===========================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_NAMES   := oco_messages link_admission
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300

# One thread searches strictly breadth first, so a variant's trace is a
# shortest one.
VARIANT_THREADS ?= 1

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
.PHONY: model model-variants
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin $(MODEL_BUILD)/variant_%.m
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log) model-variants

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

# -------------------------------------------------------------------------
# Broken variants of the message model
# -------------------------------------------------------------------------
# Each variant changes one design switch of the message model. Its target
# passes only when the log shows the failure of the property that the
# switch protects. A variant that passes, fails only another check or runs
# past the limit fails the target.
MODEL_VARIANTS := old_close no_shard_hold no_lane_hold global_count \
                  no_close_wait no_group_hold no_spare

set_const = -e 's/^\(  $(1) *: \)[a-z0-9]*;/\1$(2);/'

VARIANT_old_close     := $(call set_const,OLD_CLOSE,true)
VARIANT_no_shard_hold := $(call set_const,SHARD_HOLD,false)
VARIANT_no_lane_hold  := $(call set_const,LANE_HOLD,false)
VARIANT_no_close_wait := $(call set_const,CLOSE_WAIT,false)
VARIANT_no_spare      := $(call set_const,SPARE_RECORD,false)

# Without the per-shard count or the closing-group hold, a leg of the next
# lifetime can also be cut by the closing lifetime's cancel, at the same
# depth as the double release. These variants report every error, at the
# smallest sizes, so that the double release shows when the cut is found
# first.
small_sizes := $(call set_const,PLACES,2) $(call set_const,ENTRIES,1) \
               $(call set_const,CANCELS,0)

VARIANT_global_count  := $(call set_const,SHARD_COUNTS,false) \
                         $(call set_const,PLAINS,1) $(small_sizes)
VARIANT_no_group_hold := $(call set_const,GROUP_HOLD,false) $(small_sizes)
ERRORS_global_count   := 1000
ERRORS_no_group_hold  := 1000

EXPECT_old_close      := P2:
EXPECT_no_shard_hold  := P2:
EXPECT_no_lane_hold   := P2:
EXPECT_global_count   := P1:
EXPECT_no_close_wait  := P1:
EXPECT_no_group_hold  := P1:
EXPECT_no_spare       := deadlock

# Broken variants of the admission model, both with a control lane that
# does not wait for an ARM in flight. One keeps the one-entry replay
# register, with the smallest traffic that overfills it. The other has the
# three-entry queue, and its CLOSE may finish while the queue holds an ARM
# of its group.
MODEL_VARIANTS += one_replay close_before_replay

VARIANT_one_replay          := $(call set_const,SERIAL_ARM,0) $(call set_const,PLACES,5) \
                               $(call set_const,FIRES,1) $(call set_const,CLOSES,0)
VARIANT_close_before_replay := $(call set_const,SERIAL_ARM,0) $(call set_const,REPLAY_DEPTH,3) \
                               $(call set_const,FIRES,1)
SOURCE_one_replay           := link_admission
SOURCE_close_before_replay  := link_admission
EXPECT_one_replay           := replay register lost an ARM
EXPECT_close_before_replay  := group freed while one of its ARMs is in flight

model-variants: $(foreach variant,$(MODEL_VARIANTS),$(MODEL_BUILD)/variant_$(variant).log)

.SECONDEXPANSION:
$(MODEL_BUILD)/variant_%.m: $(MODEL_DIR)/$$(or $$(SOURCE_$$*),oco_messages).m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	sed $(VARIANT_$*) $< > $@

$(MODEL_BUILD)/variant_%.c: $(MODEL_BUILD)/variant_%.m
	$(RUMUR) --deadlock-detection $(DEADLOCK_$(or $(SOURCE_$*),oco_messages)) --max-errors $(or $(ERRORS_$*),1) \
	  --threads $(VARIANT_THREADS) --output $@ $<

$(MODEL_BUILD)/variant_%.log: $(MODEL_BUILD)/variant_%.bin
	timeout $(MODEL_LIMIT) $< > $@.part 2>&1; test $$? -ne 124 || { echo "$*: time-out"; exit 1; }
	grep -A 2 'error trace for the error' $@.part | grep -q -F '$(EXPECT_$*)' || { tail -n 40 $@.part; exit 1; }
	mv $@.part $@
	awk -v want='$(EXPECT_$*)' \
	  '/error trace for the error/ { getline; getline; message = $$0; hit = index(message, want) > 0; steps = 0; next } \
	   hit && /^Rule / { steps++ } \
	   hit && /End of the error trace/ { sub(/^[ \t]+/, "", message); printf "$*: %s (%d steps)\n", message, steps; exit }' $@
	grep 'states,' $@
