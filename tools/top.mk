# top level: synthesis by gatesyn, layout stages by laypnr
TOP_BUILD := $(BUILD)/rce_top
TOP_JSON := designs/rce_top.json
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
TOP_SDC := constraints/rce_top.func.sdc
# eight, as for the recorded top; another count gives another layout
TOP_THREADS ?= 8
TOP_LAYPNR := laypnr -threads $(TOP_THREADS) -exit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# content stamps, as the slice's: $(1) the files that a stage reads, $(2) commands that print its own settings
# A stage runs again when the sums of its inputs, the tools' versions or the speed grade change, not their
# dates. The stamp is replaced only when its text changes, so its date moves only then.
define content_stamp
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); $(2) echo "grade: $(GRADE_SETTINGS)"; sha256sum $(1); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

top_stamp = $(call content_stamp,tools/top.mk $(1),$(2))
TOP_THREAD_SETTING = echo "threads: $(TOP_THREADS)";
TOP_LAYOUT_TCL := flow/rce_top/views.tcl flow/common/libs.tcl flow/common/checks.tcl tools/layout_hooks.tcl $(TOP_SDC)

# slice views: the routed slice's once they exist, else stand-ins from its placed DEF or its plan
# The stand-in Liberty times the slice's ports at their budgets for the flow alone. Sign-off is given the
# stand-in LEF without it, so that paths into the slice stay unjudged rather than judged by a guess.
SLICE_LIB ?= $(wildcard $(SLICE_BUILD)/rce_slice_slow.lib)
SLICE_FAST_LIB ?= $(wildcard $(SLICE_BUILD)/rce_slice_fast.lib)
SLICE_LEF ?= $(wildcard $(SLICE_BUILD)/rce_slice.lef)
SLICE_PLACED_DEF ?= $(wildcard $(SLICE_BUILD)/placed.def)
SLICE_STUB := $(TOP_BUILD)/slice_stub
SLICE_STUB_LEF := $(SLICE_STUB)/rce_slice.lef
TOP_SLICE_LEF := $(or $(SLICE_LEF),$(SLICE_STUB_LEF))
# With the routed slice's views, synthesis and the layout stages read copies that hold the top to the slice's
# port budgets (scripts/slice_budget_view.py); sign-off, flat timing and the top's own views read the real ones.
SLICE_CLOCK_REPORT := $(SLICE_BUILD)/final_clock.txt
SLICE_BUDGET_SDC := constraints/rce_slice.func.sdc
TOP_SLICE_LIB := $(if $(SLICE_LIB),$(TOP_BUILD)/slice_budget_slow.lib,$(SLICE_STUB)/rce_slice_budgets.lib)
TOP_SLICE_FAST_LIB := $(if $(SLICE_LIB),$(TOP_BUILD)/slice_budget_fast.lib)
TOP_STUB_DEP := $(if $(and $(SLICE_LEF),$(SLICE_LIB)),,$(SLICE_STUB_LEF))
TOP_STAGE_ENV = TOP_OUT=$(TOP_BUILD) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) SLICE_FAST_LIB=$(TOP_SLICE_FAST_LIB) \
  THREADS=$(TOP_THREADS)

$(SLICE_STUB)/stub.sum: FORCE
	$(call top_stamp,scripts/slice_abstract.py rtl/rce_slice.sv rtl/rce_pkg.sv $(SLICE_PLACED_DEF))

$(SLICE_STUB_LEF): $(SLICE_STUB)/stub.sum
	mkdir -p $(SLICE_STUB)
	python3 scripts/slice_abstract.py $(if $(SLICE_PLACED_DEF),--def $(SLICE_PLACED_DEF)) -o $@ \
	  --liberty $(SLICE_STUB)/rce_slice_budgets.lib

# synthesis of the spine, the slice a black box
$(TOP_BUILD)/synth.sum: $(TOP_BUILD)/slice_views.sum FORCE
	$(call top_stamp,$(TOP_BUILD)/slice_views.sum tools/synth_top.tcl flow/common/libs.tcl $(TOP_SDC) $(TOP_RTL),$(TOP_THREAD_SETTING))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum
	@rm -f $@
	THREADS=$(TOP_THREADS) gatesyn tools/synth_top.tcl $(TOP_BUILD) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_RTL) \
	  > $(TOP_BUILD)/synth.log 2>&1 || { tail -40 $(TOP_BUILD)/synth.log; rm -f $@; exit 1; }
	grep -h "FLOW-040" $(TOP_BUILD)/synth.log

# layout stages, each stamped with the result before it and the scripts it sources
$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth.v $(TOP_BUILD)/slice_views.sum FORCE
	$(call top_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/rce_top/floorplan.tcl flow/rce_top/outline.tcl,$(TOP_THREAD_SETTING))

$(TOP_BUILD)/pdn.sum: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call top_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/rce_top/pdn.tcl flow/rce_top/outline.tcl,$(TOP_THREAD_SETTING))

$(TOP_BUILD)/scan.sum: $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call top_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/rce_top/scan.tcl,$(TOP_THREAD_SETTING))

$(TOP_BUILD)/placed.sum: $(TOP_BUILD)/scan.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call top_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/rce_top/place.tcl flow/rce_top/outline.tcl \
	  flow/rce_top/stitch.tcl flow/common/spares.tcl,$(TOP_THREAD_SETTING))

$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/placed.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call top_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/rce_top/cts.tcl flow/rce_top/outline.tcl \
	  flow/rce_top/htree.tcl,$(TOP_THREAD_SETTING))

$(TOP_BUILD)/route.sum: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call top_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/rce_top/route.tcl flow/rce_top/outline.tcl,$(TOP_THREAD_SETTING))

$(TOP_BUILD)/eco.sum: $(TOP_BUILD)/route.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call top_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/rce_top/eco.tcl tools/eco_hooks.tcl,$(TOP_THREAD_SETTING))

$(TOP_BUILD)/final.sum: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call top_stamp,$< $(TOP_BUILD)/slice_views.sum $(TOP_LAYOUT_TCL) flow/rce_top/final.tcl,$(TOP_THREAD_SETTING))

# The slice's views are followed by a stamp of their checksums, never named as prerequisites, so that no top
# target runs the slice's own rules. A budget view is replaced only when its text changes.
$(TOP_BUILD)/slice_views.sum: $(TOP_STUB_DEP) FORCE
	@mkdir -p $(@D)
	$(if $(SLICE_LIB),@for corner in slow fast; do \
	  view=$(TOP_BUILD)/slice_budget_$$corner.lib; \
	  python3 scripts/slice_budget_view.py --liberty $(SLICE_BUILD)/rce_slice_$$corner.lib --sdc $(SLICE_BUDGET_SDC) \
	    --clock-report $(SLICE_CLOCK_REPORT) --corner $$corner --output $$view.new || exit 1; \
	  if cmp -s $$view.new $$view; then rm $$view.new; else mv $$view.new $$view; fi; done)
	@sha256sum $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) > $@.new 2>&1; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TOP_STAGES := floorplan pdn scan placed cts route eco final
$(addprefix $(TOP_BUILD)/,$(addsuffix .odb,$(TOP_STAGES))): $(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.sum
	@rm -f $@
	@start=$$(date +%s); $(TOP_STAGE_ENV) $(TOP_LAYPNR) flow/rce_top/$(if $(filter placed,$*),place,$*).tcl \
	  > $(TOP_BUILD)/$*.log 2>&1; status=$$?; echo "$* $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/$*.time; \
	  if [ $$status -ne 0 ]; then tail -40 $(TOP_BUILD)/$*.log; rm -f $@; exit 1; fi

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.odb

top-bumps: $(TOP_BUILD)/pdn.odb scripts/bumps.py
	python3 scripts/bumps.py $(TOP_BUILD)/pdn.def -o signoff/rce_top.bumps.toml

# GDS: the routed top with the cells' and the slices' layouts, the register files empty as in the kit
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(wildcard $(PLATFORM_DIR)/lef/fakeregfile_*.lef) $(abspath $(TOP_SLICE_LEF))
TOP_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
SLICE_GDS := $(SLICE_BUILD)/final.gds

# The slice's GDS is followed by a stamp of its checksum, as its views are.
$(TOP_BUILD)/slice_gds.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SLICE_GDS) > $@.new 2>&1; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(1): GDS written, $(2): the slice's GDS, $(3): cells allowed to stay empty
top_gds = $(KLAYOUT) -zz -rd def=$(TOP_BUILD)/final.def -rd out=$(1) -rd lefs="$(TOP_LEFS)" -rd gds="$(TOP_CELL_GDS)" \
  -rd blocks="$(2)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty="$(3)" -r flow/rce_top/gds.py

$(TOP_BUILD)/gds.sum: $(TOP_BUILD)/final.odb $(TOP_BUILD)/slice_views.sum $(TOP_BUILD)/slice_gds.sum FORCE
	$(call top_stamp,$(TOP_BUILD)/final.def $(TOP_BUILD)/slice_views.sum $(TOP_BUILD)/slice_gds.sum flow/rce_top/gds.py \
	  flow/common/libs.tcl,$(KLAYOUT) -v;)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.sum
	@rm -f $@
	@start=$$(date +%s); $(call top_gds,$@,$(SLICE_GDS),$(SLICE_MACROS)) > $(TOP_BUILD)/gds.log 2>&1; status=$$?; \
	  echo "gds $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/gds.time; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(TOP_BUILD)/gds.log; rm -f $@; exit 1; fi
	@tail -1 $(TOP_BUILD)/gds.log

top-gds: $(TOP_BUILD)/final.gds

# hand-off views of the top: abstract, netlist, SPEF and SDC, and one timing view per corner, each in a session
# of its own with the slice's view of that corner
TOP_CORNERS := slow typical fast
TOP_VIEWS := $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/rce_top_$(corner).lib)
top-views: $(TOP_VIEWS)

# the corner's parasitics and the slice's view of that corner, besides the final layout
TOP_VIEW_TCL := flow/rce_top/handoff.tcl flow/common/libs.tcl flow/common/checks.tcl constraints/rce_top.views.sdc $(TOP_SDC)
$(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/views_$(corner).sum): $(TOP_BUILD)/views_%.sum: $(TOP_BUILD)/final.odb FORCE
	$(call top_stamp,$< $(TOP_BUILD)/rce_top_$*.spef $(TOP_SLICE_LEF) $(SLICE_BUILD)/rce_slice_$*.lib $(TOP_VIEW_TCL),$(TOP_THREAD_SETTING))

$(TOP_VIEWS): $(TOP_BUILD)/rce_top_%.lib: $(TOP_BUILD)/views_%.sum
	@rm -f $@
	@start=$$(date +%s); TOP_OUT=$(TOP_BUILD) CORNER=$* SLICE_LEF=$(TOP_SLICE_LEF) SLICE_CORNER_LIB=$(SLICE_BUILD)/rce_slice_$*.lib \
	  $(TOP_LAYPNR) flow/rce_top/handoff.tcl > $(TOP_BUILD)/views_$*.log 2>&1; status=$$?; \
	  echo "views_$* $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/views_$*.time; \
	  if [ $$status -ne 0 ] || [ ! -s $@ ]; then tail -20 $(TOP_BUILD)/views_$*.log; rm -f $@; exit 1; fi

$(TOP_BUILD)/rce_top.lef: $(TOP_BUILD)/rce_top_typical.lib

# picture of the routed top, and its small copy in the documents
$(TOP_BUILD)/picture.sum: $(TOP_BUILD)/final.odb $(TOP_BUILD)/slice_views.sum FORCE
	$(call top_stamp,$(TOP_BUILD)/final.def $(TOP_BUILD)/slice_views.sum flow/rce_top/picture.tcl flow/common/libs.tcl,openroad -version;)

$(TOP_BUILD)/top_routed.png: $(TOP_BUILD)/picture.sum
	DEF=$(TOP_BUILD)/final.def SLICE_LEF=$(TOP_SLICE_LEF) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/rce_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; exit 1; }

top-picture: $(TOP_BUILD)/top_routed.png

top-doc-picture: $(TOP_BUILD)/final.odb flow/rce_top/picture.tcl
	@mkdir -p doc/images
	DEF=$(TOP_BUILD)/final.def SLICE_LEF=$(TOP_SLICE_LEF) IMAGE=doc/images/rce_top_routed.png RESOLUTION=0.4 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/rce_top/picture.tcl > $(TOP_BUILD)/doc_picture.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/doc_picture.log; exit 1; }

# whole sign-off of the top, in the background while working: it takes long
TOP_SIGNOFF_JOBS ?= 4
top-signoff: $(TOP_BUILD)/final.gds macro-views
	@start=$$(date +%s); $(SIGNOFF) run -j $(TOP_SIGNOFF_JOBS) signoff/rce_top.toml > $(TOP_BUILD)/signoff.log 2>&1; status=$$?; \
	  echo "signoff $$(( $$(date +%s) - start )) s" | tee $(TOP_BUILD)/signoff.time; tail -3 $(TOP_BUILD)/signoff.log; exit $$status

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-eco top-final top-gds top-views top-picture top-doc-picture top-signoff top-bumps
