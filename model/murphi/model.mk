# keep the default goal of the makefile that includes this one
model_default_goal := $(.DEFAULT_GOAL)

MODEL_SOURCE := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300

# runs that must pass
MODEL_RUNS := ring_traffic ring_reset local_queue local_queue_drop

ring_traffic.model := ring
ring_traffic.set := FLITS=4 RESETS=0

ring_reset.model := ring

local_queue.model := local_queue

# dropped prefetches take a run of their own, with one host flit less to keep it short
local_queue_drop.model := local_queue
local_queue_drop.set := DROP=1 FLITS=5

# broken variants, each of which must show its counterexample
MODEL_RUNS += ring_shared_queue ring_no_bubble ring_pcs_reorder
MODEL_RUNS += local_queue_writeback_always local_queue_no_refill_bypass
MODEL_RUNS += local_queue_no_carry_over local_queue_no_tail_bypass
MODEL_RUNS += local_queue_no_next_refill_write local_queue_no_next_tail_bypass

ring_shared_queue.model := ring
ring_shared_queue.set := SHARED_QUEUE=1 FLITS=4 RESETS=0
ring_shared_queue.expect := deadlock

ring_no_bubble.model := ring
ring_no_bubble.set := BUBBLE_RULE=0 FLITS=4 RESETS=0
ring_no_bubble.expect := deadlock

ring_pcs_reorder.model := ring
ring_pcs_reorder.set := PCS_IN_ORDER=0
ring_pcs_reorder.expect := credit from a neighbour seen as down

local_queue_writeback_always.model := local_queue
local_queue_writeback_always.set := WRITEBACK_RULE=0 REFILL_FIRST=1
local_queue_writeback_always.expect := free slots and queues never share a slot

local_queue_no_refill_bypass.model := local_queue
local_queue_no_refill_bypass.set := REFILL_BYPASS=0
local_queue_no_refill_bypass.expect := free slots and queues never share a slot

local_queue_no_carry_over.model := local_queue
local_queue_no_carry_over.set := CARRY_OVER=0
local_queue_no_carry_over.expect := free slots and queues never share a slot

local_queue_no_tail_bypass.model := local_queue
local_queue_no_tail_bypass.set := TAIL_BYPASS=0
local_queue_no_tail_bypass.expect := read of undefined value in link

local_queue_no_next_refill_write.model := local_queue
local_queue_no_next_refill_write.set := REFILL_NEXT_TABLE=0 DROP=1 FLITS=5
local_queue_no_next_refill_write.expect := free slots and queues never share a slot

local_queue_no_next_tail_bypass.model := local_queue
local_queue_no_next_tail_bypass.set := NEXT_TAIL_BYPASS=0
local_queue_no_next_tail_bypass.expect := the prefetched flit follows the upcoming queue

MODEL_TARGETS := $(addprefix model-,$(MODEL_RUNS))

.PHONY: model model-tools $(MODEL_TARGETS)

# each run takes MODEL_THREADS threads of its own
.NOTPARALLEL: model

model: $(MODEL_TARGETS)
	@echo "model: $(words $(MODEL_RUNS)) passed, 0 failed"

model-tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur (apt-get install rumur)" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc) found" >&2; exit 1; }

# a verifier exits 0 when every check holds and 1 when it finds an error
$(MODEL_TARGETS): model-%: model-tools
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach pair,$($*.set),-e 's/^  $(firstword $(subst =, ,$(pair))): .*;/  $(subst =,: ,$(pair));/') \
	  $(MODEL_SOURCE)/$($*.model).m > $(MODEL_BUILD)/$*.m
	@for pair in $($*.set); do \
	  grep -q "^  $${pair%%=*}: $${pair#*=};" $(MODEL_BUILD)/$*.m \
	    || { echo "model $*: constant $${pair%%=*} not found" >&2; exit 1; }; \
	done
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@status=0; \
	start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -a 'rules fired in' $(MODEL_BUILD)/$*.log | tail -n 1 | awk '{ print $$1 }'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, ran past $(MODEL_SECONDS) s" >&2; exit 1; \
	fi; \
	if [ -z "$($*.expect)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	  fi; \
	  echo "model $*: PASS, no error in $$states states, $$seconds s"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -qF '$($*.expect)' $(MODEL_BUILD)/$*.log; then \
	    echo "model $*: FAIL, expected the counterexample '$($*.expect)', see $(MODEL_BUILD)/$*.log" >&2; exit 1; \
	  fi; \
	  echo "model $*: PASS, counterexample '$($*.expect)' after $$states states, $$seconds s"; \
	fi

.DEFAULT_GOAL := $(model_default_goal)
