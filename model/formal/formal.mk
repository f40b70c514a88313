FORMAL_BUILD ?= $(BUILD)/formal
FORMAL_DEPTH ?= 20

LOCAL_QUEUE_HELD_SOURCES = rtl/partition/local_staging.sv rtl/partition/queue_index.sv rtl/partition/local_slot_pool.sv \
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

MUTANT_DEPTH ?= 6
MUTANT_TIMEOUT ?= 300

phase_table_SOURCES = rtl/partition/phase_table.sv rtl/common/sram_64x21_sp.sv
transit_buffer_SOURCES = rtl/partition/transit_buffer.sv rtl/common/sram_64x64_2p.sv
local_queue_SOURCES = rtl/partition/local_queue.sv rtl/partition/local_staging.sv rtl/partition/queue_index.sv \
	rtl/partition/local_slot_pool.sv rtl/common/sram_256x128_sp.sv rtl/common/sram_256x32_sp.sv

# unit of each mutant, whose patch is tests/cases/mutant_NAME.patch
MUTANT_UNIT_unload_pointer_pending = local_queue
MUTANT_UNIT_bypass_lane = transit_buffer
MUTANT_UNIT_head_slot_reset = transit_buffer
MUTANT_UNIT_read_returning_reset = phase_table
MUTANT_UNIT_fetch_written_stuck = phase_table

# the mutants that doc/verification.rst calls proven not observable, and
# those whose induction does not close yet, which run but may fail
MUTANTS_PROVEN = unload_pointer_pending read_returning_reset bypass_lane head_slot_reset
MUTANTS_OPEN =
MUTANTS_GONE = load_count_not_one

GATED_TO_ENABLE = sed -E 's/always_ff @\(posedge ([a-z_]+_clk)\)/always_ff @(posedge clk) if (\1)/'

# miter of the unit against its mutated copy by k-induction; $(1) is the
# mutant, $(2) its unit
define prove_mutant
	rm -rf $(FORMAL_BUILD)/mutant_$(1) $(FORMAL_BUILD)/mutant_$(1)_rtl $(FORMAL_BUILD)/mutant_$(1).sby
	mkdir -p $(FORMAL_BUILD)/mutant_$(1)_rtl
	for file in $($(2)_SOURCES); do \
	  $(GATED_TO_ENABLE) $$file > $(FORMAL_BUILD)/mutant_$(1)_rtl/$$(basename $$file) || exit 1; \
	done
	patch -s -o - rtl/partition/$(2).sv tests/cases/mutant_$(1).patch | $(GATED_TO_ENABLE) \
	    | sed -E 's/^module $(2)( |$$)/module $(2)_mutant\1/' > $(FORMAL_BUILD)/mutant_$(1)_rtl/$(2)_mutant.sv
	grep -q "^module $(2)_mutant" $(FORMAL_BUILD)/mutant_$(1)_rtl/$(2)_mutant.sv
	! grep -q "posedge [a-z_]*_clk" $(FORMAL_BUILD)/mutant_$(1)_rtl/*.sv
	{ printf '[options]\nmode prove\ndepth $(MUTANT_DEPTH)\ntimeout $(MUTANT_TIMEOUT)\n\n[engines]\nsmtbmc yices\n\n[script]\n'; \
	  printf 'read_verilog -formal macros.v\n'; \
	  printf 'read_slang $(2)_miter.sv common.sv %s --top $(2)_miter\n' "$$(cd $(FORMAL_BUILD)/mutant_$(1)_rtl && echo *.sv)"; \
	  printf 'prep -top $(2)_miter\nasync2sync\ndffunmap\nsetundef -anyseq -undriven\n\n[files]\n'; \
	  realpath model/formal/mutants/macros.v model/formal/mutants/$(2)_miter.sv model/formal/mutants/common.sv $(FORMAL_BUILD)/mutant_$(1)_rtl/*.sv; \
	} > $(FORMAL_BUILD)/mutant_$(1).sby
	start=$$(date +%s); status=0; (cd $(FORMAL_BUILD) && sby -f mutant_$(1).sby > mutant_$(1).log 2>&1) || status=$$?; \
	  echo $$status > $(FORMAL_BUILD)/mutant_$(1).status; echo $$(( $$(date +%s) - start )) > $(FORMAL_BUILD)/mutant_$(1).time
	if grep -q "successful proof by k-induction" $(FORMAL_BUILD)/mutant_$(1).log \
	    && test "$$(cat $(FORMAL_BUILD)/mutant_$(1).status)" = 0; then outcome=proven; \
	  else outcome="not proven: $$(grep -o 'DONE ([A-Z]*' $(FORMAL_BUILD)/mutant_$(1).log | tr -d '(' || echo 'no result')"; fi; \
	  printf '%-26s %-16s %s (%s s)\n' $(1) $(2) "$$outcome" "$$(tail -1 $(FORMAL_BUILD)/mutant_$(1).time)" \
	    | tee $(FORMAL_BUILD)/mutant_$(1).outcome
endef

prove-mutant-%:
	$(call prove_mutant,$*,$(MUTANT_UNIT_$*))

prove-mutants: $(addprefix prove-mutant-,$(MUTANTS_PROVEN) $(MUTANTS_OPEN))
	@cat $(foreach mutant,$(MUTANTS_PROVEN) $(MUTANTS_OPEN),$(FORMAL_BUILD)/mutant_$(mutant).outcome)
	@for mutant in $(MUTANTS_GONE); do printf '%-26s %s\n' $$mutant "site no longer in the RTL"; done
	@for mutant in $(MUTANTS_PROVEN); do \
	  grep -q " proven " $(FORMAL_BUILD)/mutant_$$mutant.outcome || { echo "$$mutant: no proof"; exit 1; }; \
	done

# a phase table that shows memory data for an entry never written must fail
prove-mutants-catches:
	$(call prove_mutant,fetch_written_stuck,$(MUTANT_UNIT_fetch_written_stuck))
	grep -q "failed assertion phase_table_miter" $(FORMAL_BUILD)/mutant_fetch_written_stuck.log
	test "$$(cat $(FORMAL_BUILD)/mutant_fetch_written_stuck.status)" = 2
	@echo "the miter caught the phase table that shows unwritten entries"

.PHONY: prove-mutants prove-mutants-catches
