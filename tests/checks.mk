CHECKS_DIR = build/checks

KIT_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_sram/verilog/$(RING_MASTER).v \
	$(KIT_REF)/sg13g2_sram/verilog/$(BANK_MASTER).v \
	tests/scan/bondpad_70x70.v

include tools/checks_sim.mk
include tests/gating/gating.mk

.PHONY: scan-shift scan-shift-test

# scan shift
SCAN_NETLIST ?= $(FLOW_NETLIST)
SCAN_REPORT ?= $(dir $(SCAN_NETLIST))reports/scan_chains.txt

# flops and latches take a clock-to-output delay in a run-time copy of the
# kit's models, because with zero-delay clock buffers a routed netlist
# shifts two bits in one clock behind the deeper branches
SCAN_CELL_MODELS = $(CHECKS_DIR)/models/sg13g2_stdcell_delayed.v
SCAN_MODELS = $(SCAN_CELL_MODELS) $(filter-out %/sg13g2_stdcell.v,$(KIT_MODELS))

$(SCAN_CELL_MODELS): tests/scan/delay_cells.py
	@mkdir -p $(dir $@)
	$(PYTHON) tests/scan/delay_cells.py $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --out $@

# $(1) netlist, $(2) chain report, $(3) work folder
scan_shift_run = mkdir -p $(3) && rm -f $(3)/lengths.f $(3)/sim.log && \
	printf '%s\n' $(SCAN_MODELS) $(1) tests/scan/scan_shift_tb.sv > $(3)/files.f && \
	{ $(PYTHON) tests/scan/scan_chains.py --netlist $(1) --report $(2) --chains $(SCAN_CHAINS) \
	  --in-pads $(SCAN_IN_PADS) --out-pads $(SCAN_OUT_PADS) --plusargs $(3)/lengths.f; traced=$$?; \
	  test -s $(3)/lengths.f || exit 1; \
	  $(call gate_sim,$(3)/files.f,scan_shift_tb,$(3)/sim.log,-f $(3)/lengths.f); simulated=$$?; \
	  grep -iE "^SCAN|error|timeout" $(3)/sim.log | tail -24; \
	  [ $$simulated -eq 0 ] && grep -q "^SCAN PASS" $(3)/sim.log && [ $$traced -eq 0 ]; }

scan-shift: $(SCAN_NETLIST) $(SCAN_CELL_MODELS)
	@$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_REPORT),$(CHECKS_DIR)/scan)

# chain 3 loses one flop, which the check must catch
scan-shift-test: $(SCAN_NETLIST) $(SCAN_CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_broken
	@$(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --chain 3 --position 100 \
	  --in-pads $(SCAN_IN_PADS) --out-pads $(SCAN_OUT_PADS) --out $(CHECKS_DIR)/scan_broken/broken.v
	@if ( $(call scan_shift_run,$(CHECKS_DIR)/scan_broken/broken.v,$(SCAN_REPORT),$(CHECKS_DIR)/scan_broken) ); then \
	  echo "scan-shift-test: FAIL, a broken chain passed"; exit 1; \
	else echo "scan-shift-test: PASS, the broken chain failed"; fi

# control outputs known after reset
.PHONY: xcheck xcheck-rtl xcheck-test
XCHECK_NETLIST ?= $(SYNTH_NETLIST)

# $(1) design sources, $(2) work folder
xcheck_run = mkdir -p $(2) && rm -f $(2)/sim.log && \
	printf '%s\n' $(KIT_MODELS) $(1) tests/xcheck/xcheck_tb.sv > $(2)/files.f && \
	{ $(call gate_sim,$(2)/files.f,xcheck_tb,$(2)/sim.log); simulated=$$?; \
	  grep -iE "^XCHECK|error|timeout" $(2)/sim.log | tail -12; \
	  [ $$simulated -eq 0 ] && grep -q "^XCHECK PASS" $(2)/sim.log; }

xcheck: $(XCHECK_NETLIST)
	@$(call xcheck_run,$(XCHECK_NETLIST),$(CHECKS_DIR)/xcheck)

xcheck-rtl: $(RTL_FILES)
	@$(call xcheck_run,$(RTL_FILES),$(CHECKS_DIR)/xcheck_rtl)

# the result clock divider loses its reset, so res_clk stays unknown
xcheck-test: $(XCHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)/xcheck_tied
	@$(PYTHON) tests/xcheck/tie_pin.py --netlist $(XCHECK_NETLIST) --instance 'u_core.u_clk_rst.res_div_q*' \
	  --pin RESET_B --value "1'b1" --out $(CHECKS_DIR)/xcheck_tied/tied.v
	@if ( $(call xcheck_run,$(CHECKS_DIR)/xcheck_tied/tied.v,$(CHECKS_DIR)/xcheck_tied) ); then \
	  echo "xcheck-test: FAIL, an output left unknown passed"; exit 1; \
	else echo "xcheck-test: PASS, the unknown output failed"; fi

# current density on sign-off's current files
.PHONY: current-density current-density-test
SIGNOFF_RUN ?= build/signoff/mazzano
DENSITY_DEF ?= $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["files"]["def"])')
DENSITY_NETS ?= VDD VSS
DENSITY_CASES = tests/cases/current_density

current-density:
	$(PYTHON) flow/scripts/current_density.py --ir $(SIGNOFF_RUN)/ir --def $(DENSITY_DEF) --lef $(TECH_LEF) \
	  --nets $(DENSITY_NETS)

current-density-test:
	@mkdir -p $(CHECKS_DIR)
	@set -e; for case in pass over unparsed missing; do \
	  $(PYTHON) flow/scripts/current_density.py --ir $(DENSITY_CASES)/$$case --def $(DENSITY_CASES)/grid.def \
	    --lef $(TECH_LEF) --nets VDD > $(CHECKS_DIR)/current_density_$$case.log 2>&1 && result=pass || result=fail; \
	  tail -3 $(CHECKS_DIR)/current_density_$$case.log; \
	  expected=fail; [ $$case = pass ] && expected=pass; \
	  if [ $$result != $$expected ]; then echo "current-density-test: FAIL, case $$case gave $$result"; exit 1; fi; \
	  echo "current-density-test: case $$case gave $$result as expected"; \
	done

# hand-over reports from a sign-off run
.PHONY: reports ir-map-test
REPORTS_DIR = $(CHECKS_DIR)/reports
REPORTS_DEF ?= $(SIGNOFF_RUN)/layout/final.def
IR_SUPPLY ?= 1.2
IR_LIMIT ?= $(shell $(PYTHON) -c 'import tomllib; print(tomllib.load(open("signoff/mazzano.limits.toml", "rb"))["limits"]["ir_drop_pct"])')
IR_CASES = tests/cases/ir_map

reports:
	@mkdir -p $(REPORTS_DIR)
	@rm -f $(REPORTS_DIR)/ir_drop.txt $(REPORTS_DIR)/ir_drop_*.png $(REPORTS_DIR)/current_density.txt
	@set -o pipefail; status=0; \
	$(PYTHON) flow/scripts/ir_map.py --ir $(SIGNOFF_RUN)/ir --def $(REPORTS_DEF) --power VDD --ground VSS \
	  --supply $(IR_SUPPLY) --limit $(IR_LIMIT) --out $(REPORTS_DIR) 2>&1 | tee $(REPORTS_DIR)/ir_drop.txt || status=1; \
	$(PYTHON) flow/scripts/current_density.py --ir $(SIGNOFF_RUN)/ir --def $(REPORTS_DEF) --lef $(TECH_LEF) \
	  --nets $(DENSITY_NETS) 2>&1 | tee $(REPORTS_DIR)/current_density.txt || status=1; \
	exit $$status

ir-map-test:
	@rm -rf $(CHECKS_DIR)/ir_map && mkdir -p $(CHECKS_DIR)/ir_map
	@set -e; for case in pass over truncated unparsed missing; do \
	  $(PYTHON) flow/scripts/ir_map.py --ir $(IR_CASES)/$$case --def $(IR_CASES)/die.def --supply 1.2 --limit 1.6 \
	    --out $(CHECKS_DIR)/ir_map/$$case > $(CHECKS_DIR)/ir_map/$$case.log 2>&1 && result=pass || result=fail; \
	  grep -E "^(VDD|VSS) |^ir drop" $(CHECKS_DIR)/ir_map/$$case.log || tail -5 $(CHECKS_DIR)/ir_map/$$case.log; \
	  expected=fail; [ $$case = pass ] && expected=pass; \
	  if [ $$result != $$expected ]; then echo "ir-map-test: FAIL, case $$case gave $$result"; exit 1; fi; \
	  echo "ir-map-test: case $$case gave $$result as expected"; \
	done
	@test -s $(CHECKS_DIR)/ir_map/pass/ir_drop_VDD.png -a -s $(CHECKS_DIR)/ir_map/pass/ir_drop_VSS.png \
	  || { echo "ir-map-test: FAIL, the passing case wrote no map"; exit 1; }

# idle power against the workload's
# the idle figure comes from a second sign-off run of the power check alone,
# with the bench's idle run as the workload, on the same layout and extraction
.PHONY: idle-power idle-power-test
IDLE_WORKLOAD ?= test=idle
IDLE_RUN = $(CHECKS_DIR)/signoff_idle
IDLE_CASES = tests/cases/idle_power

$(IDLE_RUN)/report.json: $(SIGNOFF_RUN)/report.json
	$(SIGNOFF) --only power -D workload=$(IDLE_WORKLOAD) -D power_from=idle_start_ns -D power_to=idle_end_ns --out $(IDLE_RUN)

idle-power: $(IDLE_RUN)/report.json
	$(PYTHON) flow/scripts/idle_power.py --workload $(SIGNOFF_RUN)/report.json --idle $(IDLE_RUN)/report.json \
	  --layout $(DENSITY_DEF)

# idle power by clock structure
.PHONY: idle-breakdown idle-breakdown-test
idle-breakdown: $(IDLE_RUN)/report.json
	$(PYTHON) flow/scripts/idle_breakdown.py --netlist $(IDLE_RUN)/layout/final.v \
	  --power workload=$(SIGNOFF_RUN)/power/instances.tsv --power idle=$(IDLE_RUN)/power/instances.tsv

# a power table that lacks an instance of the netlist must fail
idle-breakdown-test:
	@mkdir -p $(CHECKS_DIR)/idle_breakdown
	@if $(PYTHON) flow/scripts/idle_breakdown.py --netlist $(IDLE_CASES)/breakdown.v \
	    --power idle=$(IDLE_CASES)/breakdown_short.tsv > $(CHECKS_DIR)/idle_breakdown/short.log 2>&1; then \
	  echo "idle-breakdown-test: FAIL, a short power table passed"; exit 1; fi
	@$(PYTHON) flow/scripts/idle_breakdown.py --netlist $(IDLE_CASES)/breakdown.v \
	  --power idle=$(IDLE_CASES)/breakdown.tsv > $(CHECKS_DIR)/idle_breakdown/full.log 2>&1 \
	  || { cat $(CHECKS_DIR)/idle_breakdown/full.log; echo "idle-breakdown-test: FAIL, the full table failed"; exit 1; }
	@echo "idle-breakdown-test: PASS"

idle-power-test:
	@set -e; for case in pass over not_run other_layout; do \
	  $(PYTHON) flow/scripts/idle_power.py --workload $(IDLE_CASES)/workload.json --idle $(IDLE_CASES)/idle_$$case.json \
	    > $(CHECKS_DIR)/idle_power_$$case.log 2>&1 && result=pass || result=fail; \
	  tail -1 $(CHECKS_DIR)/idle_power_$$case.log; \
	  expected=fail; [ $$case = pass ] && expected=pass; \
	  if [ $$result != $$expected ]; then echo "idle-power-test: FAIL, case $$case gave $$result"; exit 1; fi; \
	  echo "idle-power-test: case $$case gave $$result as expected"; \
	done
	@$(PYTHON) flow/scripts/idle_power.py --workload $(IDLE_CASES)/workload_frozen.json --idle $(IDLE_CASES)/idle_pass.json \
	  --layout build/flow/9_final.def > $(CHECKS_DIR)/idle_power_frozen.log 2>&1 \
	  || { cat $(CHECKS_DIR)/idle_power_frozen.log; echo "idle-power-test: FAIL, a frozen start beside the named layout failed"; exit 1; }
	@if $(PYTHON) flow/scripts/idle_power.py --workload $(IDLE_CASES)/workload_frozen.json --idle $(IDLE_CASES)/idle_pass.json \
	    > $(CHECKS_DIR)/idle_power_frozen_unnamed.log 2>&1; then \
	  echo "idle-power-test: FAIL, a layout that the idle run lacks passed"; exit 1; fi
	@echo "idle-power-test: the named layout passes beside a frozen start, and an unnamed one fails"

# mbist through the tap, gate level
.PHONY: mbist-netlist mbist-netlist-test
MBIST_NETLIST ?= $(FLOW_NETLIST)

MBIST_TB ?= tests/mbist_fault/tb_mbist_netlist.sv

# $(1) netlist, $(2) work folder, $(3) plusargs
mbist_netlist_run = mkdir -p $(2) && rm -f $(2)/sim.log && \
	printf '%s\n' $(SCAN_MODELS) $(1) +incdir+tests/units_b $(MBIST_TB) > $(2)/files.f && \
	{ $(call gate_sim,$(2)/files.f,tb_mbist_netlist,$(2)/sim.log,$(3)); simulated=$$?; \
	  grep -iE "^MBIST|error|timeout" $(2)/sim.log | tail -20; \
	  [ $$simulated -eq 0 ] && grep -q "^MBIST PASS" $(2)/sim.log && ! grep -q "^MBIST ERROR" $(2)/sim.log; }

mbist-netlist: $(MBIST_NETLIST) $(SCAN_CELL_MODELS) $(MBIST_TB)
	@$(call mbist_netlist_run,$(MBIST_NETLIST),$(CHECKS_DIR)/mbist)

# the fail-map bit of accumulator 1 loses its input, so its planted fault goes unreported
mbist-netlist-test: $(MBIST_NETLIST) $(SCAN_CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/mbist_broken
	@$(PYTHON) tests/xcheck/tie_pin.py --netlist $(MBIST_NETLIST) --instance 'u_core.u_mbist.fail_map?5?$$*' \
	  --pin D --value "1'b0" --out $(CHECKS_DIR)/mbist_broken/broken.v
	@if ( $(call mbist_netlist_run,$(CHECKS_DIR)/mbist_broken/broken.v,$(CHECKS_DIR)/mbist_broken,+clean=0 +fault_mask=020) ); then \
	  echo "mbist-netlist-test: FAIL, an unreported fault passed"; exit 1; \
	else echo "mbist-netlist-test: PASS, the unreported fault failed"; fi

# hold cells by the kind of pin they delay
.PHONY: hold-cells hold-cells-test
hold-cells: $(FLOW_NETLIST)
	$(PYTHON) flow/scripts/hold_cells.py $(FLOW_NETLIST)

# a netlist without hold cells must fail
hold-cells-test:
	@$(PYTHON) flow/scripts/hold_cells.py tests/cases/hold_cells/routed.v | grep -q "^register data *1$$" \
	  || { echo "hold-cells-test: FAIL, the hold cell before a D pin was not counted"; exit 1; }
	@if $(PYTHON) flow/scripts/hold_cells.py tests/cases/hold_cells/no_hold.v > /dev/null; then \
	  echo "hold-cells-test: FAIL, a netlist without hold cells passed"; exit 1; fi
	@echo "hold-cells-test: PASS"

# the revisions' directed cases, each run alone on the patched RTL with the
# patched testbench; sign-off runs revision 2's first two inside its regs and
# resets runs, revision 3's slow_period inside its deferred run, and the table
# case at the end of its mbist run
.PHONY: eco-bench
ECO_BENCH_TESTS = err_irq err_resets err_saturate $(if $(filter 3,$(ECO_REVISION)),slow_period table)
ECO_BENCH_DIR = $(ECO_DIR)/checks/bench
# the bench's cell models and the kit's SRAM models come first, as in sign-off
ECO_BENCH_MODELS = $(filter %/RM_IHPSG13_1P_core_behavioral_bm_bist.v %/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	%/$(RING_MASTER).v %/$(BANK_MASTER).v,$(KIT_MODELS)) $(addprefix $(ECO_DIR)/,$(wildcard tb/models/*.v))
ECO_BENCH_FILES = $(ECO_BENCH_MODELS) $(filter-out %/tb_mbist_netlist.sv,$(ECO_TB_FILES))

eco-bench: $(ECO_RTL_FILES) $(ECO_TB_FILES)
	@mkdir -p $(ECO_BENCH_DIR)
	@printf '%s\n' $(ECO_RTL_FILES) $(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/files.f
	@set -e; for test in $(ECO_BENCH_TESTS); do \
	  echo "eco-bench: $$test"; \
	  ( $(call bench_sim,$(ECO_BENCH_DIR)/files.f,mazzano_tb,$(ECO_BENCH_DIR)/$$test.log,+test=$$test +period_ns=10) ) \
	    || { echo "eco-bench: $$test FAILED, see $(ECO_BENCH_DIR)/$$test.log"; exit 1; }; \
	done

# revision 2's cases on release 1.2's RTL, and revision 3's on revision 2's,
# must fail by their checks, not by a missing file or a build error
.PHONY: eco-bench-test
eco-bench-test: $(ECO_TB_FILES)
	@mkdir -p $(ECO_BENCH_DIR)/release
	@printf '%s\n' $(RTL_FILES) $(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/release/files.f
	@set -e; for test in err_irq err_resets; do \
	  log=$(ECO_BENCH_DIR)/release/$$test.log; \
	  if ( $(call bench_sim,$(ECO_BENCH_DIR)/release/files.f,mazzano_tb,$$log,+test=$$test +period_ns=10) ); then \
	    echo "eco-bench-test: FAIL, $$test passed on release 1.2's RTL"; exit 1; fi; \
	  grep -q "^BENCH FAIL" $$log && grep -qE "[0-9]+ of [0-9]+ checks failed" $$log \
	    || { echo "eco-bench-test: FAIL, $$test did not reach its checks, see $$log"; exit 1; }; \
	  echo "eco-bench-test: $$test failed its checks on release 1.2's RTL as expected"; \
	done
ifeq ($(ECO_REVISION),3)
	@$(MAKE) --no-print-directory eco-rtl-r2
	@mkdir -p $(ECO_BENCH_DIR)/revision2
	@printf '%s\n' $(addprefix build/eco/,$(RTL_FILES)) $(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/revision2/files.f
	@log=$(ECO_BENCH_DIR)/revision2/slow_period.log; \
	  if ( $(call bench_sim,$(ECO_BENCH_DIR)/revision2/files.f,mazzano_tb,$$log,+test=slow_period +period_ns=10) ); then \
	    echo "eco-bench-test: FAIL, slow_period passed on revision 2's RTL"; exit 1; fi; \
	  grep -q "^BENCH FAIL" $$log && grep -qE "[0-9]+ of [0-9]+ checks failed" $$log \
	    || { echo "eco-bench-test: FAIL, slow_period did not reach its checks, see $$log"; exit 1; }; \
	  echo "eco-bench-test: slow_period failed its checks on revision 2's RTL as expected"
endif

# one-line faults of the RTL that a bench run must catch at the chip's ports:
# each patch in tests/cases/faults applies to a copy of the RTL of the ECO
# revision, and the run named in its first line must fail by its checks
.PHONY: fault-bench-test
FAULT_PATCHES = $(wildcard tests/cases/faults/*.patch)
FAULT_DIR = $(ECO_DIR)/checks/faults

fault-bench-test: $(ECO_RTL_FILES) $(ECO_TB_FILES)
	@test -n "$(FAULT_PATCHES)" || { echo "fault-bench-test: FAIL, no patch in tests/cases/faults"; exit 1; }
	@set -e; for patch in $(FAULT_PATCHES); do \
	  name=$$(basename $$patch .patch); dir=$(FAULT_DIR)/$$name; \
	  test=$$(sed -n '1s/^# run: //p' $$patch); \
	  test -n "$$test" || { echo "fault-bench-test: FAIL, $$patch names no run"; exit 1; }; \
	  rm -rf $$dir; mkdir -p $$dir; cp -r $(ECO_DIR)/rtl $$dir/rtl; \
	  patch -s -p1 -d $$dir < $$patch || { echo "fault-bench-test: FAIL, $$patch does not apply"; exit 1; }; \
	  if diff -rq $$dir/rtl $(ECO_DIR)/rtl > /dev/null; then echo "fault-bench-test: FAIL, $$patch changed nothing"; exit 1; fi; \
	  printf '%s\n' $(addprefix $$dir/,$(RTL_FILES)) $(ECO_BENCH_FILES) > $$dir/files.f; \
	  log=$$dir/$$test.log; \
	  if ( $(call bench_sim,$$dir/files.f,mazzano_tb,$$log,+test=$$test +period_ns=10) ); then \
	    echo "fault-bench-test: FAIL, $$test passed with $$name"; exit 1; fi; \
	  grep -q "^BENCH FAIL" $$log && grep -qE "[0-9]+ of [0-9]+ checks failed" $$log \
	    || { echo "fault-bench-test: FAIL, $$test did not reach its checks with $$name, see $$log"; exit 1; }; \
	  echo "fault-bench-test: $$test failed its checks with $$name as expected"; \
	done
