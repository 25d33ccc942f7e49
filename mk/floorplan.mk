# floorplan and scan targets of both levels, held on the placed layouts
FLOORPLAN_LEFS = --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef '$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef'
FLOORPLAN_STAGE ?= placed

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	python3 scripts/check_floorplan.py --level rce_slice --stage $(FLOORPLAN_STAGE) --def $(SLICE_BUILD)/$(FLOORPLAN_STAGE).def \
	  $(FLOORPLAN_LEFS) --lef '$(PLATFORM_DIR)/lef/fakeregfile_*.lef'

check-floorplan-top:
	python3 scripts/check_floorplan.py --level rce_top --stage $(FLOORPLAN_STAGE) --def $(TOP_BUILD)/$(FLOORPLAN_STAGE).def \
	  $(FLOORPLAN_LEFS) --lef $(or $(wildcard $(SLICE_BUILD)/rce_slice.lef),$(TOP_BUILD)/slice_stub/rce_slice.lef)

# the check must fail on a layout that misses its targets, and name each kind of miss, and on the real top with
# two chains made unequal
FLOORPLAN_SLICE_LEF = $(or $(wildcard $(SLICE_BUILD)/rce_slice.lef),$(TOP_BUILD)/slice_stub/rce_slice.lef)

check-floorplan-selftest:
	@if python3 scripts/check_floorplan.py --level rce_slice --def tests/cases/floorplan_bad.def \
	    --lef tests/cases/floorplan_bad.lef --settings tests/cases/floorplan_bad_settings.tcl > $(BUILD)/floorplan_bad.txt; then \
	  echo "check_floorplan.py passed a layout that misses its targets"; exit 1; fi
	@for kind in utilization keep-outs macros pins chains layers; do \
	  grep -q "^MISS  $$kind:" $(BUILD)/floorplan_bad.txt || { echo "check_floorplan.py did not report the $$kind miss"; exit 1; }; done
	@echo "check_floorplan.py fails the bad case on every kind of target"
	@python3 scripts/check_floorplan.py --level rce_top --def $(TOP_BUILD)/$(FLOORPLAN_STAGE).def $(FLOORPLAN_LEFS) \
	  --lef $(FLOORPLAN_SLICE_LEF) --unbalance $(BUILD)/floorplan_unbalanced.def
	@if python3 scripts/check_floorplan.py --level rce_top --stage $(FLOORPLAN_STAGE) --def $(BUILD)/floorplan_unbalanced.def \
	    $(FLOORPLAN_LEFS) --lef $(FLOORPLAN_SLICE_LEF) --slice-def $(SLICE_BUILD)/$(FLOORPLAN_STAGE).def \
	    > $(BUILD)/floorplan_unbalanced.txt; then \
	  echo "check_floorplan.py passed the top with a run of flops moved from chain 0 to chain 1"; exit 1; fi
	@grep -q "^MISS  balance:" $(BUILD)/floorplan_unbalanced.txt || { echo "check_floorplan.py did not report the balance miss"; exit 1; }
	@if grep -v "^MISS  balance:" $(BUILD)/floorplan_unbalanced.txt | grep -q "^MISS"; then \
	  echo "check_floorplan.py missed more than the balance on the unbalanced top"; exit 1; fi
	@echo "check_floorplan.py fails the top with a run of flops moved from chain 0 to chain 1"

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-selftest
