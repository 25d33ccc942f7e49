# speed grade of 1 GHz (release 1.3): the release 1.2 function built again by the same rules, in folders of its
# own, with the grade's settings on make's command line
GRADE_SLICE := $(BUILD)/rce_slice_1ghz
GRADE_TOP := $(BUILD)/rce_top_1ghz
GRADE_CHECKS := $(BUILD)/grade_checks
GRADE = SLICE_BUILD=$(GRADE_SLICE) TOP_BUILD=$(GRADE_TOP) TOP_JSON=designs/rce_top_1ghz.json \
  CLOCK_PERIOD=1000 CLOCK_TRANSITION=70 SPARE_CELLS=1 HOLD_MARGIN=15
GRADE_MAKE = $(MAKE) --no-print-directory $(GRADE)

# the slice, then the top from the patched sources of ECO 1; the top's make finds the slice's views only once
# they exist, so it runs after the slice's
grade-slice:
	$(GRADE_MAKE) slice-gds slice-views
	$(call spare_netlist,$(GRADE_SLICE),rce_slice)

grade-top: grade-slice $(ECO_SRC)/applied
	$(GRADE_MAKE) top-gds top-views
	$(call spare_netlist,$(GRADE_TOP),rce_top)

# the synthesized netlist with the placed spares, which sign-off proves the final netlist equal to; written
# anew each time and kept only when its text changes
# $(1): level folder, $(2): module
define spare_netlist
	@python3 scripts/spare_netlist.py --synth $(1)/synth.v --placed $(1)/placed.v --top $(2) --output $(1)/synth_spares.v.new
	@if cmp -s $(1)/synth_spares.v.new $(1)/synth_spares.v; then rm $(1)/synth_spares.v.new; \
	  else mv $(1)/synth_spares.v.new $(1)/synth_spares.v; fi
endef

grade-layout: grade-top

grade-picture: grade-top
	$(GRADE_MAKE) top-picture

.PHONY: grade-slice grade-top grade-layout grade-picture

# sign-off of both levels of the grade, then the project's own checks on it; every step runs, and any miss
# fails the target
grade-signoff:
	@mkdir -p $(GRADE_CHECKS)
	@failed=""; \
	$(MAKE) --no-print-directory macro-views || failed="$$failed macro-views"; \
	$(MAKE) --no-print-directory grade-layout grade-picture || failed="$$failed layout"; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) signoff/rce_slice_1ghz.toml > $(GRADE_CHECKS)/signoff_rce_slice_1ghz.log 2>&1 \
	  || failed="$$failed signoff:rce_slice_1ghz"; \
	tail -1 $(GRADE_CHECKS)/signoff_rce_slice_1ghz.log; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) signoff/rce_top_1ghz.toml > $(GRADE_CHECKS)/signoff_rce_top_1ghz.log 2>&1 \
	  || failed="$$failed signoff:rce_top_1ghz"; \
	tail -1 $(GRADE_CHECKS)/signoff_rce_top_1ghz.log; \
	for check in $(GRADE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade-signoff: failed:$$failed"; exit 1; fi; echo "grade-signoff: both levels and every check passed"

GRADE_OWN_CHECKS = grade-flat-timing grade-flat-timing-selftest grade-clock-check grade-clock-check-selftest \
  grade-check-floorplan grade-check-floorplan-selftest grade-level-shares grade-scan-shift grade-xcheck grade-bench-poppy grade-slice-budgets \
  grade-handoff grade-gds-repeat grade-mutant-proofs grade-slice-equivalence

.PHONY: grade-signoff

# the project's own checks, run on the grade's layouts by the base's rules
grade-flat-timing:
	$(GRADE_MAKE) flat-timing FLAT_OUT=$(GRADE_CHECKS)/flat

grade-flat-timing-selftest:
	$(GRADE_MAKE) flat-timing-selftest FLAT_OUT=$(GRADE_CHECKS)/flat

grade-clock-check:
	$(GRADE_MAKE) clock-check FLAT_OUT=$(GRADE_CHECKS)/flat

grade-clock-check-selftest:
	$(GRADE_MAKE) clock-check-selftest FLAT_OUT=$(GRADE_CHECKS)/flat

grade-check-floorplan:
	$(GRADE_MAKE) check-floorplan FLOORPLAN_STAGE=final FLOORPLAN_SPARES=1

grade-level-shares:
	$(GRADE_MAKE) level-shares SHARES_DIR=$(GRADE_CHECKS)/shares

grade-scan-shift:
	$(GRADE_MAKE) scan-shift SCAN_SHIFT_BUILD=$(GRADE_CHECKS)/scan_shift

grade-xcheck:
	$(GRADE_MAKE) xcheck XCHECK_BUILD=$(GRADE_CHECKS)/xcheck

# the four-state runs of the patched testbench on the patched RTL at 1.0 ns
grade-bench-poppy: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory bench-poppy BENCH_BUILD=$(GRADE_CHECKS)/bench BENCH_PERIOD=1.0 \
	  BENCH_RTL="$(ECO_SRC)/rtl/rce_pkg.sv $(sort $(wildcard rtl/macros/*.sv)) $(filter-out %/rce_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/rce_*.sv)))" \
	  BENCH_TB="$(ECO_SRC)/tb/rce_tb_pkg.sv $(ECO_SRC)/tb/rce_tb.sv"

grade-slice-budgets:
	$(GRADE_MAKE) slice-budgets BUDGET_OUT=$(GRADE_CHECKS)/budgets FLAT_OUT=$(GRADE_CHECKS)/budgets

grade-handoff: grade-layout
	@mkdir -p $(GRADE_CHECKS)/handoff
	$(call handoff_spares,$(GRADE_SLICE),$(GRADE_TOP),$(GRADE_CHECKS)/handoff)
	python3 scripts/handoff_manifest.py --build $(BUILD) --slice-folder $(GRADE_SLICE) --top-folder $(GRADE_TOP) \
	  --output $(GRADE_CHECKS)/handoff/manifest.tsv

grade-gds-repeat:
	$(GRADE_MAKE) gds-repeat GDS_LEVELS="$(notdir $(GRADE_SLICE)) $(notdir $(GRADE_TOP))" GDS_REPEAT=$(GRADE_CHECKS)/gds_repeat

# the placed slice, spares included, proved equal to the RTL
grade-slice-equivalence:
	$(GRADE_MAKE) slice-equivalence

grade-mutant-proofs: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory mutant-proofs MUTANT_SOURCE_ROOT=$(ECO_SRC) MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR)/grade

.PHONY: grade-flat-timing grade-flat-timing-selftest grade-clock-check grade-clock-check-selftest grade-check-floorplan
.PHONY: grade-level-shares grade-scan-shift grade-xcheck grade-bench-poppy grade-slice-budgets grade-handoff grade-gds-repeat
.PHONY: grade-mutant-proofs grade-slice-equivalence

# release 1.3: the grade signed off under the release bars, then release 1.2 rebuilt from the same tree, whose
# final layouts must keep the checksums of its release run (make release now builds release 1.4, mk/eco2.mk)
# The clock check's self-test on release 1.2's tree shows it failing on the 70 ps limit there.
grade-release:
	@failed=""; \
	$(MAKE) --no-print-directory grade-signoff SIGNOFF_RUN_FLAGS=--release || failed="$$failed grade-signoff"; \
	$(MAKE) --no-print-directory release-1.2-layouts || failed="$$failed release-1.2-layouts"; \
	$(MAKE) --no-print-directory clock-check-selftest FLAT_OUT=$(GRADE_CHECKS)/release_1_2_clock || failed="$$failed clock-check-selftest"; \
	if [ -n "$$failed" ]; then echo "grade-release: failed:$$failed"; exit 1; fi; echo "grade-release: release 1.3 signed off, release 1.2 rebuilt unchanged"

RELEASE_1_2_SUMS := runs/release_1_2_layouts.sha256

# separate makes, since the top's make finds the slice's views only once they exist
release-1.2-layouts:
	$(MAKE) --no-print-directory slice-gds slice-views
	$(MAKE) --no-print-directory top-gds
	$(MAKE) --no-print-directory eco-gds
	cd $(BUILD) && sha256sum --check $(CURDIR)/$(RELEASE_1_2_SUMS)

.PHONY: grade-release release-1.2-layouts

grade-check-floorplan-selftest:
	$(GRADE_MAKE) check-floorplan-spares-selftest FLOORPLAN_SELFTEST=$(GRADE_CHECKS)/floorplan

.PHONY: grade-check-floorplan-selftest

# the README's picture, drawn from the grade's routed top
grade-doc-picture:
	@mkdir -p doc/images
	DEF=$(GRADE_TOP)/final.def SLICE_LEF=$(GRADE_SLICE)/rce_slice.lef IMAGE=doc/images/rce_top_1ghz_routed.png RESOLUTION=0.4 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/rce_top/picture.tcl > $(GRADE_CHECKS)/doc_picture.log 2>&1 \
	  || { tail -20 $(GRADE_CHECKS)/doc_picture.log; exit 1; }

.PHONY: grade-doc-picture
