SYNTH_THREADS ?= 6
LAYOUT_THREADS ?= 6
EQUIV_THREADS ?= 6

SYNTH := gatesyn
LAYOUT := LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit -no_splash -threads $(LAYOUT_THREADS)
EQUIV := eqcheck
SIM := poppy

# synthesis of block $(1) from the sources $(2) into folder $(3)
define synthesize
	BLOCK=$(1) RTL="$(2)" OUT=$(3) THREADS=$(SYNTH_THREADS) \
	    $(SYNTH) tools/synth.tcl > $(3)/synth.log 2>&1 || { tail -20 $(3)/synth.log; exit 1; }
	grep -h "FLOW-040" $(3)/synth.log
endef

# stage $(2) of the layout flow for block $(1), in folder $(3)
define layout_stage
	BLOCK=$(1) OUT=$(3) $(LAYOUT) flow/lib/$(2).tcl > $(3)/$(2).log 2>&1 || { tail -20 $(3)/$(2).log; exit 1; }
endef

# timing view of block $(1) at corner $(2) from stage $(3), in folder $(4)
define layout_view
	BLOCK=$(1) CORNER=$(2) STAGE=$(3) OUT=$(4) $(LAYOUT) flow/lib/views.tcl > $(4)/views_$(2).log 2>&1 || { tail -20 $(4)/views_$(2).log; exit 1; }
endef

# netlist $(3) of block $(1) against the sources $(2), in folder $(4), guided by the synthesis stages of $(5)
define prove_equivalence
	rm -rf $(4)
	mkdir -p $(4)/in
	cp -r $(5)/stages $(4)/in/stages
	python3 tools/equiv/strip_ports.py $(3) $(4)/in/net.v --port scan_out
	BLOCK=$(1) RTL="$(2)" OUT=$(4) THREADS=$(EQUIV_THREADS) \
	    $(SYNTH) tools/equiv/job.tcl > $(4)/reference.log 2>&1 || { tail -20 $(4)/reference.log; exit 1; }
	cd $$(realpath $(4)) && $(EQUIV) --config job.yaml > result.txt 2>&1 || { tail -5 result.txt; exit 1; }
	grep -h "Verdict" $(4)/result.txt
endef

# late change of block $(1) by script $(2) on the database in folder $(3), with the patch $(4), into folder $(5)
define layout_eco
	BLOCK=$(1) FROZEN=$(3) PATCH=$(4) OUT=$(5) $(LAYOUT) $(2) > $(5)/eco.log 2>&1 || { tail -20 $(5)/eco.log; exit 1; }
endef
