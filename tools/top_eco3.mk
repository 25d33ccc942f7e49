# ECO 3 on both routed tops: release 1.2's at 900 MHz and release 1.4's at 1 GHz
ECO3_BUILD := $(BUILD)/rce_top_eco3
ECO3_SRC := $(ECO3_BUILD)/src
ECO3G_BUILD := $(BUILD)/rce_top_1ghz_eco3
ECO3G_SRC := $(ECO3G_BUILD)/src
ECO3_JSON := designs/rce_top_eco3.json
ECO3G_JSON := designs/rce_top_1ghz_eco3.json
# The design files name the sources in the default folders; another build folder reads its own copy.
eco3_rtl = $(patsubst build/$(2)/src/%,$(1)/src/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(3)"))["files"]))'))
ECO3_RTL = $(call eco3_rtl,$(ECO3_BUILD),rce_top_eco3,$(ECO3_JSON))
ECO3G_RTL = $(call eco3_rtl,$(ECO3G_BUILD),rce_top_1ghz_eco3,$(ECO3G_JSON))

eco3_stamp = $(call content_stamp,tools/top.mk tools/top_eco3.mk $(1),$(2))

# the patched RTL synthesized as each grade's top was, for the equivalence check of the ECO'd netlist
# $(1): ECO folder, $(2): sources
define eco3_synth
	@rm -f $(1)/synth.v
	THREADS=$(TOP_THREADS) gatesyn tools/synth_top.tcl $(1) $(TOP_SDC) $(TOP_SLICE_LIB) $(2) \
	  > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; rm -f $(1)/synth.v; exit 1; }
	grep -h "FLOW-040" $(1)/synth.log
endef

$(ECO3G_BUILD)/synth.sum: $(ECO3G_SRC)/applied $(TOP_BUILD)/slice_views.sum FORCE
	$(call eco3_stamp,$(TOP_BUILD)/slice_views.sum tools/synth_top.tcl flow/common/libs.tcl $(TOP_SDC) $(ECO3G_RTL),$(TOP_THREAD_SETTING))

$(ECO3G_BUILD)/synth.v: $(ECO3G_BUILD)/synth.sum
	$(call eco3_synth,$(ECO3G_BUILD),$(ECO3G_RTL))

# 1 GHz: stages on the routed top of release 1.4, as ECO 2's on release 1.3 (netlist edits on spares, routing
# of the changed nets alone spliced into the edited DEF, final views)
ECO3G_STAGE_ENV = TOP_OUT=$(ECO3G_BUILD) ECO_START=$(ECO2_BUILD)/final.odb SLICE_LEF=$(TOP_SLICE_LEF) THREADS=$(TOP_THREADS)

$(ECO3G_BUILD)/eco.sum: $(ECO2_BUILD)/final.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call eco3_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/common/netlist_queries.tcl \
	  flow/rce_top_1ghz_eco3/eco.tcl,$(TOP_THREAD_SETTING))

$(ECO3G_BUILD)/route.sum: $(ECO3G_BUILD)/eco_edit.def FORCE
	$(call eco3_stamp,$< $(ECO3G_BUILD)/eco3_nets.txt $(TOP_SLICE_LEF) flow/common/libs.tcl flow/rce_top_1ghz_eco3/route.tcl \
	  scripts/def_splice.py,$(TOP_THREAD_SETTING))

$(ECO3G_BUILD)/final.sum: $(ECO3G_BUILD)/eco_routed.def FORCE
	$(call eco3_stamp,$< $(TOP_SLICE_LEF) $(SLICE_LIB) $(SLICE_FAST_LIB) $(TOP_LAYOUT_TCL) \
	  flow/rce_top_1ghz_eco2/final.tcl,$(TOP_THREAD_SETTING))

# $(1): ECO folder, $(2): stage, $(3): script, $(4): environment
define eco3_stage
	@start=$$(date +%s); $(4) $(TOP_LAYPNR) $(3) > $(1)/$(2).log 2>&1; status=$$?; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" | tee $(1)/$(2).time; \
	  if [ $$status -ne 0 ]; then tail -40 $(1)/$(2).log; exit 1; fi
endef

$(ECO3G_BUILD)/eco_edit.def: $(ECO3G_BUILD)/eco.sum
	@rm -f $@
	$(call eco3_stage,$(ECO3G_BUILD),eco,flow/rce_top_1ghz_eco3/eco.tcl,$(ECO3G_STAGE_ENV) SLICE_LIB=$(TOP_SLICE_LIB) SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB))
	@grep -h "^eco3" $(ECO3G_BUILD)/eco.log

$(ECO3G_BUILD)/eco_routed.def: $(ECO3G_BUILD)/route.sum
	@rm -f $@
	$(call eco3_stage,$(ECO3G_BUILD),route,flow/rce_top_1ghz_eco3/route.tcl,$(ECO3G_STAGE_ENV))
	@grep -h "^eco3 route\|Number of violations\|Total wire length =" $(ECO3G_BUILD)/route.log | tail -3
	python3 scripts/def_splice.py --base $(ECO3G_BUILD)/eco_edit.def --routed $(ECO3G_BUILD)/eco_scratch.def \
	  --nets $(ECO3G_BUILD)/eco3_nets.txt --output $@

$(ECO3G_BUILD)/final.odb: $(ECO3G_BUILD)/final.sum
	@rm -f $@
	$(call eco3_stage,$(ECO3G_BUILD),final,flow/rce_top_1ghz_eco2/final.tcl,$(ECO3G_STAGE_ENV) SLICE_LIB=$(SLICE_LIB) SLICE_FAST_LIB=$(SLICE_FAST_LIB))
	@grep -h "Found .* violations\|check_drc: " $(ECO3G_BUILD)/final.log
	@cat $(ECO3G_BUILD)/final_slack.txt

# GDS and hand-off views of each ECO'd top, as for the base
# $(1): ECO folder
define eco3_gds
	@rm -f $(1)/final.gds
	@start=$$(date +%s); $(KLAYOUT) -zz -rd def=$(1)/final.def -rd out=$(1)/final.gds -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS)" \
	  -rd blocks="$(SLICE_GDS)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="$(SLICE_MACROS)" -r flow/rce_top/gds.py \
	  > $(1)/gds.log 2>&1; status=$$?; echo "gds $$(( $$(date +%s) - start )) s" | tee $(1)/gds.time; \
	  if [ $$status -ne 0 ] || [ ! -s $(1)/final.gds ]; then tail -20 $(1)/gds.log; rm -f $(1)/final.gds; exit 1; fi
	@tail -1 $(1)/gds.log
endef

# $(1): ECO folder, $(2): corner
define eco3_views
	@rm -f $(1)/rce_top_$(2).lib
	@start=$$(date +%s); TOP_OUT=$(1) CORNER=$(2) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_CORNER_LIB=$(SLICE_BUILD)/rce_slice_$(2).lib \
	  $(TOP_LAYPNR) flow/rce_top/handoff.tcl > $(1)/views_$(2).log 2>&1; status=$$?; \
	  echo "views_$(2) $$(( $$(date +%s) - start )) s" | tee $(1)/views_$(2).time; \
	  if [ $$status -ne 0 ] || [ ! -s $(1)/rce_top_$(2).lib ]; then tail -20 $(1)/views_$(2).log; rm -f $(1)/rce_top_$(2).lib; exit 1; fi
endef

$(ECO3G_BUILD)/gds.sum: $(ECO3G_BUILD)/final.odb $(TOP_BUILD)/slice_views.sum $(TOP_BUILD)/slice_gds.sum FORCE
	$(call eco3_stamp,$(ECO3G_BUILD)/final.def $(TOP_BUILD)/slice_views.sum $(TOP_BUILD)/slice_gds.sum flow/rce_top/gds.py \
	  flow/common/libs.tcl,$(KLAYOUT) -v;)

$(ECO3G_BUILD)/final.gds: $(ECO3G_BUILD)/gds.sum
	$(call eco3_gds,$(ECO3G_BUILD))

ECO3G_VIEWS := $(foreach corner,$(TOP_CORNERS),$(ECO3G_BUILD)/rce_top_$(corner).lib)

$(foreach corner,$(TOP_CORNERS),$(ECO3G_BUILD)/views_$(corner).sum): $(ECO3G_BUILD)/views_%.sum: $(ECO3G_BUILD)/final.odb FORCE
	$(call eco3_stamp,$< $(ECO3G_BUILD)/rce_top_$*.spef $(TOP_SLICE_LEF) $(SLICE_BUILD)/rce_slice_$*.lib $(TOP_VIEW_TCL),$(TOP_THREAD_SETTING))

$(ECO3G_VIEWS): $(ECO3G_BUILD)/rce_top_%.lib: $(ECO3G_BUILD)/views_%.sum
	$(call eco3_views,$(ECO3G_BUILD),$*)

$(ECO3G_BUILD)/rce_top.lef: $(ECO3G_BUILD)/rce_top_typical.lib

eco3g-stage-synth: $(ECO3G_BUILD)/synth.v
eco3g-stage-layout: $(ECO3G_BUILD)/final.gds $(ECO3G_VIEWS)

.PHONY: eco3g-stage-synth eco3g-stage-layout

# 900 MHz: the ECO stage on the routed top of release 1.2 as ECO 1's on release 1.1 (new cells in free sites,
# the touched nets routed again, hold repair of the new cells' ends), then fill and views by the base flow's
# final stage
ECO3_STAGE_ENV = TOP_OUT=$(ECO3_BUILD) ECO_START=$(ECO_BUILD)/final.odb SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) \
  SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB) THREADS=$(TOP_THREADS)

$(ECO3_BUILD)/synth.sum: $(ECO3_SRC)/applied $(TOP_BUILD)/slice_views.sum FORCE
	$(call eco3_stamp,$(TOP_BUILD)/slice_views.sum tools/synth_top.tcl flow/common/libs.tcl $(TOP_SDC) $(ECO3_RTL),$(TOP_THREAD_SETTING))

$(ECO3_BUILD)/synth.v: $(ECO3_BUILD)/synth.sum
	$(call eco3_synth,$(ECO3_BUILD),$(ECO3_RTL))

$(ECO3_BUILD)/eco.sum: $(ECO_BUILD)/final.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call eco3_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/common/netlist_queries.tcl flow/rce_top_eco3/eco.tcl \
	  tools/eco_hooks.tcl constraints/rce_top.shift.sdc,$(TOP_THREAD_SETTING))

$(ECO3_BUILD)/final.sum: $(ECO3_BUILD)/eco.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call eco3_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/rce_top/final.tcl,$(TOP_THREAD_SETTING))

$(ECO3_BUILD)/eco.odb: $(ECO3_BUILD)/eco.sum
	@rm -f $@
	$(call eco3_stage,$(ECO3_BUILD),eco,flow/rce_top_eco3/eco.tcl,$(ECO3_STAGE_ENV))
	@grep -h "^new cell\|^nets touched\|^cells added" $(ECO3_BUILD)/eco.log

$(ECO3_BUILD)/final.odb: $(ECO3_BUILD)/final.sum
	@rm -f $@
	$(call eco3_stage,$(ECO3_BUILD),final,flow/rce_top/final.tcl,$(ECO3_STAGE_ENV))
	@cat $(ECO3_BUILD)/final_slack.txt

$(ECO3_BUILD)/gds.sum: $(ECO3_BUILD)/final.odb $(TOP_BUILD)/slice_views.sum $(TOP_BUILD)/slice_gds.sum FORCE
	$(call eco3_stamp,$(ECO3_BUILD)/final.def $(TOP_BUILD)/slice_views.sum $(TOP_BUILD)/slice_gds.sum flow/rce_top/gds.py \
	  flow/common/libs.tcl,$(KLAYOUT) -v;)

$(ECO3_BUILD)/final.gds: $(ECO3_BUILD)/gds.sum
	$(call eco3_gds,$(ECO3_BUILD))

ECO3_VIEWS := $(foreach corner,$(TOP_CORNERS),$(ECO3_BUILD)/rce_top_$(corner).lib)

$(foreach corner,$(TOP_CORNERS),$(ECO3_BUILD)/views_$(corner).sum): $(ECO3_BUILD)/views_%.sum: $(ECO3_BUILD)/final.odb FORCE
	$(call eco3_stamp,$< $(ECO3_BUILD)/rce_top_$*.spef $(TOP_SLICE_LEF) $(SLICE_BUILD)/rce_slice_$*.lib $(TOP_VIEW_TCL),$(TOP_THREAD_SETTING))

$(ECO3_VIEWS): $(ECO3_BUILD)/rce_top_%.lib: $(ECO3_BUILD)/views_%.sum
	$(call eco3_views,$(ECO3_BUILD),$*)

$(ECO3_BUILD)/rce_top.lef: $(ECO3_BUILD)/rce_top_typical.lib

eco3-stage-synth: $(ECO3_BUILD)/synth.v
eco3-stage-layout: $(ECO3_BUILD)/final.gds $(ECO3_VIEWS)

.PHONY: eco3-stage-synth eco3-stage-layout
