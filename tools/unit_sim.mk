# unit testbench runs, included by the unit test makefiles
# $(1) file list, $(2) top module, $(3) log, $(4) defines, $(5) extra sources,
# $(6) plusargs, $(7) two-state build folder

UNIT_TIMESCALE = 1ns/1ps

unit_result = status=$$?; grep -E "^PASS|rror|status|stuck" $(3) | tail -6; [ $$status -eq 0 ] && grep -q "^PASS $(2)" $(3)

# threads of a four-state run, left to the simulator where empty
UNIT_SIM_THREADS ?=

four_state_run = poppy sim $(if $(UNIT_SIM_THREADS),--threads $(UNIT_SIM_THREADS) --build-threads $(UNIT_SIM_THREADS)) \
	--timescale $(UNIT_TIMESCALE) $(addprefix -D,$(4)) -f $(1) $(5) --top $(2) $(6) > $(3) 2>&1; \
	$(unit_result)

two_state_build = mkdir -p $(7) && verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-NOLATCH \
	--timescale $(UNIT_TIMESCALE) $(addprefix -D,$(4)) --top-module $(2) -Mdir $(7) -o tb -f $(1) $(5) > $(3).build 2>&1 \
	|| { tail -20 $(3).build; exit 1; }

two_state_exec = $(7)/tb $(6) > $(3) 2>&1; $(unit_result)

two_state_run = $(two_state_build); $(two_state_exec)
