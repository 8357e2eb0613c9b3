# Register port against short core resets
# The testbench runs the port behind the top's reset synchronizers with a
# responder in place of the core side, and places core resets of 2 to 10
# cycles at every core edge of three accesses in a row. A lost, doubled or
# wrongly answered access fails the run from the specification's shortest
# core reset on, and is counted below it.

RESET_LENGTH_CHECKS := $(BUILD)/checks/reset_length
RESET_LENGTH_SELFTEST := $(BUILD)/checks/selftest/reset_length
RESET_LENGTH_TIMEOUT ?= 600

# the specification's shortest core reset, in core cycles
RESET_LENGTH_MINIMUM := 8

# Core periods: the release's 8.000 ns, which meets reg_clk in two phases
# only, three detuned ones around it, and two at 115 MHz. Each runs with
# the synchronized core reset reaching the port at its core edge and 0.5 ns
# later.
RESET_LENGTH_PERIODS := 8.000 8.013 8.037 7.971 8.695 8.711
RESET_LENGTH_DELAYS := 0 0.5
RESET_LENGTH_ROUNDS := 8

RESET_LENGTH_SOURCES := scripts/clock_gate.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv
RESET_LENGTH_PORT := rtl/register_port.sv

.PHONY: check-reset-length check-reset-length-selftest

CI_STEPS += check-reset-length check-reset-length-selftest

# One run as a shell command that fails when the run did not end by itself
# with exactly one verdict and a count line for each of the nine lengths:
# $(1) folder, $(2) port source, $(3) period in ns, $(4) reset delay in ns,
# $(5) minimum length.
define reset_length_run
{ mkdir -p $(1) \
  && printf '%s\n' $(RESET_LENGTH_SOURCES) $(2) tests/reset_length_tb.sv > $(1)/files.f \
  && { set +e; timeout $(RESET_LENGTH_TIMEOUT) $(call SIM_RUN,$(1)/files.f,reset_length_tb) +period_ns=$(3) \
         +reset_delay_ns=$(4) +minimum_cycles=$(5) +rounds=$(RESET_LENGTH_ROUNDS) > $(1)/sim.log 2>&1; \
       echo $$? > $(1)/status; set -e; } \
  && if test "$$(grep -cxE 'RESET LENGTH (PASS|FAIL)' $(1)/sim.log)" -ne 1; then \
       grep -E '^(ERROR|Error|error)' $(1)/sim.log || tail -5 $(1)/sim.log; echo "no single verdict in $(1)/sim.log"; false; \
     elif test "$$(grep -cE '^reset_length: length [0-9]+: ' $(1)/sim.log)" -ne 9; then \
       echo "not nine count lines in $(1)/sim.log"; false; \
     fi; }
endef

# the counts of a run as "length lost doubled wrong other", other being
# unexpected acknowledges, phantom accesses and time-outs
reset_length_counts = sed -n 's/^reset_length: length \([0-9]*\): .* \([0-9]*\) lost, \([0-9]*\) doubled, \([0-9]*\) wrong data, \([0-9]*\) unexpected acknowledges, \([0-9]*\) phantom, \([0-9]*\) time-outs,.*/\1 \2 \3 \4 \5 \6 \7/p' $(1) \
    | awk '{ print $$1, $$2, $$3, $$4, $$5 + $$6 + $$7 }'

# The table of counts ("lost/doubled/wrong data", with "/other" where
# there are any), and for each class of clock and reset delay the shortest
# length from which no run counts anything. The 115 MHz class is every
# period above 8.3 ns.
define reset_length_summary
{ run = $$1 "/" $$2; if (!(run in seen)) { seen[run] = 1; runs[++count] = run }
  cell[$$3, run] = $$4 "/" $$5 "/" $$6 ($$7 > 0 ? "/" $$7 : "")
  class = ($$1 > 8.3 ? "115 MHz" : "125 MHz") ", reset delay " $$2 " ns"
  if (!(class in worst)) { worst[class] = 1; classes[++class_count] = class }
  if ($$4 + $$5 + $$6 + $$7 > 0 && $$3 > worst[class]) worst[class] = $$3 }
END { printf "lost/doubled/wrong data by core reset length (cycles) and run (core period/reset delay, ns)\n"
      printf "%-7s", "length"; for (i = 1; i <= count; i++) printf " %12s", runs[i]; printf "\n"
      for (cycles = 2; cycles <= 10; cycles++) { printf "%-7d", cycles
        for (i = 1; i <= count; i++) printf " %12s", cell[cycles, runs[i]]; printf "\n" }
      for (i = 1; i <= class_count; i++)
        if (worst[classes[i]] >= 10) printf "%s: every length of 2 to 10 cycles fails\n", classes[i]
        else printf "%s: nothing lost, doubled or wrong from %d cycles on\n", classes[i], worst[classes[i]] + 1 }
endef

check-reset-length: export RESET_LENGTH_SUMMARY := $(reset_length_summary)
check-reset-length: $(RESET_LENGTH_SOURCES) $(RESET_LENGTH_PORT) tests/reset_length_tb.sv
	@mkdir -p $(RESET_LENGTH_CHECKS)
	@: > $(RESET_LENGTH_CHECKS)/counts.txt
	@failed=""; \
	 for period in $(RESET_LENGTH_PERIODS); do \
	   for delay in $(RESET_LENGTH_DELAYS); do \
	     run=$(RESET_LENGTH_CHECKS)/$${period}_$${delay}; \
	     if $(call reset_length_run,$$run,$(RESET_LENGTH_PORT),$$period,$$delay,$(RESET_LENGTH_MINIMUM)); then \
	       counts=$$($(call reset_length_counts,$$run/sim.log)); \
	       test "$$(grep -c . <<< "$$counts")" -eq 9 || { echo "unread count lines in $$run/sim.log"; failed="$$failed $${period}_$${delay}"; }; \
	       sed "s/^/$$period $$delay /" <<< "$$counts" >> $(RESET_LENGTH_CHECKS)/counts.txt; \
	       test "$$(cat $$run/status)" -eq 0 && grep -qx 'RESET LENGTH PASS' $$run/sim.log || failed="$$failed $${period}_$${delay}"; \
	     else \
	       failed="$$failed $${period}_$${delay}"; \
	     fi; \
	     echo "$$period ns, reset delay $$delay ns: $$(grep -E '^RESET LENGTH' $$run/sim.log || echo 'no verdict')"; \
	   done; \
	 done; \
	 awk "$$RESET_LENGTH_SUMMARY" $(RESET_LENGTH_CHECKS)/counts.txt | tee $(RESET_LENGTH_CHECKS)/summary.txt; \
	 test -z "$$failed" || { echo "check-reset-length failed at:$$failed (logs in $(RESET_LENGTH_CHECKS))"; exit 1; }

# The known losses of 2 and 3 cycles must fail the run when the minimum is
# set to 2, and nothing from 8 cycles on may. A copy of the port whose
# acknowledge survives a core reset must then fail at the real minimum, on
# resets of 8 cycles or more.
RESET_LENGTH_SELFTEST_PERIOD := 8.013

check-reset-length-selftest: $(RESET_LENGTH_SOURCES) $(RESET_LENGTH_PORT) tests/reset_length_tb.sv
	@mkdir -p $(RESET_LENGTH_SELFTEST)
	@run=$(RESET_LENGTH_SELFTEST)/minimum_2; \
	 $(call reset_length_run,$$run,$(RESET_LENGTH_PORT),$(RESET_LENGTH_SELFTEST_PERIOD),0,2); \
	 test "$$(cat $$run/status)" -ne 0 || { echo "the run with the minimum at 2 cycles ended with 0"; exit 1; }; \
	 grep -qx 'RESET LENGTH FAIL' $$run/sim.log || { echo "the run with the minimum at 2 cycles passed"; exit 1; }; \
	 grep -qE '^reset_length: error: [23] cycles' $$run/sim.log || { echo "no error at 2 or 3 cycles"; exit 1; }; \
	 ! grep -E '^reset_length: error: ([89]|10) cycles' $$run/sim.log || { echo "an error at 8 cycles or more"; exit 1; }; \
	 echo "the run with the minimum at 2 cycles fails on the short resets alone, as expected"
	@mkdir -p $(RESET_LENGTH_SELFTEST)/acknowledge
	sed '/acc_req <= 1.b0;/,/busy <= 1.b0;/s/acknowledge <= 1.b0;/acknowledge <= acknowledge;/' $(RESET_LENGTH_PORT) \
	    > $(RESET_LENGTH_SELFTEST)/acknowledge/register_port.sv
	@! cmp -s $(RESET_LENGTH_PORT) $(RESET_LENGTH_SELFTEST)/acknowledge/register_port.sv || { echo "the self-test's edit matched nothing"; exit 1; }
	@run=$(RESET_LENGTH_SELFTEST)/acknowledge; \
	 $(call reset_length_run,$$run,$$run/register_port.sv,$(RESET_LENGTH_SELFTEST_PERIOD),0,$(RESET_LENGTH_MINIMUM)); \
	 test "$$(cat $$run/status)" -ne 0 || { echo "the run on the port whose acknowledge survives a reset ended with 0"; exit 1; }; \
	 grep -qx 'RESET LENGTH FAIL' $$run/sim.log || { echo "the run on the port whose acknowledge survives a reset passed"; exit 1; }; \
	 grep -qE '^reset_length: error: ([89]|10) cycles' $$run/sim.log || { echo "that run has no error at 8 cycles or more"; exit 1; }; \
	 echo "the port whose acknowledge survives a core reset fails at $(RESET_LENGTH_MINIMUM) cycles or more, as expected"
