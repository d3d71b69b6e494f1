ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/units_b/mbist_fault
SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_1024x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

include $(ROOT)/tools/unit_sim.mk

# memory index: rings 0 to 3, accumulators 4 to 7, banks 8 to 11
clean_ARGS :=
ring1_stuck0_ARGS := +fault_memory=1 +fault_address=517 +fault_bit=40 +fault_value=0
acc2_stuck1_ARGS := +fault_memory=6 +fault_address=0 +fault_bit=63 +fault_value=1
bank3_stuck0_ARGS := +fault_memory=11 +fault_address=1023 +fault_bit=31 +fault_value=0
bank0_stuck1_ARGS := +fault_memory=8 +fault_address=300 +fault_bit=5 +fault_value=1
abort_bit_ARGS := +abort=bit
abort_trst_ARGS := +abort=trst
abort_tms_ARGS := +abort=tms

CASES := clean ring1_stuck0 acc2_stuck1 bank3_stuck0 bank0_stuck1 abort_bit abort_trst abort_tms

.PHONY: all four-state two-state two-state-build

all: four-state two-state

four-state: $(addprefix four-state-,$(CASES))

two-state: $(addprefix two-state-,$(CASES))

four-state-%:
	@mkdir -p $(BUILD)
	@echo "$@"
	@cd $(ROOT) && $(call four_state_run,tests/mbist_fault/mbist_fault.f,tb_mbist_fault,$(BUILD)/$@.log,FUNCTIONAL,$(SRAM_MODELS),$($*_ARGS))

# one build serves every case
two-state-build:
	@mkdir -p $(BUILD)
	@cd $(ROOT) && $(call two_state_build,tests/mbist_fault/mbist_fault.f,tb_mbist_fault,$(BUILD)/two_state,FUNCTIONAL,$(SRAM_MODELS),,$(BUILD)/two_state)

two-state-%: two-state-build
	@echo "$@"
	@cd $(ROOT) && $(call two_state_exec,,tb_mbist_fault,$(BUILD)/$@.log,,,$($*_ARGS),$(BUILD)/two_state)
