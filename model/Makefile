# Murphi models of the replay protocol

BUILD ?= ../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
CFLAGS ?= -std=c11 -O2 -mcx16
export THREADS TIME_LIMIT CFLAGS

CHECK = ./check_run.sh $(BUILD)
MESSAGES = replay_messages.m
CYCLES = replay_cycles.m
STALE = store overwritten by stale engine data

.PHONY: all checker messages messages_needed cycles cycles_needed clean

all: messages messages_needed cycles cycles_needed

checker:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

# Contract and rules as specified
messages: checker
	@$(CHECK) messages $(MESSAGES) "No error found"

# Each directory property and locked-read rule is needed
messages_needed: checker
	@$(CHECK) messages_no_hold $(MESSAGES) "$(STALE)" HOLD_UNTIL_RESPONSE=0
	@$(CHECK) messages_wb_next_write $(MESSAGES) "deadlock" WB_ORDER=0
	@$(CHECK) messages_wb_held_write $(MESSAGES) "$(STALE)" WB_ORDER=2
	@$(CHECK) messages_no_read_order $(MESSAGES) "$(STALE)" READ_AFTER_STORE=0
	@$(CHECK) messages_blocking_store $(MESSAGES) "deadlock" UNACCEPTED_NONBLOCKING=0
	@$(CHECK) messages_lock_at_beat $(MESSAGES) "locked read discarded by a snoop" LOCK_BEFORE_AR=0
	@$(CHECK) messages_uncounted_discard $(MESSAGES) "line re-read without end" COUNT_TRACKER_DROPS=0
	@$(CHECK) messages_done_path $(MESSAGES) "deadlock" DONE_SAME_PATH=0

cycles: checker
	@$(CHECK) cycles $(CYCLES) "No error found"
	@$(CHECK) cycles_b0 $(CYCLES) "No error found" B_LATENCY=0
	@$(CHECK) cycles_b3 $(CYCLES) "No error found" B_LATENCY=3
	@$(CHECK) cycles_one_slot $(CYCLES) "No error found" SLOTS=1
	@$(CHECK) cycles_one_entry $(CYCLES) "No error found" ENTRIES=1

# Each compare bypass and locked-read rule is needed
cycles_needed: checker
	@$(CHECK) cycles_no_input_mark $(CYCLES) "$(STALE)" MARK_IN_INPUT_REG=0
	@$(CHECK) cycles_no_alloc_bypass $(CYCLES) "$(STALE)" COMPARE_SEES_ALLOC=0
	@$(CHECK) cycles_no_result_bypass $(CYCLES) "$(STALE)" RESULT_SEES_COMPARE=0
	@$(CHECK) cycles_no_grant_bypass $(CYCLES) "one copy of a line in the engine" COMPARE_SEES_GRANT=0
	@$(CHECK) cycles_short_done $(CYCLES) "snp_done left before the wb response" DONE_SAME_DEPTH=0
	@$(CHECK) cycles_lock_at_beat $(CYCLES) "locked read discarded by a snoop" LOCK_BEFORE_AR=0
	@$(CHECK) cycles_uncounted_discard $(CYCLES) "line re-read without end" COUNT_TRACKER_DROPS=0
	@$(CHECK) cycles_no_read_order $(CYCLES) "$(STALE)" READ_AFTER_STORE=0

clean:
	rm -rf $(BUILD)
