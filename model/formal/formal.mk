FORMAL_BUILD ?= $(BUILD)/formal
FORMAL_DEPTH ?= 20

LOCAL_QUEUE_HELD_SOURCES = rtl/partition/local_staging.sv rtl/partition/local_slot_pool.sv \
	rtl/common/sram_256x128_sp.sv rtl/common/sram_256x32_sp.sv rtl/common/clock_gate.sv \
	model/formal/stubs.sv model/formal/local_queue_held.sv

# k-induction of the held-flit bound on the local queue with every input free;
# $(1) is the run's name, $(2) the local queue source
define prove_local_queue_held
	rm -rf $(FORMAL_BUILD)/$(1) $(FORMAL_BUILD)/$(1).sby
	mkdir -p $(FORMAL_BUILD)
	{ printf '[options]\nmode prove\ndepth $(FORMAL_DEPTH)\n\n[engines]\nsmtbmc yices\n\n[script]\n'; \
	  printf 'read_slang $(notdir $(2)) $(notdir $(LOCAL_QUEUE_HELD_SOURCES)) --top local_queue\n'; \
	  printf 'prep -top local_queue\nasync2sync\ndffunmap\nsetundef -anyseq -undriven\n\n[files]\n'; \
	  for file in $(2) $(LOCAL_QUEUE_HELD_SOURCES); do realpath $$file; done; } > $(FORMAL_BUILD)/$(1).sby
	status=0; (cd $(FORMAL_BUILD) && sby -f $(1).sby > $(1).log 2>&1) || status=$$?; echo $$status > $(FORMAL_BUILD)/$(1).status
	grep -h "summary:.*returned\|DONE" $(FORMAL_BUILD)/$(1).log
endef

prove-local-queue-held:
	$(call prove_local_queue_held,local_queue_held,rtl/partition/local_queue.sv)
	grep -q "successful proof by k-induction" $(FORMAL_BUILD)/local_queue_held.log
	test "$$(cat $(FORMAL_BUILD)/local_queue_held.status)" = 0

# a read room that ignores the read in flight must break the bound
prove-local-queue-held-catches:
	mkdir -p $(FORMAL_BUILD)/bad_local_queue_held
	patch -s -o - rtl/partition/local_queue.sv tests/cases/bad_local_queue_held.patch \
	    > $(FORMAL_BUILD)/bad_local_queue_held/local_queue.sv
	$(call prove_local_queue_held,local_queue_held_bad,$(FORMAL_BUILD)/bad_local_queue_held/local_queue.sv)
	grep -q "failed assertion local_queue._witness_.*local_queue_held.sv" $(FORMAL_BUILD)/local_queue_held_bad.log
	test "$$(cat $(FORMAL_BUILD)/local_queue_held_bad.status)" = 2
	@echo "the proof caught the read room that ignores a read in flight"

.PHONY: prove-local-queue-held prove-local-queue-held-catches
