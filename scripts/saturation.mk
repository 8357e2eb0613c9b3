# Saturation flags of both levels
# The testbench drives the top at its pins, makes the partitions' drive and
# the sum loop clip, and reads drive_sat and loop_sat through the register
# port. It runs on the RTL, on the synthesized netlists and on the final
# netlists of a level or of a metal-only change.

# Release 1.2.1 has both flags, and the top's loop_sat is tested with the
# partition's. With SATURATION_LOOP_SAT = 0 the top's bit 3 must read 0, as
# in a design without the top's flag.
SATURATION_LOOP_SAT ?= 1

SATURATION_CHECKS := $(BUILD)/checks/saturation
SATURATION_TIMEOUT ?= 900

SATURATION_MODELS = $(SIM_CELLS) $(SIM_SRAMS)
SATURATION_RTL_SOURCES = $(SATURATION_MODELS) $(RTL)

# The bench runs at 115 MHz unless given another beat of reg_clk and core
# cycles. The RTL also runs at the release's 8.000 ns and at 8.081 ns, whose
# 40-cycle beat starts in another phase of the core clock.
SATURATION_BEAT_8000 := +beat_reg_cycles=10 +beat_core_cycles=25
SATURATION_BEAT_8081 := +beat_reg_cycles=40 +beat_core_cycles=99

SATURATION_CAVITY_NETLIST ?= $(BUILD)/cavity/final.v
SATURATION_TOP_NETLIST ?= $(BUILD)/anhinga/final.v

.PHONY: check-saturation check-saturation-netlist check-saturation-final

# One run: $(1) folder, $(2) design and models, $(3) further plusargs. The
# run must end by itself with exactly one verdict.
define saturation_simulate
	@for file in $(2); do test -s $$file || { echo "$$file is missing"; exit 1; }; done
	@mkdir -p $(1)
	@printf '%s\n' $(2) tests/saturation_tb.sv > $(1)/files.f
	@set +e; start=$$(date +%s); \
	 timeout $(SATURATION_TIMEOUT) $(call SIM_RUN,$(1)/files.f,saturation_tb) $(if $(filter 1,$(SATURATION_LOOP_SAT)),+loop_sat) $(3) \
	     > $(1)/sim.log 2>&1; \
	 echo $$? > $(1)/status; echo "simulation took $$(( $$(date +%s) - start )) s"
	@grep -E '^saturation:|^SATURATION (PASS|FAIL)' $(1)/sim.log || true
	@test "$$(grep -cxE 'SATURATION (PASS|FAIL)' $(1)/sim.log)" -eq 1 \
	 || { grep -E '^(ERROR|Error|error)' $(1)/sim.log || tail -5 $(1)/sim.log; echo "no single verdict in $(1)/sim.log"; exit 1; }
endef

# $(1) folder
define saturation_passed
	@test "$$(cat $(1)/status)" -eq 0 || { echo "the simulation in $(1) ended with $$(cat $(1)/status)"; exit 1; }
	@grep -qx 'SATURATION PASS' $(1)/sim.log || { echo "SATURATION FAIL, see $(1)/sim.log"; exit 1; }
endef

check-saturation: $(SATURATION_RTL_SOURCES) tests/saturation_tb.sv
	$(call saturation_simulate,$(SATURATION_CHECKS)/rtl,$(SATURATION_RTL_SOURCES))
	$(call saturation_passed,$(SATURATION_CHECKS)/rtl)
	$(call saturation_simulate,$(SATURATION_CHECKS)/rtl_8.000,$(SATURATION_RTL_SOURCES),$(SATURATION_BEAT_8000))
	$(call saturation_passed,$(SATURATION_CHECKS)/rtl_8.000)
	$(call saturation_simulate,$(SATURATION_CHECKS)/rtl_8.081,$(SATURATION_RTL_SOURCES),$(SATURATION_BEAT_8081))
	$(call saturation_passed,$(SATURATION_CHECKS)/rtl_8.081)

check-saturation-netlist: $(SATURATION_MODELS) $(BUILD)/cavity/synth.v $(BUILD)/anhinga/synth.v tests/saturation_tb.sv
	$(call saturation_simulate,$(SATURATION_CHECKS)/synth,$(SATURATION_MODELS) $(BUILD)/cavity/synth.v $(BUILD)/anhinga/synth.v)
	$(call saturation_passed,$(SATURATION_CHECKS)/synth)

# The final netlists are read where the flow left them, and never built here.
check-saturation-final: $(SATURATION_MODELS) tests/saturation_tb.sv
	$(call saturation_simulate,$(SATURATION_CHECKS)/final,$(SATURATION_MODELS) $(SATURATION_CAVITY_NETLIST) $(SATURATION_TOP_NETLIST))
	$(call saturation_passed,$(SATURATION_CHECKS)/final)
