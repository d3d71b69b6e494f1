ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/units_b

include $(ROOT)/tools/unit_sim.mk

BENCHES := evq res_tx clk_rst spi_regs tap

.PHONY: all four-state two-state

all: four-state two-state

four-state: $(addprefix four-state-,$(BENCHES))

two-state: $(addprefix two-state-,$(BENCHES))

four-state-%:
	@mkdir -p $(BUILD)/logs
	@echo "$@"
	@cd $(ROOT) && $(call four_state_run,tests/units_b/$*.f,tb_$*,$(BUILD)/logs/$@.log)

two-state-%:
	@mkdir -p $(BUILD)/logs
	@echo "$@"
	@cd $(ROOT) && $(call two_state_run,tests/units_b/$*.f,tb_$*,$(BUILD)/logs/$@.log,,,,$(BUILD)/two_state/$*)
