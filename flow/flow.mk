include flow/settings.mk

.DELETE_ON_ERROR:

# the router's command line, with its thread count, comes from the tools' include
PNR ?= $(error PNR is not set)
PYTHON ?= python3
LAYOUT_VIEWER ?= openroad -no_init -exit
PICTURE_RESOLUTION ?= 1.5

FLOW_LOGS = $(RESULTS_DIR)/logs
FLOW_REPORTS = $(RESULTS_DIR)/reports
FLOW_SCRIPTS = flow/settings.mk flow/scan_map.tcl

define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@echo "flow: $(1)"
	@$(PNR) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -40 $(FLOW_LOGS)/$(1).log; echo "flow: $(1) failed, see $(FLOW_LOGS)/$(1).log"; exit 1; }
endef

$(RESULTS_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_SCRIPTS)
	$(call run_stage,floorplan)

$(RESULTS_DIR)/2_macros.odb: $(RESULTS_DIR)/1_floorplan.odb flow/macros.tcl $(FLOW_SCRIPTS)
	$(call run_stage,macros)

$(RESULTS_DIR)/3_grid.odb: $(RESULTS_DIR)/2_macros.odb flow/grid.tcl $(FLOW_SCRIPTS)
	$(call run_stage,grid)

$(RESULTS_DIR)/4_scan.odb: $(RESULTS_DIR)/3_grid.odb flow/scan.tcl $(FLOW_SCRIPTS)
	$(call run_stage,scan)

$(RESULTS_DIR)/5_place.odb: $(RESULTS_DIR)/4_scan.odb flow/place.tcl $(FLOW_SCRIPTS) $(wildcard $(SDC_FILE))
	$(call run_stage,place)

$(RESULTS_DIR)/5_place.png: $(RESULTS_DIR)/5_place.odb flow/picture.tcl
	@echo "flow: picture"
	@PICTURE_DEF=$(RESULTS_DIR)/5_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/picture.log; exit 1; }
	@test -s $@ || { echo "flow: no picture written"; exit 1; }

.PHONY: flow-floorplan flow-macros flow-grid flow-scan flow-place flow-picture flow-utilization flow-check flow-check-test
flow-floorplan: $(RESULTS_DIR)/1_floorplan.odb
flow-macros: $(RESULTS_DIR)/2_macros.odb
flow-grid: $(RESULTS_DIR)/3_grid.odb
flow-scan: $(RESULTS_DIR)/4_scan.odb
flow-place: $(RESULTS_DIR)/5_place.odb
flow-picture: $(RESULTS_DIR)/5_place.png

flow-utilization: $(RESULTS_DIR)/4_scan.odb
	$(PYTHON) flow/scripts/utilization.py $(RESULTS_DIR)/4_scan.def

flow-check: $(RESULTS_DIR)/5_place.odb
	$(PYTHON) flow/scripts/check_floorplan.py --def $(RESULTS_DIR)/5_place.def --utilization-def $(RESULTS_DIR)/4_scan.def \
	  --settings flow/settings.mk --pad-map doc/pad_map.rst

flow-check-test: $(RESULTS_DIR)/5_place.odb
	$(PYTHON) flow/scripts/check_floorplan_test.py --def $(RESULTS_DIR)/5_place.def --work $(RESULTS_DIR)/check_test

# clock tree, routing and the GDS
$(RESULTS_DIR)/6_cts.odb: $(RESULTS_DIR)/5_place.odb flow/cts.tcl flow/clock_arrivals.tcl $(FLOW_SCRIPTS) $(wildcard $(SDC_FILE))
	$(call run_stage,cts)

$(RESULTS_DIR)/7_global_route.odb: $(RESULTS_DIR)/6_cts.odb flow/global_route.tcl $(FLOW_SCRIPTS)
	$(call run_stage,global_route)

$(RESULTS_DIR)/8_route.odb: $(RESULTS_DIR)/7_global_route.odb flow/detailed_route.tcl flow/clock_arrivals.tcl $(FLOW_SCRIPTS)
	$(call run_stage,detailed_route)

.PHONY: flow-cts flow-global-route flow-route
flow-cts: $(RESULTS_DIR)/6_cts.odb
flow-global-route: $(RESULTS_DIR)/7_global_route.odb
flow-route: $(RESULTS_DIR)/8_route.odb
