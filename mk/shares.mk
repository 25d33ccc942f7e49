# cell mix of both routed levels: SLVT share, hold buffers, clock gating, slice utilization
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SHARES_DIR := $(BUILD)/shares
SHARES_JOBS ?= 2
SHARES_LEFS = --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef '$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
  --lef '$(PLATFORM_DIR)/lef/fakeregfile_*.lef'
SHARES_SLICE_DEF ?= $(SLICE_BUILD)/final.def
SHARES_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
SHARES_TOP_DEF ?= $(TOP_BUILD)/final.def
SHARES_TOP_NETLIST ?= $(TOP_BUILD)/final.v
SHARES_SLICE_LEF ?= $(or $(wildcard $(SLICE_BUILD)/rce_slice.lef),$(TOP_BUILD)/slice_stub/rce_slice.lef)

# both levels always run; either one's miss fails the target
level-shares:
	@mkdir -p $(SHARES_DIR)
	@status=0; \
	python3 scripts/level_shares.py --level rce_slice --def $(SHARES_SLICE_DEF) --netlist $(SHARES_SLICE_NETLIST) $(SHARES_LEFS) \
	  > $(SHARES_DIR)/rce_slice_shares.txt 2>&1 || status=1; \
	cat $(SHARES_DIR)/rce_slice_shares.txt; \
	python3 scripts/level_shares.py --level rce_top --def $(SHARES_TOP_DEF) --netlist $(SHARES_TOP_NETLIST) $(SHARES_LEFS) \
	  --lef $(SHARES_SLICE_LEF) > $(SHARES_DIR)/rce_top_shares.txt 2>&1 || status=1; \
	cat $(SHARES_DIR)/rce_top_shares.txt; \
	if [ $$status -ne 0 ]; then echo "level-shares: a level misses a target or was not read"; exit 1; fi; \
	echo "level-shares: both levels meet every target"

# bad copies of the slice, each of which must fail on its own figure alone
level-shares-selftest:
	@mkdir -p $(SHARES_DIR)/selftest
	python3 scripts/level_shares.py --level rce_slice --def $(SHARES_SLICE_DEF) --netlist $(SHARES_SLICE_NETLIST) $(SHARES_LEFS) \
	  --selftest $(SHARES_DIR)/selftest --jobs $(SHARES_JOBS)

.PHONY: level-shares level-shares-selftest
