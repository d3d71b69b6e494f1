CHECKS_DIR ?= build/checks
GATING_DIR = $(CHECKS_DIR)/gating
GATING_UNITS = evq res_tx smp_rx regs
GATING_SEED ?= 1

include tools/unit_sim.mk

.PHONY: gating-units gating-units-two-state gating-units-test gating-copies

gating-units: $(addprefix gating-four-state-,$(GATING_UNITS))

gating-units-two-state: gating-copies $(addprefix gating-two-state-,$(GATING_UNITS))

gating-units-test: $(addprefix gating-broken-,$(GATING_UNITS))

gating-four-state-% gating-two-state-% gating-broken-%: UNIT_SIM_THREADS = 4

# release 1.1 copies as the generator writes them from git, outside CI,
# because a checkout may lack the history
gating-copies:
	@rm -rf $(GATING_DIR)/release
	@tests/gating/old_units.sh $(GATING_DIR)/release
	@for unit in $(GATING_UNITS); do \
	  cmp -s $(GATING_DIR)/release/$${unit}_r11.sv tests/cases/gating/$${unit}_r11.sv \
	    || { echo "gating-copies: tests/cases/gating/$${unit}_r11.sv is not release 1.1, run tests/gating/old_units.sh"; exit 1; }; \
	done

gating-four-state-%:
	@mkdir -p $(GATING_DIR)/logs
	@echo "$@"
	@( $(call four_state_run,tests/gating/$*.f,tb_$*_gating,$(GATING_DIR)/logs/$@.log,,rtl/$*.sv,+seed=$(GATING_SEED)) ) \
	  || { grep -m1 -E "mismatch|not reached|blocks" $(GATING_DIR)/logs/$@.log; exit 1; }

gating-two-state-%:
	@mkdir -p $(GATING_DIR)/logs
	@echo "$@"
	@( $(call two_state_run,tests/gating/$*.f,tb_$*_gating,$(GATING_DIR)/logs/$@.log,,rtl/$*.sv,+seed=$(GATING_SEED),$(GATING_DIR)/two_state/$*) ) \
	  || { grep -m1 -E "mismatch|not reached|blocks" $(GATING_DIR)/logs/$@.log; exit 1; }

# one term taken out of each new gate enable, which the lockstep bench must catch
GATING_BREAK_evq = /^ *| spi_advance$$/d
GATING_BREAK_res_tx = s/ | res_avail | / | /
GATING_BREAK_smp_rx = /^ *| req_r$$/d
GATING_BREAK_regs = s/ | time_carry | / | /

gating-broken-%:
	@mkdir -p $(GATING_DIR)/broken $(GATING_DIR)/logs
	@sed '$(GATING_BREAK_$*)' rtl/$*.sv > $(GATING_DIR)/broken/$*.sv
	@! cmp -s rtl/$*.sv $(GATING_DIR)/broken/$*.sv \
	  || { echo "$@: FAIL, '$(GATING_BREAK_$*)' changed nothing in rtl/$*.sv"; exit 1; }
	@if ( $(call four_state_run,tests/gating/$*.f,tb_$*_gating,$(GATING_DIR)/logs/$@.log,,$(GATING_DIR)/broken/$*.sv,+seed=$(GATING_SEED)) ); then \
	  echo "$@: FAIL, the broken copy passed"; exit 1; \
	elif ! grep -q "mismatch in cycle" $(GATING_DIR)/logs/$@.log; then \
	  echo "$@: FAIL, the broken copy stopped without a mismatch"; exit 1; \
	else echo "$@: PASS, the broken copy failed"; grep -m1 "mismatch in cycle" $(GATING_DIR)/logs/$@.log; fi
