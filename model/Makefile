RUMUR ?= rumur
CC ?= gcc
CFLAGS ?= -O2 -mcx16
THREADS ?= 1
LIMIT ?= 300
BUILD ?= ../build/model

# Each run is a base model and the constants it changes
SMALL = COLUMNS=2 REGIONS=1 ENTRIES=1 HITS=1 TAGS=1 PASSING_TAGS=1 QUEUE_DEPTH=2 FIFO_WORDS=3 NUMBERS=4

aliasing_number = event_protocol $(SMALL) TRIGGERS=3 AGING=false SERVE_BY_PARITY=false
aliasing_parity = event_protocol $(SMALL) TRIGGERS=3 AGING=false SERVE_BY_PARITY=true
idle_header_open = event_protocol $(SMALL) TRIGGERS=2 AGING=false IDLE_HEADER_GUARD=false
idle_header_guarded = event_protocol $(SMALL) TRIGGERS=2 AGING=false IDLE_HEADER_GUARD=true
stale_queue_only = event_protocol $(SMALL) TRIGGERS=2 AGING=true STALE_AT_COLUMN=false
stale_at_column = event_protocol $(SMALL) TRIGGERS=2 AGING=true STALE_AT_COLUMN=true
protocol_two_hits = event_protocol COLUMNS=2 REGIONS=1 ENTRIES=1 HITS=2 TAGS=2 PASSING_TAGS=1 QUEUE_DEPTH=2 FIFO_WORDS=3 NUMBERS=4 TRIGGERS=2
pipeline = builder_pipeline FIFO_WORDS=3 WORDS=3
pipeline_six_words = builder_pipeline FIFO_WORDS=3 WORDS=6
pipeline_read_limit_three = builder_pipeline FIFO_WORDS=3 WORDS=6 READ_LIMIT=3
pipeline_back_to_back = builder_pipeline FIFO_WORDS=3 WORDS=3 POP_BACK_TO_BACK=true

# Rules as the design has them, which must pass
RUNS = aliasing_parity idle_header_guarded stale_at_column protocol_two_hits \
       pipeline pipeline_six_words

# Rules that the design does not use, each of which must give a counterexample
COUNTER_RUNS = aliasing_number idle_header_open stale_queue_only \
               pipeline_read_limit_three pipeline_back_to_back

.PHONY: model summary clean $(RUNS) $(COUNTER_RUNS)
.SECONDARY:

model: $(RUNS:%=$(BUILD)/%.verdict) $(COUNTER_RUNS:%=$(BUILD)/%.counterexample)

# One thread keeps the search breadth first, so counterexamples are shortest
$(BUILD)/protocol_two_hits.c: THREADS = 2

$(RUNS): %: $(BUILD)/%.verdict
$(COUNTER_RUNS): %: $(BUILD)/%.counterexample

.SECONDEXPANSION:

# Constants are set by rewriting their lines, and a name that matches no line stops the build
$(BUILD)/%.m: $$(firstword $$($$*)).m Makefile
	mkdir -p $(BUILD)
	cp $< $@.tmp
	@for setting in $(wordlist 2,99,$($*)); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -Eq "^ +$$name: " $@.tmp || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -i -E "s/^( +$$name: ).*;/\1$$value;/" $@.tmp; \
	done
	mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that times out or finds an error fails the target
$(BUILD)/%.verdict: $(BUILD)/%
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	result=`grep -E "states, .* rules fired" $(BUILD)/$*.log | tail -1`; \
	if [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: PASS, $$result" | tee $@; rm -f $(BUILD)/$*.failed; \
	elif [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, timed out after $(LIMIT) s" | tee $(BUILD)/$*.failed; rm -f $@; exit 1; \
	else \
	  message=`grep -E "failed|violated|undefined value" $(BUILD)/$*.log | head -1`; \
	  echo "$*: FAIL, $$message, $$result" | tee $(BUILD)/$*.failed; rm -f $@; exit 1; \
	fi

# A counterexample is an error found before the time limit
$(BUILD)/%.counterexample: $(BUILD)/%
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	message=`grep -E "failed|violated|undefined value" $(BUILD)/$*.log | head -1`; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -n "$$message" ]; then \
	  echo "$*: counterexample as expected, $$message" | tee $@; rm -f $(BUILD)/$*.failed; \
	elif [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, timed out after $(LIMIT) s" | tee $(BUILD)/$*.failed; rm -f $@; exit 1; \
	else \
	  echo "$*: FAIL, no counterexample found" | tee $(BUILD)/$*.failed; rm -f $@; exit 1; \
	fi

summary:
	@cat $(wildcard $(BUILD)/*.verdict $(BUILD)/*.counterexample $(BUILD)/*.failed) 2>/dev/null | sort

clean:
	rm -rf $(BUILD)
