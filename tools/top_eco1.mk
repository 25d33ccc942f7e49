# ECO 1 on the routed top: resynthesis of the patched RTL by gatesyn, the ECO stage and the views by laypnr
ECO_BUILD := $(BUILD)/rce_top_eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_JSON := designs/rce_top_eco1.json
# The design file names the sources in the default folder; another ECO_BUILD reads its own copy.
ECO_JSON_SRC := build/rce_top_eco1/src
ECO_RTL = $(patsubst $(ECO_JSON_SRC)/%,$(ECO_SRC)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))'))

# content stamps of the ECO, which also runs the base's recipes
eco_stamp = $(call content_stamp,tools/top.mk tools/top_eco1.mk $(1),$(2))

# the patched RTL synthesized as the base was, for the equivalence check of the ECO'd netlist
$(ECO_BUILD)/synth.sum: $(ECO_SRC)/applied $(TOP_BUILD)/slice_views.sum FORCE
	$(call eco_stamp,$(TOP_BUILD)/slice_views.sum tools/synth_top.tcl flow/common/libs.tcl $(TOP_SDC) $(ECO_RTL),$(TOP_THREAD_SETTING))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum
	@rm -f $@
	THREADS=$(TOP_THREADS) gatesyn tools/synth_top.tcl $(ECO_BUILD) $(TOP_SDC) $(TOP_SLICE_LIB) $(ECO_RTL) \
	  > $(ECO_BUILD)/synth.log 2>&1 || { tail -40 $(ECO_BUILD)/synth.log; rm -f $@; exit 1; }
	grep -h "FLOW-040" $(ECO_BUILD)/synth.log

eco-synth: $(ECO_BUILD)/synth.v

.PHONY: eco-synth

# ECO stage on the signed-off top, then fill and views by the base flow's final stage
ECO_STAGE_ENV = TOP_OUT=$(ECO_BUILD) ECO_START=$(TOP_BUILD)/final.odb SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) \
  SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB) THREADS=$(TOP_THREADS)

# the ECO stage also reads the shift constraints
$(ECO_BUILD)/eco.sum: $(TOP_BUILD)/final.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call eco_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/rce_top_eco1/eco.tcl tools/eco_hooks.tcl \
	  constraints/rce_top.shift.sdc,$(TOP_THREAD_SETTING))

$(ECO_BUILD)/final.sum: $(ECO_BUILD)/eco.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call eco_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/rce_top/final.tcl,$(TOP_THREAD_SETTING))

$(ECO_BUILD)/eco.odb $(ECO_BUILD)/final.odb: $(ECO_BUILD)/%.odb: $(ECO_BUILD)/%.sum
	@rm -f $@
	@start=$$(date +%s); $(ECO_STAGE_ENV) $(TOP_LAYPNR) $(if $(filter eco,$*),flow/rce_top_eco1/eco.tcl,flow/rce_top/final.tcl) \
	  > $(ECO_BUILD)/$*.log 2>&1; status=$$?; echo "$* $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/$*.time; \
	  if [ $$status -ne 0 ]; then tail -40 $(ECO_BUILD)/$*.log; rm -f $@; exit 1; fi

eco-eco: $(ECO_BUILD)/eco.odb
eco-final: $(ECO_BUILD)/final.odb

# GDS and hand-off views of the ECO'd top, as for the base
eco_gds = $(KLAYOUT) -zz -rd def=$(ECO_BUILD)/final.def -rd out=$(1) -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS)" \
  -rd blocks="$(2)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="$(3)" -r flow/rce_top/gds.py

$(ECO_BUILD)/gds.sum: $(ECO_BUILD)/final.odb $(TOP_BUILD)/slice_views.sum $(TOP_BUILD)/slice_gds.sum FORCE
	$(call eco_stamp,$(ECO_BUILD)/final.def $(TOP_BUILD)/slice_views.sum $(TOP_BUILD)/slice_gds.sum flow/rce_top/gds.py \
	  flow/common/libs.tcl,$(KLAYOUT) -v;)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.sum
	@rm -f $@
	@start=$$(date +%s); $(call eco_gds,$@,$(SLICE_GDS),$(SLICE_MACROS)) > $(ECO_BUILD)/gds.log 2>&1; status=$$?; \
	  echo "gds $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/gds.time; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(ECO_BUILD)/gds.log; rm -f $@; exit 1; fi
	@tail -1 $(ECO_BUILD)/gds.log

eco-gds: $(ECO_BUILD)/final.gds

ECO_VIEWS := $(foreach corner,$(TOP_CORNERS),$(ECO_BUILD)/rce_top_$(corner).lib)
eco-views: $(ECO_VIEWS)

$(foreach corner,$(TOP_CORNERS),$(ECO_BUILD)/views_$(corner).sum): $(ECO_BUILD)/views_%.sum: $(ECO_BUILD)/final.odb FORCE
	$(call eco_stamp,$< $(ECO_BUILD)/rce_top_$*.spef $(TOP_SLICE_LEF) $(SLICE_BUILD)/rce_slice_$*.lib $(TOP_VIEW_TCL),$(TOP_THREAD_SETTING))

$(ECO_VIEWS): $(ECO_BUILD)/rce_top_%.lib: $(ECO_BUILD)/views_%.sum
	@rm -f $@
	@start=$$(date +%s); TOP_OUT=$(ECO_BUILD) CORNER=$* SLICE_LEF=$(TOP_SLICE_LEF) SLICE_CORNER_LIB=$(SLICE_BUILD)/rce_slice_$*.lib \
	  $(TOP_LAYPNR) flow/rce_top/handoff.tcl > $(ECO_BUILD)/views_$*.log 2>&1; status=$$?; \
	  echo "views_$* $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/views_$*.time; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(ECO_BUILD)/views_$*.log; rm -f $@; exit 1; fi

$(ECO_BUILD)/rce_top.lef: $(ECO_BUILD)/rce_top_typical.lib

.PHONY: eco-eco eco-final eco-gds eco-views
