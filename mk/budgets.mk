# slice port budgets as the flat layout uses them
# The layout is the one that the FLAT_* variables of mk/signoff.mk name.
BUDGET_OUT := $(BUILD)/budgets
BUDGET_SDC ?= constraints/rce_slice.func.sdc
BUDGET_THREADS ?= 2
BUDGET_SETUP_MARGIN ?= 30
BUDGET_HOLD_MARGIN ?= 10
BUDGET_ENV = BUDGET_SDC=$(BUDGET_SDC) BUDGET_THREADS=$(BUDGET_THREADS)

# setup figures count at the slow corner and hold figures at the fast one, but the slice constraints hold
# at every corner, so both sessions check both
slice-budgets:
	@status=0; \
	$(MAKE) --no-print-directory slice-budgets-measure || status=1; \
	BUDGET_MERGE="$(BUDGET_OUT)/slice_budgets_func_slow.txt $(BUDGET_OUT)/slice_budgets_func_fast.txt" \
	  BUDGET_SETUP_MARGIN=$(BUDGET_SETUP_MARGIN) BUDGET_HOLD_MARGIN=$(BUDGET_HOLD_MARGIN) FLAT_OUT=$(BUDGET_OUT) \
	  sta -no_init -no_splash -exit scripts/slice_budgets.tcl > $(BUDGET_OUT)/slice_budgets_merge.log 2>&1 || status=1; \
	cat $(BUDGET_OUT)/slice_budgets_merge.log; \
	exit $$status

slice-budgets-measure:
	$(call flat_sessions,scripts/slice_budgets.tcl,$(BUDGET_OUT),func:slow func:fast,$(BUDGET_ENV))

# the check must fail on an input budget cut below the measured figures, and on constraints without a budget
slice-budgets-selftest:
	@mkdir -p $(BUDGET_OUT)/selftest
	sed '/ input_max input_min output_max output_min$$/a set input_max 100' $(BUDGET_SDC) > $(BUDGET_OUT)/selftest/cut.sdc
	sed 's/ input_max input_min output_max output_min$$/ input_max input_min output_max/' $(BUDGET_SDC) > $(BUDGET_OUT)/selftest/missing.sdc
	@grep -q "^set input_max 100$$" $(BUDGET_OUT)/selftest/cut.sdc
	@! grep -q " output_min$$" $(BUDGET_OUT)/selftest/missing.sdc
	@if $(MAKE) --no-print-directory slice-budgets-cut; then \
	  echo "slice_budgets.tcl passed an input budget of 100 ps"; exit 1; fi
	@grep -q "^MISS  func slow header_inputs setup .* beyond input_max 100$$" $(BUDGET_OUT)/selftest/slice_budgets_func_slow.log
	@grep -q "^FAIL func slow: .* slice budgets exceeded" $(BUDGET_OUT)/selftest/slice_budgets_func_slow.log
	@if $(MAKE) --no-print-directory slice-budgets-missing; then \
	  echo "slice_budgets.tcl passed constraints without output_min"; exit 1; fi
	@grep -q "^FAIL func fast: .*output_min" $(BUDGET_OUT)/selftest/slice_budgets_func_fast.log
	@echo "slice_budgets.tcl fails the cut input budget and the missing output budget"

slice-budgets-cut:
	$(call flat_sessions,scripts/slice_budgets.tcl,$(BUDGET_OUT)/selftest,func:slow,BUDGET_SDC=$(BUDGET_OUT)/selftest/cut.sdc BUDGET_THREADS=$(BUDGET_THREADS))

slice-budgets-missing:
	$(call flat_sessions,scripts/slice_budgets.tcl,$(BUDGET_OUT)/selftest,func:fast,BUDGET_SDC=$(BUDGET_OUT)/selftest/missing.sdc BUDGET_THREADS=$(BUDGET_THREADS))

.PHONY: slice-budgets slice-budgets-measure slice-budgets-selftest slice-budgets-cut slice-budgets-missing
