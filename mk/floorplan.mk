# floorplan and scan targets of both levels, held on the placed layouts
FLOORPLAN_LEFS = --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef '$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef'
FLOORPLAN_STAGE ?= placed
# 1 where the layouts must hold spare cells
FLOORPLAN_SPARES ?=
FLOORPLAN_FLAGS = $(if $(filter 1,$(FLOORPLAN_SPARES)),--spares)

check-floorplan: check-floorplan-slice check-floorplan-top

check-floorplan-slice:
	python3 scripts/check_floorplan.py --level rce_slice --stage $(FLOORPLAN_STAGE) --def $(SLICE_BUILD)/$(FLOORPLAN_STAGE).def \
	  $(FLOORPLAN_LEFS) --lef '$(PLATFORM_DIR)/lef/fakeregfile_*.lef' $(FLOORPLAN_FLAGS)

check-floorplan-top:
	python3 scripts/check_floorplan.py --level rce_top --stage $(FLOORPLAN_STAGE) --def $(TOP_BUILD)/$(FLOORPLAN_STAGE).def \
	  $(FLOORPLAN_LEFS) --lef $(or $(wildcard $(SLICE_BUILD)/rce_slice.lef),$(TOP_BUILD)/slice_stub/rce_slice.lef) \
	  --slice-def $(SLICE_BUILD)/$(FLOORPLAN_STAGE).def $(FLOORPLAN_FLAGS)

# the check must fail on a layout that misses its targets, and name each kind of miss, and on the real top with
# two chains made unequal
FLOORPLAN_SLICE_LEF = $(or $(wildcard $(SLICE_BUILD)/rce_slice.lef),$(TOP_BUILD)/slice_stub/rce_slice.lef)
FLOORPLAN_SELFTEST ?= $(BUILD)
FLOORPLAN_SPARE_SLICE ?= $(GRADE_SLICE)
FLOORPLAN_SPARE_TOP ?= $(GRADE_TOP)

SPARES_SLICE_REPORT = $(FLOORPLAN_SELFTEST)/floorplan_spares_slice.txt
SPARES_TOP_REPORT = $(FLOORPLAN_SELFTEST)/floorplan_spares_top.txt

# a MISS line that a report must hold, and the number of MISS lines it holds in all
expect_miss = grep -q "^MISS  $(2)" $(1) || { echo "check_floorplan.py did not report '$(2)' in $(1)"; exit 1; }
expect_misses = test $$(grep -c "^MISS" $(1)) -eq $(2) || { echo "check_floorplan.py reported other misses in $(1)"; exit 1; }

check-floorplan-selftest:
	@mkdir -p $(FLOORPLAN_SELFTEST)
	@if python3 scripts/check_floorplan.py --level rce_slice --def tests/cases/floorplan_bad.def --spares \
	    --lef tests/cases/floorplan_bad.lef --settings tests/cases/floorplan_bad_settings.tcl > $(FLOORPLAN_SELFTEST)/floorplan_bad.txt; then \
	  echo "check_floorplan.py passed a layout that misses its targets"; exit 1; fi
	@for kind in utilization keep-outs macros pins chains layers spares; do \
	  grep -q "^MISS  $$kind:" $(FLOORPLAN_SELFTEST)/floorplan_bad.txt || { echo "check_floorplan.py did not report the $$kind miss"; exit 1; }; done
	@echo "check_floorplan.py fails the bad case on every kind of target"
	@python3 scripts/check_floorplan.py --level rce_top --def $(TOP_BUILD)/$(FLOORPLAN_STAGE).def $(FLOORPLAN_LEFS) \
	  --lef $(FLOORPLAN_SLICE_LEF) --unbalance $(FLOORPLAN_SELFTEST)/floorplan_unbalanced.def
	@if python3 scripts/check_floorplan.py --level rce_top --stage $(FLOORPLAN_STAGE) --def $(FLOORPLAN_SELFTEST)/floorplan_unbalanced.def \
	    $(FLOORPLAN_LEFS) --lef $(FLOORPLAN_SLICE_LEF) --slice-def $(SLICE_BUILD)/$(FLOORPLAN_STAGE).def \
	    > $(FLOORPLAN_SELFTEST)/floorplan_unbalanced.txt; then \
	  echo "check_floorplan.py passed the top with a run of flops moved from chain 0 to chain 1"; exit 1; fi
	@grep -q "^MISS  balance:" $(FLOORPLAN_SELFTEST)/floorplan_unbalanced.txt || { echo "check_floorplan.py did not report the balance miss"; exit 1; }
	@if grep -v "^MISS  balance:" $(FLOORPLAN_SELFTEST)/floorplan_unbalanced.txt | grep -q "^MISS"; then \
	  echo "check_floorplan.py missed more than the balance on the unbalanced top"; exit 1; fi
	@echo "check_floorplan.py fails the top with a run of flops moved from chain 0 to chain 1"

# the spare targets on copies of the grade's routed layouts with spoiled spares
check-floorplan-spares-selftest:
	@mkdir -p $(FLOORPLAN_SELFTEST)
	@python3 scripts/check_floorplan.py --level rce_slice --def $(FLOORPLAN_SPARE_SLICE)/final.def $(FLOORPLAN_LEFS) \
	  --lef '$(PLATFORM_DIR)/lef/fakeregfile_*.lef' --spoil-spares $(FLOORPLAN_SELFTEST)/floorplan_spares_slice.def NE
	@if python3 scripts/check_floorplan.py --level rce_slice --stage final --def $(FLOORPLAN_SELFTEST)/floorplan_spares_slice.def \
	    $(FLOORPLAN_LEFS) --lef '$(PLATFORM_DIR)/lef/fakeregfile_*.lef' --spares > $(SPARES_SLICE_REPORT); then \
	  echo "check_floorplan.py passed the slice with spoiled spares"; exit 1; fi
	@$(call expect_miss,$(SPARES_SLICE_REPORT),spares: the NE quadrant holds no spare)
	@$(call expect_miss,$(SPARES_SLICE_REPORT),spare-place: 1 of [0-9]* spares on the peer bank row)
	@$(call expect_miss,$(SPARES_SLICE_REPORT),spare-mix: 1 of [0-9]* clusters without the whole mix: c[0-9]* lacks mux$$)
	@$(call expect_miss,$(SPARES_SLICE_REPORT),spare-chains: 1 of [0-9]* spare flops on no chain)
	@$(call expect_misses,$(SPARES_SLICE_REPORT),4)
	@echo "check_floorplan.py fails the slice with no spare in its NE quadrant, one on the peer bank row, a cluster short of its multiplexer and a spare flop off its chain"
	@python3 scripts/check_floorplan.py --level rce_top --def $(FLOORPLAN_SPARE_TOP)/final.def $(FLOORPLAN_LEFS) \
	  --lef $(FLOORPLAN_SPARE_SLICE)/rce_slice.lef --spoil-spares $(FLOORPLAN_SELFTEST)/floorplan_spares_top.def "column 1"
	@if python3 scripts/check_floorplan.py --level rce_top --stage final --def $(FLOORPLAN_SELFTEST)/floorplan_spares_top.def \
	    $(FLOORPLAN_LEFS) --lef $(FLOORPLAN_SPARE_SLICE)/rce_slice.lef --slice-def $(FLOORPLAN_SPARE_SLICE)/final.def --spares \
	    > $(SPARES_TOP_REPORT); then \
	  echo "check_floorplan.py passed the top with spoiled spares"; exit 1; fi
	@$(call expect_miss,$(SPARES_TOP_REPORT),spares: column 1 of the spine band holds no spare)
	@$(call expect_miss,$(SPARES_TOP_REPORT),spare-place: 1 of [0-9]* spares in a channel)
	@$(call expect_miss,$(SPARES_TOP_REPORT),spare-share: [0-9]* spares are 0\.[0-9]*%)
	@$(call expect_miss,$(SPARES_TOP_REPORT),spare-mix: 1 of [0-9]* clusters without the whole mix: c[0-9]* lacks mux$$)
	@$(call expect_miss,$(SPARES_TOP_REPORT),spare-chains: 1 of [0-9]* spare flops on no chain)
	@$(call expect_misses,$(SPARES_TOP_REPORT),5)
	@echo "check_floorplan.py fails the top with no spare in column 1 and too few in all, one in a channel, a cluster short of its multiplexer and a spare flop off its chain"

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-selftest check-floorplan-spares-selftest
