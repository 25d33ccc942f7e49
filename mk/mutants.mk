# equivalence proofs of surviving mutants: a job file in formal/ for each, and a patch where the mutant is in a module
# patch refuses to write through a symbolic link, and build/ is often one, so the proofs use its real path
MUTANT_PROOF_DIR := $(abspath $(shell readlink -f $(BUILD) 2>/dev/null || echo $(BUILD)))/mutant_proofs
MUTANT_PROOFS := $(sort $(basename $(notdir $(wildcard formal/*.sby))))
MUTANT_PROOF_TIMEOUT ?= 900

# A proof runs on copies: the RTL, the formal harnesses, the bench's clock-gate model and the mutated
# module, which the patch makes from a copy of its RTL file. No mutated RTL lives in the repository.
# Top mutant 21 rewires a reset in rce_top, which its harness wires both ways, so it has no patch, and
# neither have the proofs of its pipeline model (top_021_*).
# MUTANT_SOURCE_ROOT holds the rtl/ folder that the proofs read: the checkout's, or the patched copy of an ECO,
# whose files are inputs of the proofs too.
MUTANT_SOURCE_ROOT ?= .
MUTANT_PROOF_INPUTS := $(wildcard formal/*.sv formal/*.patch rtl/*.sv rtl/macros/*.sv $(MUTANT_SOURCE_ROOT)/rtl/*.sv) \
  $(BENCH_BUILD)/cells.sv

define mutant_proof_sources
rm -rf $(1) && mkdir -p $(1)/src
cp $(MUTANT_SOURCE_ROOT)/rtl/*.sv $(MUTANT_SOURCE_ROOT)/rtl/macros/*.sv formal/*.sv $(BENCH_BUILD)/cells.sv $(1)/src/
if [ -f formal/$(2).patch ]; then source=$$(sed -n 's|^--- a/||p' formal/$(2).patch | head -n 1); \
  patch -s -o $(1)/src/$$(basename $$source .sv)_mutated.sv $(MUTANT_SOURCE_ROOT)/$$source formal/$(2).patch; fi
cp formal/$(2).sby $(1)/
endef

# Only sby's PASS counts. A failed, undecided or timed-out proof fails the target.
$(MUTANT_PROOF_DIR)/%.pass: formal/%.sby $(MUTANT_PROOF_INPUTS)
	$(call mutant_proof_sources,$(MUTANT_PROOF_DIR)/$*,$*)
	@cd $(MUTANT_PROOF_DIR)/$* && start=$$(date +%s); \
	timeout $(MUTANT_PROOF_TIMEOUT) sby -f $*.sby proof > proof.log 2>&1; status=$$?; \
	result=$$(grep -o 'DONE ([A-Z]*' proof.log | tail -n 1 | cut -c7-); \
	printf '%-18s %-8s %5d s\n' $* "$${result:-NONE}" $$(( $$(date +%s) - start )); \
	[ $$status -eq 0 ] && [ "$$result" = PASS ] || { grep -m 3 -e 'failed assertion' -e 'ERROR' proof.log; exit 1; }
	@touch $@

mutant-proofs: $(patsubst %,$(MUTANT_PROOF_DIR)/%.pass,$(MUTANT_PROOFS))
	@echo "mutant-proofs: $(words $(MUTANT_PROOFS)) proofs pass"

# Bad miters that must fail: mutant 10 without the AXI reset rule, mutant 11 with bit 0 of the select
# held low at the mutated egress, mutant 21 with a pipeline that returns the original's epoch to both
# ports, mutant 90 with a descriptor bit flipped in the mutated copy, and mutant 102 with headers let in
# before the peer banks are cleared. The steps under mutant 21's pipeline model must fail with the epoch
# taken from tag bit 1, with a header that may return ST_OP_DONE, with the tag differing in a header,
# and with the epoch compared in op results.
MUTANT_SELFTESTS := top_010 top_011 top_021 top_021_slice top_021_slice_tag top_021_spine \
  top_021_spine_tag top_090 top_102

$(MUTANT_PROOF_DIR)/selftest/%.fail: formal/%.sby $(MUTANT_PROOF_INPUTS)
	$(call mutant_proof_sources,$(MUTANT_PROOF_DIR)/selftest/$*,$*)
	@cd $(MUTANT_PROOF_DIR)/selftest/$* && start=$$(date +%s); \
	timeout $(MUTANT_PROOF_TIMEOUT) sby -f $*.sby selftest > selftest.log 2>&1; \
	result=$$(grep -o 'DONE ([A-Z]*' selftest.log | tail -n 1 | cut -c7-); \
	printf '%-18s %-8s %5d s (must be FAIL)\n' $* "$${result:-NONE}" $$(( $$(date +%s) - start )); \
	[ "$$result" = FAIL ] && grep -q 'returned FAIL' selftest.log
	@touch $@

mutant-proofs-selftest: $(patsubst %,$(MUTANT_PROOF_DIR)/selftest/%.fail,$(MUTANT_SELFTESTS))
	@echo "mutant-proofs-selftest: every bad miter fails"

.PHONY: mutant-proofs mutant-proofs-selftest
