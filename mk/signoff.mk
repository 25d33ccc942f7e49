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
# The copy halves the period variable right where the constraints set it, so the figures derived from it follow,
# at the base's period and at a grade's CLOCK_PERIOD alike.
flat-timing-selftest:
	@mkdir -p $(FLAT_OUT)/selftest
	@rm -f $(FLAT_OUT)/selftest/flat_timing_func_slow.*
	sed '/^set clock_period /a set clock_period [expr {$$clock_period / 2.0}]' constraints/rce_top.func.sdc \
	  > $(FLAT_OUT)/selftest/half_period.sdc
	@[ "$$(grep -c '^set clock_period' $(FLAT_OUT)/selftest/half_period.sdc)" = 2 ]
	@if $(MAKE) --no-print-directory flat-timing-half-period; then \
	  echo "flat_timing.tcl passed a clock period cut by half"; exit 1; fi
	@grep -q "^FAIL func slow: setup -" $(FLAT_OUT)/selftest/flat_timing_func_slow.log
	@echo "flat_timing.tcl fails the half period with negative setup slack"

flat-timing-half-period:
	$(call flat_sessions,scripts/flat_timing.tcl,$(FLAT_OUT)/selftest,func:slow,FLAT_SDC=$(FLAT_OUT)/selftest/half_period.sdc)

# clock tree targets and clock transition at every corner, in both modes
clock-check:
	$(call flat_sessions,scripts/clock_check.tcl,$(FLAT_OUT),func:slow func:typical func:fast shift:slow shift:typical shift:fast,)

# the check must fail, and name each kind of miss, on limits that no tree meets, on a clock transition limit
# under the tree's and on a register whose clock pin is left open
clock-check-selftest:
	@if $(MAKE) --no-print-directory clock-check-tight; then \
	  echo "clock_check.tcl passed limits that no tree meets"; exit 1; fi
	@for kind in taps insertion skew; do \
	  grep -q "^MISS  func slow $$kind:" $(FLAT_OUT)/selftest/clock_check_func_slow.log \
	  || { echo "clock_check.tcl did not report the $$kind miss"; exit 1; }; done
	@if $(MAKE) --no-print-directory clock-check-slew; then \
	  echo "clock_check.tcl passed a clock transition limit under the tree's"; exit 1; fi
	@grep -q "^MISS  func slow slew: [0-9.]* ps at [^ ,]*, \(top\|slice\) limit " $(FLAT_OUT)/selftest/slew/clock_check_func_slow.log \
	  || { echo "clock_check.tcl did not name a pin over the clock transition limit"; exit 1; }
	@if $(MAKE) --no-print-directory clock-check-unclocked; then \
	  echo "clock_check.tcl passed a register without a clock"; exit 1; fi
	@register=$$(cat $(FLAT_OUT)/selftest/unclocked/register.txt); [ -n "$$register" ] \
	  && grep -qF "MISS  func slow register: register $$register:" $(FLAT_OUT)/selftest/unclocked/clock_check_func_slow.log \
	  || { echo "clock_check.tcl did not name the register without a clock"; exit 1; }
	@echo "clock_check.tcl fails the tight limits, the clock transition limit and the open clock pin, naming each miss"

clock-check-tight:
	@rm -f $(FLAT_OUT)/selftest/clock_check_func_slow.* $(FLAT_OUT)/selftest/clock_func_slow.txt
	$(call flat_sessions,scripts/clock_check.tcl,$(FLAT_OUT)/selftest,func:slow,CLOCK_TAP_SPREAD=0.1 CLOCK_SKEW=1 CLOCK_CORE_INSERTION=100)

# 70 ps is under the 81.8 ps that the H-tree of release 1.2 reads at SS. A grade's trees are built to its own
# CLOCK_TRANSITION, so there the case takes half of it.
clock-check-slew:
	@rm -rf $(FLAT_OUT)/selftest/slew
	$(call flat_sessions,scripts/clock_check.tcl,$(FLAT_OUT)/selftest/slew,func:slow,CLOCK_TRANSITION=$(if $(CLOCK_TRANSITION),$$(( $(CLOCK_TRANSITION) / 2 )),70))

# a copy of the top netlist with the clock pin of its first scan flop left open
clock-check-unclocked:
	@rm -rf $(FLAT_OUT)/selftest/unclocked
	@mkdir -p $(FLAT_OUT)/selftest/unclocked
	sed -E '0,/^( *SDFH[^ ]* +[^ ]+ +\(\.CLK\()[^)]*\)/s//\1)/' $(FLAT_TOP_NETLIST) > $(FLAT_OUT)/selftest/unclocked/final.v
	sed -nE 's/^ *SDFH[^ ]* +\\?([^ ]+) +\(\.CLK\(\).*/\1/p' $(FLAT_OUT)/selftest/unclocked/final.v \
	  > $(FLAT_OUT)/selftest/unclocked/register.txt
	@[ "$$(wc -l < $(FLAT_OUT)/selftest/unclocked/register.txt)" = 1 ]
	$(call flat_sessions,scripts/clock_check.tcl,$(FLAT_OUT)/selftest/unclocked,func:slow,TOP_NETLIST=$(FLAT_OUT)/selftest/unclocked/final.v)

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

# release 1.2: the same with the release bars
release-1.2:
	$(MAKE) --no-print-directory signoff SIGNOFF_RUN_FLAGS=--release

.PHONY: release-1.2 flat-timing flat-timing-selftest flat-timing-half-period clock-check clock-check-selftest clock-check-tight signoff
.PHONY: clock-check-slew clock-check-unclocked
