# simulator command lines for the scan shift and unknown-output checks
# $(1) file list, $(2) top module, $(3) log, $(4) more arguments

CHECKS_TIMESCALE = 1ns/1ps
CHECKS_SIM_SECONDS ?= 900

gate_sim = timeout $(CHECKS_SIM_SECONDS) poppy sim --timescale $(CHECKS_TIMESCALE) -nospecify -DFUNCTIONAL \
	-f $(1) --top $(2) $(4) > $(3) 2>&1

# one testbench run on RTL, four-state, passing only on BENCH PASS as its last line
# $(1) file list, $(2) top module, $(3) log, $(4) plusargs
bench_sim = timeout $(CHECKS_SIM_SECONDS) poppy sim --timescale $(CHECKS_TIMESCALE) -DFUNCTIONAL -f $(1) --top $(2) $(4) > $(3) 2>&1; \
	status=$$?; tail -3 $(3); [ $$status -eq 0 ] && [ "$$(tail -1 $(3))" = "BENCH PASS" ]
