# ECO 3 on both grades: the patched sources are copies in the build folders, release 1.2's with ECO 1's patches
# and then ECO 3's, release 1.4's with ECO 1's, ECO 2's and then ECO 3's
ECO3_PATCHES := $(sort $(wildcard eco3/*.patch))

# $(1): folder, $(2): patches in order
define eco3_source
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb model $(1)/
	for p in $(2); do patch -d $(1) -p1 --batch --forward --no-backup-if-mismatch < $$p || exit 1; done
	if find $(1) -name '*.rej' | grep -q .; then echo "eco3: rejected hunks in $(1)"; exit 1; fi
	sha256sum $(2) > $(1)/applied
endef

$(ECO3_BUILD)/source.sum: FORCE
	$(call content_stamp,mk/eco3.mk $(ECO_PATCHES) $(ECO3_PATCHES) $(ECO_COPIED))

$(ECO3G_BUILD)/source.sum: FORCE
	$(call content_stamp,mk/eco3.mk $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO_COPIED))

$(ECO3_SRC)/applied: $(ECO3_BUILD)/source.sum
	$(call eco3_source,$(ECO3_SRC),$(ECO_PATCHES) $(ECO3_PATCHES))

$(ECO3G_SRC)/applied: $(ECO3G_BUILD)/source.sum
	$(call eco3_source,$(ECO3G_SRC),$(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES))

eco3-source: $(ECO3_SRC)/applied $(ECO3G_SRC)/applied

.PHONY: eco3-source

# the testbench's two-state runs on the patched RTL of each grade
eco3_bench_rtl = $(1)/rtl/rce_pkg.sv $(sort $(wildcard rtl/macros/*.sv)) \
  $(filter-out %/rce_pkg.sv,$(sort $(wildcard $(1)/rtl/rce_*.sv)))

eco3-bench: $(ECO3_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO3_BUILD)/bench BENCH_PERIOD=1.111 \
	  BENCH_RTL="$(call eco3_bench_rtl,$(ECO3_SRC))" BENCH_TB="$(ECO3_SRC)/tb/rce_tb_pkg.sv $(ECO3_SRC)/tb/rce_tb.sv"

eco3-1ghz-bench: $(ECO3G_SRC)/applied
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO3G_BUILD)/bench BENCH_PERIOD=1.0 \
	  BENCH_RTL="$(call eco3_bench_rtl,$(ECO3G_SRC))" BENCH_TB="$(ECO3G_SRC)/tb/rce_tb_pkg.sv $(ECO3G_SRC)/tb/rce_tb.sv"

.PHONY: eco3-bench eco3-1ghz-bench

# release 1.4's routed top, rebuilt by its own rules and held to its checksums; ECO 3 at 1 GHz starts there
RELEASE_1_4_SUMS := runs/release_1_4_layouts.sha256

eco3g-base: eco2-layout
	cd $(BUILD) && sha256sum --check $(CURDIR)/$(RELEASE_1_4_SUMS)

# the ECO's stages, GDS and views, then the patched RTL synthesized anew with the spares that the ECO leaves
# unused, against which sign-off proves the ECO'd netlist
eco3g-layout: eco3g-base
	$(GRADE_MAKE) eco3g-stage-layout

eco3g-synth: eco3g-layout $(ECO3G_SRC)/applied
	$(GRADE_MAKE) eco3g-stage-synth
	@cat $(ECO2_BUILD)/eco2_used_spares.txt $(ECO3G_BUILD)/eco3_used_spares.txt > $(ECO3G_BUILD)/used_spares.txt
	@python3 scripts/spare_netlist.py --synth $(ECO3G_BUILD)/synth.v --placed $(GRADE_TOP)/placed.v --top rce_top \
	  --used $(ECO3G_BUILD)/used_spares.txt --output $(ECO3G_BUILD)/synth_spares.v.new
	@if cmp -s $(ECO3G_BUILD)/synth_spares.v.new $(ECO3G_BUILD)/synth_spares.v; then rm $(ECO3G_BUILD)/synth_spares.v.new; \
	  else mv $(ECO3G_BUILD)/synth_spares.v.new $(ECO3G_BUILD)/synth_spares.v; fi

.PHONY: eco3g-base eco3g-layout eco3g-synth

# release 1.2's routed top, rebuilt by its own rules and held to its checksums; ECO 3 at 900 MHz starts there
eco3-base:
	$(MAKE) --no-print-directory release-1.2-layouts

eco3-layout: eco3-base
	$(MAKE) --no-print-directory eco3-stage-layout

eco3-synth: eco3-layout $(ECO3_SRC)/applied
	$(MAKE) --no-print-directory eco3-stage-synth

.PHONY: eco3-base eco3-layout eco3-synth

# the project's own checks on both ECO'd tops, each with its grade's slice: release 1.1's at 900 MHz and
# release 1.3's at 1 GHz
ECO3_CHECKS := $(ECO3_BUILD)/checks
ECO3G_CHECKS := $(ECO3G_BUILD)/checks
ECO3_FLAT = FLAT_TOP_NETLIST=$(ECO3_BUILD)/final.v FLAT_TOP_SPEF=$(ECO3_BUILD)/final.spef FLAT_OUT=$(ECO3_CHECKS)/flat
ECO3G_FLAT = FLAT_TOP_NETLIST=$(ECO3G_BUILD)/final.v FLAT_TOP_SPEF=$(ECO3G_BUILD)/final.spef FLAT_OUT=$(ECO3G_CHECKS)/flat
BASE_MAKE = $(MAKE) --no-print-directory

eco3-flat-timing:
	$(BASE_MAKE) flat-timing $(ECO3_FLAT)

eco3g-flat-timing:
	$(GRADE_MAKE) flat-timing $(ECO3G_FLAT)

eco3-clock-check:
	$(BASE_MAKE) clock-check $(ECO3_FLAT)

eco3g-clock-check:
	$(GRADE_MAKE) clock-check $(ECO3G_FLAT)

eco3-slice-budgets:
	$(BASE_MAKE) slice-budgets $(ECO3_FLAT) BUDGET_OUT=$(ECO3_CHECKS)/budgets

eco3g-slice-budgets:
	$(GRADE_MAKE) slice-budgets $(ECO3G_FLAT) BUDGET_OUT=$(ECO3G_CHECKS)/budgets

eco3-level-shares:
	$(BASE_MAKE) level-shares SHARES_TOP_DEF=$(ECO3_BUILD)/final.def SHARES_TOP_NETLIST=$(ECO3_BUILD)/final.v \
	  SHARES_DIR=$(ECO3_CHECKS)/shares

eco3g-level-shares:
	$(GRADE_MAKE) level-shares SHARES_TOP_DEF=$(ECO3G_BUILD)/final.def SHARES_TOP_NETLIST=$(ECO3G_BUILD)/final.v \
	  SHARES_DIR=$(ECO3G_CHECKS)/shares

eco3-scan-shift:
	$(BASE_MAKE) scan-shift GATESIM_TOP_NETLIST=$(ECO3_BUILD)/final.v SCAN_SHIFT_BUILD=$(ECO3_CHECKS)/scan_shift

eco3g-scan-shift:
	$(GRADE_MAKE) scan-shift GATESIM_TOP_NETLIST=$(ECO3G_BUILD)/final.v SCAN_SHIFT_BUILD=$(ECO3G_CHECKS)/scan_shift

# The divider is cleared a cycle after the joint reset ends, so in four states the first known clk_axi edge,
# which resets the AXI registers, comes one edge later than in release 1.4, while the AXI domain is still
# held in reset.
ECO3_XCHECK = XCHECK_TOP_FLAGS="--release-latency 6"

eco3-xcheck:
	$(BASE_MAKE) xcheck GATESIM_TOP_NETLIST=$(ECO3_BUILD)/final.v XCHECK_BUILD=$(ECO3_CHECKS)/xcheck $(ECO3_XCHECK)

eco3g-xcheck:
	$(GRADE_MAKE) xcheck GATESIM_TOP_NETLIST=$(ECO3G_BUILD)/final.v XCHECK_BUILD=$(ECO3G_CHECKS)/xcheck $(ECO3_XCHECK)

# the four-state runs of the patched testbench on the patched RTL at each grade's period
eco3-bench-poppy: $(ECO3_SRC)/applied
	$(BASE_MAKE) bench-poppy BENCH_BUILD=$(ECO3_CHECKS)/bench BENCH_PERIOD=1.111 \
	  BENCH_RTL="$(call eco3_bench_rtl,$(ECO3_SRC))" BENCH_TB="$(ECO3_SRC)/tb/rce_tb_pkg.sv $(ECO3_SRC)/tb/rce_tb.sv"

eco3g-bench-poppy: $(ECO3G_SRC)/applied
	$(BASE_MAKE) bench-poppy BENCH_BUILD=$(ECO3G_CHECKS)/bench BENCH_PERIOD=1.0 \
	  BENCH_RTL="$(call eco3_bench_rtl,$(ECO3G_SRC))" BENCH_TB="$(ECO3G_SRC)/tb/rce_tb_pkg.sv $(ECO3G_SRC)/tb/rce_tb.sv"

eco3-mutant-proofs: $(ECO3_SRC)/applied
	$(BASE_MAKE) mutant-proofs MUTANT_SOURCE_ROOT=$(ECO3_SRC) MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR)/eco3

eco3g-mutant-proofs: $(ECO3G_SRC)/applied
	$(BASE_MAKE) mutant-proofs MUTANT_SOURCE_ROOT=$(ECO3G_SRC) MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR)/eco3g

# the floorplan check on each ECO'd top; at 1 GHz each region must keep an unused spare, and the spares that
# releases 1.4 and 1.4.1 use are listed
eco3-check-floorplan:
	python3 scripts/check_floorplan.py --level rce_top --stage final --def $(ECO3_BUILD)/final.def \
	  --slice-def $(SLICE_BUILD)/final.def $(FLOORPLAN_LEFS) --lef $(FLOORPLAN_SLICE_LEF) \
	  --settings 'flow/rce_top/*.tcl' --settings 'flow/rce_top_eco3/*.tcl'

eco3g-check-floorplan:
	@cat $(ECO2_BUILD)/eco2_used_spares.txt $(ECO3G_BUILD)/eco3_used_spares.txt > $(ECO3G_BUILD)/used_spares.txt
	python3 scripts/check_floorplan.py --level rce_top --stage final --def $(ECO3G_BUILD)/final.def \
	  --slice-def $(GRADE_SLICE)/final.def $(FLOORPLAN_LEFS) --lef $(GRADE_SLICE)/rce_slice.lef --spares \
	  --settings 'flow/rce_top/*.tcl' --settings 'flow/rce_top_1ghz_eco3/*.tcl' --used-spares $(ECO3G_BUILD)/used_spares.txt

# slack through every cell that the ECO added, used or rewired, in each mode at the slow and fast corners
eco3-paths:
	$(call flat_sessions,scripts/eco3_paths.tcl,$(ECO3_CHECKS)/paths,func:slow func:fast shift:slow shift:fast,\
	  TOP_NETLIST=$(ECO3_BUILD)/final.v TOP_SPEF=$(ECO3_BUILD)/final.spef ECO_CELLS=$(ECO3_BUILD)/eco3_cells.txt)

eco3g-paths:
	$(GRADE_MAKE) eco3g-paths-sessions

eco3g-paths-sessions:
	$(call flat_sessions,scripts/eco3_paths.tcl,$(ECO3G_CHECKS)/paths,func:slow func:fast shift:slow shift:fast,\
	  TOP_NETLIST=$(ECO3G_BUILD)/final.v TOP_SPEF=$(ECO3G_BUILD)/final.spef ECO_CELLS=$(ECO3G_BUILD)/eco3_cells.txt)

# the check must fail on the tops that the ECO starts from: release 1.2's lacks the new cell, and the spares
# of release 1.4 carry no path
eco3-paths-selftest:
	@if $(BASE_MAKE) eco3-paths-base > /dev/null 2>&1; then echo "eco3_paths.tcl passed the top of release 1.2"; exit 1; fi
	@grep -q "^FAIL func slow: no cell eco3_flush_inject_gate" $(ECO3_CHECKS)/paths/selftest/eco3_paths_func_slow.log
	@echo "eco3_paths.tcl fails the top of release 1.2, which lacks the new cell"

eco3-paths-base:
	$(call flat_sessions,scripts/eco3_paths.tcl,$(ECO3_CHECKS)/paths/selftest,func:slow,\
	  TOP_NETLIST=$(ECO_BUILD)/final.v TOP_SPEF=$(ECO_BUILD)/final.spef ECO_CELLS=$(ECO3_BUILD)/eco3_cells.txt)

eco3g-paths-selftest:
	@if $(GRADE_MAKE) eco3g-paths-base > /dev/null 2>&1; then echo "eco3_paths.tcl passed the top of release 1.4"; exit 1; fi
	@grep -Eq "^FAIL func +slow +spare_c00_nand2_0 +setup +untimed" $(ECO3G_CHECKS)/paths/selftest/eco3_paths_func_slow.log
	@echo "eco3_paths.tcl fails the top of release 1.4, where the spares that ECO 3 uses carry no path"

eco3g-paths-base:
	$(call flat_sessions,scripts/eco3_paths.tcl,$(ECO3G_CHECKS)/paths/selftest,func:slow,\
	  TOP_NETLIST=$(ECO2_BUILD)/final.v TOP_SPEF=$(ECO2_BUILD)/final.spef ECO_CELLS=$(ECO3G_BUILD)/eco3_cells.txt)

# hand-off sets; at 1 GHz with the spare lists, the top's naming the used spares and their function, and the
# slice's budget views of release 1.3, which both ECOs leave as they are
eco3-handoff: eco3-layout
	@mkdir -p $(ECO3_CHECKS)/handoff
	python3 scripts/handoff_manifest.py --build $(BUILD) --top-folder $(ECO3_BUILD) --output $(ECO3_CHECKS)/handoff/manifest.tsv

eco3g-handoff: eco3g-layout
	@mkdir -p $(ECO3G_CHECKS)/handoff
	@for corner in slow fast; do cmp -s $(GRADE_TOP)/slice_budget_$$corner.lib $(ECO3G_BUILD)/slice_budget_$$corner.lib || \
	  cp $(GRADE_TOP)/slice_budget_$$corner.lib $(ECO3G_BUILD)/; done
	$(call handoff_spares,$(GRADE_SLICE),$(ECO3G_BUILD),$(ECO3G_CHECKS)/handoff)
	cat $(ECO2_BUILD)/eco2_map.txt $(ECO3G_BUILD)/eco3_map.txt > $(ECO3G_BUILD)/spare_map.txt
	python3 scripts/eco2_spare_list.py --spares $(ECO3G_CHECKS)/handoff/rce_top_spares.tsv --map $(ECO3G_BUILD)/spare_map.txt
	python3 scripts/handoff_manifest.py --build $(BUILD) --slice-folder $(GRADE_SLICE) --top-folder $(ECO3G_BUILD) \
	  --output $(ECO3G_CHECKS)/handoff/manifest.tsv

# each ECO'd GDS written twice must match byte for byte
eco3-gds-repeat: eco3-layout
	@mkdir -p $(ECO3_CHECKS)/gds_repeat
	cp $(ECO3_BUILD)/final.gds $(ECO3_CHECKS)/gds_repeat/first.gds && rm $(ECO3_BUILD)/final.gds
	@sleep 1
	$(BASE_MAKE) eco3-stage-layout
	@if cmp $(ECO3_CHECKS)/gds_repeat/first.gds $(ECO3_BUILD)/final.gds; then echo "rce_top_eco3: GDS identical on rewrite"; \
	  else echo "rce_top_eco3: GDS differs on rewrite"; exit 1; fi

eco3g-gds-repeat: eco3g-layout
	@mkdir -p $(ECO3G_CHECKS)/gds_repeat
	cp $(ECO3G_BUILD)/final.gds $(ECO3G_CHECKS)/gds_repeat/first.gds && rm $(ECO3G_BUILD)/final.gds
	@sleep 1
	$(GRADE_MAKE) eco3g-stage-layout
	@if cmp $(ECO3G_CHECKS)/gds_repeat/first.gds $(ECO3G_BUILD)/final.gds; then echo "rce_top_1ghz_eco3: GDS identical on rewrite"; \
	  else echo "rce_top_1ghz_eco3: GDS differs on rewrite"; exit 1; fi

# the 1 GHz GDS against release 1.4's, layer by layer: only M2 to M7 and V1 to V6 may differ
eco3g-gds-diff:
	@mkdir -p $(ECO3G_CHECKS)/gds_diff
	$(call gds_diff,$(ECO2_BUILD)/final.gds,$(ECO3G_BUILD)/final.gds,$(ECO3G_CHECKS)/gds_diff/report.txt)

.PHONY: eco3-flat-timing eco3g-flat-timing eco3-clock-check eco3g-clock-check eco3-slice-budgets eco3g-slice-budgets
.PHONY: eco3-level-shares eco3g-level-shares eco3-scan-shift eco3g-scan-shift eco3-xcheck eco3g-xcheck
.PHONY: eco3-bench-poppy eco3g-bench-poppy eco3-mutant-proofs eco3g-mutant-proofs eco3-check-floorplan eco3g-check-floorplan
.PHONY: eco3-paths eco3g-paths eco3g-paths-sessions eco3-paths-selftest eco3g-paths-selftest eco3-paths-base eco3g-paths-base
.PHONY: eco3-handoff eco3g-handoff eco3-gds-repeat eco3g-gds-repeat eco3g-gds-diff

# releases 1.2.1 and 1.4.1: both ECO'd tops from release 1.2's and release 1.4's layouts, which are rebuilt and held
# to their checksums first, sign-off of each grade's slice and ECO'd top, then every own check on both tops
ECO3_OWN_CHECKS = eco3-flat-timing eco3-paths eco3-paths-selftest eco3-clock-check eco3-slice-budgets eco3-check-floorplan \
  eco3-level-shares eco3-scan-shift eco3-xcheck eco3-bench-poppy eco3-mutant-proofs eco3-handoff eco3-gds-repeat
ECO3G_OWN_CHECKS = eco3g-flat-timing eco3g-paths eco3g-paths-selftest eco3g-clock-check eco3g-slice-budgets \
  eco3g-check-floorplan eco2-check-floorplan-selftest eco3g-level-shares eco3g-scan-shift eco3g-xcheck eco3g-bench-poppy \
  eco3g-mutant-proofs eco3g-handoff eco3g-gds-repeat eco3g-gds-diff eco2-gds-diff-selftest eco2-splice-selftest

# $(1): sign-off configuration, $(2): log
eco3_signoff_run = $(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) signoff/$(1).toml > $(2) 2>&1 || failed="$$failed signoff:$(1)"; \
  tail -1 $(2);

eco3-signoff:
	@mkdir -p $(ECO3_CHECKS) $(ECO3G_CHECKS)
	@failed=""; \
	$(MAKE) --no-print-directory macro-views || failed="$$failed macro-views"; \
	$(MAKE) --no-print-directory eco3-synth slice-views || failed="$$failed layout-900"; \
	$(MAKE) --no-print-directory eco3g-synth || failed="$$failed layout-1ghz"; \
	$(call eco3_signoff_run,rce_slice,$(ECO3_CHECKS)/signoff_rce_slice.log) \
	$(call eco3_signoff_run,rce_top_eco3,$(ECO3_CHECKS)/signoff_rce_top_eco3.log) \
	$(call eco3_signoff_run,rce_slice_1ghz,$(ECO3G_CHECKS)/signoff_rce_slice_1ghz.log) \
	$(call eco3_signoff_run,rce_top_1ghz_eco3,$(ECO3G_CHECKS)/signoff_rce_top_1ghz_eco3.log) \
	for check in $(ECO3_OWN_CHECKS) $(ECO3G_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco3-signoff: failed:$$failed"; exit 1; fi; \
	echo "eco3-signoff: every level and check of releases 1.2.1 and 1.4.1 passed"

release: eco3-release

eco3-release:
	$(MAKE) --no-print-directory eco3-signoff SIGNOFF_RUN_FLAGS=--release

# the run record's pictures of the changed areas
eco3-doc-picture: eco3-layout
	@mkdir -p doc/images $(ECO3_CHECKS)
	DEF=$(ECO3_BUILD)/final.def SLICE_LEF=$(TOP_SLICE_LEF) NETS=$(ECO3_BUILD)/eco3_nets.txt \
	  IMAGE=doc/images/rce_top_eco3_area.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	  flow/rce_top_1ghz_eco2/picture.tcl > $(ECO3_CHECKS)/doc_picture.log 2>&1 || { tail -20 $(ECO3_CHECKS)/doc_picture.log; exit 1; }

eco3g-doc-picture: eco3g-layout
	@mkdir -p doc/images $(ECO3G_CHECKS)
	DEF=$(ECO3G_BUILD)/final.def SLICE_LEF=$(GRADE_SLICE)/rce_slice.lef NETS=$(ECO3G_BUILD)/eco3_nets.txt \
	  IMAGE=doc/images/rce_top_1ghz_eco3_area.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit \
	  flow/rce_top_1ghz_eco2/picture.tcl > $(ECO3G_CHECKS)/doc_picture.log 2>&1 || { tail -20 $(ECO3G_CHECKS)/doc_picture.log; exit 1; }

.PHONY: eco3-signoff release eco3-release eco3-doc-picture eco3g-doc-picture
