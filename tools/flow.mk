# tools and settings, also used by the top's recipes
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
# The recorded layouts were built with eight threads; the router and repairs give other layouts at another count.
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
COMMON_TCL := flow/common/libs.tcl flow/common/checks.tcl
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version

# speed grade settings, empty for the 900 MHz base; given on make's command line, they reach every tool
# through the environment and enter every stamp
GRADE_SETTINGS = $(strip $(foreach name,CLOCK_PERIOD CLOCK_TRANSITION CELL_VT SPARE_CELLS HOLD_MARGIN,$(if $($(name)),$(name)=$($(name)))))

# content stamps
# A stage runs again when the checksums of its inputs, this file among them,
# change, not their dates. The stamp is replaced only when the sums differ, so
# its date moves only then.
define stamp
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); $(if $(GRADE_SETTINGS),echo $(GRADE_SETTINGS);) sha256sum tools/flow.mk $(1); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage's run, with its log and wall time; a failure shows the log's end
define run_stage
	@mkdir -p $(SLICE_BUILD)
	@echo "$(1): $(SLICE_BUILD)/$(1).log"
	@start=$$(date +%s); ( $(2) ) > $(SLICE_BUILD)/$(1).log 2>&1; status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(SLICE_BUILD)/$(1).time; \
	  cat $(SLICE_BUILD)/$(1).time; \
	  if [ $$status -ne 0 ]; then tail -25 $(SLICE_BUILD)/$(1).log; echo "$(1) failed ($$status)"; exit 1; fi
endef

FORCE:
.PHONY: FORCE

# slice sources and results
SLICE_BUILD := $(BUILD)/rce_slice
SLICE_REAL := $(abspath $(shell readlink -f $(BUILD) 2>/dev/null || echo $(BUILD)))/$(notdir $(SLICE_BUILD))
SLICE_JSON := designs/rce_slice.json
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(SLICE_JSON)"))["files"] if not f.startswith("rtl/macros/")))')
SLICE_SDC := constraints/rce_slice.func.sdc
SLICE_SHIFT_SDC := constraints/rce_slice.shift.sdc
SLICE_LAYPNR = $(LAYPNR) -threads $(THREADS) -exit
SLICE_ENV = RESULTS_DIR=$(SLICE_BUILD) THREADS=$(THREADS)

# synthesis
slice-synth: $(SLICE_BUILD)/synth.v

$(SLICE_BUILD)/synth.sum: FORCE
	$(call stamp,tools/synth.tcl $(COMMON_TCL) $(SLICE_SDC) $(SLICE_RTL))

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/synth.sum
	@rm -rf $@ $(SLICE_BUILD)/synth_hints $(SLICE_BUILD)/synth_stages
	$(call run_stage,synth,THREADS=$(THREADS) $(GATESYN) tools/synth.tcl rce_slice $(SLICE_BUILD) $(SLICE_SDC) $(SLICE_RTL))
	@grep -h "FLOW-040" $(SLICE_BUILD)/synth.log

# floorplan: outline, macros, pins, taps, power grid
slice-floorplan: $(SLICE_BUILD)/floorplan.odb

$(SLICE_BUILD)/floorplan.sum: $(SLICE_BUILD)/synth.v FORCE
	$(call stamp,$< $(COMMON_TCL) $(SLICE_SDC) $(addprefix flow/rce_slice/,floorplan.tcl macros.tcl pins.tcl grid.tcl))

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/floorplan.sum
	@rm -f $@
	$(call run_stage,floorplan,$(SLICE_ENV) NETLIST=$(SLICE_BUILD)/synth.v $(SLICE_LAYPNR) flow/rce_slice/floorplan.tcl)

# scan flops and clock gate test enables, then the gating check
slice-scan: $(SLICE_BUILD)/gating.rpt

$(SLICE_BUILD)/scan.sum: $(SLICE_BUILD)/floorplan.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(SLICE_SDC) flow/rce_slice/scan.tcl)

$(SLICE_BUILD)/scan.odb: $(SLICE_BUILD)/scan.sum
	@rm -f $@
	$(call run_stage,scan,$(SLICE_ENV) $(SLICE_LAYPNR) flow/rce_slice/scan.tcl)

$(SLICE_BUILD)/gating.sum: $(SLICE_BUILD)/scan.odb FORCE
	$(call stamp,$< flow/common/libs.tcl flow/rce_slice/gating.tcl)

$(SLICE_BUILD)/gating.rpt: $(SLICE_BUILD)/gating.sum
	@rm -f $@
	$(call run_stage,gating,$(SLICE_ENV) $(SLICE_LAYPNR) flow/rce_slice/gating.tcl)

# global placement, scan stitching, repair and detailed placement
slice-place: $(SLICE_BUILD)/placed_summary.txt

$(SLICE_BUILD)/place.sum: $(SLICE_BUILD)/scan.odb $(SLICE_BUILD)/gating.rpt FORCE
	$(call stamp,$(SLICE_BUILD)/scan.odb $(COMMON_TCL) $(SLICE_SDC) flow/rce_slice/place.tcl flow/rce_slice/stitch.tcl flow/common/spares.tcl)

$(SLICE_BUILD)/placed.odb: $(SLICE_BUILD)/place.sum
	@rm -f $@
	$(call run_stage,place,$(SLICE_ENV) $(SLICE_LAYPNR) flow/rce_slice/place.tcl)

$(SLICE_BUILD)/report.sum: $(SLICE_BUILD)/placed.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(SLICE_SDC) $(SLICE_SHIFT_SDC) flow/rce_slice/report.tcl flow/rce_slice/modes.tcl)

$(SLICE_BUILD)/placed_summary.txt: $(SLICE_BUILD)/report.sum
	@rm -f $@
	$(call run_stage,placed_shift,$(SLICE_ENV) STAGE=placed MODE=shift $(SLICE_LAYPNR) flow/rce_slice/modes.tcl)
	$(call run_stage,placed_report,$(SLICE_ENV) STAGE=placed $(SLICE_LAYPNR) flow/rce_slice/report.tcl)

# layout picture
slice-picture: $(SLICE_BUILD)/slice_placed.png

$(SLICE_BUILD)/slice_placed.png: $(SLICE_BUILD)/placed.odb flow/rce_slice/picture.tcl
	$(call run_stage,picture,DEF=$(SLICE_BUILD)/placed.def IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/rce_slice/picture.tcl)

# the small copy kept in the documents, made by this rule
slice-doc-picture: $(SLICE_BUILD)/placed.odb flow/rce_slice/picture.tcl
	@mkdir -p doc/images
	$(call run_stage,doc_picture,DEF=$(SLICE_BUILD)/placed.def IMAGE=doc/images/rce_slice_placed.png RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/rce_slice/picture.tcl)

# equivalence of the placed netlist to the RTL, with scan held off
# eqcheck refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down.
SLICE_EQ := $(SLICE_REAL)/eqcheck
slice-equivalence: $(SLICE_EQ)/pass

# the continuous integration's name for it
slice-eqcheck: slice-equivalence

$(SLICE_BUILD)/eq_reference.sum: FORCE
	$(call stamp,$(SLICE_RTL))

$(SLICE_EQ)/ref/ref.v: $(SLICE_BUILD)/eq_reference.sum
	@mkdir -p $(@D)
	$(call run_stage,eq_reference,$(GATESYN) ref --top rce_slice $(addprefix --lib ,$(SLICE_EQ_LIBS)) --remove-port scan_out -o $@ $(SLICE_RTL))

$(SLICE_BUILD)/eq_netlist.sum: $(SLICE_BUILD)/placed.odb FORCE
	$(call stamp,$< flow/common/libs.tcl flow/rce_slice/eq_netlist.tcl)

$(SLICE_EQ)/net/placed.v: $(SLICE_BUILD)/eq_netlist.sum
	@mkdir -p $(@D)
	$(call run_stage,eq_netlist,$(SLICE_ENV) NETLIST_OUT=$@ $(SLICE_LAYPNR) flow/rce_slice/eq_netlist.tcl)

$(SLICE_BUILD)/eq_job.sum: $(SLICE_BUILD)/synth.v FORCE
	$(call stamp,tools/eqcheck_slice.yaml $(SLICE_BUILD)/synth_hints/*)

$(SLICE_EQ)/job.yaml: $(SLICE_BUILD)/eq_job.sum
	@mkdir -p $(@D)
	rm -rf $(SLICE_EQ)/hints && cp -r $(SLICE_BUILD)/synth_hints $(SLICE_EQ)/hints
	sed -e "s|@LIBS@|$$(echo $(SLICE_EQ_LIBS) | sed 's/ /, /g')|" -e 's|@THREADS@|$(THREADS)|' tools/eqcheck_slice.yaml > $@

$(SLICE_BUILD)/eqcheck.sum: $(SLICE_EQ)/ref/ref.v $(SLICE_EQ)/net/placed.v $(SLICE_EQ)/job.yaml FORCE
	$(call stamp,$(SLICE_EQ)/ref/ref.v $(SLICE_EQ)/ref/ref.v.boxes $(SLICE_EQ)/net/placed.v $(SLICE_EQ)/job.yaml)

$(SLICE_EQ)/pass: $(SLICE_BUILD)/eqcheck.sum
	@rm -f $@
	$(call run_stage,eqcheck,cd $(SLICE_EQ) && $(EQCHECK) --config job.yaml)
	@grep -i "verdict" $(SLICE_BUILD)/eqcheck.log | tail -1
	@touch $@

SLICE_EQ_LIBS = $(shell echo 'source flow/common/libs.tcl; puts [concat [cell_libs SS] $$macro_libs]' | tclsh)

# constraints and taps of the placed slice, as CI holds them
slice-early: $(SLICE_BUILD)/placed.odb
	$(call run_stage,early,$(SIGNOFF) run signoff/rce_slice.toml --early $(SLICE_BUILD)/placed.def)
	@tail -1 $(SLICE_BUILD)/early.log

# CI: placed slice, its proof and the early sign-off
slice-ci: slice-place slice-equivalence slice-early

# clock tree, with the register file branch, then repair at both corners
SLICE_PROCS_TCL := flow/rce_slice/procs.tcl tools/layout_hooks.tcl
slice-cts: $(SLICE_BUILD)/repaired.odb

$(SLICE_BUILD)/cts.sum: $(SLICE_BUILD)/placed.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(SLICE_SDC) $(SLICE_PROCS_TCL) flow/rce_slice/cts.tcl)

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.sum
	@rm -f $@
	$(call run_stage,cts,$(SLICE_ENV) $(SLICE_LAYPNR) flow/rce_slice/cts.tcl)

$(SLICE_BUILD)/repair.sum: $(SLICE_BUILD)/cts.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SLICE_PROCS_TCL) flow/rce_slice/repair.tcl flow/rce_slice/shift_hold.tcl)

$(SLICE_BUILD)/repaired.odb: $(SLICE_BUILD)/repair.sum
	@rm -f $@
	$(call run_stage,repair,$(SLICE_ENV) $(SLICE_LAYPNR) flow/rce_slice/repair.tcl)
	$(call run_stage,repair_shift,$(SLICE_ENV) INPUT=repaired_function OUTPUT=repaired $(SLICE_LAYPNR) flow/rce_slice/shift_hold.tcl)
	@grep -h "shift mode" $(SLICE_BUILD)/repair_shift.log

# global and detailed route
slice-route: $(SLICE_BUILD)/routed.odb

$(SLICE_BUILD)/groute.sum: $(SLICE_BUILD)/repaired.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(SLICE_SDC) $(SLICE_PROCS_TCL) flow/rce_slice/groute.tcl)

$(SLICE_BUILD)/groute.odb: $(SLICE_BUILD)/groute.sum
	@rm -f $@
	$(call run_stage,groute,$(SLICE_ENV) $(SLICE_LAYPNR) flow/rce_slice/groute.tcl)
	@grep -h "global route" $(SLICE_BUILD)/groute.log

$(SLICE_BUILD)/droute.sum: $(SLICE_BUILD)/groute.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(SLICE_SDC) $(SLICE_PROCS_TCL) flow/rce_slice/droute.tcl)

$(SLICE_BUILD)/routed.odb: $(SLICE_BUILD)/droute.sum
	@rm -f $@
	$(call run_stage,droute,$(SLICE_ENV) $(SLICE_LAYPNR) flow/rce_slice/droute.tcl)
	@grep -h "detailed route" $(SLICE_BUILD)/droute.log

# last misses on the routed slice
slice-eco: $(SLICE_BUILD)/eco.odb

$(SLICE_BUILD)/eco.sum: $(SLICE_BUILD)/routed.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(SLICE_PROCS_TCL) flow/rce_slice/eco.tcl flow/rce_slice/shift_hold.tcl)

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/eco.sum
	@rm -f $@
	$(call run_stage,eco,$(SLICE_ENV) $(SLICE_LAYPNR) flow/rce_slice/eco.tcl)
	@grep -h "^eco:\|after the ECO" $(SLICE_BUILD)/eco.log
	$(call run_stage,eco_shift,$(SLICE_ENV) INPUT=eco_function OUTPUT=eco $(SLICE_LAYPNR) flow/rce_slice/shift_hold.tcl)
	@grep -h "shift mode" $(SLICE_BUILD)/eco_shift.log

# fillers, then the final layout, netlist, constraints and parasitics
slice-final: $(SLICE_BUILD)/final_summary.txt

$(SLICE_BUILD)/fill.sum: $(SLICE_BUILD)/eco.odb FORCE
	$(call stamp,$< $(COMMON_TCL) flow/rce_slice/fill.tcl)

$(SLICE_BUILD)/fill.odb: $(SLICE_BUILD)/fill.sum
	@rm -f $@
	$(call run_stage,fill,$(SLICE_ENV) $(SLICE_LAYPNR) flow/rce_slice/fill.tcl)

$(SLICE_BUILD)/final.sum: $(SLICE_BUILD)/fill.odb FORCE
	$(call stamp,$< $(COMMON_TCL) $(SLICE_SDC) $(SLICE_PROCS_TCL) flow/rce_slice/final.tcl)

$(SLICE_BUILD)/final_summary.txt: $(SLICE_BUILD)/final.sum
	@rm -f $@
	$(call run_stage,final,$(SLICE_ENV) $(SLICE_LAYPNR) flow/rce_slice/final.tcl)
	@cat $@

# GDS: the final DEF streamed with the cells' layouts; the register files have none
SLICE_GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
slice-gds: $(SLICE_BUILD)/final.gds

$(SLICE_BUILD)/gds.sum: $(SLICE_BUILD)/final_summary.txt FORCE
	$(call stamp,$(SLICE_BUILD)/final.def flow/common/libs.tcl flow/rce_slice/gds.py)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/gds.sum
	@rm -f $@
	$(call run_stage,gds,$(KLAYOUT) -zz -rd def=$(SLICE_BUILD)/final.def -rd out=$@ \
	  -rd lefs="$(SLICE_LEFS)" -rd gds="$(SLICE_GDS_CELLS)" -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd empty="$(SLICE_MACROS)" -r flow/rce_slice/gds.py)

SLICE_LEFS = $(shell echo 'source flow/common/libs.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)
SLICE_MACROS = $(shell echo 'source flow/common/libs.tcl; puts $$macro_names' | tclsh)

# hand-off views: abstract and one timing view per corner, each in a session of its own
SLICE_CORNERS := slow typical fast
SLICE_VIEW_SDC := constraints/rce_slice.views.sdc
slice-views: $(SLICE_BUILD)/rce_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/rce_slice_$(corner).lib)

$(SLICE_BUILD)/views.sum: $(SLICE_BUILD)/final_summary.txt FORCE
	$(call stamp,$(SLICE_BUILD)/final.odb $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/rce_slice_$(corner).spef) $(COMMON_TCL) $(SLICE_SDC) $(SLICE_VIEW_SDC) flow/rce_slice/views.tcl)

$(SLICE_BUILD)/rce_slice_%.lib: $(SLICE_BUILD)/views.sum
	@rm -f $@
	$(call run_stage,views_$*,$(SLICE_ENV) CORNER=$* $(SLICE_LAYPNR) flow/rce_slice/views.tcl)

$(SLICE_BUILD)/rce_slice.lef: $(SLICE_BUILD)/rce_slice_typical.lib

# routed picture, and the small copy kept in the documents
slice-routed-picture: $(SLICE_BUILD)/slice_routed.png

$(SLICE_BUILD)/slice_routed.png: $(SLICE_BUILD)/final_summary.txt flow/rce_slice/picture.tcl
	$(call run_stage,routed_picture,DEF=$(SLICE_BUILD)/final.def IMAGE=$@ WIRES=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/rce_slice/picture.tcl)

slice-doc-routed-picture: $(SLICE_BUILD)/final_summary.txt flow/rce_slice/picture.tcl
	@mkdir -p doc/images
	$(call run_stage,doc_routed_picture,DEF=$(SLICE_BUILD)/final.def IMAGE=doc/images/rce_slice_routed.png WIRES=1 RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/rce_slice/picture.tcl)

# the whole sign-off of the routed slice
SLICE_SIGNOFF_OUT ?= $(BUILD)/signoff/rce_slice
slice-signoff: $(SLICE_BUILD)/final.gds slice-views macro-views
	$(call run_stage,signoff,$(SIGNOFF) run signoff/rce_slice.toml --out $(SLICE_SIGNOFF_OUT))
	@tail -1 $(SLICE_BUILD)/signoff.log

.PHONY: slice-synth slice-floorplan slice-scan slice-place slice-picture slice-doc-picture slice-equivalence slice-eqcheck slice-early slice-ci
.PHONY: slice-cts slice-route slice-eco slice-final slice-gds slice-views slice-routed-picture slice-doc-routed-picture slice-signoff
