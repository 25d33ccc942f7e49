# ECO 1 on the routed top: the patched sources are a copy in the build folder, made from the frozen ones
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# every file copied, less the model's byte code
ECO_COPIED = $(shell find rtl tb model -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

$(ECO_BUILD)/source.sum: FORCE
	$(call content_stamp,mk/eco.mk $(ECO_PATCHES) $(ECO_COPIED))

# a patch that does not apply in full stops the target
$(ECO_SRC)/applied: $(ECO_BUILD)/source.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for p in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$p || exit 1; done
	if find $(ECO_SRC) -name '*.rej' | grep -q .; then echo "eco: rejected hunks"; exit 1; fi
	sha256sum $(ECO_PATCHES) > $@

eco-source: $(ECO_SRC)/applied

.PHONY: eco-source

# the project's own checks on the ECO'd top, with the release 1.1 slices
ECO_CHECK_BUILD := $(ECO_BUILD)/checks
ECO_FLAT = FLAT_TOP_NETLIST=$(ECO_BUILD)/final.v FLAT_TOP_SPEF=$(ECO_BUILD)/final.spef FLAT_OUT=$(ECO_CHECK_BUILD)/flat

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(ECO_FLAT)

eco-clock-check:
	$(MAKE) --no-print-directory clock-check $(ECO_FLAT)

eco-check-floorplan:
	python3 scripts/check_floorplan.py --level rce_top --stage final --def $(ECO_BUILD)/final.def \
	  --slice-def $(SLICE_BUILD)/final.def $(FLOORPLAN_LEFS) --lef $(FLOORPLAN_SLICE_LEF) \
	  --settings 'flow/rce_top/*.tcl' --settings 'flow/rce_top_eco1/*.tcl'

eco-level-shares:
	$(MAKE) --no-print-directory level-shares SHARES_TOP_DEF=$(ECO_BUILD)/final.def SHARES_TOP_NETLIST=$(ECO_BUILD)/final.v \
	  SHARES_DIR=$(ECO_CHECK_BUILD)/shares

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift GATESIM_TOP_NETLIST=$(ECO_BUILD)/final.v SCAN_SHIFT_BUILD=$(ECO_CHECK_BUILD)/scan_shift

eco-xcheck:
	$(MAKE) --no-print-directory xcheck GATESIM_TOP_NETLIST=$(ECO_BUILD)/final.v XCHECK_BUILD=$(ECO_CHECK_BUILD)/xcheck

eco-handoff:
	$(MAKE) --no-print-directory eco-gds eco-views
	@mkdir -p $(ECO_BUILD)/handoff
	python3 scripts/handoff_manifest.py --build $(BUILD) --top-folder $(ECO_BUILD) --output $(ECO_BUILD)/handoff/manifest.tsv

ECO_CHECKS = eco-flat-timing eco-paths eco-paths-selftest eco-clock-check eco-check-floorplan eco-level-shares eco-scan-shift \
  eco-xcheck eco-handoff eco-mutant-proofs

.PHONY: eco-flat-timing eco-clock-check eco-check-floorplan eco-level-shares eco-scan-shift eco-xcheck eco-handoff

# slack of the paths that the ECO made or changed, in each mode at the slow and fast corners
eco-paths:
	$(call flat_sessions,scripts/eco_paths.tcl,$(ECO_CHECK_BUILD)/paths,func:slow func:fast shift:slow shift:fast,\
	  TOP_NETLIST=$(ECO_BUILD)/final.v TOP_SPEF=$(ECO_BUILD)/final.spef)

# the check must fail on the release 1.1 top, which lacks the new register
eco-paths-selftest:
	@if $(MAKE) --no-print-directory eco-paths-base > /dev/null 2>&1; then \
	  echo "eco_paths.tcl passed the top of release 1.1"; exit 1; fi
	@grep -q "^FAIL func slow: no pin u_axi_regs.ar_prot" $(ECO_CHECK_BUILD)/paths/selftest/eco_paths_func_slow.log
	@echo "eco_paths.tcl fails the top of release 1.1 on the missing register"

eco-paths-base:
	$(call flat_sessions,scripts/eco_paths.tcl,$(ECO_CHECK_BUILD)/paths/selftest,func:slow,)

.PHONY: eco-paths eco-paths-selftest eco-paths-base

# the proofs of the surviving mutants, on the patched RTL
eco-mutant-proofs: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory mutant-proofs MUTANT_SOURCE_ROOT=$(ECO_SRC) MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR)/eco1

.PHONY: eco-mutant-proofs

# the README's picture, drawn from the ECO'd top
eco-doc-picture: $(ECO_BUILD)/final.odb flow/rce_top/picture.tcl
	@mkdir -p doc/images
	DEF=$(ECO_BUILD)/final.def SLICE_LEF=$(TOP_SLICE_LEF) IMAGE=doc/images/rce_top_routed.png RESOLUTION=0.4 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/rce_top/picture.tcl > $(ECO_BUILD)/doc_picture.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/doc_picture.log; exit 1; }

.PHONY: eco-doc-picture
