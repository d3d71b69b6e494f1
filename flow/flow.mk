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
$(RESULTS_DIR)/6_cts.odb: $(RESULTS_DIR)/5_place.odb flow/cts.tcl flow/clock_arrivals.tcl flow/scenes.tcl $(FLOW_SCRIPTS) $(wildcard $(SDC_FILE))
	$(call run_stage,cts)

$(RESULTS_DIR)/7_global_route.odb: $(RESULTS_DIR)/6_cts.odb flow/global_route.tcl flow/scenes.tcl $(FLOW_SCRIPTS)
	$(call run_stage,global_route)

$(RESULTS_DIR)/8_route.odb: $(RESULTS_DIR)/7_global_route.odb flow/detailed_route.tcl flow/clock_arrivals.tcl flow/scenes.tcl $(FLOW_SCRIPTS)
	$(call run_stage,detailed_route)

.PHONY: flow-cts flow-global-route flow-route
flow-cts: $(RESULTS_DIR)/6_cts.odb
flow-global-route: $(RESULTS_DIR)/7_global_route.odb
flow-route: $(RESULTS_DIR)/8_route.odb

# KLAYOUT_PATH points at the technology folder, because the kit's seal ring
# script needs its PCell library from there. Fill is the flow's own, tile by
# tile, because the kit's fill scripts ran for over 18 minutes on Metal1 alone
# at this die size.
KLAYOUT_KIT = KLAYOUT_PATH=$(KLAYOUT_TECH) PDK=ihp-sg13g2 klayout -n sg13g2 -zz

$(RESULTS_DIR)/9_final.gds: $(RESULTS_DIR)/8_route.odb flow/scripts/stream.py flow/scripts/fill.py $(FLOW_SCRIPTS)
	@echo "flow: gds"
	@$(PYTHON) flow/scripts/stream.py --def $(RESULTS_DIR)/8_route.def --lef $(TECH_LEF) $(SC_LEF) $(IO_LEF) $(BONDPAD_LEF) $(MACRO_LEFS) \
	  --cells $(STREAM_CELLS) --map $(KLAYOUT_TECH)/tech/sg13g2.map --top $(DESIGN_NAME) --out $(RESULTS_DIR)/9_stream.gds \
	  > $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	@size=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit}' $(RESULTS_DIR)/8_route.def); \
	  $(KLAYOUT_KIT) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd input=$(RESULTS_DIR)/9_stream.gds \
	  -rd width=$${size% *} -rd height=$${size#* } -rd output=$(RESULTS_DIR)/9_sealed.gds >> $(FLOW_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	@$(PYTHON) flow/scripts/fill.py $(RESULTS_DIR)/9_sealed.gds --top $(DESIGN_NAME) --out $@ >> $(FLOW_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	@grep -E "^(stream|fill):" $(FLOW_LOGS)/gds.log

$(RESULTS_DIR)/9_final.def: $(RESULTS_DIR)/9_final.gds
	cp $(RESULTS_DIR)/8_route.def $@

.PHONY: flow-gds flow-final
flow-gds: $(RESULTS_DIR)/9_final.gds
flow-final: $(RESULTS_DIR)/9_final.gds $(RESULTS_DIR)/9_final.def

# hand-off views
export VIEWS_DIR = $(RESULTS_DIR)/views
export MBIST_SDC_FILE = constraints/mbist.sdc
VIEW_MODES = func scan mbist
VIEW_CORNERS = slow typ fast
VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_typ = $(TYP_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)
# sign-off's capacitance factors
VIEW_CAP_SCALE_slow = 1.12
VIEW_CAP_SCALE_typ = 1
VIEW_CAP_SCALE_fast = 0.88
# the open timer reads the models back
MODEL_READER ?= sta -no_init -exit

VIEW_DESIGN_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v $(foreach mode,$(VIEW_MODES),_$(mode).sdc))
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_FILES = $(VIEW_DESIGN_FILES) $(VIEW_MODELS) $(VIEWS_DIR)/$(DESIGN_NAME).spef

$(VIEW_DESIGN_FILES) &: $(RESULTS_DIR)/8_route.odb flow/views.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: views"
	@$(PNR) flow/views.tcl > $(FLOW_LOGS)/views.log 2>&1 || { tail -20 $(FLOW_LOGS)/views.log; exit 1; }

# the port nets keep their pins without the bond pad metal, which the
# router's extraction counts as 1.6 to 1.8 pF of wire on each
$(VIEWS_DIR)/$(DESIGN_NAME).spef: $(RESULTS_DIR)/8_route.odb flow/scripts/spef_drop_nets.py
	@mkdir -p $(VIEWS_DIR)
	@echo "flow: views spef"
	@$(PYTHON) flow/scripts/spef_drop_nets.py $(RESULTS_DIR)/8_route.spef --port-nets pins --out $@

$(VIEWS_DIR)/parasitics_%.spef: $(VIEWS_DIR)/$(DESIGN_NAME).spef flow/scripts/spef_drop_nets.py
	@$(PYTHON) flow/scripts/spef_drop_nets.py $< --port-nets pins --cap-scale $(VIEW_CAP_SCALE_$*) --out $@

# the models read the func mode without its driving cells, which the model
# writer could count into every arc of a clock port
$(VIEWS_DIR)/timing_model.sdc: $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc
	@grep -v "^set_driving_cell" $< > $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/8_route.odb $(VIEWS_DIR)/parasitics_%.spef $(VIEWS_DIR)/timing_model.sdc \
  flow/scripts/timing_model.tcl
	@echo "flow: views $*"
	@VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIBS_$*)" VIEW_SPEF=$(VIEWS_DIR)/parasitics_$*.spef VIEW_SDC=$(VIEWS_DIR)/timing_model.sdc \
	  $(PNR) flow/scripts/timing_model.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/views_$*.log; exit 1; }

# $(1) the SDC to read back, $(2) its log
read_views = VIEW_SDC=$(1) $(PNR) flow/scripts/read_views.tcl > $(2) 2>&1

CHECK_VIEWS = $(PYTHON) flow/scripts/check_views.py --design $(DESIGN_NAME) \
	--routed-spef $(RESULTS_DIR)/8_route.spef --show-nets clk 'res_data[0]' \
	--def $(RESULTS_DIR)/9_final.def --bond-pad $(IO_BONDPAD_NAME) --bond-pad-size $(IO_BONDPAD_SIZE) \
	--show-ports irq res_valid 'res_data[0]' spi_miso tdo

.PHONY: flow-views flow-views-check flow-views-check-test
flow-views: $(VIEW_FILES)

flow-views-check: $(VIEW_FILES) $(RESULTS_DIR)/9_final.def
	@echo "flow: views check"
	@$(foreach mode,$(VIEW_MODES),$(call read_views,$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc,$(FLOW_LOGS)/read_views_$(mode).log) || true;)
	@VIEW_CORNERS="$(VIEW_CORNERS)" $(MODEL_READER) flow/scripts/read_models.tcl > $(FLOW_LOGS)/read_models.log 2>&1 || true
	@$(CHECK_VIEWS) --spef $(VIEWS_DIR)/$(DESIGN_NAME).spef --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef \
	  --liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
	  --sdc $(foreach mode,$(VIEW_MODES),$(mode)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc) --model-sdc $(VIEWS_DIR)/timing_model.sdc \
	  --session-log $(foreach mode,$(VIEW_MODES),$(FLOW_LOGS)/read_views_$(mode).log) $(FLOW_LOGS)/read_models.log

# the check must refuse the router's SPEF with its bond pads, a LEF pin off
# its bond pad, models of swapped corners and an SDC with an unknown port
flow-views-check-test: $(VIEW_FILES) $(RESULTS_DIR)/9_final.def
	@mkdir -p $(VIEWS_DIR)/check_test
	@sed "\$$a set_false_path -to [get_ports no_such_port]" $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc > $(VIEWS_DIR)/check_test/unknown_port.sdc
	@$(call read_views,$(VIEWS_DIR)/check_test/unknown_port.sdc,$(VIEWS_DIR)/check_test/read_views.log) || true
	@$(PYTHON) flow/scripts/check_views_test.py --check "$(CHECK_VIEWS)" --views $(VIEWS_DIR) --design $(DESIGN_NAME) \
	  --session-log $(VIEWS_DIR)/check_test/read_views.log --work $(VIEWS_DIR)/check_test

$(RESULTS_DIR)/8_route.png: $(RESULTS_DIR)/8_route.odb flow/picture.tcl
	@echo "flow: routed picture"
	@PICTURE_DEF=$(RESULTS_DIR)/8_route.def PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/picture.tcl > $(FLOW_LOGS)/route_picture.log 2>&1 || { tail -20 $(FLOW_LOGS)/route_picture.log; exit 1; }
	@test -s $@ || { echo "flow: no picture written"; exit 1; }

.PHONY: flow-route-picture
flow-route-picture: $(RESULTS_DIR)/8_route.png

# clock skew and insertion delay
.PHONY: flow-clocks
flow-clocks: $(RESULTS_DIR)/8_route.odb
	$(PYTHON) flow/scripts/clock_tree.py $(RESULTS_DIR)/reports/cts_clock_arrivals.txt --early $(EARLY_CLOCK_REGISTERS)
	$(PYTHON) flow/scripts/clock_tree.py $(RESULTS_DIR)/reports/route_clock_arrivals.txt --early $(EARLY_CLOCK_REGISTERS)
