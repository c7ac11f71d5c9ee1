BUILD_DIR := $(abspath ../build/model)
RUMUR := rumur
CC := gcc
CFLAGS := -O2 -mcx16
THREADS := 2
TIME_LIMIT := 300

# RUNS
# Each run names its model, the constants that it changes and what it must give: pass, or
# the errors (an extended regular expression) that can end its counterexample. With two
# threads the first error found differs between runs, so each hazard lists its messages.

RUNS := epoch epoch_lookup_after_dispatch epoch_drain_before_writes epoch_idle_timer_off \
	epoch_hold epoch_hold_takes_line epoch_hold_stops_handover \
	epoch_hold_lost_ack epoch_hold_lost_ack_tail_only \
	bank_contention bank_park bank_lookup_after_dispatch bank_lookups_first

epoch.model := epoch_protocol
epoch.expect := pass

epoch_lookup_after_dispatch.model := epoch_protocol
epoch_lookup_after_dispatch.set := FIX_LOOKUP_WAITS_FOR_WAY=false
epoch_lookup_after_dispatch.expect := lookup (returned an older write|lost a write)

epoch_drain_before_writes.model := epoch_protocol
epoch_drain_before_writes.set := FIX_DRAIN_WAITS_FOR_WRITES=false
epoch_drain_before_writes.expect := write merged into a line already issued|line (issued to the drain|drained) twice

epoch_idle_timer_off.model := epoch_protocol
epoch_idle_timer_off.set := IDLE_TIMER=false
epoch_idle_timer_off.expect := buffer drains once the host stops

# The hold runs take four writes, because five double the state count of the epoch run.
epoch_hold.model := epoch_protocol
epoch_hold.set := HOLD_ON_ERROR=true WRITES=4
epoch_hold.expect := pass

epoch_hold_takes_line.model := epoch_protocol
epoch_hold_takes_line.set := HOLD_ON_ERROR=true WRITES=4 FIX_HOLD_STOPS_ISSUE=false
epoch_hold_takes_line.expect := line taken from the banks while the drain is held

epoch_hold_stops_handover.model := epoch_protocol
epoch_hold_stops_handover.set := HOLD_ON_ERROR=true WRITES=4 FIX_HOLD_KEEPS_HANDOVER=false
epoch_hold_stops_handover.expect := DRAIN_HELD reached while the hold is kept

# The controller keeps back the acknowledgment of one tail line, so the tail never retires.
epoch_hold_lost_ack.model := epoch_protocol
epoch_hold_lost_ack.set := HOLD_ON_ERROR=true WRITES=4 LOST_ACKS=1
epoch_hold_lost_ack.expect := pass

epoch_hold_lost_ack_tail_only.model := epoch_protocol
epoch_hold_lost_ack_tail_only.set := HOLD_ON_ERROR=true WRITES=4 LOST_ACKS=1 FIX_HELD_COUNTS_READ_AHEAD=false
epoch_hold_lost_ack_tail_only.expect := DRAIN_HELD stays 0 while a line read ahead waits

bank_contention.model := bank_pipeline
bank_contention.expect := pass

bank_park.model := bank_pipeline
bank_park.set := WRITES=4 LOOKUPS=1 DEADLOCK_CHECK=false
bank_park.expect := pass

bank_lookup_after_dispatch.model := bank_pipeline
bank_lookup_after_dispatch.set := FIX_LOOKUP_WAITS_FOR_WAY=false
bank_lookup_after_dispatch.expect := lookup (returned an older write|lost a write)

bank_lookups_first.model := bank_pipeline
bank_lookups_first.set := FIX_AGED_BEATS_LOOKUP=false
bank_lookups_first.expect := write starved at its bank

# TARGETS

.PHONY: all clean
.SECONDARY:
.NOTPARALLEL:
.SECONDEXPANSION:

all: $(RUNS:%=$(BUILD_DIR)/%.result)
	@cat $^

clean:
	rm -rf $(BUILD_DIR)

$(BUILD_DIR):
	mkdir -p $@

constant_name = $(word 1,$(subst =, ,$(1)))
constant_value = $(word 2,$(subst =, ,$(1)))
edits = -e '' $(foreach setting,$($(1).set),-e 's/^\(  $(call constant_name,$(setting)) :\) [^;]*;/\1 $(call constant_value,$(setting));/')

$(BUILD_DIR)/%.m: $$($$*.model).m Makefile | $(BUILD_DIR)
	sed $(call edits,$*) $< > $@
	@for setting in $($*.set); do \
	  grep -q "^  $${setting%%=*} : $${setting#*=};" $@ \
	    || { echo "$*: $$setting matches no constant of $<"; rm -f $@; exit 1; }; \
	done

$(BUILD_DIR)/%.c: $(BUILD_DIR)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD_DIR)/%.verifier: $(BUILD_DIR)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that stops at the time limit fails, whatever it was expected to give.
$(BUILD_DIR)/%.result: $(BUILD_DIR)/%.verifier
	@log=$(BUILD_DIR)/$*.log; start=$$(date +%s); status=0; \
	timeout $(TIME_LIMIT) $< > $$log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -n 1); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: stopped after $(TIME_LIMIT) s, see $$log"; exit 1; \
	elif [ '$($*.expect)' = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "$*: FAILED, see $$log"; exit 1; \
	  fi; \
	  echo "$*: passed, $$states in $$seconds s" > $@; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qE '$($*.expect)' $$log; then \
	    echo "$*: FAILED, no counterexample matching '$($*.expect)', see $$log"; \
	    exit 1; \
	  fi; \
	  found=$$(grep -m 1 -A 2 'error trace for' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  echo "$*: counterexample as expected ($$found), $$states in $$seconds s" > $@; \
	fi; \
	cat $@
