# Synthesis, lint and equivalence with the team's tools

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PNR ?= laypnr
FLOW_HOOKS ?= tools/hooks
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CLOCK_GATE := sg13g2_slgcp_1

# The metal revision of each level is a build setting, unset (0) in a
# release build; the build of a metal-only change sets it on the command
# line, as in make synth-cavity CAVITY_METAL_REVISION=1.
METAL_REVISION_SETTING_cavity := CAVITY_METAL_REVISION
METAL_REVISION_SETTING_anhinga := ANHINGA_METAL_REVISION
synth_defines = $(foreach setting,$(METAL_REVISION_SETTING_$(1)),$(if $($(setting)),$(setting)=$($(setting))))

# synthesis of one level
# $(1) level, $(2) output folder, $(3) RTL files, $(4) SDC, $(5) black boxes,
# $(6) reset inputs, $(7) further settings of synth.tcl
# The hash covers the content of every input and the settings, so a build is
# redone when one of them changes and never for a date alone.
define synth_level
$(2)/synth.hash: FORCE $(CELLS)/dont_use.txt
	@mkdir -p $$(@D)
	@{ $$(GATESYN) --version; \
	   echo "$(1) $(SYNTH_THREADS) $(SYNTH_CLOCK_GATE) $(5) $(6)$(if $(7), $(7)) defines $$(call synth_defines,$(1))"; \
	   echo "$(3)"; \
	   sha256sum $(3) $(4) $$(SYNTH_SCRIPT) $$(CELLS)/dont_use.txt $$(STD_SLOW_LIB) $$(SRAM_SLOW_LIBS) $$(TECH_LEF) $$(SIGNOFF_SDC); \
	 } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(2)/synth.v: $(2)/synth.hash
	@echo "synthesis of $(1) into $(2)"
	@rm -f $$@
	@$$(GATESYN) --run-record $(2)/synth.run.json $$(SYNTH_SCRIPT) \
	    top $(1) out $(2) threads $$(SYNTH_THREADS) mode func \
	    files "$(3)" resets "$(6)" sdc $(4) sdc_dir $$(dir $$(SIGNOFF_SDC)) blackbox "$(5)" defines "$$(call synth_defines,$(1))" \
	    std_lib $$(STD_SLOW_LIB) macro_libs "$$(SRAM_SLOW_LIBS)" tech_lef $$(TECH_LEF) \
	    dont_use $$(CELLS)/dont_use.txt clock_gate $$(SYNTH_CLOCK_GATE) $(7) \
	    > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-040|^cells|^registers|^area|^worst slack' $(2)/synth.log || true
	@test -s $$@
endef

$(eval $(call synth_level,cavity,$(BUILD)/cavity,$(RTL),constraints/cavity.sdc,,core_rst_n))
$(eval $(call synth_level,anhinga,$(BUILD)/anhinga,$(RTL),constraints/anhinga.sdc,cavity,core_rst_n reg_rst_n))

# Each level with its modules kept apart, for the area table alone. The flow
# never reads these netlists.
$(eval $(call synth_level,cavity,$(BUILD)/units/cavity,$(RTL),constraints/cavity.sdc,,core_rst_n,units 1))
$(eval $(call synth_level,anhinga,$(BUILD)/units/anhinga,$(RTL),constraints/anhinga.sdc,cavity,core_rst_n reg_rst_n,units 1))

synth-units: $(BUILD)/units/cavity/synth.v $(BUILD)/units/anhinga/synth.v

.PHONY: synth-units

# the same from a copy of the RTL with another loop ratio
$(foreach ratio,4 5 6 7 8,$(eval $(call synth_level,cavity,$(BUILD)/ratio$(ratio)/cavity,$(patsubst rtl/%,$(BUILD)/ratio$(ratio)/rtl/%,$(RTL)),constraints/cavity.sdc,,core_rst_n)))
$(foreach ratio,4 5 6 7 8,$(eval $(call synth_level,anhinga,$(BUILD)/ratio$(ratio)/anhinga,$(patsubst rtl/%,$(BUILD)/ratio$(ratio)/rtl/%,$(RTL)),constraints/anhinga.sdc,cavity,core_rst_n reg_rst_n)))

# lint of the RTL as the hand-written rules read it
lint: $(BUILD)/lint.ok

$(BUILD)/lint.ok: $(RTL) $(CELLS)/stubs.v tools/tools.mk
	@mkdir -p $(@D)
	$(GATESYN) lint --rules chip --top anhinga --top cavity --empty-blackboxes --ours $(CELLS)/stubs.v $(RTL) > $(BUILD)/lint.log 2>&1 || { cat $(BUILD)/lint.log; exit 1; }
	@touch $@

# Equivalence of a netlist with the RTL. NETLIST defaults to the synthesized
# one, and the flow passes its own.
equiv-%: $(BUILD)/%/synth.v
	tools/eqcheck.sh $* $(or $(NETLIST),$(BUILD)/$*/synth.v) $(BUILD)/$*/hints $(BUILD)/eqcheck/$* \
	    $(SYNTH_THREADS) $(STD_SLOW_LIB) $(SRAM_SLOW_LIBS) -- $(foreach define,$(call synth_defines,$*),-D $(define)) $(RTL)

# Cut proofs of the metal-only patch derivation. The script falls back on
# Yosys's sat where this is empty (make eco-patch ECO_PROVER=).
export ECO_PROVER ?= $(CURDIR)/tools/eqcheck_cut.sh

# The tools come with the machine and cannot be installed from a registry, so
# a missing one stops CI here.
tools-present:
	@for tool in $(GATESYN) $(EQCHECK) $(PNR); do \
	   command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	 done

.PHONY: lint tools-present

# Simulator of the project's own netlist checks: four states, zero delay, and
# the SRAM models in their functional form. $(1) file list, $(2) top
SIM ?= poppy
SIM_THREADS ?= 4
SIM_RUN = $(SIM) sim -nospecify +define+FUNCTIONAL --threads $(SIM_THREADS) -f $(1) --top $(2)
