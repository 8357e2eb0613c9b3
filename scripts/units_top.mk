# Unit testbenches of the top's units

TOP_UNITS := $(BUILD)/units/top
SETPOINT_TIMEOUT ?= 120

# Program setpoint against the specification's formulas. SETPOINT_RTL may
# name another copy of the unit, which the self-test does.
SETPOINT_RTL ?= rtl/program_setpoint.sv
SETPOINT_UNIT := $(TOP_UNITS)/program_setpoint
SETPOINT_SELFTEST := $(TOP_UNITS)/selftest/program_setpoint
setpoint_sources = scripts/clock_gate.sv rtl/anhinga_pkg.sv rtl/clock_gate.sv rtl/cordic_rotate.sv rtl/square_root.sv \
                   rtl/split_multiplier.sv rtl/top_multiplier.sv $(1) tests/program_setpoint/program_setpoint_tb.sv

.PHONY: unit-setpoint unit-setpoint-selftest

# One run: $(1) folder, $(2) the unit's source. The run must end by itself
# with exactly one verdict.
define setpoint_simulate
	@mkdir -p $(1)
	@printf '%s\n' $(call setpoint_sources,$(2)) > $(1)/files.f
	@set +e; timeout $(SETPOINT_TIMEOUT) $(call SIM_RUN,$(1)/files.f,program_setpoint_tb) > $(1)/sim.log 2>&1; \
	 echo $$? > $(1)/status
	@grep -E '^setpoint: [0-9]+ cycles|^SETPOINT (PASS|FAIL)' $(1)/sim.log || true
	@test "$$(grep -cxE 'SETPOINT (PASS|FAIL)' $(1)/sim.log)" -eq 1 \
	 || { tail -5 $(1)/sim.log; echo "no single verdict in $(1)/sim.log"; exit 1; }
endef

unit-setpoint:
	$(call setpoint_simulate,$(SETPOINT_UNIT),$(SETPOINT_RTL))
	@test "$$(cat $(SETPOINT_UNIT)/status)" -eq 0 || { echo "the simulation ended with $$(cat $(SETPOINT_UNIT)/status)"; exit 1; }
	@grep -qx 'SETPOINT PASS' $(SETPOINT_UNIT)/sim.log || { grep -m5 '^setpoint: error' $(SETPOINT_UNIT)/sim.log; exit 1; }

# The bench must refuse two broken copies of the unit: c rounded down
# instead of up, and Q_i registered without the accumulator (G3 alone).
# Each must fail on mismatches at the pins, not on a compile error.
SETPOINT_BROKEN_ROUNDING := s/ROUND_UP = 35'sd32767;/ROUND_UP = 35'sd0;/
SETPOINT_BROKEN_ACCUMULATOR := s/QUAD_HOLD_PHASE, OUTPUT_PHASE: addend = accumulator;/QUAD_HOLD_PHASE: addend = accumulator;/

define setpoint_refused
	@mkdir -p $(SETPOINT_SELFTEST)/$(1)
	@sed "$(2)" $(SETPOINT_RTL) > $(SETPOINT_SELFTEST)/$(1)/program_setpoint.sv
	@! cmp -s $(SETPOINT_RTL) $(SETPOINT_SELFTEST)/$(1)/program_setpoint.sv \
	 || { echo "the $(1) copy equals $(SETPOINT_RTL)"; exit 1; }
	$(call setpoint_simulate,$(SETPOINT_SELFTEST)/$(1),$(SETPOINT_SELFTEST)/$(1)/program_setpoint.sv)
	@grep -qx 'SETPOINT FAIL' $(SETPOINT_SELFTEST)/$(1)/sim.log || { echo "the bench passed the $(1) copy"; exit 1; }
	@grep -q '^setpoint: error at cycle ' $(SETPOINT_SELFTEST)/$(1)/sim.log \
	 || { echo "the $(1) copy failed without a mismatch at the pins"; exit 1; }
	@test "$$(cat $(SETPOINT_SELFTEST)/$(1)/status)" -ne 0 || { echo "the $(1) run failed with exit status 0"; exit 1; }
endef

unit-setpoint-selftest:
	$(call setpoint_refused,rounding,$(SETPOINT_BROKEN_ROUNDING))
	$(call setpoint_refused,accumulator,$(SETPOINT_BROKEN_ACCUMULATOR))
	@echo "program_setpoint bench refuses both broken copies as expected"
