# ECO 2 on the routed 1 GHz top: resynthesis of the patched RTL by gatesyn, the edit, routing and final stages
# by laypnr. These rules read the grade's folders, so they run under the grade's settings (mk/eco2.mk).
ECO2_BUILD := $(BUILD)/rce_top_1ghz_eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_JSON := designs/rce_top_1ghz_eco2.json
# The design file names the sources in the default folder; another ECO2_BUILD reads its own copy.
ECO2_JSON_SRC := build/rce_top_1ghz_eco2/src
ECO2_RTL = $(patsubst $(ECO2_JSON_SRC)/%,$(ECO2_SRC)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_JSON)"))["files"]))'))

eco2_stamp = $(call content_stamp,tools/top.mk tools/top_eco2.mk $(1),$(2))

# the patched RTL synthesized as the grade's top was, for the equivalence check of the ECO'd netlist
$(ECO2_BUILD)/synth.sum: $(ECO2_SRC)/applied $(TOP_BUILD)/slice_views.sum FORCE
	$(call eco2_stamp,$(TOP_BUILD)/slice_views.sum tools/synth_top.tcl flow/common/libs.tcl $(TOP_SDC) $(ECO2_RTL),$(TOP_THREAD_SETTING))

$(ECO2_BUILD)/synth.v: $(ECO2_BUILD)/synth.sum
	@rm -f $@
	THREADS=$(TOP_THREADS) gatesyn tools/synth_top.tcl $(ECO2_BUILD) $(TOP_SDC) $(TOP_SLICE_LIB) $(ECO2_RTL) \
	  > $(ECO2_BUILD)/synth.log 2>&1 || { tail -40 $(ECO2_BUILD)/synth.log; rm -f $@; exit 1; }
	grep -h "FLOW-040" $(ECO2_BUILD)/synth.log

# stages on the routed top: netlist edits, routing of the changed nets alone (spliced into the edited DEF), and
# the final views; the slice's real timing views serve the final stage's reports
ECO2_STAGE_ENV = TOP_OUT=$(ECO2_BUILD) ECO_START=$(TOP_BUILD)/final.odb SLICE_LEF=$(TOP_SLICE_LEF) THREADS=$(TOP_THREADS)

$(ECO2_BUILD)/eco.sum: $(TOP_BUILD)/final.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call eco2_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/rce_top_1ghz_eco2/eco.tcl,$(TOP_THREAD_SETTING))

$(ECO2_BUILD)/route.sum: $(ECO2_BUILD)/eco_edit.def FORCE
	$(call eco2_stamp,$< $(ECO2_BUILD)/eco2_nets.txt $(TOP_SLICE_LEF) flow/common/libs.tcl flow/rce_top_1ghz_eco2/route.tcl \
	  scripts/def_splice.py,$(TOP_THREAD_SETTING))

$(ECO2_BUILD)/final.sum: $(ECO2_BUILD)/eco_routed.def FORCE
	$(call eco2_stamp,$< $(TOP_SLICE_LEF) $(SLICE_LIB) $(SLICE_FAST_LIB) $(TOP_LAYOUT_TCL) \
	  flow/rce_top_1ghz_eco2/final.tcl,$(TOP_THREAD_SETTING))

# $(1): stage, $(2): script, $(3): extra environment
define eco2_stage
	@start=$$(date +%s); $(ECO2_STAGE_ENV) $(3) $(TOP_LAYPNR) $(2) > $(ECO2_BUILD)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(ECO2_BUILD)/$(1).time; \
	  if [ $$status -ne 0 ]; then tail -40 $(ECO2_BUILD)/$(1).log; exit 1; fi
endef

$(ECO2_BUILD)/eco_edit.def: $(ECO2_BUILD)/eco.sum
	@rm -f $@
	$(call eco2_stage,eco,flow/rce_top_1ghz_eco2/eco.tcl,SLICE_LIB=$(TOP_SLICE_LIB) SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB))
	@grep -h "^eco2" $(ECO2_BUILD)/eco.log

$(ECO2_BUILD)/eco_routed.def: $(ECO2_BUILD)/route.sum
	@rm -f $@
	$(call eco2_stage,route,flow/rce_top_1ghz_eco2/route.tcl,)
	@grep -h "^eco2 route\|Number of violations\|Total wire length =" $(ECO2_BUILD)/route.log | tail -3
	python3 scripts/def_splice.py --base $(ECO2_BUILD)/eco_edit.def --routed $(ECO2_BUILD)/eco_scratch.def \
	  --nets $(ECO2_BUILD)/eco2_nets.txt --output $@

$(ECO2_BUILD)/final.odb: $(ECO2_BUILD)/final.sum
	@rm -f $@
	$(call eco2_stage,final,flow/rce_top_1ghz_eco2/final.tcl,SLICE_LIB=$(SLICE_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB))
	@grep -h "Found .* violations\|check_drc: " $(ECO2_BUILD)/final.log
	@cat $(ECO2_BUILD)/final_slack.txt

# GDS and hand-off views of the ECO'd top, as for the base
$(ECO2_BUILD)/gds.sum: $(ECO2_BUILD)/final.odb $(TOP_BUILD)/slice_views.sum $(TOP_BUILD)/slice_gds.sum FORCE
	$(call eco2_stamp,$(ECO2_BUILD)/final.def $(TOP_BUILD)/slice_views.sum $(TOP_BUILD)/slice_gds.sum flow/rce_top/gds.py \
	  flow/common/libs.tcl,$(KLAYOUT) -v;)

$(ECO2_BUILD)/final.gds: $(ECO2_BUILD)/gds.sum
	@rm -f $@
	@start=$$(date +%s); $(KLAYOUT) -zz -rd def=$(ECO2_BUILD)/final.def -rd out=$@ -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS)" \
	  -rd blocks="$(SLICE_GDS)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="$(SLICE_MACROS)" -r flow/rce_top/gds.py \
	  > $(ECO2_BUILD)/gds.log 2>&1; status=$$?; echo "gds $$(( $$(date +%s) - start )) s" | tee $(ECO2_BUILD)/gds.time; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(ECO2_BUILD)/gds.log; rm -f $@; exit 1; fi
	@tail -1 $(ECO2_BUILD)/gds.log

ECO2_VIEWS := $(foreach corner,$(TOP_CORNERS),$(ECO2_BUILD)/rce_top_$(corner).lib)

$(foreach corner,$(TOP_CORNERS),$(ECO2_BUILD)/views_$(corner).sum): $(ECO2_BUILD)/views_%.sum: $(ECO2_BUILD)/final.odb FORCE
	$(call eco2_stamp,$< $(ECO2_BUILD)/rce_top_$*.spef $(TOP_SLICE_LEF) $(SLICE_BUILD)/rce_slice_$*.lib $(TOP_VIEW_TCL),$(TOP_THREAD_SETTING))

$(ECO2_VIEWS): $(ECO2_BUILD)/rce_top_%.lib: $(ECO2_BUILD)/views_%.sum
	@rm -f $@
	@start=$$(date +%s); TOP_OUT=$(ECO2_BUILD) CORNER=$* SLICE_LEF=$(TOP_SLICE_LEF) SLICE_CORNER_LIB=$(SLICE_BUILD)/rce_slice_$*.lib \
	  $(TOP_LAYPNR) flow/rce_top/handoff.tcl > $(ECO2_BUILD)/views_$*.log 2>&1; status=$$?; \
	  echo "views_$* $$(( $$(date +%s) - start )) s" | tee $(ECO2_BUILD)/views_$*.time; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(ECO2_BUILD)/views_$*.log; rm -f $@; exit 1; fi

$(ECO2_BUILD)/rce_top.lef: $(ECO2_BUILD)/rce_top_typical.lib

eco2-stage-synth: $(ECO2_BUILD)/synth.v
eco2-stage-layout: $(ECO2_BUILD)/final.gds $(ECO2_VIEWS)

.PHONY: eco2-stage-synth eco2-stage-layout
