# tools and settings, also used by the top's recipes
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
SIGNOFF ?= signoff
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
COMMON_TCL := flow/common/libs.tcl flow/common/checks.tcl
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version

# content stamps
# A stage runs again when the checksums of its inputs, this file among them,
# change, not their dates. The stamp is replaced only when the sums differ, so
# its date moves only then.
define stamp
	@mkdir -p $(@D)
	@{ $(TOOL_VERSIONS); sha256sum tools/flow.mk $(1); } > $@.new 2>&1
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
SLICE_REAL := $(abspath $(shell readlink -f $(BUILD) 2>/dev/null || echo $(BUILD)))/rce_slice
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
	$(call stamp,$(SLICE_BUILD)/scan.odb $(COMMON_TCL) $(SLICE_SDC) flow/rce_slice/place.tcl flow/rce_slice/stitch.tcl)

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
slice-eqcheck: $(SLICE_EQ)/pass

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
slice-ci: slice-place slice-eqcheck slice-early

.PHONY: slice-synth slice-floorplan slice-scan slice-place slice-picture slice-doc-picture slice-eqcheck slice-early slice-ci
