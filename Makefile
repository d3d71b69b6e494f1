SHELL = /bin/bash
PYTHON ?= python3

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_PARTS := $(wildcard constraints/*.sdc)

SIGNOFF_CONFIG = signoff/mazzano.toml
SIGNOFF = signoff run $(SIGNOFF_CONFIG) -j 4

include flow/flow.mk

FLOW_NETLIST = $(RESULTS_DIR)/5_place.v
PLACED_DEF = $(RESULTS_DIR)/5_place.def

include tools/tools.mk

.PHONY: all synth equiv test signoff signoff-function signoff-early clean

all: synth

synth: $(SYNTH_NETLIST)

equiv: equiv-synth

# written beside the placed database
$(FLOW_NETLIST) $(PLACED_DEF): $(RESULTS_DIR)/5_place.odb ;

# checks of every landing
test: signoff-function flow-place equiv-flow signoff-early flow-check flow-check-test

signoff-function:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/function

signoff-early: $(PLACED_DEF)
	$(SIGNOFF) --early $(PLACED_DEF) --out build/signoff/early

# full sign-off, outside CI
signoff: flow-final
	$(SIGNOFF)

clean:
	rm -rf $(SYNTH_DIR) $(RESULTS_DIR) build/signoff
