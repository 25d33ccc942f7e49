# gate-level simulation of the routed netlists in poppy: scan shift and unknowns after reset
GATESIM_SLICE_NETLIST ?= $(SLICE_BUILD)/final.v
GATESIM_TOP_NETLIST ?= $(TOP_BUILD)/final.v
GATESIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATESIM_MACROS := $(sort $(wildcard rtl/macros/*.sv))
GATESIM_THREADS ?= 4
GATESIM_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS)
SCAN_SHIFT_BUILD := $(BUILD)/scan_shift
XCHECK_BUILD := $(BUILD)/xcheck
XCHECK_TOP_FLAGS ?=

# one level: copy the netlists, write the bench, simulate, judge
# $(1) script, $(2) folder, $(3) module, $(4) netlist, $(5) slice netlist, $(6) bench, $(7) prepare options,
# $(8) judging command
# The netlists are copied first because the layouts can be rewritten while a run is going on.
define gatesim_run
mkdir -p $(2) && rm -f $(2)/results.txt && \
for file in $(4) $(5); do \
  [ -f "$$file" ] || { echo "FAIL $(3): netlist $$file is missing"; exit 1; }; \
  echo "$(3): netlist $$file of $$(date -u -r $$file '+%Y-%m-%d %H:%M UTC')"; done && \
cp $(4) $(2)/netlist.v && $(if $(5),cp $(5) $(2)/slice_netlist.v &&) \
{ python3 scripts/$(1).py prepare --netlist $(2)/netlist.v --top $(3) $(if $(5),--slice-netlist $(2)/slice_netlist.v) \
    --cells $(GATESIM_CELLS) --macros $(GATESIM_MACROS) --out $(2) $(7) || \
  { echo "FAIL $(3): the bench could not be written"; exit 1; }; } && \
start=$$(date +%s.%N); status=0; \
$(GATESIM_SIM) -f $(2)/sources.f --top $(6) > $(2)/sim.log 2>&1 || status=$$?; \
printf '%s: simulation %.1f s, exit %s\n' $(3) $$(echo "$$(date +%s.%N) - $$start" | bc) $$status; \
if [ $$status -ne 0 ] || grep -q -i -e ': error' -e '^error' $(2)/sim.log; then \
  echo "FAIL $(3): the simulator failed, see $(2)/sim.log"; grep -m 5 -i error $(2)/sim.log; exit 1; fi; \
python3 scripts/$(1).py $(8) --out $(2)
endef

scan-shift:
	@fails=0; \
	( $(call gatesim_run,scan_shift,$(SCAN_SHIFT_BUILD)/rce_slice,rce_slice,$(GATESIM_SLICE_NETLIST),,scan_shift_tb,,compare) ) || \
	  fails=$$((fails + 1)); \
	( $(call gatesim_run,scan_shift,$(SCAN_SHIFT_BUILD)/rce_top,rce_top,$(GATESIM_TOP_NETLIST),$(GATESIM_SLICE_NETLIST),scan_shift_tb,,compare) ) || \
	  fails=$$((fails + 1)); \
	[ $$fails -eq 0 ] || { echo "scan-shift: $$fails of 2 levels failed"; exit 1; }

# a chain broken twice over: a slice flop's scan input moved to its data net, which the trace must see, and a
# spine flop's scan enable tied low, which only the simulation can see
SCAN_SHIFT_SELFTEST := $(SCAN_SHIFT_BUILD)/selftest

define scan_shift_selftest_case
mkdir -p $(SCAN_SHIFT_SELFTEST)/$(1) && \
{ python3 scripts/scan_shift.py prepare --netlist $(3) --top $(2) $(if $(4),--slice-netlist $(4)) --cells $(GATESIM_CELLS) \
    --out $(SCAN_SHIFT_SELFTEST)/$(1)/trace > /dev/null && \
  python3 scripts/scan_shift.py rewire --trace $(SCAN_SHIFT_SELFTEST)/$(1)/trace/trace.json --chain $(5) --fault $(6) \
    --output $(SCAN_SHIFT_SELFTEST)/$(1)/broken.v; } || { echo "FAIL scan-shift selftest $(1): no broken netlist"; exit 1; }; \
status=0; \
( $(call gatesim_run,scan_shift,$(SCAN_SHIFT_SELFTEST)/$(1)/run,$(2),$(SCAN_SHIFT_SELFTEST)/$(1)/broken.v,$(4),scan_shift_tb,,compare) ) \
  > $(SCAN_SHIFT_SELFTEST)/$(1)/report.txt 2>&1 || status=$$?; \
python3 scripts/scan_shift.py verdict --report $(SCAN_SHIFT_SELFTEST)/$(1)/report.txt --status $$status \
  --target $(SCAN_SHIFT_SELFTEST)/$(1)/broken.v.target
endef

scan-shift-selftest:
	@fails=0; \
	( $(call scan_shift_selftest_case,slice_scan_input,rce_slice,$(GATESIM_SLICE_NETLIST),,1,scan-input) ) || fails=$$((fails + 1)); \
	( $(call scan_shift_selftest_case,top_scan_enable,rce_top,$(GATESIM_TOP_NETLIST),$(GATESIM_SLICE_NETLIST),5,scan-enable) ) || \
	  fails=$$((fails + 1)); \
	[ $$fails -eq 0 ] || { echo "scan-shift-selftest: $$fails of 2 cases failed"; exit 1; }

xcheck:
	@fails=0; \
	( $(call gatesim_run,xcheck,$(XCHECK_BUILD)/rce_slice,rce_slice,$(GATESIM_SLICE_NETLIST),,xcheck_tb,,check) ) || \
	  fails=$$((fails + 1)); \
	( $(call gatesim_run,xcheck,$(XCHECK_BUILD)/rce_top,rce_top,$(GATESIM_TOP_NETLIST),$(GATESIM_SLICE_NETLIST),xcheck_tb,$(XCHECK_TOP_FLAGS),check) ) || \
	  fails=$$((fails + 1)); \
	[ $$fails -eq 0 ] || { echo "xcheck: $$fails of 2 levels failed"; exit 1; }

# unknowns that must be caught: the top with both resets held for one edge, and a slice netlist whose ready
# register has lost its reset
XCHECK_SELFTEST := $(XCHECK_BUILD)/selftest

xcheck-selftest:
	@fails=0; mkdir -p $(XCHECK_SELFTEST); \
	status=0; \
	( $(call gatesim_run,xcheck,$(XCHECK_SELFTEST)/short_reset,rce_top,$(GATESIM_TOP_NETLIST),$(GATESIM_SLICE_NETLIST),xcheck_tb,--reset-edges 1,check) ) \
	  > $(XCHECK_SELFTEST)/short_reset.txt 2>&1 || status=$$?; \
	python3 scripts/xcheck.py verdict --report $(XCHECK_SELFTEST)/short_reset.txt --status $$status \
	  --case "top, resets held for one edge" --expect reset data || fails=$$((fails + 1)); \
	status=0; \
	( python3 scripts/xcheck.py cut-reset --netlist $(GATESIM_SLICE_NETLIST) --top rce_slice --cells $(GATESIM_CELLS) --port ready \
	    --output $(XCHECK_SELFTEST)/cut_reset.v && \
	  $(call gatesim_run,xcheck,$(XCHECK_SELFTEST)/cut_reset,rce_slice,$(XCHECK_SELFTEST)/cut_reset.v,,xcheck_tb,,check) ) \
	  > $(XCHECK_SELFTEST)/cut_reset.txt 2>&1 || status=$$?; \
	python3 scripts/xcheck.py verdict --report $(XCHECK_SELFTEST)/cut_reset.txt --status $$status \
	  --case "slice, ready register without reset" --port ready --expect start || fails=$$((fails + 1)); \
	[ $$fails -eq 0 ] || { echo "xcheck-selftest: $$fails of 2 cases failed"; exit 1; }

.PHONY: scan-shift scan-shift-selftest xcheck xcheck-selftest
