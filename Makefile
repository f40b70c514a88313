BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout

include tools/tools.mk
include scripts/checks.mk
-include model/murphi/model.mk
include model/formal/formal.mk

.DEFAULT_GOAL := all
.PHONY: all ci ci-flow check-floorplan check-floorplan-catches early-link_partition early-shuffle_top FORCE
.SECONDARY:
.DELETE_ON_ERROR:

# sources of each block
link_partition_RTL = $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/common/*.sv))
shuffle_top_RTL = $(sort $(wildcard rtl/*/*.sv))

HASH = $(PYTHON) scripts/input_hash.py

# what each stage reads besides the result of the stage before it
LIBRARY_FILES = $(addprefix flow/lib/,common.tcl kit.tcl corners.tcl database.tcl reports.tcl scan.tcl) \
	tools/layout_hooks.tcl
SETTINGS = flow/$*/setup.tcl $(sort $(wildcard constraints/$*/*.sdc)) tools/tools.mk
SYNTH_INPUTS = $($*_RTL) flow/lib/kit.tcl tools/synth.tcl $(SETTINGS)
FLOORPLAN_INPUTS = $(LIBRARY_FILES) flow/lib/floorplan.tcl $(wildcard flow/$*/floorplan.tcl flow/$*/pdn.tcl) $(SETTINGS)
PLACE_INPUTS = $(LIBRARY_FILES) flow/lib/place.tcl $(wildcard flow/$*/spares.tcl) $(SETTINGS)
CTS_INPUTS = $(LIBRARY_FILES) flow/lib/cts.tcl flow/$*/clock.tcl scripts/port_clocks.tcl $(SETTINGS)
ROUTE_INPUTS = $(LIBRARY_FILES) flow/lib/route.tcl $(wildcard flow/$*/eco.tcl) scripts/port_clocks.tcl $(SETTINGS)
FINISH_INPUTS = $(LIBRARY_FILES) flow/lib/finish.tcl $(SETTINGS)
VIEW_INPUTS = $(LIBRARY_FILES) flow/lib/views.tcl $(SETTINGS)
EQUIV_INPUTS = $($*_RTL) flow/lib/kit.tcl $(wildcard tools/equiv/*) $(SETTINGS)

all: ci-flow

# the landing checks; each step runs even when an earlier one fails
CI_STEPS = ci-flow prove-local-queue-held prove-local-queue-held-catches prove-mutants prove-mutants-catches \
	bench-local-path bench-local-path-catches bench-eject-lane bench-eject-lane-catches \
	bench-queue-index bench-queue-index-catches bench-top-cases bench-top-cases-catches \
	signoff-function-link_partition signoff-function-shuffle_top \
	early-link_partition early-shuffle_top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-flow: synth-link_partition floorplan-link_partition place-link_partition equiv-link_partition \
	check-floorplan check-floorplan-catches

# synthesis
synth-%: $(BUILD)/%/synth.v
	@cat $(BUILD)/$*/reports/synth_results.txt

$(BUILD)/%/synth.hash: FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(SYNTH_INPUTS)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	rm -rf $(@D)/stages
	$(call synthesize,$*,$($*_RTL),$(@D))

# floorplan, with the scan flops swapped in
floorplan-%: $(BUILD)/%/floorplan.odb
	@cat $(BUILD)/$*/reports/floorplan.summary.txt

$(BUILD)/%/floorplan.hash: $(BUILD)/%/synth.v FORCE
	@$(HASH) $@ $< $(FLOORPLAN_INPUTS)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.hash
	$(call layout_stage,$*,floorplan,$(@D))

# global placement with the scan chains stitched
place-%: $(BUILD)/%/place.odb $(BUILD)/%/place.png
	@cat $(BUILD)/$*/reports/place.summary.txt

$(BUILD)/%/place.hash: $(BUILD)/%/floorplan.odb FORCE
	@$(HASH) $@ $(<:.odb=.def) $(PLACE_INPUTS)

$(BUILD)/%/place.odb: $(BUILD)/%/place.hash
	$(call layout_stage,$*,place,$(@D))

$(BUILD)/%/place.png: $(BUILD)/%/place.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen BLOCK=$* OUT=$(@D) STAGE=place \
	    $(OPENROAD) -no_splash -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# clock tree and timing repair
cts-%: $(BUILD)/%/cts.odb
	@cat $(BUILD)/$*/reports/cts.summary.txt $(BUILD)/$*/reports/cts.port_clocks.txt

$(BUILD)/%/cts.hash: $(BUILD)/%/place.odb FORCE
	@$(HASH) $@ $(<:.odb=.def) $(CTS_INPUTS)

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.hash
	$(call layout_stage,$*,cts,$(@D))

# routing, with a last round of repair on the extracted wires
route-%: $(BUILD)/%/route.odb
	@cat $(BUILD)/$*/reports/route.summary.txt $(BUILD)/$*/reports/route.port_clocks.txt

$(BUILD)/%/route.hash: $(BUILD)/%/cts.odb FORCE
	@$(HASH) $@ $(<:.odb=.def) $(ROUTE_INPUTS)

$(BUILD)/%/route.odb: $(BUILD)/%/route.hash
	$(call layout_stage,$*,route,$(@D))

# fill, the final database and netlist, GDS and picture
finish-%: $(BUILD)/%/final.gds $(BUILD)/%/final.png
	@cat $(BUILD)/$*/reports/final.summary.txt

$(BUILD)/%/final.hash: $(BUILD)/%/route.odb FORCE
	@$(HASH) $@ $(<:.odb=.def) $(FINISH_INPUTS)

$(BUILD)/%/final.odb: $(BUILD)/%/final.hash
	$(call layout_stage,$*,finish,$(@D))

$(BUILD)/%/final.gds: $(BUILD)/%/final.odb flow/lib/merge_gds.py
	$(KLAYOUT) -zz -rd def_path=$(@D)/final.def -rd files=$(@D)/final.stream.txt -rd out=$@ \
	    -r flow/lib/merge_gds.py > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }

$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen BLOCK=$* OUT=$(@D) STAGE=final \
	    $(OPENROAD) -no_splash -exit flow/lib/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# hand-off views: LEF, Liberty, netlist and SPEF for each corner. They come
# from the final database, which is brought up to date first. VIEW_STAGE=cts
# takes them from the tree instead, so that the top can start early.
VIEW_STAGE ?= final

views-%: $(BUILD)/%/views.done
	@echo "views of $* from its $$(cat $<) stage"

$(BUILD)/%/views.hash: $(BUILD)/%/$(VIEW_STAGE).odb FORCE
	@$(HASH) $@ $(BUILD)/$*/$(VIEW_STAGE).def $(VIEW_INPUTS) --text $(VIEW_STAGE)

$(BUILD)/%/views.done: $(BUILD)/%/views.hash
	rm -f $@
	$(call layout_view,$*,ss,$(VIEW_STAGE),$(@D))
	$(call layout_view,$*,tt,$(VIEW_STAGE),$(@D))
	$(call layout_view,$*,ff,$(VIEW_STAGE),$(@D))
	echo $(VIEW_STAGE) > $@

# equivalence of the last netlist of the flow to the RTL
equiv-%: $(BUILD)/%/equiv.pass
	@grep -h "Verdict" $(BUILD)/$*/equiv/result.txt

$(BUILD)/%/equiv.hash: $(BUILD)/%/place.odb FORCE
	@$(HASH) $@ $(<:.odb=.v) $(EQUIV_INPUTS)

$(BUILD)/%/equiv.pass: $(BUILD)/%/equiv.hash
	rm -f $@
	$(call prove_equivalence,$*,$($*_RTL),$(@D)/place.v,$(@D)/equiv,$(@D))
	cp $< $@

# the late change, patched into a copy of the RTL
ECO_RTL = $(BUILD)/eco/rtl

eco-rtl:
	rm -rf $(ECO_RTL)
	mkdir -p $(dir $(ECO_RTL))
	cp -r rtl $(ECO_RTL)
	patch -d $(ECO_RTL)/.. -p1 -F0 --batch --no-backup-if-mismatch < eco/late_change.patch \
	    || { rm -rf $(ECO_RTL); exit 1; }

# and its bench
ECO_TB = $(BUILD)/eco/tb

eco-bench:
	rm -rf $(ECO_TB)
	mkdir -p $(dir $(ECO_TB))
	cp -r tb $(ECO_TB)
	patch -d $(ECO_TB)/.. -p1 -F0 --batch --no-backup-if-mismatch < eco/late_change_tb.patch \
	    || { rm -rf $(ECO_TB); exit 1; }

.PHONY: eco-rtl eco-bench

# the late change on the signed-off partition database. The database is only
# read and has no rule here, because the stage rules would rebuild it in a
# build folder at another path.
ECO_START ?= $(BUILD)/link_partition
ECO_OUT = $(BUILD)/link_partition_eco
ECO_PARTITION_RTL = $(patsubst rtl/%,$(ECO_RTL)/%,$(link_partition_RTL))
ECO_LEF = $(FLOW_HOME)/platforms/asap7/lef
ECO_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib.gz)
# random patterns that compare the old and new cones; the local queue's cones
# after the change differ from the frozen ones in about 1 pattern in 10,000,
# which 4,096 patterns missed
ECO_PATTERNS ?= 32768

eco-link_partition: eco-rtl eco-bench
	@test -f $(ECO_START)/final.odb -a -f $(ECO_START)/final.v -a -f $(ECO_START)/synth.v \
	    || { echo "no signed-off partition in $(ECO_START)"; exit 1; }
	rm -rf $(ECO_OUT)
	mkdir -p $(ECO_OUT)/reports
	sed -e 's|"rtl/|"$(ECO_RTL)/|' -e 's|"tb/|"$(ECO_TB)/|' designs/link_partition.json > $(ECO_OUT)/design.json
	$(call synthesize,link_partition,$(ECO_PARTITION_RTL),$(ECO_OUT))
	$(PYTHON) scripts/eco_patch.py --old $(ECO_START)/synth.v --new $(ECO_OUT)/synth.v \
	    --database $(ECO_START)/final.v --def $(ECO_START)/final.def --lef $(ECO_LEF) --liberty $(ECO_LIBERTY) \
	    --inserted 'scan_out*' --patterns $(ECO_PATTERNS) --patch $(ECO_OUT)/late_change.patch \
	    --report $(ECO_OUT)/reports/eco_registers.txt
	$(call layout_eco,link_partition,flow/link_partition/late_change.tcl,$(ECO_START),$(ECO_OUT)/late_change.patch,$(ECO_OUT))
	$(KLAYOUT) -zz -rd def_path=$(ECO_OUT)/final.def -rd files=$(ECO_OUT)/final.stream.txt -rd out=$(ECO_OUT)/final.gds \
	    -r flow/lib/merge_gds.py > $(ECO_OUT)/stream.log 2>&1 || { tail -20 $(ECO_OUT)/stream.log; exit 1; }
	$(call layout_view,link_partition,ss,final,$(ECO_OUT))
	$(call layout_view,link_partition,tt,final,$(ECO_OUT))
	$(call layout_view,link_partition,ff,final,$(ECO_OUT))
	@cat $(ECO_OUT)/reports/eco.summary.txt

# the frozen table's except list, written from the change's cell report
eco-frozen-except:
	$(PYTHON) scripts/eco_frozen_except.py --cells $(ECO_OUT)/reports/eco_cells.txt --config signoff/link_partition_eco.toml

.PHONY: eco-link_partition eco-frozen-except

# the late change at the top: the frozen top's routed database, timed and if
# need be repaired on the changed partition's views, then filled and streamed
# with the changed partition's GDS
ECO_PARTITION = $(ECO_OUT)
TOP_ECO = $(BUILD)/shuffle_top_eco
ECO_VIEWS = $(addprefix $(ECO_PARTITION)/views/link_partition,.lef _ss.lib _tt.lib _ff.lib)

eco-shuffle_top: $(TOP_ECO)/final.gds
	sed -e 's|"rtl/|"$(ECO_RTL)/|' -e 's|"tb/|"$(ECO_TB)/|' designs/shuffle_top.json > $(TOP_ECO)/design.json
	@cat $(TOP_ECO)/reports/frozen.summary.txt $(TOP_ECO)/reports/route.summary.txt

# both levels, the partition first, since the top reads its views
eco:
	$(MAKE) --no-print-directory eco-link_partition
	$(MAKE) --no-print-directory eco-shuffle_top

$(TOP_ECO)/route.hash: $(BUILD)/shuffle_top/route.odb $(ECO_PARTITION)/views.done FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(BUILD)/shuffle_top/route.def $(LIBRARY_FILES) flow/shuffle_top/late_change.tcl scripts/port_clocks.tcl \
	    flow/shuffle_top/setup.tcl $(sort $(wildcard constraints/shuffle_top/*.sdc)) tools/tools.mk $(ECO_VIEWS)

$(TOP_ECO)/route.odb: $(TOP_ECO)/route.hash
	BLOCK=shuffle_top OUT=$(@D) FROZEN=$(BUILD)/shuffle_top PARTITION_VIEWS=$(ECO_PARTITION)/views \
	    $(LAYOUT) flow/shuffle_top/late_change.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }

$(TOP_ECO)/final.hash: $(TOP_ECO)/route.odb FORCE
	@$(HASH) $@ $(<:.odb=.def) $(LIBRARY_FILES) flow/lib/finish.tcl flow/shuffle_top/setup.tcl \
	    $(sort $(wildcard constraints/shuffle_top/*.sdc)) tools/tools.mk $(ECO_VIEWS)

$(TOP_ECO)/final.odb: $(TOP_ECO)/final.hash
	BLOCK=shuffle_top OUT=$(@D) PARTITION_VIEWS=$(ECO_PARTITION)/views \
	    $(LAYOUT) flow/lib/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; exit 1; }

$(TOP_ECO)/final.gds: $(TOP_ECO)/final.odb $(ECO_PARTITION)/final.gds flow/shuffle_top/gds.py
	{ cat $(@D)/final.stream.txt; echo "empty fake*"; } > $(@D)/final.stream_top.txt
	$(PYTHON) flow/shuffle_top/gds.py --def $(@D)/final.def --files $(@D)/final.stream_top.txt \
	    --block link_partition $(ECO_PARTITION)/views/link_partition.lef $(ECO_PARTITION)/final.gds \
	    --out $@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }

# flat timing of both levels after the late change
ECO_FLAT_TIMING = $(foreach run,func_ss func_ff shift_ss shift_ff,$(TOP_ECO)/flat/$(run).summary.txt)

flat-timing-shuffle_top_eco: $(ECO_FLAT_TIMING)
	@for file in $^; do echo "== $$file"; cat $$file; done

$(TOP_ECO)/flat/%.summary.txt: $(TOP_ECO)/final.odb $(ECO_PARTITION)/final.v $(ECO_PARTITION)/route.spef \
		flow/shuffle_top/flat_timing.tcl
	mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(@D) \
	    TOP_NETLIST=$(TOP_ECO)/final.v TOP_SPEF=$(TOP_ECO)/route.spef \
	    PARTITION_NETLIST=$(ECO_PARTITION)/final.v PARTITION_SPEF=$(ECO_PARTITION)/route.spef \
	    $(STA) -no_splash -exit flow/shuffle_top/flat_timing.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

.PHONY: eco eco-shuffle_top flat-timing-shuffle_top_eco

# floorplan and scan targets on the placed partition
check-floorplan: $(BUILD)/link_partition/place.odb
	$(PYTHON) scripts/check_floorplan.py --block link_partition --def $(BUILD)/link_partition/place.def

# the check must reject a small floorplan that breaks each of its rules
check-floorplan-catches:
	$(PYTHON) scripts/check_floorplan.py --block link_partition --def tests/cases/bad_floorplan.def \
	    --setup tests/cases/bad_floorplan_setup.tcl --expect-failures tests/cases/bad_floorplan.expected

# sign-off of the RTL and its bench, with mutants, at one level
SIGNOFF_FUNCTION = lock,design,bench,mutants,coverage

signoff-function-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function_$*

# constraints and taps before routing: the partition on its placed layout,
# the top on its synthesized netlist
early-link_partition: $(BUILD)/link_partition/place.odb
	signoff run signoff/link_partition.toml --early $(BUILD)/link_partition/place.def

early-shuffle_top: $(BUILD)/shuffle_top/synth.v
	signoff run signoff/shuffle_top.toml --early $(BUILD)/shuffle_top/synth.v

# top level
# the partition's views are inputs of the top's stages
PARTITION_VIEWS ?= $(BUILD)/link_partition/views
export PARTITION_VIEWS
TOP_VIEWS = $(addprefix $(PARTITION_VIEWS)/link_partition,.lef _ss.lib _tt.lib _ff.lib)
$(addprefix $(BUILD)/shuffle_top/,synth.hash floorplan.hash place.hash cts.hash route.hash final.hash): \
	private SETTINGS += $(TOP_VIEWS)

# pictures, which need the partition's abstract
$(BUILD)/shuffle_top/%.png: $(BUILD)/shuffle_top/%.odb flow/shuffle_top/picture.tcl
	QT_QPA_PLATFORM=offscreen OUT=$(@D) STAGE=$* \
	    $(OPENROAD) -no_splash -exit flow/shuffle_top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

# bump sites follow the M9 straps of the floorplan
finish-shuffle_top: flow/shuffle_top/power_sources.toml

flow/shuffle_top/power_sources.toml: $(BUILD)/shuffle_top/floorplan.odb flow/shuffle_top/bump_sites.py
	$(PYTHON) flow/shuffle_top/bump_sites.py $(BUILD)/shuffle_top/floorplan.def $@

# routing without repair_design, by the top's own script
$(BUILD)/shuffle_top/route.hash: $(BUILD)/shuffle_top/cts.odb FORCE
	@$(HASH) $@ $(<:.odb=.def) $(LIBRARY_FILES) flow/shuffle_top/route.tcl scripts/port_clocks.tcl \
	    flow/shuffle_top/setup.tcl $(sort $(wildcard constraints/shuffle_top/*.sdc)) tools/tools.mk $(TOP_VIEWS)

$(BUILD)/shuffle_top/route.odb: $(BUILD)/shuffle_top/route.hash
	BLOCK=shuffle_top OUT=$(@D) $(LAYOUT) flow/shuffle_top/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }

# GDS with the partition's GDS merged in, whose SRAMs stay black boxes
PARTITION_GDS ?= $(BUILD)/link_partition/final.gds

$(BUILD)/shuffle_top/final.gds: $(BUILD)/shuffle_top/final.odb $(PARTITION_GDS) flow/shuffle_top/gds.py
	{ cat $(@D)/final.stream.txt; echo "empty fake*"; } > $(@D)/final.stream_top.txt
	$(PYTHON) flow/shuffle_top/gds.py --def $(@D)/final.def --files $(@D)/final.stream_top.txt \
	    --block link_partition $(PARTITION_VIEWS)/link_partition.lef $(PARTITION_GDS) \
	    --out $@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }

# keep-out, pin plan, layers and chains of the routed top, and the check's
# own catch on a small top with planted faults
check-floorplan-top: $(BUILD)/shuffle_top/route.odb
	$(PYTHON) scripts/check_floorplan.py --block shuffle_top --def $(BUILD)/shuffle_top/route.def \
	    --lef $(PARTITION_VIEWS)/link_partition.lef
	$(PYTHON) scripts/check_floorplan.py --block shuffle_top --def tests/cases/bad_top_floorplan.def \
	    --setup tests/cases/bad_top_floorplan_setup.tcl --lef tests/cases/bad_top_partition.lef \
	    --expect-failures tests/cases/bad_top_floorplan.expected

# flat timing of both levels on their extracted parasitics, each mode at each corner
STA ?= sta
PARTITION_NETLIST ?= $(BUILD)/link_partition/final.v
PARTITION_SPEF ?= $(BUILD)/link_partition/route.spef
FLAT_TIMING = $(foreach run,func_ss func_ff shift_ss shift_ff,$(BUILD)/shuffle_top/flat/$(run).summary.txt)

flat-timing-shuffle_top: $(FLAT_TIMING)
	@for file in $^; do echo "== $$file"; cat $$file; done

$(BUILD)/shuffle_top/flat/%.summary.txt: $(BUILD)/shuffle_top/final.odb $(PARTITION_NETLIST) $(PARTITION_SPEF) \
		flow/shuffle_top/flat_timing.tcl
	mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) OUT=$(@D) \
	    TOP_NETLIST=$(BUILD)/shuffle_top/final.v TOP_SPEF=$(BUILD)/shuffle_top/route.spef \
	    PARTITION_NETLIST=$(PARTITION_NETLIST) PARTITION_SPEF=$(PARTITION_SPEF) \
	    $(STA) -no_splash -exit flow/shuffle_top/flat_timing.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

.PHONY: check-floorplan-top flat-timing-shuffle_top

# the top's synthesis reads the partition's views
$(BUILD)/shuffle_top/synth.hash: | $(BUILD)/link_partition/views.done

# every level to GDS, the whole sign-off of each, and the project's own checks;
# the top runs on fewer cores, because its whole run needs most of the memory
SIGNOFF_FLAGS ?=
SIGNOFF_CORES_link_partition ?= 8
SIGNOFF_CORES_shuffle_top ?= 4
SIGNOFF_CORES_link_partition_eco ?= 8
SIGNOFF_CORES_shuffle_top_eco ?= 4

# every step runs even when an earlier one fails, and the target fails at the
# end; a level that is not SIGNOFF PASS (OPEN exits 0) counts as failed
SIGNOFF_LEVELS = link_partition shuffle_top link_partition_eco shuffle_top_eco

# the late change is built on the signed-off databases of this same run. The
# levels are built by sub-makes in this order, because as prerequisites beside
# the phony eco target make went to eco first and left the frozen levels unbuilt.
signoff:
	$(MAKE) --no-print-directory finish-link_partition views-link_partition finish-shuffle_top
	$(MAKE) --no-print-directory eco
	@mkdir -p $(BUILD)/signoff
	@failed=""; \
	$(foreach level,$(SIGNOFF_LEVELS),\
	    signoff run signoff/$(level).toml -j $(SIGNOFF_CORES_$(level)) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(level) \
	        | tee $(BUILD)/signoff/$(level).log; \
	    tail -n 1 $(BUILD)/signoff/$(level).log | grep -q "^SIGNOFF PASS" || failed="$$failed $(level)";) \
	for check in check-floorplan check-floorplan-top flat-timing-shuffle_top $(PROJECT_CHECKS) \
	        check-eco flat-timing-shuffle_top_eco; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and check passed"

.PHONY: signoff

# the drc deck runs on a sample of each die's windows, so other draws of the
# sample cover more of the handed-over layouts
DRC_LEVELS ?= link_partition_eco shuffle_top_eco
DRC_SEEDS ?= 2 3 4 5 6 7 8 9
DRC_RUNS = $(foreach level,$(DRC_LEVELS),$(foreach seed,$(DRC_SEEDS),drc-$(level)-$(seed)))

drc-seeds: $(DRC_RUNS)

drc-%:
	signoff run signoff/$(word 1,$(subst -, ,$*)).toml --only drc --seed $(word 2,$(subst -, ,$*)) \
	    -j $(SIGNOFF_CORES_$(word 1,$(subst -, ,$*))) --out $(BUILD)/signoff/drc_$*

# distinct windows checked at a level, by the sign-off run and every seed
drc-windows-%:
	$(PYTHON) scripts/drc_windows.py $(BUILD)/signoff/$*/drc $(sort $(wildcard $(BUILD)/signoff/drc_$*-*/drc))

.PHONY: drc-seeds

# hand-off folders: GDS, abstract, netlist, timing model and parasitics for
# each corner, and the SDC of each mode, all from the final stage
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_CELL = $(patsubst %_eco,%,$*)
HANDOFF_LIST = $(PYTHON) scripts/handoff_list.py

handoff-%: $(BUILD)/%/final.gds $(BUILD)/%/views.done scripts/handoff_list.py
	@test "$$(cat $(BUILD)/$*/views.done)" = final || { echo "views of $* are from the $$(cat $(BUILD)/$*/views.done) stage"; exit 1; }
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*
	cp $(BUILD)/$*/final.gds $(HANDOFF)/$*/$(HANDOFF_CELL).gds
	cp $(addprefix $(BUILD)/$*/views/$(HANDOFF_CELL),.lef .v) $(HANDOFF)/$*/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(BUILD)/$*/views/$(HANDOFF_CELL)_$(corner),.lib .spef)) $(HANDOFF)/$*/
	for mode in $(HANDOFF_MODES); do cp constraints/$(HANDOFF_CELL)/$$mode.sdc $(HANDOFF)/$*/$(HANDOFF_CELL)_$$mode.sdc || exit 1; done
	$(HANDOFF_LIST) $(HANDOFF)/$* --cell $(HANDOFF_CELL) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# the top is handed off with the partition that it instantiates, and its own
# views read the partition's timing models
handoff-shuffle_top: handoff-link_partition
handoff-shuffle_top_eco: handoff-link_partition_eco
$(BUILD)/shuffle_top/views.hash $(BUILD)/shuffle_top_eco/views.hash: private SETTINGS += $(TOP_VIEWS)
$(BUILD)/shuffle_top_eco/views.hash $(BUILD)/shuffle_top_eco/views.done: private PARTITION_VIEWS = $(BUILD)/link_partition_eco/views

# an ECO level keeps its block's settings and constraints, and its final
# database and GDS come from the ECO's own rules
$(BUILD)/%_eco/views.hash: $(BUILD)/%_eco/final.odb FORCE
	@$(HASH) $@ $(BUILD)/$*_eco/final.def $(VIEW_INPUTS) --text final

$(BUILD)/%_eco/views.done: $(BUILD)/%_eco/views.hash
	rm -f $@
	$(call layout_view,$*,ss,final,$(@D))
	$(call layout_view,$*,tt,final,$(@D))
	$(call layout_view,$*,ff,final,$(@D))
	echo final > $@

$(BUILD)/%_eco/final.odb:
	@test -f $@ || { echo "$@ is missing: the ECO must be built first"; exit 1; }

$(BUILD)/%_eco/final.gds:
	@test -f $@ || { echo "$@ is missing: the ECO must be built first"; exit 1; }

# the list must fail on a folder that lacks a view and holds a GDS wider than
# its abstract and a timing model of another cell
handoff-list-catches:
	$(HANDOFF_LIST) tests/cases/handoff_missing --cell bad_block --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
	    --out $(BUILD)/checks/handoff_missing.txt --expect-failures tests/cases/handoff_missing.expected

# the README's picture, from the merged top GDS
picture-gds: $(BUILD)/shuffle_top/final.gds flow/shuffle_top/gds_picture.py
	$(PYTHON) flow/shuffle_top/gds_picture.py --gds $< --macro-lefs $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fake*.lef) \
	    --width 800 --out runs/shuffle_top_gds.png

.PHONY: handoff-list-catches picture-gds
