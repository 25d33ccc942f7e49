# top level: synthesis by gatesyn, layout stages by laypnr
TOP_BUILD := $(BUILD)/rce_top
TOP_JSON := designs/rce_top.json
TOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')
TOP_SDC := constraints/rce_top.func.sdc
TOP_THREADS ?= 4
TOP_LAYPNR := laypnr -threads $(TOP_THREADS) -exit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# slice views: the routed slice's once they exist, else stand-ins from its placed DEF or its plan
# The stand-in Liberty times the slice's ports at their budgets for the flow alone. Sign-off is given the
# stand-in LEF without it, so that paths into the slice stay unjudged rather than judged by a guess.
SLICE_LIB ?= $(wildcard $(BUILD)/rce_slice/rce_slice_slow.lib)
SLICE_LEF ?= $(wildcard $(BUILD)/rce_slice/rce_slice.lef)
SLICE_PLACED_DEF ?= $(wildcard $(BUILD)/rce_slice/placed.def)
SLICE_STUB := $(TOP_BUILD)/slice_stub
SLICE_STUB_LEF := $(SLICE_STUB)/rce_slice.lef
TOP_SLICE_LEF := $(or $(SLICE_LEF),$(SLICE_STUB_LEF))
TOP_SLICE_LIB := $(or $(SLICE_LIB),$(SLICE_STUB)/rce_slice_budgets.lib)
TOP_STUB_DEP := $(if $(and $(SLICE_LEF),$(SLICE_LIB)),,$(SLICE_STUB_LEF))
TOP_STAGE_ENV = TOP_OUT=$(TOP_BUILD) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB=$(TOP_SLICE_LIB) THREADS=$(TOP_THREADS)

$(SLICE_STUB_LEF): scripts/slice_abstract.py rtl/rce_slice.sv rtl/rce_pkg.sv $(SLICE_PLACED_DEF)
	mkdir -p $(SLICE_STUB)
	python3 scripts/slice_abstract.py $(if $(SLICE_PLACED_DEF),--def $(SLICE_PLACED_DEF)) -o $@ \
	  --liberty $(SLICE_STUB)/rce_slice_budgets.lib

# synthesis of the spine, the slice a black box
$(TOP_BUILD)/synth.v: $(TOP_STUB_DEP) $(TOP_JSON) $(TOP_SDC) tools/synth_top.tcl flow/common/libs.tcl $(wildcard rtl/*.sv)
	mkdir -p $(TOP_BUILD)
	THREADS=$(TOP_THREADS) gatesyn tools/synth_top.tcl $(TOP_BUILD) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_RTL) \
	  > $(TOP_BUILD)/synth.log 2>&1 || { tail -40 $(TOP_BUILD)/synth.log; exit 1; }
	grep -h "FLOW-040" $(TOP_BUILD)/synth.log

# layout stages
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v flow/rce_top/floorplan.tcl flow/rce_top/outline.tcl flow/rce_top/views.tcl
$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb flow/rce_top/pdn.tcl
$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/pdn.odb flow/rce_top/scan.tcl
$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/scan.odb flow/rce_top/place.tcl flow/rce_top/stitch.tcl

$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/scan.odb $(TOP_BUILD)/placed.odb: $(TOP_BUILD)/%.odb:
	$(TOP_STAGE_ENV) $(TOP_LAYPNR) flow/rce_top/$(if $(filter placed,$*),place,$*).tcl \
	  > $(TOP_BUILD)/$*.log 2>&1 || { tail -40 $(TOP_BUILD)/$*.log; exit 1; }

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/placed.odb

top-bumps: $(TOP_BUILD)/pdn.odb scripts/bumps.py
	python3 scripts/bumps.py $(TOP_BUILD)/pdn.def -o signoff/rce_top.bumps.toml

.PHONY: top-synth top-floorplan top-pdn top-place top-bumps
