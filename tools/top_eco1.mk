# ECO 1 on the routed top: resynthesis of the patched RTL by gatesyn, the ECO stage and the views by laypnr
ECO_BUILD := $(BUILD)/rce_top_eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_JSON := designs/rce_top_eco1.json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))')

# the patched RTL synthesized as the base was, for the equivalence check of the ECO'd netlist
$(ECO_BUILD)/synth.v: $(ECO_SRC)/applied $(TOP_BUILD)/slice_views.sum $(ECO_JSON) $(TOP_SDC) tools/synth_top.tcl flow/common/libs.tcl
	mkdir -p $(ECO_BUILD)
	THREADS=$(TOP_THREADS) gatesyn tools/synth_top.tcl $(ECO_BUILD) $(TOP_SDC) $(TOP_SLICE_LIB) $(ECO_RTL) \
	  > $(ECO_BUILD)/synth.log 2>&1 || { tail -40 $(ECO_BUILD)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO_BUILD)/synth.log

eco-synth: $(ECO_BUILD)/synth.v

.PHONY: eco-synth

# ECO stage on the signed-off top, then fill and views by the base flow's final stage
ECO_STAGE_ENV = TOP_OUT=$(ECO_BUILD) ECO_START=$(TOP_BUILD)/final.odb SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) \
  SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB) THREADS=$(TOP_THREADS)

$(ECO_BUILD)/eco.odb: $(TOP_BUILD)/final.odb flow/rce_top_eco1/eco.tcl tools/eco_hooks.tcl
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.odb flow/rce_top/final.tcl
$(ECO_BUILD)/eco.odb $(ECO_BUILD)/final.odb: $(ECO_BUILD)/%.odb: $(TOP_BUILD)/slice_views.sum flow/rce_top/views.tcl tools/layout_hooks.tcl
	@mkdir -p $(ECO_BUILD)
	@start=$$(date +%s); $(ECO_STAGE_ENV) $(TOP_LAYPNR) $(if $(filter eco,$*),flow/rce_top_eco1/eco.tcl,flow/rce_top/final.tcl) \
	  > $(ECO_BUILD)/$*.log 2>&1; status=$$?; echo "$* $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/$*.time; \
	  if [ $$status -ne 0 ]; then tail -40 $(ECO_BUILD)/$*.log; exit 1; fi

eco-eco: $(ECO_BUILD)/eco.odb
eco-final: $(ECO_BUILD)/final.odb

# GDS and hand-off views of the ECO'd top, as for the base
eco_gds = $(KLAYOUT) -zz -rd def=$(ECO_BUILD)/final.def -rd out=$(1) -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS)" \
  -rd blocks="$(2)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="$(3)" -r flow/rce_top/gds.py

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(TOP_BUILD)/slice_views.sum $(TOP_BUILD)/slice_gds.sum flow/rce_top/gds.py
	@rm -f $@
	@start=$$(date +%s); $(call eco_gds,$@,$(SLICE_GDS),$(SLICE_MACROS)) > $(ECO_BUILD)/gds.log 2>&1; status=$$?; \
	  echo "gds $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/gds.time; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(ECO_BUILD)/gds.log; rm -f $@; exit 1; fi
	@tail -1 $(ECO_BUILD)/gds.log

eco-gds: $(ECO_BUILD)/final.gds

eco-views: $(foreach corner,$(TOP_CORNERS),$(ECO_BUILD)/rce_top_$(corner).lib)

$(ECO_BUILD)/rce_top_%.lib: $(ECO_BUILD)/final.odb constraints/rce_top.views.sdc constraints/rce_top.func.sdc flow/rce_top/handoff.tcl
	@start=$$(date +%s); TOP_OUT=$(ECO_BUILD) CORNER=$* SLICE_LEF=$(TOP_SLICE_LEF) SLICE_CORNER_LIB=$(BUILD)/rce_slice/rce_slice_$*.lib \
	  $(TOP_LAYPNR) flow/rce_top/handoff.tcl > $(ECO_BUILD)/views_$*.log 2>&1; status=$$?; \
	  echo "views_$* $$(( $$(date +%s) - start )) s" | tee $(ECO_BUILD)/views_$*.time; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(ECO_BUILD)/views_$*.log; rm -f $@; exit 1; fi

$(ECO_BUILD)/rce_top.lef: $(ECO_BUILD)/rce_top_typical.lib

.PHONY: eco-eco eco-final eco-gds eco-views
