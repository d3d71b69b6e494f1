# revision 3 is an ECO on revision 2's routed layout (release 1.3), which is
# itself an ECO on release 1.2's; a make with ECO_REVISION=2 builds release 1.3
ECO_REVISION ?= 3
ifeq ($(ECO_REVISION),2)
ECO_DIR = build/eco
ECO_START = $(RESULTS_DIR)
ECO_PATCH = eco/rtl.patch
ECO_TESTS_PATCH = eco/tests.patch
ECO_SIGNOFF_CONFIG = signoff/mazzano_eco.toml
ECO_SIGNOFF_RUN = build/signoff/mazzano-eco
else ifeq ($(ECO_REVISION),3)
ECO_DIR = build/eco3
ECO_START = build/eco/flow
ECO_PATCH = eco/rtl.patch eco/rtl_r3.patch
ECO_TESTS_PATCH = eco/tests.patch eco/tests_r3.patch eco/tests_table.patch
ECO_SIGNOFF_CONFIG = signoff/mazzano_eco3.toml
ECO_SIGNOFF_RUN = build/signoff/mazzano-eco3
else
$(error ECO_REVISION must be 2 or 3)
endif
ECO_RTL_FILES = $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_RTL_STAMP = $(ECO_DIR)/rtl/.patched
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/mazzano.v
ECO_CONES = $(ECO_DIR)/cones.tcl
# --whole-cones copies the cones down to registers, ports and macros, and
# shares no logic of the routed netlist
ECO_CONES_FLAGS ?=
export ECO_RESULTS = $(ECO_DIR)/flow
ECO_LOGS = $(ECO_RESULTS)/logs

# The GDS is made by a second make whose RESULTS_DIR is the ECO's folder, with
# the release's own recipe from flow.mk, so the ECO's rules stand aside there.
ifneq ($(RESULTS_DIR),$(ECO_RESULTS))

# patched copy of the RTL
$(ECO_RTL_STAMP): $(wildcard rtl/*) $(ECO_PATCH)
	@rm -rf $(ECO_DIR)/rtl
	@mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	for file in $(ECO_PATCH); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR) < $$file || exit 1; done
	@touch $@

$(ECO_RTL_FILES): | $(ECO_RTL_STAMP) ;

# the start's netlist and chain report are written with its routed database
$(ECO_START)/8_route.v $(ECO_START)/reports/scan_chains.txt: | $(ECO_START)/8_route.odb ;

# revision 2's layout and RTL come from a make of their own, which leaves
# them untouched when they are up to date
ifeq ($(ECO_REVISION),3)
$(ECO_START)/8_route.odb: eco-force
	$(MAKE) --no-print-directory ECO_REVISION=2 eco-route

.PHONY: eco-force eco-rtl-r2
eco-force:
eco-rtl-r2:
	$(MAKE) --no-print-directory ECO_REVISION=2 eco-rtl
endif

# patched copies of the testbench and of the netlist MBIST test
ECO_TB_FILES = $(addprefix $(ECO_DIR)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')) \
	$(ECO_DIR)/tests/mbist_fault/tb_mbist_netlist.sv

$(ECO_DIR)/tb/.patched: $(wildcard tb/*.sv) tests/mbist_fault/tb_mbist_netlist.sv $(ECO_TESTS_PATCH)
	@rm -rf $(ECO_DIR)/tb $(ECO_DIR)/tests
	@mkdir -p $(ECO_DIR)/tests/mbist_fault
	cp -r tb $(ECO_DIR)/tb
	cp tests/mbist_fault/tb_mbist_netlist.sv $(ECO_DIR)/tests/mbist_fault/
	for file in $(ECO_TESTS_PATCH); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR) < $$file || exit 1; done
	@touch $@

$(ECO_TB_FILES): $(ECO_DIR)/tb/.patched ;

.PHONY: eco-tests
eco-tests: $(ECO_DIR)/tb/.patched

# changed registers and the cones that feed them
$(ECO_CONES): $(ECO_NETLIST) $(ECO_START)/8_route.v flow/scripts/eco_cones.py
	set -o pipefail; $(PYTHON) flow/scripts/eco_cones.py --routed $(ECO_START)/8_route.v --new $(ECO_NETLIST) \
	  --liberty $(SLOW_LIB_FILES) --held-low scan_en $(SCAN_OUT_SELECT)/p2c $(ECO_CONES_FLAGS) --out $@ | tee $(ECO_DIR)/cones.log

# layout steps, each on the database of the one before
define eco_step
	@mkdir -p $(ECO_LOGS) $(ECO_RESULTS)/reports
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	  ECO_STEP=$(1) ECO_START=$(ECO_START) ECO_CONES=$(ECO_CONES) $(PNR) flow/eco.tcl > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -40 $(ECO_LOGS)/$(1).log; echo "eco: $(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; }; \
	  grep "^eco:" $(ECO_LOGS)/$(1).log; echo "eco: $(1) took $$(( $$(date +%s) - start )) s"
endef

ECO_STEP_SCRIPTS = flow/eco.tcl flow/scenes.tcl flow/settings.mk

$(ECO_RESULTS)/8_1_netlist.odb: $(ECO_START)/8_route.odb $(ECO_CONES) $(ECO_STEP_SCRIPTS)
	$(call eco_step,netlist)

$(ECO_RESULTS)/8_2_scan.odb: $(ECO_RESULTS)/8_1_netlist.odb $(ECO_START)/reports/scan_chains.txt $(ECO_STEP_SCRIPTS)
	$(call eco_step,scan)

$(ECO_RESULTS)/8_3_place.odb: $(ECO_RESULTS)/8_2_scan.odb $(ECO_STEP_SCRIPTS)
	$(call eco_step,place)

$(ECO_RESULTS)/8_4_repair.odb: $(ECO_RESULTS)/8_3_place.odb $(ECO_STEP_SCRIPTS)
	$(call eco_step,repair)

$(ECO_RESULTS)/8_route.odb: $(ECO_RESULTS)/8_4_repair.odb flow/clock_arrivals.tcl $(ECO_STEP_SCRIPTS)
	$(call eco_step,route)

$(ECO_RESULTS)/8_route.def $(ECO_RESULTS)/8_route.v: $(ECO_RESULTS)/8_route.odb ;

# the release's GDS recipe on the ECO's routed DEF; the second make takes the
# routed database as given (-o), so the old GDS goes first
$(ECO_RESULTS)/9_final.gds $(ECO_RESULTS)/9_final.def &: $(ECO_RESULTS)/8_route.odb flow/scripts/stream.py flow/scripts/fill.py
	rm -f $(ECO_RESULTS)/9_final.gds $(ECO_RESULTS)/9_final.def
	$(MAKE) --no-print-directory RESULTS_DIR=$(ECO_RESULTS) -o $(ECO_RESULTS)/8_route.odb \
	  $(ECO_RESULTS)/9_final.gds $(ECO_RESULTS)/9_final.def

.PHONY: eco-rtl eco-synth eco-cones eco-netlist eco-scan eco-place eco-repair eco-route eco-final eco-equiv eco-scan-shift
eco-rtl: $(ECO_RTL_STAMP)
eco-synth: $(ECO_NETLIST)
eco-cones: $(ECO_CONES)
eco-netlist: $(ECO_RESULTS)/8_1_netlist.odb
eco-scan: $(ECO_RESULTS)/8_2_scan.odb
eco-place: $(ECO_RESULTS)/8_3_place.odb
eco-repair: $(ECO_RESULTS)/8_4_repair.odb
eco-route: $(ECO_RESULTS)/8_route.odb
eco-final: $(ECO_RESULTS)/9_final.gds $(ECO_RESULTS)/9_final.def

# the chains of the ECO's routed netlist shifted
eco-scan-shift: $(ECO_RESULTS)/8_route.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_RESULTS)/8_route.v CHECKS_DIR=$(ECO_DIR)/checks

endif

# the routed ECO'd chip with rings around the added cells, which the
# picture alone shows a pixel or two wide
$(ECO_RESULTS)/8_route_eco.png: $(ECO_RESULTS)/8_route.odb flow/eco_picture.tcl flow/scripts/mark_cells.py
	@echo "eco: picture"
	@PICTURE_DEF=$(ECO_RESULTS)/8_route.def PICTURE_PNG=$(ECO_RESULTS)/8_route_plain.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/eco_picture.tcl > $(ECO_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/picture.log; exit 1; }
	@$(PYTHON) flow/scripts/mark_cells.py --png $(ECO_RESULTS)/8_route_plain.png --def $(ECO_RESULTS)/8_route.def \
	  --changes $(ECO_RESULTS)/reports/eco_changes.txt --out $@

.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/8_route_eco.png
