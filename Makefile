SHELL = /bin/bash
PYTHON ?= python3

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_PARTS := $(wildcard constraints/*.sdc)

SIGNOFF_CONFIG = signoff/mazzano.toml
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j 8

include flow/flow.mk
include flow/eco.mk

FLOW_NETLIST = $(RESULTS_DIR)/5_place.v
PLACED_DEF = $(RESULTS_DIR)/5_place.def

include tools/tools.mk
include tests/checks.mk

.PHONY: all synth equiv test signoff signoff-function signoff-early clean

all: synth

synth: $(SYNTH_NETLIST)

equiv: equiv-synth

# written beside the placed database
$(RESULTS_DIR)/5_place.v $(PLACED_DEF): $(RESULTS_DIR)/5_place.odb ;

# checks that CI runs
test: signoff-function flow-place equiv-flow signoff-early flow-check flow-check-test \
	scan-shift scan-shift-test xcheck xcheck-test mbist-netlist mbist-netlist-test current-density-test idle-power-test idle-breakdown-test hold-cells-test ir-map-test \
	gating-units gating-units-test eco-design eco-bench eco-bench-test fault-bench-test

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/function

# the ECO revision's configuration and its patched testbench, on RTL
eco-design: $(ECO_RTL_FILES) $(ECO_TB_FILES)
	signoff run $(ECO_SIGNOFF_CONFIG) -j 6 --only lock,design --out build/signoff/eco_design

signoff-early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early

# full sign-off, outside CI, of revision 3 (ECO_REVISION=2 for release 1.3):
# release 1.2's layout is rebuilt, the ECOs applied to it in turn, and the
# last one's configuration run with the project's own checks on its routed
# netlist
# the project's own checks run even where sign-off fails, and
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
ECO_CHECKS = SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_RUN=$(ECO_SIGNOFF_RUN) CHECKS_DIR=$(ECO_DIR)/checks \
	FLOW_NETLIST=$(ECO_RESULTS)/8_route.v XCHECK_NETLIST=$(ECO_RESULTS)/8_route.v \
	SCAN_REPORT=$(ECO_RESULTS)/reports/scan_chains.txt MBIST_TB=$(ECO_DIR)/tests/mbist_fault/tb_mbist_netlist.sv

signoff: eco-final $(ECO_RTL_FILES) $(ECO_TB_FILES)
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k eco-equiv scan-shift xcheck current-density reports idle-power idle-breakdown mbist-netlist hold-cells \
	  $(ECO_CHECKS) || status=1; \
	exit $$status

# release 1.2's own sign-off, on the layout that make rebuilds without the ECO
# equiv proves the synthesized netlist against the RTL, which with sign-off's equiv
# stands in for sign-off's RTL comparison while that one fails only in the whole run
.PHONY: signoff-release-1.2
signoff-release-1.2: flow-final
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k equiv scan-shift xcheck current-density reports idle-power idle-breakdown mbist-netlist hold-cells FLOW_NETLIST=$(RESULTS_DIR)/8_route.v || status=1; \
	exit $$status

# release 1.3's sign-off and hand-off, of revision 2's ECO
.PHONY: signoff-release-1.3 handoff-release-1.3
signoff-release-1.3 handoff-release-1.3: %-release-1.3:
	$(MAKE) --no-print-directory ECO_REVISION=2 $*

# hand-off views of the ECO'd chip, built and read back by a
# second make whose results folder is the ECO's, where the views' rules of
# flow.mk stand alone
HANDOFF_DIR ?= build/handoff

.PHONY: handoff handoff-release-1.2 handoff-views
handoff: eco-final
	$(MAKE) --no-print-directory RESULTS_DIR=$(ECO_RESULTS) HANDOFF_DIR=$(HANDOFF_DIR) \
	  -o $(ECO_RESULTS)/8_route.odb -o $(ECO_RESULTS)/9_final.gds -o $(ECO_RESULTS)/9_final.def handoff-views

handoff-release-1.2: flow-final
	$(MAKE) --no-print-directory handoff-views

handoff-views: flow-final flow-views-check
	@mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS_DIR)/9_final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(VIEW_FILES) $(HANDOFF_DIR)/

clean:
	rm -rf $(SYNTH_DIR) $(RESULTS_DIR) build/signoff
