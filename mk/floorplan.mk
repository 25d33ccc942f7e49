# floorplan and scan targets of both levels, held on the placed layouts
FLOORPLAN_LEFS = --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef '$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef'
FLOORPLAN_STAGE ?= placed

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	python3 scripts/check_floorplan.py --level rce_slice --stage $(FLOORPLAN_STAGE) --def $(BUILD)/rce_slice/$(FLOORPLAN_STAGE).def \
	  $(FLOORPLAN_LEFS) --lef '$(PLATFORM_DIR)/lef/fakeregfile_*.lef'

check-floorplan-top:
	python3 scripts/check_floorplan.py --level rce_top --stage $(FLOORPLAN_STAGE) --def $(BUILD)/rce_top/$(FLOORPLAN_STAGE).def \
	  $(FLOORPLAN_LEFS) --lef $(or $(wildcard $(BUILD)/rce_slice/rce_slice.lef),$(BUILD)/rce_top/slice_stub/rce_slice.lef)

# the check must fail on a layout that misses its targets, and name each kind of miss
check-floorplan-selftest:
	@if python3 scripts/check_floorplan.py --level rce_slice --def tests/cases/floorplan_bad.def \
	    --lef tests/cases/floorplan_bad.lef --settings tests/cases/floorplan_bad_settings.tcl > $(BUILD)/floorplan_bad.txt; then \
	  echo "check_floorplan.py passed a layout that misses its targets"; exit 1; fi
	@for kind in utilization keep-outs macros pins chains layers; do \
	  grep -q "^MISS  $$kind:" $(BUILD)/floorplan_bad.txt || { echo "check_floorplan.py did not report the $$kind miss"; exit 1; }; done
	@echo "check_floorplan.py fails the bad case on every kind of target"

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-selftest
