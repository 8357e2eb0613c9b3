# REVISION and ID of both levels
# The testbench reads both registers of the top and of every partition at the
# top's register port, writes them, and holds the answer edge of REVISION to
# that of ID. It runs on the RTL, on the synthesized netlists and on the
# final ones, with the kit's cell and SRAM models in every case.

REVISION_CHECKS := $(BUILD)/checks/revision
REVISION_SELFTEST := $(BUILD)/checks/selftest/revision

# Expected fields. The build of a metal-only change sets the metal field of
# the level that it changed.
EXPECT_MAJOR ?= 1
EXPECT_MINOR ?= 3
EXPECT_TOP_METAL ?= 0
EXPECT_CAVITY_METAL ?= 0

revision_word = $(shell printf '00%02x%02x%02x' $(1) $(2) $(3))
EXPECT_TOP_REVISION = $(call revision_word,$(EXPECT_MAJOR),$(EXPECT_MINOR),$(EXPECT_TOP_METAL))
EXPECT_CAVITY_REVISION = $(call revision_word,$(EXPECT_MAJOR),$(EXPECT_MINOR),$(EXPECT_CAVITY_METAL))

REVISION_MODELS = $(SIM_CELLS) $(SIM_SRAMS)
REVISION_RTL_SOURCES = $(REVISION_MODELS) $(RTL)

# The bench runs at 115 MHz unless given another beat of reg_clk and core
# cycles. The RTL also runs at the release's 8.000 ns, where the two clocks
# meet in two phases only, and at 8.081 ns, where they meet in 40 phases
# 0.2 ns apart.
REVISION_BEAT_8000 := +beat_reg_cycles=10 +beat_core_cycles=25
REVISION_BEAT_8081 := +beat_reg_cycles=40 +beat_core_cycles=99

.PHONY: check-revision check-revision-selftest check-revision-netlist check-revision-final

# One run: $(1) folder, $(2) design and models, $(3) and $(4) the words that
# the top and the partitions must read, $(5) further plusargs. The run must
# end by itself with exactly one verdict.
define revision_simulate
	@for field in $(EXPECT_MAJOR) $(EXPECT_MINOR) $(EXPECT_TOP_METAL) $(EXPECT_CAVITY_METAL); do \
	   [[ "$$field" =~ ^[0-9]+$$ ]] && [ "$$field" -le 255 ] || { echo "expected field '$$field' is not 0 to 255"; exit 1; }; \
	 done
	@for file in $(2); do test -s $$file || { echo "$$file is missing"; exit 1; }; done
	@mkdir -p $(1)
	@printf '%s\n' $(2) tests/revision_tb.sv > $(1)/files.f
	@set +e; timeout $(CHECK_TIMEOUT) $(call SIM_RUN,$(1)/files.f,revision_tb) +top_revision=$(3) +cavity_revision=$(4) $(5) \
	     > $(1)/sim.log 2>&1; \
	 echo $$? > $(1)/status
	@grep -E '^revision:|^REVISION (PASS|FAIL)' $(1)/sim.log || true
	@test "$$(grep -cxE 'REVISION (PASS|FAIL)' $(1)/sim.log)" -eq 1 \
	 || { grep -E '^(ERROR|Error|error)' $(1)/sim.log || tail -5 $(1)/sim.log; echo "no single verdict in $(1)/sim.log"; exit 1; }
endef

# $(1) folder
define revision_passed
	@test "$$(cat $(1)/status)" -eq 0 || { echo "the simulation in $(1) ended with $$(cat $(1)/status)"; exit 1; }
	@grep -qx 'REVISION PASS' $(1)/sim.log || { echo "REVISION FAIL, see $(1)/sim.log"; exit 1; }
endef

check-revision: $(REVISION_RTL_SOURCES) tests/revision_tb.sv
	$(call revision_simulate,$(REVISION_CHECKS)/rtl,$(REVISION_RTL_SOURCES),$(EXPECT_TOP_REVISION),$(EXPECT_CAVITY_REVISION))
	$(call revision_passed,$(REVISION_CHECKS)/rtl)
	$(call revision_simulate,$(REVISION_CHECKS)/rtl_8.000,$(REVISION_RTL_SOURCES),$(EXPECT_TOP_REVISION),$(EXPECT_CAVITY_REVISION),$(REVISION_BEAT_8000))
	$(call revision_passed,$(REVISION_CHECKS)/rtl_8.000)
	$(call revision_simulate,$(REVISION_CHECKS)/rtl_8.081,$(REVISION_RTL_SOURCES),$(EXPECT_TOP_REVISION),$(EXPECT_CAVITY_REVISION),$(REVISION_BEAT_8081))
	$(call revision_passed,$(REVISION_CHECKS)/rtl_8.081)

check-revision-netlist: $(REVISION_MODELS) $(BUILD)/cavity/synth.v $(BUILD)/anhinga/synth.v tests/revision_tb.sv
	$(call revision_simulate,$(REVISION_CHECKS)/synth,$(REVISION_MODELS) $(BUILD)/cavity/synth.v $(BUILD)/anhinga/synth.v,$(EXPECT_TOP_REVISION),$(EXPECT_CAVITY_REVISION))
	$(call revision_passed,$(REVISION_CHECKS)/synth)

# The final netlists are read where the flow left them, and never built here.
check-revision-final: $(REVISION_MODELS) tests/revision_tb.sv
	$(call revision_simulate,$(REVISION_CHECKS)/final,$(REVISION_MODELS) $(cavity_FINAL)/final.v $(anhinga_FINAL)/final.v,$(EXPECT_TOP_REVISION),$(EXPECT_CAVITY_REVISION))
	$(call revision_passed,$(REVISION_CHECKS)/final)

# The RTL with expectations that differ from the design in one field per
# level: the top's metal field raised by one and the partitions' minor
# number raised by one. The run must fail on exactly the five REVISION
# addresses, each naming the word it read and the wrong one expected, and on
# nothing else.
SELFTEST_TOP_REVISION = $(call revision_word,$(EXPECT_MAJOR),$(EXPECT_MINOR),$$(( ($(EXPECT_TOP_METAL) + 1) % 256 )))
SELFTEST_CAVITY_REVISION = $(call revision_word,$(EXPECT_MAJOR),$$(( ($(EXPECT_MINOR) + 1) % 256 )),$(EXPECT_CAVITY_METAL))

check-revision-selftest: $(REVISION_RTL_SOURCES) tests/revision_tb.sv
	$(call revision_simulate,$(REVISION_SELFTEST),$(REVISION_RTL_SOURCES),$(SELFTEST_TOP_REVISION),$(SELFTEST_CAVITY_REVISION))
	@test "$$(cat $(REVISION_SELFTEST)/status)" -ne 0 || { echo "the run with wrong expectations ended with 0"; exit 1; }
	@grep -qx 'REVISION FAIL' $(REVISION_SELFTEST)/sim.log || { echo "the run with wrong expectations passed"; exit 1; }
	@for address in 0013 100d 200d 300d 400d; do \
	   if [ $$address = 0013 ]; then read=$(EXPECT_TOP_REVISION); wrong=$(SELFTEST_TOP_REVISION); \
	   else read=$(EXPECT_CAVITY_REVISION); wrong=$(SELFTEST_CAVITY_REVISION); fi; \
	   grep -qx "revision: error: read of $$address gave $$read, expected $$wrong" $(REVISION_SELFTEST)/sim.log \
	   || { echo "no refusal of $$address reading $$read against $$wrong"; exit 1; }; \
	 done
	@test "$$(grep -c '^revision: error:' $(REVISION_SELFTEST)/sim.log)" -eq 5 \
	 || { echo "the run with wrong expectations failed on more than the five REVISION words"; exit 1; }
	@echo "the REVISION check refuses the wrong metal field of the top and the wrong minor number of the partitions, as expected"
