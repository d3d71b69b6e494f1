SHELL = /bin/bash
PYTHON ?= python3

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_PARTS := $(wildcard constraints/*.sdc)

SIGNOFF_CONFIG = signoff/mazzano.toml
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j 8

include flow/flow.mk

FLOW_NETLIST = $(RESULTS_DIR)/5_place.v
PLACED_DEF = $(RESULTS_DIR)/5_place.def

include tools/tools.mk
include tests/checks.mk

.PHONY: all synth equiv test signoff signoff-function signoff-early clean

all: synth

synth: $(SYNTH_NETLIST)

equiv: equiv-synth

# written beside the placed database
$(FLOW_NETLIST) $(PLACED_DEF): $(RESULTS_DIR)/5_place.odb ;

# checks that CI runs
test: signoff-function flow-place equiv-flow signoff-early flow-check flow-check-test \
	scan-shift scan-shift-test xcheck xcheck-test mbist-netlist mbist-netlist-test current-density-test idle-power-test idle-breakdown-test hold-cells-test ir-map-test \
	gating-units gating-units-test

signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early

# full sign-off, outside CI
# the project's own checks run on the routed netlist even where sign-off fails, and
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
# equiv proves the synthesized netlist against the RTL, which with sign-off's equiv
# stands in for sign-off's RTL comparison while that one fails only in the whole run
SIGNOFF_FLAGS ?=
signoff: flow-final
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k equiv scan-shift xcheck current-density reports idle-power idle-breakdown mbist-netlist hold-cells FLOW_NETLIST=$(RESULTS_DIR)/8_route.v || status=1; \
	exit $$status

# hand-off views
HANDOFF_DIR ?= build/handoff

.PHONY: handoff
handoff: flow-final flow-views-check
	@mkdir -p $(HANDOFF_DIR)
	cp $(RESULTS_DIR)/9_final.gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds
	cp $(VIEW_FILES) $(HANDOFF_DIR)/

clean:
	rm -rf $(SYNTH_DIR) $(RESULTS_DIR) build/signoff
