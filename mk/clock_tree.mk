# clock trees of both routed levels as built, in plain text for comparison between layouts
CLOCK_TREE_OUT ?= $(BUILD)/clock_tree
CLOCK_TREE_THREADS ?= 4
CLOCK_TREE_SLICE_DB ?= $(SLICE_BUILD)/final.odb
CLOCK_TREE_SLICE_SPEF ?= $(SLICE_BUILD)/rce_slice_slow.spef
CLOCK_TREE_SLICE_LEF ?= $(SLICE_BUILD)/rce_slice.lef
CLOCK_TREE_SLICE_LIB ?= $(SLICE_BUILD)/rce_slice_slow.lib
CLOCK_TREE_TOP_DB ?= $(TOP_BUILD)/final.odb
CLOCK_TREE_TOP_SPEF ?= $(TOP_BUILD)/rce_top_slow.spef

# $(1): level, $(2): database, $(3): parasitics, $(4): clocks, $(5): further settings
clock_tree_level = rm -f $(CLOCK_TREE_OUT)/$(1).txt; \
  CLOCK_TREE_LEVEL=$(1) CLOCK_TREE_DB=$(2) CLOCK_TREE_SPEF=$(3) CLOCK_TREE_SDC=constraints/$(1).func.sdc \
  CLOCK_TREE_CLOCKS="$(4)" CLOCK_TREE_REPORT=$(CLOCK_TREE_OUT)/$(1).txt $(5) \
  $(LAYPNR) -threads $(CLOCK_TREE_THREADS) -exit scripts/clock_tree_report.tcl > $(CLOCK_TREE_OUT)/$(1).log 2>&1 \
  || { tail -5 $(CLOCK_TREE_OUT)/$(1).log; status=1; }

# both levels always run; either one's failure fails the target
clock-tree-report:
	@mkdir -p $(CLOCK_TREE_OUT)
	@status=0; \
	$(call clock_tree_level,rce_slice,$(CLOCK_TREE_SLICE_DB),$(CLOCK_TREE_SLICE_SPEF),clk); \
	$(call clock_tree_level,rce_top,$(CLOCK_TREE_TOP_DB),$(CLOCK_TREE_TOP_SPEF),clk clk_axi,\
	  SLICE_LEF=$(CLOCK_TREE_SLICE_LEF) SLICE_LIB=$(CLOCK_TREE_SLICE_LIB)); \
	ls $(CLOCK_TREE_OUT)/*.txt 2>/dev/null; \
	exit $$status

.PHONY: clock-tree-report
