# whole sign-off: both levels rebuilt to GDS, the sign-off command on each, then the project's own checks
FLAT_OUT := $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
# CORNER in a path stands for slow, typical or fast
FLAT_SLICE_SPEF ?= $(SLICE_BUILD)/rce_slice_CORNER.spef
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  SLICE_NETLIST=$(FLAT_SLICE_NETLIST) SLICE_SPEF=$(FLAT_SLICE_SPEF)
SLICE_SIGNOFF_TARGETS ?= slice-gds slice-views
SIGNOFF_JOBS ?= 4
# --release for the release bars, under which nothing may be open
SIGNOFF_RUN_FLAGS ?=

# one timer session for each mode and corner, side by side; every session must pass
# $(1): script, $(2): result folder, $(3): sessions as MODE:CORNER, $(4): extra environment
define flat_sessions
	@mkdir -p $(2)
	@start=$$(date +%s); for session in $(3); do \
	  mode=$${session%%:*}; corner=$${session##*:}; \
	  ( $(FLAT_ENV) $(4) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(2) sta -no_init -exit $(1) \
	    > $(2)/$$(basename $(1) .tcl)_$${mode}_$${corner}.log 2>&1; echo $$? > $(2)/$$(basename $(1) .tcl)_$${mode}_$${corner}.status ) & \
	done; wait; \
	failed=0; for session in $(3); do \
	  mode=$${session%%:*}; corner=$${session##*:}; name=$(2)/$$(basename $(1) .tcl)_$${mode}_$${corner}; \
	  grep -h "^PASS\|^FAIL\|^MISS" $$name.log || echo "FAIL $$mode $$corner: no verdict, see $$name.log"; \
	  [ "$$(cat $$name.status)" = 0 ] || failed=1; \
	done; echo "$(notdir $(1)): $$(( $$(date +%s) - start )) s"; exit $$failed
endef

# flat timing across both levels with extracted parasitics
flat-timing:
	$(call flat_sessions,scripts/flat_timing.tcl,$(FLAT_OUT),func:slow func:fast shift:slow shift:fast,)

# the check must fail on a clock period cut by half
flat-timing-selftest:
	@mkdir -p $(FLAT_OUT)/selftest
	sed 's/-period 1111 /-period 555.5 /' constraints/rce_top.func.sdc > $(FLAT_OUT)/selftest/half_period.sdc
	@grep -q -- "-period 555.5 " $(FLAT_OUT)/selftest/half_period.sdc
	@if $(MAKE) --no-print-directory flat-timing-half-period; then \
	  echo "flat_timing.tcl passed a clock period cut by half"; exit 1; fi
	@grep -q "^FAIL func slow: setup -" $(FLAT_OUT)/selftest/flat_timing_func_slow.log
	@echo "flat_timing.tcl fails the half period with negative setup slack"

flat-timing-half-period:
	$(call flat_sessions,scripts/flat_timing.tcl,$(FLAT_OUT)/selftest,func:slow,FLAT_SDC=$(FLAT_OUT)/selftest/half_period.sdc)

# clock tree targets at every corner
clock-check:
	$(call flat_sessions,scripts/clock_check.tcl,$(FLAT_OUT),func:slow func:typical func:fast,)

# the check must fail, and name each kind of miss, on limits that no tree meets
clock-check-selftest:
	@if $(MAKE) --no-print-directory clock-check-tight; then \
	  echo "clock_check.tcl passed limits that no tree meets"; exit 1; fi
	@for kind in taps insertion skew; do \
	  grep -q "^MISS  func slow $$kind:" $(FLAT_OUT)/selftest/clock_check_func_slow.log \
	  || { echo "clock_check.tcl did not report the $$kind miss"; exit 1; }; done
	@echo "clock_check.tcl fails the tight limits on every kind of target"

clock-check-tight:
	$(call flat_sessions,scripts/clock_check.tcl,$(FLAT_OUT)/selftest,func:slow,CLOCK_TAP_SPREAD=0.1 CLOCK_SKEW=1 CLOCK_CORE_INSERTION=100)

# everything from a clean checkout: the slice first, then the top, then ECO 1 on the routed top; every step runs, and any
# miss fails the target
signoff:
	@mkdir -p $(BUILD)/rce_top
	@failed=""; \
	$(MAKE) --no-print-directory macro-views || failed="$$failed macro-views"; \
	$(MAKE) --no-print-directory $(SLICE_SIGNOFF_TARGETS) || failed="$$failed slice-layout"; \
	$(MAKE) --no-print-directory top-gds top-picture || failed="$$failed top-layout"; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) signoff/rce_slice.toml > $(BUILD)/rce_top/signoff_rce_slice.log 2>&1 || failed="$$failed signoff:rce_slice"; \
	tail -1 $(BUILD)/rce_top/signoff_rce_slice.log; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) signoff/rce_top.toml > $(BUILD)/rce_top/signoff.log 2>&1 || failed="$$failed signoff:rce_top"; \
	tail -1 $(BUILD)/rce_top/signoff.log; \
	mkdir -p $(ECO_BUILD); \
	$(MAKE) --no-print-directory eco-synth eco-gds eco-views || failed="$$failed eco-layout"; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) signoff/rce_top_eco1.toml > $(ECO_BUILD)/signoff.log 2>&1 || failed="$$failed signoff:rce_top_eco1"; \
	tail -1 $(ECO_BUILD)/signoff.log; \
	for check in flat-timing flat-timing-selftest clock-check clock-check-selftest check-floorplan check-floorplan-selftest \
	    level-shares level-shares-selftest scan-shift scan-shift-selftest xcheck xcheck-selftest slice-budgets slice-budgets-selftest \
	    handoff handoff-selftest gds-repeat gds-repeat-selftest gds-merge-selftest mutant-proofs mutant-proofs-selftest \
	    $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check FLOORPLAN_STAGE=final || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every level and check passed"

# the same with the release bars
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_RUN_FLAGS=--release

.PHONY: release flat-timing flat-timing-selftest flat-timing-half-period clock-check clock-check-selftest clock-check-tight signoff
