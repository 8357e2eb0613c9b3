# Saturation flags of the RTL and the reference model, edge by edge
# The testbench runs the top's RTL beside the model with the sign-off
# testbench's clocks and register timing, sweeps clearing writes across
# bursts of clips and compares all five flags after every core edge.

FLAG_EDGES_CHECKS := $(BUILD)/checks/flag_edges
FLAG_EDGES_SELFTEST := $(BUILD)/checks/selftest/flag_edges
FLAG_EDGES_TIMEOUT ?= 900

# Core periods: the release's, the specification's 115 MHz, and one just
# off 8 ns, at which the two clocks meet in every phase and not only in the
# two of an exact 5:2 ratio. Its half period is a whole number of ps, so
# the testbench's clock keeps it exactly.
FLAG_EDGES_PERIODS := 8.000 8.695 8.014

FLAG_EDGES_SOURCES = $(SIM_CELLS) $(SIM_SRAMS) $(RTL)

# Release 1.2.1's model clears a flag when the testbench reports the
# acknowledge, several edges after the RTL's write lands. It is unchanged
# up to 68a2041, the last commit before release 1.3.
FLAG_EDGES_RELEASE_COMMIT := 68a2041c844d8050e31542c2665deccc76b13f86
FLAG_EDGES_RELEASE_MODEL := $(FLAG_EDGES_SELFTEST)/anhinga_model.sv

# Below 8 ns two launches one reg_clk cycle apart can land two core edges
# apart and still raise reg_ack at the same edge. The model learns of a
# clearing write only at its acknowledge, so it cannot place the write and
# leaves the flag unknown between the two edges, which fails the run. The
# run at 7.972 ns does so and is kept as a known miss, outside make ci and
# make signoff.
FLAG_EDGES_FAST_PERIOD := 7.972

.PHONY: check-flag-edges check-flag-edges-selftest check-flag-edges-$(FLAG_EDGES_FAST_PERIOD)

# One run: $(1) folder, $(2) model, $(3) core period in ns, $(4) further
# arguments. The run must end by itself with exactly one verdict and its
# count of compared edges.
define flag_edges_simulate
	@for file in $(FLAG_EDGES_SOURCES) $(2); do test -s $$file || { echo "$$file is missing"; exit 1; }; done
	@mkdir -p $(1)
	@printf '%s\n' $(FLAG_EDGES_SOURCES) $(2) tests/flag_edges_tb.sv > $(1)/files.f
	@set +e; start=$$(date +%s); \
	 timeout $(FLAG_EDGES_TIMEOUT) $(call SIM_RUN,$(1)/files.f,flag_edges_tb) +period_ns=$(3) $(4) > $(1)/sim.log 2>&1; \
	 echo $$? > $(1)/status; echo "simulation at $(3) ns took $$(( $$(date +%s) - start )) s"
	@grep -E '^flag_edges: [0-9]|^FLAG EDGES (PASS|FAIL)' $(1)/sim.log || true
	@test "$$(grep -cxE 'FLAG EDGES (PASS|FAIL)' $(1)/sim.log)" -eq 1 \
	 || { grep -E '^(ERROR|Error|error)' $(1)/sim.log || tail -5 $(1)/sim.log; echo "no single verdict in $(1)/sim.log"; exit 1; }
	@compared=$$(sed -n 's/^flag_edges: \([0-9][0-9]*\) edges compared, .*/\1/p' $(1)/sim.log); \
	 test -n "$$compared" && test "$$compared" -gt 0 || { echo "no count of compared edges in $(1)/sim.log"; exit 1; }
endef

# $(1) folder
define flag_edges_passed
	@test "$$(cat $(1)/status)" -eq 0 || { echo "the simulation in $(1) ended with $$(cat $(1)/status)"; exit 1; }
	@grep -qx 'FLAG EDGES PASS' $(1)/sim.log || { echo "FLAG EDGES FAIL, see $(1)/sim.log"; exit 1; }
endef

check-flag-edges: $(FLAG_EDGES_SOURCES) model/anhinga_model.sv tests/flag_edges_tb.sv
	$(call flag_edges_simulate,$(FLAG_EDGES_CHECKS)/$(word 1,$(FLAG_EDGES_PERIODS)),model/anhinga_model.sv,$(word 1,$(FLAG_EDGES_PERIODS)))
	$(call flag_edges_passed,$(FLAG_EDGES_CHECKS)/$(word 1,$(FLAG_EDGES_PERIODS)))
	$(call flag_edges_simulate,$(FLAG_EDGES_CHECKS)/$(word 2,$(FLAG_EDGES_PERIODS)),model/anhinga_model.sv,$(word 2,$(FLAG_EDGES_PERIODS)))
	$(call flag_edges_passed,$(FLAG_EDGES_CHECKS)/$(word 2,$(FLAG_EDGES_PERIODS)))
	$(call flag_edges_simulate,$(FLAG_EDGES_CHECKS)/$(word 3,$(FLAG_EDGES_PERIODS)),model/anhinga_model.sv,$(word 3,$(FLAG_EDGES_PERIODS)))
	$(call flag_edges_passed,$(FLAG_EDGES_CHECKS)/$(word 3,$(FLAG_EDGES_PERIODS)))

check-flag-edges-$(FLAG_EDGES_FAST_PERIOD): $(FLAG_EDGES_SOURCES) model/anhinga_model.sv tests/flag_edges_tb.sv
	$(call flag_edges_simulate,$(FLAG_EDGES_CHECKS)/$(FLAG_EDGES_FAST_PERIOD),model/anhinga_model.sv,$(FLAG_EDGES_FAST_PERIOD))
	$(call flag_edges_passed,$(FLAG_EDGES_CHECKS)/$(FLAG_EDGES_FAST_PERIOD))

# Release 1.2.1's model has no flag history, so the testbench compares the
# flags that it gives just after each edge. The run must fail on flag
# mismatches and on nothing else, since its drive still agrees with the RTL.
check-flag-edges-selftest: $(FLAG_EDGES_SOURCES) tests/flag_edges_tb.sv
	@mkdir -p $(FLAG_EDGES_SELFTEST)
	git show $(FLAG_EDGES_RELEASE_COMMIT):model/anhinga_model.sv > $(FLAG_EDGES_RELEASE_MODEL).new
	@mv $(FLAG_EDGES_RELEASE_MODEL).new $(FLAG_EDGES_RELEASE_MODEL)
	@! cmp -s model/anhinga_model.sv $(FLAG_EDGES_RELEASE_MODEL) || { echo "the release's model is the working model"; exit 1; }
	$(call flag_edges_simulate,$(FLAG_EDGES_SELFTEST),$(FLAG_EDGES_RELEASE_MODEL),$(word 1,$(FLAG_EDGES_PERIODS)),+define+MODEL_LIVE_FLAGS)
	@test "$$(cat $(FLAG_EDGES_SELFTEST)/status)" -ne 0 || { echo "the run on release 1.2.1's model ended with 0"; exit 1; }
	@grep -qx 'FLAG EDGES FAIL' $(FLAG_EDGES_SELFTEST)/sim.log || { echo "the run on release 1.2.1's model passed"; exit 1; }
	@mismatches=$$(sed -n 's/^flag_edges: .* \([0-9][0-9]*\) flag mismatches$$/\1/p' $(FLAG_EDGES_SELFTEST)/sim.log); \
	 errors=$$(sed -n 's/^flag_edges: \([0-9][0-9]*\) errors$$/\1/p' $(FLAG_EDGES_SELFTEST)/sim.log); \
	 test -n "$$mismatches" -a -n "$$errors" || { echo "no count of flag mismatches or errors"; exit 1; }; \
	 test "$$mismatches" -gt 0 || { echo "release 1.2.1's model gave no flag mismatch"; exit 1; }; \
	 test "$$errors" -eq "$$mismatches" || { echo "$$(( errors - mismatches )) of $$errors errors are not flag mismatches"; exit 1; }; \
	 echo "release 1.2.1's model fails on $$mismatches flag mismatches and on nothing else, as expected"
