# ECO 2 on the routed 1 GHz top (release 1.4): the patched sources are a copy in the build folder, with ECO 1's
# patches applied first and then ECO 2's
ECO2_PATCHES := $(sort $(wildcard eco2/*.patch))

$(ECO2_BUILD)/source.sum: FORCE
	$(call content_stamp,mk/eco2.mk $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO_COPIED))

# a patch that does not apply in full stops the target
$(ECO2_SRC)/applied: $(ECO2_BUILD)/source.sum
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for p in $(ECO_PATCHES) $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$p || exit 1; done
	if find $(ECO2_SRC) -name '*.rej' | grep -q .; then echo "eco2: rejected hunks"; exit 1; fi
	sha256sum $(ECO_PATCHES) $(ECO2_PATCHES) > $@

eco2-source: $(ECO2_SRC)/applied

.PHONY: eco2-source

# release 1.3's routed layouts, rebuilt by the grade's rules and held to their checksums; the ECO starts there
RELEASE_1_3_SUMS := runs/release_1_3_layouts.sha256

eco2-base: grade-layout
	cd $(BUILD) && sha256sum --check $(CURDIR)/$(RELEASE_1_3_SUMS)

# the ECO's stages, GDS and views, then the patched RTL synthesized anew with the spares that the ECO leaves
# unused, against which sign-off proves the ECO'd netlist
eco2-layout: eco2-base $(ECO2_SRC)/applied
	$(GRADE_MAKE) eco2-stage-layout

eco2-synth: eco2-layout
	$(GRADE_MAKE) eco2-stage-synth
	@python3 scripts/spare_netlist.py --synth $(ECO2_BUILD)/synth.v --placed $(GRADE_TOP)/placed.v --top rce_top \
	  --used $(ECO2_BUILD)/eco2_used_spares.txt --output $(ECO2_BUILD)/synth_spares.v.new
	@if cmp -s $(ECO2_BUILD)/synth_spares.v.new $(ECO2_BUILD)/synth_spares.v; then rm $(ECO2_BUILD)/synth_spares.v.new; \
	  else mv $(ECO2_BUILD)/synth_spares.v.new $(ECO2_BUILD)/synth_spares.v; fi

.PHONY: eco2-base eco2-layout eco2-synth

# the project's own checks on the ECO'd top, with the release 1.3 slice
ECO2_CHECKS := $(ECO2_BUILD)/checks
ECO2_FLAT = FLAT_TOP_NETLIST=$(ECO2_BUILD)/final.v FLAT_TOP_SPEF=$(ECO2_BUILD)/final.spef FLAT_OUT=$(ECO2_CHECKS)/flat

eco2-flat-timing:
	$(GRADE_MAKE) flat-timing $(ECO2_FLAT)

eco2-clock-check:
	$(GRADE_MAKE) clock-check $(ECO2_FLAT)

eco2-slice-budgets:
	$(GRADE_MAKE) slice-budgets $(ECO2_FLAT) BUDGET_OUT=$(ECO2_CHECKS)/budgets

# each region must keep an unused spare; the used ones are listed
ECO2_FLOORPLAN = python3 scripts/check_floorplan.py --level rce_top --stage final --def $(ECO2_BUILD)/final.def \
  --slice-def $(GRADE_SLICE)/final.def $(FLOORPLAN_LEFS) --lef $(GRADE_SLICE)/rce_slice.lef --spares \
  --settings 'flow/rce_top/*.tcl' --settings 'flow/rce_top_1ghz_eco2/*.tcl'

eco2-check-floorplan:
	$(ECO2_FLOORPLAN) --used-spares $(ECO2_BUILD)/eco2_used_spares.txt

# the check must fail when every spare of a region is counted as used
eco2-check-floorplan-selftest:
	@mkdir -p $(ECO2_CHECKS)/floorplan
	@python3 scripts/check_floorplan.py --level rce_top --def $(ECO2_BUILD)/final.def $(FLOORPLAN_LEFS) --lef $(GRADE_SLICE)/rce_slice.lef \
	  --spare-list $(ECO2_CHECKS)/floorplan/spares.tsv > /dev/null
	@region=$$(awk -F '\t' 'NR == 2 { print $$6 }' $(ECO2_CHECKS)/floorplan/spares.tsv); \
	awk -F '\t' -v "region=$$region" 'NR > 1 && $$6 == region { print $$1 }' $(ECO2_CHECKS)/floorplan/spares.tsv \
	  > $(ECO2_CHECKS)/floorplan/used_region.txt; \
	if $(ECO2_FLOORPLAN) --used-spares $(ECO2_CHECKS)/floorplan/used_region.txt > $(ECO2_CHECKS)/floorplan/used_region.log; then \
	  echo "check_floorplan.py passed the ECO'd top with every spare of region $$region used"; exit 1; fi; \
	grep -q "^MISS  spares: .*holds no spare" $(ECO2_CHECKS)/floorplan/used_region.log || \
	  { echo "check_floorplan.py did not report the region without an unused spare"; exit 1; }; \
	echo "check_floorplan.py fails the ECO'd top when every spare of region $$region is used"

eco2-level-shares:
	$(GRADE_MAKE) level-shares SHARES_TOP_DEF=$(ECO2_BUILD)/final.def SHARES_TOP_NETLIST=$(ECO2_BUILD)/final.v \
	  SHARES_DIR=$(ECO2_CHECKS)/shares

eco2-scan-shift:
	$(GRADE_MAKE) scan-shift GATESIM_TOP_NETLIST=$(ECO2_BUILD)/final.v SCAN_SHIFT_BUILD=$(ECO2_CHECKS)/scan_shift

eco2-xcheck:
	$(GRADE_MAKE) xcheck GATESIM_TOP_NETLIST=$(ECO2_BUILD)/final.v XCHECK_BUILD=$(ECO2_CHECKS)/xcheck

# the four-state runs of the patched testbench on the patched RTL at 1.0 ns
eco2-bench-poppy: $(ECO2_SRC)/applied
	$(MAKE) --no-print-directory bench-poppy BENCH_BUILD=$(ECO2_CHECKS)/bench BENCH_PERIOD=1.0 \
	  BENCH_RTL="$(ECO2_SRC)/rtl/rce_pkg.sv $(sort $(wildcard rtl/macros/*.sv)) $(filter-out %/rce_pkg.sv,$(sort $(wildcard $(ECO2_SRC)/rtl/rce_*.sv)))" \
	  BENCH_TB="$(ECO2_SRC)/tb/rce_tb_pkg.sv $(ECO2_SRC)/tb/rce_tb.sv"

eco2-mutant-proofs: $(ECO2_SRC)/applied
	$(MAKE) --no-print-directory mutant-proofs MUTANT_SOURCE_ROOT=$(ECO2_SRC) MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR)/eco2

# hand-off set with the spare lists; the top's list names the used spares and their function, and the slice's
# budget views are release 1.3's, which the ECO leaves as they are
eco2-handoff: eco2-layout
	@mkdir -p $(ECO2_CHECKS)/handoff
	@for corner in slow fast; do cmp -s $(GRADE_TOP)/slice_budget_$$corner.lib $(ECO2_BUILD)/slice_budget_$$corner.lib || \
	  cp $(GRADE_TOP)/slice_budget_$$corner.lib $(ECO2_BUILD)/; done
	$(call handoff_spares,$(GRADE_SLICE),$(ECO2_BUILD),$(ECO2_CHECKS)/handoff)
	python3 scripts/eco2_spare_list.py --spares $(ECO2_CHECKS)/handoff/rce_top_spares.tsv --map $(ECO2_BUILD)/eco2_map.txt
	python3 scripts/handoff_manifest.py --build $(BUILD) --slice-folder $(GRADE_SLICE) --top-folder $(ECO2_BUILD) \
	  --output $(ECO2_CHECKS)/handoff/manifest.tsv

# the ECO'd GDS written twice must match byte for byte
eco2-gds-repeat: eco2-layout
	@mkdir -p $(ECO2_CHECKS)/gds_repeat
	cp $(ECO2_BUILD)/final.gds $(ECO2_CHECKS)/gds_repeat/first.gds && rm $(ECO2_BUILD)/final.gds
	@sleep 1
	$(GRADE_MAKE) eco2-stage-layout
	@if cmp $(ECO2_CHECKS)/gds_repeat/first.gds $(ECO2_BUILD)/final.gds; then echo "rce_top_1ghz_eco2: GDS identical on rewrite"; \
	  else echo "rce_top_1ghz_eco2: GDS differs on rewrite"; exit 1; fi

.PHONY: eco2-flat-timing eco2-clock-check eco2-slice-budgets eco2-check-floorplan eco2-check-floorplan-selftest
.PHONY: eco2-level-shares eco2-scan-shift eco2-xcheck eco2-bench-poppy eco2-mutant-proofs eco2-handoff eco2-gds-repeat

# slack through every used spare, in each mode at the slow and fast corners, timed flat with the grade's
# slice and period (the sessions run under the grade's settings)
eco2-paths:
	$(GRADE_MAKE) eco2-paths-sessions

eco2-paths-sessions:
	$(call flat_sessions,scripts/eco2_paths.tcl,$(ECO2_CHECKS)/paths,func:slow func:fast shift:slow shift:fast,\
	  TOP_NETLIST=$(ECO2_BUILD)/final.v TOP_SPEF=$(ECO2_BUILD)/final.spef ECO2_USED=$(ECO2_BUILD)/eco2_used_spares.txt)

# the check must fail on the top of release 1.3, whose spares carry no path
eco2-paths-selftest:
	@if $(GRADE_MAKE) eco2-paths-base > /dev/null 2>&1; then \
	  echo "eco2_paths.tcl passed the top of release 1.3"; exit 1; fi
	@grep -Eq "^FAIL func +slow +spare_c02_oa21_0 +setup +untimed" $(ECO2_CHECKS)/paths/selftest/eco2_paths_func_slow.log
	@echo "eco2_paths.tcl fails the top of release 1.3, where the used spares carry no path"

eco2-paths-base:
	$(call flat_sessions,scripts/eco2_paths.tcl,$(ECO2_CHECKS)/paths/selftest,func:slow,\
	  TOP_NETLIST=$(GRADE_TOP)/final.v TOP_SPEF=$(GRADE_TOP)/final.spef ECO2_USED=$(ECO2_BUILD)/eco2_used_spares.txt)

.PHONY: eco2-paths eco2-paths-sessions eco2-paths-selftest eco2-paths-base

# the splice must refuse a routed file in which a net outside the list carries wiring (the edited DEF, where
# every other net does)
eco2-splice-selftest:
	@mkdir -p $(ECO2_CHECKS)/splice
	@if python3 scripts/def_splice.py --base $(ECO2_BUILD)/eco_edit.def --routed $(ECO2_BUILD)/eco_edit.def \
	    --nets $(ECO2_BUILD)/eco2_nets.txt --output $(ECO2_CHECKS)/splice/bad.def > $(ECO2_CHECKS)/splice/bad.log 2>&1; then \
	  echo "def_splice.py took wiring of nets outside its list"; exit 1; fi
	@grep -q "is wired in .* but is not to be spliced" $(ECO2_CHECKS)/splice/bad.log
	@echo "def_splice.py refuses a routed DEF in which a net outside its list is wired"

.PHONY: eco2-splice-selftest

# release 1.4: release 1.3 rebuilt and held to its checksums, the ECO'd top built from it, the 1 GHz slice and
# the ECO'd top signed off, the project's own checks on the ECO'd top, then release 1.2 rebuilt from the same
# tree with its checksums; every step runs, and any miss fails the target
ECO2_OWN_CHECKS = eco2-flat-timing eco2-paths eco2-paths-selftest eco2-clock-check eco2-slice-budgets \
  eco2-check-floorplan eco2-check-floorplan-selftest eco2-level-shares eco2-scan-shift eco2-xcheck eco2-bench-poppy \
  eco2-mutant-proofs eco2-handoff eco2-gds-repeat eco2-gds-diff eco2-gds-diff-selftest eco2-splice-selftest

eco2-signoff:
	@mkdir -p $(ECO2_CHECKS)
	@failed=""; \
	$(MAKE) --no-print-directory macro-views || failed="$$failed macro-views"; \
	$(MAKE) --no-print-directory eco2-synth || failed="$$failed layout"; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) signoff/rce_slice_1ghz.toml > $(ECO2_CHECKS)/signoff_rce_slice_1ghz.log 2>&1 \
	  || failed="$$failed signoff:rce_slice_1ghz"; \
	tail -1 $(ECO2_CHECKS)/signoff_rce_slice_1ghz.log; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) signoff/rce_top_1ghz_eco2.toml > $(ECO2_CHECKS)/signoff_rce_top_1ghz_eco2.log 2>&1 \
	  || failed="$$failed signoff:rce_top_1ghz_eco2"; \
	tail -1 $(ECO2_CHECKS)/signoff_rce_top_1ghz_eco2.log; \
	for check in $(ECO2_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco2-signoff: failed:$$failed"; exit 1; fi; echo "eco2-signoff: both levels and every check passed"

eco2-release:
	@failed=""; \
	$(MAKE) --no-print-directory eco2-signoff SIGNOFF_RUN_FLAGS=--release || failed="$$failed eco2-signoff"; \
	$(MAKE) --no-print-directory release-1.2-layouts || failed="$$failed release-1.2-layouts"; \
	if [ -n "$$failed" ]; then echo "eco2-release: failed:$$failed"; exit 1; fi; \
	echo "eco2-release: release 1.4 signed off on release 1.3's layouts, release 1.2 rebuilt unchanged"

.PHONY: eco2-signoff eco2-release

# the run record's picture of the changed area, drawn from the ECO'd top
eco2-doc-picture: eco2-layout
	@mkdir -p doc/images
	DEF=$(ECO2_BUILD)/final.def SLICE_LEF=$(GRADE_SLICE)/rce_slice.lef NETS=$(ECO2_BUILD)/eco2_nets.txt \
	  IMAGE=doc/images/rce_top_1ghz_eco2_area.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	  flow/rce_top_1ghz_eco2/picture.tcl > $(ECO2_CHECKS)/doc_picture.log 2>&1 || { tail -20 $(ECO2_CHECKS)/doc_picture.log; exit 1; }

.PHONY: eco2-doc-picture
