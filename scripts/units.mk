# Unit testbenches of the units that share multipliers
# Each bench drives its units alone with random inputs that change at every
# edge, computes the specification's formulas itself and compares every
# output before every edge, through two resets in mid-frame.

UNITS := $(BUILD)/units
UNIT_TIMEOUT ?= 120
UNIT_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v scripts/clock_gate.sv
CANCELLER_RTL := rtl/anhinga_pkg.sv rtl/clock_gate.sv rtl/sram_256x32.sv rtl/partial_product.sv rtl/image_gain.sv \
                 rtl/image_canceller.sv rtl/calibration.sv
TUNING_RTL := rtl/anhinga_pkg.sv rtl/clock_gate.sv rtl/sram_256x32.sv rtl/pipelined_product.sv rtl/cordic_vector.sv \
              rtl/tuning_loop.sv

.PHONY: units unit-canceller unit-tuning unit-ratio units-selftest

units: unit-canceller unit-tuning

# At another loop ratio (R=4 to 7) the benches run on a copy of the RTL with
# that ratio in the package, as synth-count builds it.
unit_rtl = $(if $(filter 8,$(R)),$(1),$(addprefix $(UNITS)/ratio$(R)/rtl/,$(notdir $(1))))
unit_folder = $(UNITS)/$(1)$(if $(filter 8,$(R)),,_r$(R))

unit-ratio:
	@test "$(R)" -ge 4 -a "$(R)" -le 8 || { echo "R must be 4 to 8"; exit 1; }
	@if [ "$(R)" != 8 ]; then \
	   mkdir -p $(UNITS)/ratio$(R)/rtl; \
	   cp $(RTL) $(UNITS)/ratio$(R)/rtl/; \
	   sed -i -E 's/(localparam int LOOP_RATIO = )[0-9]+;/\1$(R);/' $(UNITS)/ratio$(R)/rtl/anhinga_pkg.sv; \
	   grep -q 'LOOP_RATIO = $(R);' $(UNITS)/ratio$(R)/rtl/anhinga_pkg.sv || { echo "LOOP_RATIO not found in the package"; exit 1; }; \
	 fi

# one simulation: $(1) folder, $(2) RTL files, $(3) bench, $(4) top
define unit_simulate
	@mkdir -p $(1)
	@printf '%s\n' $(UNIT_MODELS) $(2) $(3) > $(1)/files.f
	@set +e; timeout $(UNIT_TIMEOUT) $(call SIM_RUN,$(1)/files.f,$(4)) > $(1)/sim.log 2>&1; echo $$? > $(1)/status
endef

# A run passes when it ends by itself with exactly one verdict, a pass.
# $(1) folder, $(2) verdict word
define unit_pass
	@grep -E '^[a-z]+: ' $(1)/sim.log | head -12 || true
	@status=$$(cat $(1)/status); test $$status -eq 0 || { tail -5 $(1)/sim.log; echo "the simulation in $(1) ended with $$status"; exit 1; }
	@test "$$(grep -cxE '$(2) (PASS|FAIL)' $(1)/sim.log)" -eq 1 || { echo "no single verdict in $(1)/sim.log"; exit 1; }
	@grep -qx '$(2) PASS' $(1)/sim.log || { echo "$(1): the unit differs from the specification"; exit 1; }
endef

# A broken copy must fail on a mismatch, not on a compile error or a time-out.
# $(1) folder, $(2) verdict word
define unit_refused
	@grep -E '^[a-z]+: ' $(1)/sim.log | head -4 || true
	@test "$$(grep -cxE '$(2) (PASS|FAIL)' $(1)/sim.log)" -eq 1 || { echo "no single verdict in $(1)/sim.log"; exit 1; }
	@grep -qx '$(2) FAIL' $(1)/sim.log || { echo "$(1): the bench passed a broken unit"; exit 1; }
	@grep -q ': mismatch at edge' $(1)/sim.log || { echo "$(1): the bench failed without a mismatch"; exit 1; }
	@test "$$(cat $(1)/status)" -ne 0 || { echo "$(1): the simulation failed the unit but exited 0"; exit 1; }
endef

unit-canceller: $(UNIT_MODELS) $(CANCELLER_RTL) tests/canceller/canceller_tb.sv unit-ratio
	$(call unit_simulate,$(call unit_folder,canceller),$(call unit_rtl,$(CANCELLER_RTL)),tests/canceller/canceller_tb.sv,canceller_tb)
	$(call unit_pass,$(call unit_folder,canceller),CANCELLER)

unit-tuning: $(UNIT_MODELS) $(TUNING_RTL) tests/tuning/tuning_tb.sv unit-ratio
	$(call unit_simulate,$(call unit_folder,tuning),$(call unit_rtl,$(TUNING_RTL)),tests/tuning/tuning_tb.sv,tuning_tb)
	$(call unit_pass,$(call unit_folder,tuning),TUNING)

# A copy of the RTL with one slot broken. $(1) folder, $(2) RTL files,
# $(3) file to break, $(4) sed expression
define unit_break
	@rm -rf $(1) && mkdir -p $(1)/rtl
	@cp $(2) $(1)/rtl/
	@sed -i -e "$(4)" $(1)/rtl/$(notdir $(3))
	@! cmp -s $(3) $(1)/rtl/$(notdir $(3)) || { echo "$(1): the sed expression changed nothing in $(3)"; exit 1; }
endef

# Each bench must refuse a unit with one slot wrong:
# - multiplier A takes E_i in place of E_q at T_k + 5, so W_q is wrong,
# - the adder adds the calibration's real-part products at T_k + 3,
# - the tuning loop's multiplier takes KP first and KI second.
UNIT_SELFTEST := $(UNITS)/selftest

units-selftest: $(UNIT_MODELS) $(CANCELLER_RTL) $(TUNING_RTL) tests/canceller/canceller_tb.sv tests/tuning/tuning_tb.sv
	$(call unit_break,$(UNIT_SELFTEST)/phasor_slot,$(CANCELLER_RTL),rtl/image_canceller.sv,s/3'd4: factor_a = phasor_q;/3'd4: factor_a = phasor_i;/)
	$(call unit_simulate,$(UNIT_SELFTEST)/phasor_slot,$(addprefix $(UNIT_SELFTEST)/phasor_slot/rtl/,$(notdir $(CANCELLER_RTL))),tests/canceller/canceller_tb.sv,canceller_tb)
	$(call unit_refused,$(UNIT_SELFTEST)/phasor_slot,CANCELLER)
	$(call unit_break,$(UNIT_SELFTEST)/real_sum,$(CANCELLER_RTL),rtl/image_canceller.sv,s/invert_b = frame_phase == 3'd0 || frame_phase == 3'd2 ||/invert_b = frame_phase == 3'd0 ||/)
	$(call unit_simulate,$(UNIT_SELFTEST)/real_sum,$(addprefix $(UNIT_SELFTEST)/real_sum/rtl/,$(notdir $(CANCELLER_RTL))),tests/canceller/canceller_tb.sv,canceller_tb)
	$(call unit_refused,$(UNIT_SELFTEST)/real_sum,CANCELLER)
	$(call unit_break,$(UNIT_SELFTEST)/gain_order,$(TUNING_RTL),rtl/tuning_loop.sv,s/multiply_edge ? ki_frame : kp_frame/multiply_edge ? kp_frame : ki_frame/)
	$(call unit_simulate,$(UNIT_SELFTEST)/gain_order,$(addprefix $(UNIT_SELFTEST)/gain_order/rtl/,$(notdir $(TUNING_RTL))),tests/tuning/tuning_tb.sv,tuning_tb)
	$(call unit_refused,$(UNIT_SELFTEST)/gain_order,TUNING)
	@echo "unit benches refuse a wrong phasor slot, a wrong calibration sum and swapped tuning gains as expected"
