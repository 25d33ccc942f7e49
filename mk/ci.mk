# continuous integration: sources and bench, model, the patched sources and bench of ECO 1, of the 1 GHz grade, of ECO 2
# and of ECO 3 at both grades,
# placed slice and its proof, placed top, early sign-off of both levels, and the floorplan targets
CI_THREADS ?= 4
# Coverage runs on the top, whose bench reaches every module; the slice's mutants stand in for the top's,
# whose proof needs more memory than CI has.
CI_ONLY := lock,design,bench
CI_SLICE_ONLY := $(CI_ONLY),mutants
CI_TOP_ONLY := $(CI_ONLY),coverage
SIGNOFF ?= signoff

define ci_step
	@echo "== ci: $(1)"
	@start=$$(date +%s); $(2); status=$$?; echo "== ci: $(1) took $$(( $$(date +%s) - start )) s"; exit $$status
endef

# The sign-off checks and the flow steps do not depend on one another, so they run side by side, each
# sign-off run in a folder of its own; --output-sync keeps each one's lines together, and -k runs them all
# before a failure is reported.
CI_JOBS ?= 8
CI_OUT = $(BUILD)/ci

ci:
	@mkdir -p $(BUILD)
	$(call ci_step,register-file views for sign-off,$(MAKE) --no-print-directory macro-views macro-views-selftest)
	$(call ci_step,reference model,python3 -m pytest -q model)
	$(call ci_step,ECO 1 patch,$(MAKE) --no-print-directory eco-source)
	$(call ci_step,ECO 1 reference model,python3 -m pytest -q $(ECO_SRC)/model)
	$(call ci_step,ECO 2 patch,$(MAKE) --no-print-directory eco2-source)
	$(call ci_step,ECO 2 reference model,python3 -m pytest -q $(ECO2_SRC)/model)
	$(call ci_step,ECO 3 patches,$(MAKE) --no-print-directory eco3-source)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target ci-slice ci-top ci-eco ci-grade-slice ci-grade-top ci-eco2 ci-eco3 ci-eco3g ci-flow; \
	status=$$?; echo "== ci: side by side took $$(( $$(date +%s) - start )) s"; exit $$status

ci-slice:
	$(call ci_step,slice sources and bench,$(SIGNOFF) run signoff/rce_slice.toml --only $(CI_SLICE_ONLY) --out $(CI_OUT)/rce_slice)

ci-top:
	$(call ci_step,top sources bench and coverage,$(SIGNOFF) run signoff/rce_top.toml --only $(CI_TOP_ONLY) --out $(CI_OUT)/rce_top)

ci-eco:
	$(call ci_step,ECO 1 sources and bench,$(SIGNOFF) run signoff/rce_top_eco1.toml --only $(CI_ONLY) --out $(CI_OUT)/rce_top_eco1)

ci-grade-slice:
	$(call ci_step,1 GHz slice sources and bench,$(SIGNOFF) run signoff/rce_slice_1ghz.toml --only $(CI_ONLY) --out $(CI_OUT)/rce_slice_1ghz)

ci-grade-top:
	$(call ci_step,1 GHz top sources and bench,$(SIGNOFF) run signoff/rce_top_1ghz.toml --only $(CI_ONLY) --out $(CI_OUT)/rce_top_1ghz)

ci-eco2:
	$(call ci_step,ECO 2 sources and bench,$(SIGNOFF) run signoff/rce_top_1ghz_eco2.toml --only $(CI_ONLY) --out $(CI_OUT)/rce_top_1ghz_eco2)

ci-eco3:
	$(call ci_step,ECO 3 sources and bench at 900 MHz,$(SIGNOFF) run signoff/rce_top_eco3.toml --only $(CI_ONLY) --out $(CI_OUT)/rce_top_eco3)

ci-eco3g:
	$(call ci_step,ECO 3 sources and bench at 1 GHz,$(SIGNOFF) run signoff/rce_top_1ghz_eco3.toml --only $(CI_ONLY) --out $(CI_OUT)/rce_top_1ghz_eco3)

ci-flow:
	$(call ci_step,slice through placement,$(MAKE) --no-print-directory slice-place THREADS=$(CI_THREADS))
	$(call ci_step,slice equivalence,$(MAKE) --no-print-directory slice-equivalence THREADS=$(CI_THREADS))
	$(call ci_step,slice early sign-off,$(MAKE) --no-print-directory slice-early THREADS=$(CI_THREADS))
	$(call ci_step,top through placement,$(MAKE) --no-print-directory top-place TOP_THREADS=$(CI_THREADS))
	$(call ci_step,top early sign-off,$(SIGNOFF) run signoff/rce_top.toml --early $(BUILD)/rce_top/placed.def -D slice=$(BUILD)/rce_top/slice_stub --out $(CI_OUT)/rce_top_early)
	$(call ci_step,floorplan targets,$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest)

.PHONY: ci ci-slice ci-top ci-eco ci-grade-slice ci-grade-top ci-eco2 ci-eco3 ci-eco3g ci-flow
