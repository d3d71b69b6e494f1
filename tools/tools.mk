SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/mazzano.v
SYNTH_HINTS = $(SYNTH_DIR)/hints
FLOW_THREADS ?= 6

# flow/flow.mk runs each layout stage as "$(PNR) SCRIPT"
PNR = laypnr -no_init -no_splash -exit -threads $(FLOW_THREADS)

# sourced by every layout stage after placement
export ROUTER_SETTINGS = tools/router_settings.tcl

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_PARTS) tools/synth.tcl design.json
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: gatesyn, 4 threads"
	@gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[012]|PROOF-001" $(SYNTH_DIR)/synth.log

.PHONY: equiv-synth equiv-flow
equiv-synth: $(SYNTH_NETLIST)
	tools/equiv.sh $(SYNTH_NETLIST) $(SYNTH_DIR)/equiv $(SYNTH_HINTS) noscan $(RTL_FILES)

equiv-flow: $(FLOW_NETLIST)
	tools/equiv.sh $(FLOW_NETLIST) $(SYNTH_DIR)/equiv_flow $(SYNTH_HINTS) scan $(RTL_FILES)

# the ECO's netlist, from the patched copy of the RTL
$(ECO_NETLIST): $(ECO_RTL_STAMP) $(SDC_PARTS) tools/synth.tcl design.json
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "synthesis: gatesyn, 4 threads, patched RTL"
	@gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[012]|PROOF-001" $(ECO_SYNTH_DIR)/synth.log

# the patched RTL against its synthesized netlist; sign-off's equiv then
# proves the ECO'd layout against that netlist, because the proof does not
# conclude on a routed netlist against RTL, release 1.2's included
.PHONY: eco-equiv
eco-equiv: $(ECO_NETLIST)
	tools/equiv.sh $(ECO_NETLIST) $(ECO_DIR)/equiv $(ECO_SYNTH_DIR)/hints noscan $(ECO_RTL_FILES)
