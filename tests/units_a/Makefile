ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/units_a

include $(ROOT)/tools/unit_sim.mk

CHAN_RUNS := 0 1 2 3
COUNT_RUNS := 3 4 5

.PHONY: all four-state two-state vectors

all: four-state two-state

four-state: $(addprefix four-state-chan-,$(CHAN_RUNS)) $(addprefix four-state-sched-,$(COUNT_RUNS)) \
	$(addprefix four-state-smp_rx-,$(COUNT_RUNS))

two-state: $(addprefix two-state-chan-,$(CHAN_RUNS)) $(addprefix two-state-sched-,$(COUNT_RUNS)) \
	$(addprefix two-state-smp_rx-,$(COUNT_RUNS))

vectors: $(foreach c,$(CHAN_RUNS),$(BUILD)/chan_det_$(c).hex)

$(BUILD)/chan_det_%.hex: chan_det_vectors.py $(ROOT)/model/detector.py
	@mkdir -p $(BUILD)
	python3 chan_det_vectors.py --channel $* $@

four-state-chan-%: $(BUILD)/chan_det_%.hex
	@mkdir -p $(BUILD)/logs
	@echo "$@"
	@cd $(ROOT) && $(call four_state_run,tests/units_a/chan.f,chan_tb,$(BUILD)/logs/$@.log,,-G CH=$*,+vectors=$<)

two-state-chan-%: $(BUILD)/chan_det_%.hex
	@mkdir -p $(BUILD)/logs
	@echo "$@"
	@cd $(ROOT) && $(call two_state_run,tests/units_a/chan.f,chan_tb,$(BUILD)/logs/$@.log,,-GCH=$*,+vectors=$<,$(BUILD)/two_state/chan_$*)

four-state-sched-%:
	@mkdir -p $(BUILD)/logs
	@echo "$@"
	@cd $(ROOT) && $(call four_state_run,tests/units_a/sched.f,sched_tb,$(BUILD)/logs/$@.log,,-G CHANNELS=$*)

two-state-sched-%:
	@mkdir -p $(BUILD)/logs
	@echo "$@"
	@cd $(ROOT) && $(call two_state_run,tests/units_a/sched.f,sched_tb,$(BUILD)/logs/$@.log,,-GCHANNELS=$*,,$(BUILD)/two_state/sched_$*)

four-state-smp_rx-%:
	@mkdir -p $(BUILD)/logs
	@echo "$@"
	@cd $(ROOT) && $(call four_state_run,tests/units_a/smp_rx.f,smp_rx_tb,$(BUILD)/logs/$@.log,,-G CHANNELS=$*)

two-state-smp_rx-%:
	@mkdir -p $(BUILD)/logs
	@echo "$@"
	@cd $(ROOT) && $(call two_state_run,tests/units_a/smp_rx.f,smp_rx_tb,$(BUILD)/logs/$@.log,,-GCHANNELS=$*,,$(BUILD)/two_state/smp_rx_$*)
