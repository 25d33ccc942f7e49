# top-level testbench: Verilator for the two-state runs, poppy for the four-state ones
BENCH_BUILD := $(BUILD)/bench
BENCH_RTL := rtl/rce_pkg.sv $(sort $(wildcard rtl/macros/*.sv)) \
  $(filter-out rtl/rce_pkg.sv,$(sort $(wildcard rtl/rce_*.sv)))
BENCH_TB := tb/rce_tb_pkg.sv tb/rce_tb.sv
BENCH_PERIOD ?= 1.111
BENCH_JOBS ?= 3

# one word per run, plusargs joined by commas
BENCH_RUNS := \
  test=cases \
  test=random,seed=1 \
  test=random,seed=2 \
  test=random,seed=3 \
  test=limits \
  test=config \
  test=peer_traffic \
  test=core_reset \
  test=axi_reset \
  test=reset_phase,verilator+rand+reset+2 \
  test=workload \
  test=counters

# The ASAP7 clock gate is modelled from its Liberty function, a latch open while CLK is low.
# Sign-off brings its own cell models, so this one stays in the build folder.
$(BENCH_BUILD)/cells.sv:
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic state;' \
	  '  always_latch if (!CLK) state = ENA | SE;' \
	  '  assign GCLK = CLK & state;' \
	  'endmodule' > $@

$(BENCH_BUILD)/obj/rce_tb: $(BENCH_BUILD)/cells.sv $(BENCH_RTL) $(BENCH_TB) tools/sim.mk
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -O1 -j $(BENCH_JOBS) \
	  --top-module rce_tb -Irtl -Mdir $(BENCH_BUILD)/obj -o rce_tb \
	  $(BENCH_BUILD)/cells.sv $(BENCH_RTL) $(BENCH_TB) > $(BENCH_BUILD)/build.log 2>&1 || \
	  { grep -m 5 '%Error' $(BENCH_BUILD)/build.log; exit 1; }

# every listed case file is played, and every case file is listed
bench-index:
	@for f in tests/cases/*.case; do n=$$(basename $$f .case); \
	  grep -qx "$$n" tests/cases/index.txt || { echo "tests/cases/index.txt does not list $$n"; exit 1; }; done

define bench_one
args=$$(echo "+$(1)" | sed 's/,/ +/g'); log=$(BENCH_BUILD)/$$(echo $(1) | sed 's/[,=+]/_/g').log; \
start=$$(date +%s.%N); $(2) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
end=$$(date +%s.%N); \
last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^poppy: warning' -e '^[^ ]*: warning: ' \
  -e '^[[:space:]]*$$' $$log | tail -n 1); \
printf '%-44s %6.2f s  %s\n' "$(1)" $$(echo "$$end - $$start" | bc) "$$last"; \
[ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log
endef

bench: $(BENCH_BUILD)/obj/rce_tb bench-index
	@fails=0; for run in $(BENCH_RUNS); do \
	  $(call bench_one,$$run,$(BENCH_BUILD)/obj/rce_tb) || fails=$$((fails + 1)); done; \
	  [ $$fails -eq 0 ] || { echo "$$fails bench runs failed"; exit 1; }

# four-state runs; X on a control output after reset fails a run
POPPY_RUNS := $(filter-out %rand+reset+2,$(BENCH_RUNS)) test=reset_phase

$(BENCH_BUILD)/poppy.f: $(BENCH_BUILD)/cells.sv $(BENCH_RTL) $(BENCH_TB) tools/sim.mk
	printf '%s\n' --timescale 1ns/1ps -Irtl $(BENCH_BUILD)/cells.sv $(BENCH_RTL) $(BENCH_TB) > $@

bench-poppy: $(BENCH_BUILD)/poppy.f bench-index
	@fails=0; for run in $(POPPY_RUNS); do \
	  $(call bench_one,$$run,poppy sim -f $(BENCH_BUILD)/poppy.f --top rce_tb --cache $(BENCH_BUILD)/poppy \
	    --threads 3) || fails=$$((fails + 1)); done; \
	  [ $$fails -eq 0 ] || { echo "$$fails four-state bench runs failed"; exit 1; }

.PHONY: bench bench-poppy bench-index
