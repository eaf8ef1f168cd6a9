# Murphi models of the miss protocol and the bank pipeline

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(abspath $(CURDIR)/../build/model)

# runs that must pass: name, model, constant edits
PASS_RUNS := msg msg_few_entries pipe_sum pipe_tag

# runs with one fix removed: each must stop on its own counterexample
FAIL_RUNS := msg_r1_reserved msg_r1_busy msg_r3_merge msg_r3_pend msg_r4_replay \
             msg_stale msg_invalidate_order \
             pipe_r2_touched pipe_address_check pipe_r5_credits pipe_tag_serial \
             pipe_drain_room

msg_SOURCE := msg.m
msg_EDITS :=
msg_few_entries_SOURCE := msg.m
msg_few_entries_EDITS := ENTRIES:1 MAXOUT:3
pipe_sum_SOURCE := pipe.m
pipe_sum_EDITS :=
pipe_tag_SOURCE := pipe.m
pipe_tag_EDITS := SUM_PART:false TAG_PART:true

msg_r1_reserved_SOURCE := msg.m
msg_r1_reserved_EDITS := MAXOUT:2 ERRORS:false FIX_R1_RESERVED:false
msg_r1_reserved_EXPECT := fill beat for a way that is not pending
msg_r1_busy_SOURCE := msg.m
msg_r1_busy_EDITS := MAXOUT:2 ERRORS:false FIX_R1_BUSY:false
msg_r1_busy_EXPECT := foreign data summed
msg_r3_merge_SOURCE := msg.m
msg_r3_merge_EDITS := MAXOUT:2 ERRORS:false FIX_R3_MERGE:false
msg_r3_merge_EXPECT := waiter merged after the last beat is lost
msg_r3_pend_SOURCE := msg.m
msg_r3_pend_EDITS := MAXOUT:2 ERRORS:false FIX_R3_PEND:false
msg_r3_pend_EXPECT := row fetched while it is cached
msg_r4_replay_SOURCE := msg.m
msg_r4_replay_EDITS := KEYS:1 MAXOUT:3 ERRORS:false FIX_R4_REPLAY:false
msg_r4_replay_EXPECT := every accepted lookup is summed
msg_stale_SOURCE := msg.m
msg_stale_EDITS := MAXOUT:2 ERRORS:false FIX_STALE:false
msg_stale_EXPECT := data fetched before an invalidate summed for a later lookup
msg_invalidate_order_SOURCE := msg.m
msg_invalidate_order_EDITS := MAXOUT:2 ERRORS:false FIX_INV_ORDER:false
msg_invalidate_order_EXPECT := data fetched before an invalidate summed for a later lookup

pipe_r2_touched_SOURCE := pipe.m
pipe_r2_touched_EDITS := FIX_R2_TOUCHED:false
pipe_r2_touched_EXPECT := partial read before any write
pipe_address_check_SOURCE := pipe.m
pipe_address_check_EDITS := FIX_ADDRESS_CHECK:false
pipe_address_check_EXPECT := read-add-write overlaps another on one address
pipe_r5_credits_SOURCE := pipe.m
pipe_r5_credits_EDITS := FIX_R5_CREDITS:false
pipe_r5_credits_EXPECT := fill buffer overflow
pipe_tag_serial_SOURCE := pipe.m
pipe_tag_serial_EDITS := SUM_PART:false TAG_PART:true FIX_TAG_SERIAL:false
pipe_tag_serial_EXPECT := tag update lost or made from a stale read
pipe_drain_room_SOURCE := pipe.m
pipe_drain_room_EDITS := FIX_DRAIN_ROOM:false
pipe_drain_room_EXPECT := drain beat lands in a full buffer

.PHONY: model pass fail clean FORCE
model: pass fail
	@echo "model: $(words $(PASS_RUNS)) runs passed, $(words $(FAIL_RUNS)) counterexamples found"

pass: $(addprefix $(BUILD)/,$(addsuffix .pass,$(PASS_RUNS)))
fail: $(addprefix $(BUILD)/,$(addsuffix .fail,$(FAIL_RUNS)))

# set the named constants, then generate, compile and run the verifier
define verifier
$(BUILD)/$(1): $$($(1)_SOURCE) Makefile
	@mkdir -p $(BUILD)
	@echo "model: building $(1)"
	@cp $$($(1)_SOURCE) $(BUILD)/$(1).m
	@for edit in $$($(1)_EDITS); do \
	  name=$$$${edit%%:*}; value=$$$${edit#*:}; \
	  grep -q "^  $$$$name: " $(BUILD)/$(1).m || { echo "model: no constant $$$$name"; exit 1; }; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $(BUILD)/$(1).m; \
	done
	@$(RUMUR) --quiet --threads $(THREADS) --colour off --deadlock-detection off \
	  --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS) -o $$@ $(BUILD)/$(1).c -lpthread
endef
$(foreach run,$(PASS_RUNS) $(FAIL_RUNS),$(eval $(call verifier,$(run))))

$(BUILD)/%.pass: $(BUILD)/% FORCE
	@echo "model: running $* (must pass)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E "states, .* rules fired" $(BUILD)/$*.log | sed "s/^\s*/model: $*: /"; \
	if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model: $* passed in $$((end - start)) s"; touch $@; \
	else \
	  echo "model: $* FAILED (status $$status), see $(BUILD)/$*.log"; exit 1; \
	fi

$(BUILD)/%.fail: $(BUILD)/% FORCE
	@echo "model: running $* (must find its counterexample)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 1 ] && grep -qF "$($*_EXPECT)" $(BUILD)/$*.log; then \
	  echo "model: $* stopped as expected in $$((end - start)) s: $($*_EXPECT)"; touch $@; \
	else \
	  echo "model: $* did not find \"$($*_EXPECT)\" (status $$status), see $(BUILD)/$*.log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)

FORCE:
