MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

# Entries are scalarsets, and tracking their permutations for readable
# traces costs the bank model three quarters of its speed. Traces may then
# rename entries between steps.
MODEL_RUMUR_FLAGS ?= --colour off --scalarset-schedules off

MODEL_NAMES := queue_protocol queue_walk bank_pipeline bank_hold

# Packets of three cells and two entries a bank, with walks also started on
# an idle queue, so that a tail start cell lies past the first depth of every
# bank. The full buffer with such packets runs far past the time limit.
QUEUE_WALK_SET := \
	PACKET:3 \
	ENTRIES:2 \
	CELLS:4 \
	WALKS_FROM_IDLE:true

# Eight entries, enough for appends to the chains and a hold, with a
# sub-list of one cell and other queues that can take every other entry.
BANK_HOLD_SET := \
	ENTRIES:8 \
	LIST:1 \
	OTHER:7 \
	UNLINK_GAP:1 \
	DEQUEUE_GAP:1 \
	BUSY_LIMIT:0 \
	PUSHOUT:false \
	DRAIN:false

# each proposed rule, switched off, must give a counterexample
MODEL_FAULTS := \
	queue_protocol:CLAIM_RECHECK \
	queue_protocol:SLOTS_IN_ORDER \
	queue_protocol:REFILL_CANCEL \
	queue_protocol:CREDIT_DEBT \
	bank_pipeline:SLOTS_IN_ORDER \
	bank_pipeline:HELD_REPORT_LATE \
	bank_hold:HOLD_FULL_CHAINS \
	bank_hold:SPILL \
	bank_hold:APPEND_MARGIN \
	bank_hold:PICK_SECOND

.PHONY: model model-faults

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur --threads $(MODEL_THREADS) $(MODEL_RUMUR_FLAGS) --output $@ $<

# every constant must be found, or the run would check the wrong model
MODEL_CONFIGURE = \
	mkdir -p $(MODEL_BUILD); \
	cp $< $@.tmp; \
	for setting in $(1); do \
	  name=$${setting%%:*}; value=$${setting\#\#*:}; \
	  grep -q "^  $$name: .*;" $@.tmp || { echo "$@: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.tmp; \
	done; \
	mv $@.tmp $@

$(MODEL_BUILD)/queue_walk.m: model/queue_protocol.m
	@$(call MODEL_CONFIGURE,$(QUEUE_WALK_SET))

$(MODEL_BUILD)/bank_hold.m: model/bank_pipeline.m
	@$(call MODEL_CONFIGURE,$(BANK_HOLD_SET))

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the checker exits non-zero on an error; a timeout is a failure too
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) ./$< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep -A 3 "State Space Explored" $@

# a configuration takes its model from the build folder
model-faults: $(MODEL_BUILD)/queue_walk.m $(MODEL_BUILD)/bank_hold.m
	mkdir -p $(MODEL_BUILD)/faults
	@for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; rule=$${fault##*:}; \
	  source=model/$$name.m; [ -f $$source ] || source=$(MODEL_BUILD)/$$name.m; \
	  grep -q "^  $$rule: true;" $$source || { echo "$$name: no constant $$rule"; exit 1; }; \
	  base=$(MODEL_BUILD)/faults/$$name.$$rule; \
	  sed "s/^  $$rule: true;/  $$rule: false;/" $$source > $$base.m; \
	  rumur --threads $(MODEL_THREADS) $(MODEL_RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.bin $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) ./$$base.bin > $$base.log 2>&1; \
	  if ! grep -q "error(s) found" $$base.log; then \
	    echo "$$name $$rule: no counterexample"; exit 1; \
	  fi; \
	  if grep -q "violated:" $$base.log; then \
	    message=$$(grep -m1 "violated:" $$base.log); \
	  else \
	    message=$$(grep -m1 -A2 "error trace for" $$base.log | tail -1); \
	  fi; \
	  echo "$$name $$rule: $$(echo $$message | sed 's/^[[:space:]]*//')"; \
	done
