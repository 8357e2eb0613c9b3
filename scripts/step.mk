# Sum-loop step at exactly 2, 5 and 10 MHz at 125 MHz
# The sign-off testbench takes its step tones as fractions of 115 MHz, so at
# +period_ns=8 its step points lie at 2.174, 5.435 and 10.870 MHz. This runs
# its step test on the RTL from a copy in the build folder in which that
# one constant is the core clock. The copy is made at every run and never
# kept in the repository.

STEP_CORE_CLK_MHZ := 125
STEP_PERIOD_NS := $(shell awk 'BEGIN { printf "%.3f", 1000 / $(STEP_CORE_CLK_MHZ) }')
STEP_CHECKS := $(BUILD)/checks/step_$(STEP_CORE_CLK_MHZ)
STEP_SELFTEST := $(BUILD)/checks/selftest/step_$(STEP_CORE_CLK_MHZ)
STEP_TIMEOUT ?= 900
STEP_BENCH ?= tb/anhinga_tb.sv
STEP_PLUSARGS ?=
STEP_SOURCES = $(SIM_CELLS) $(SIM_SRAMS) $(RTL) model/anhinga_model.sv tb/cavity_environment.sv

.PHONY: step-125 step-125-selftest

# The substitution must change exactly the tone line, so a bench whose line
# has moved on fails here instead of running at the old tones.
step-125: $(STEP_SOURCES) $(STEP_BENCH)
	@mkdir -p $(STEP_CHECKS)
	@sed 's|^\( *real turns = STEP_MHZ\[point\] / \)115\.0;$$|\1$(STEP_CORE_CLK_MHZ).0;|' $(STEP_BENCH) \
	    > $(STEP_CHECKS)/anhinga_tb.sv
	@changed=$$(diff $(STEP_BENCH) $(STEP_CHECKS)/anhinga_tb.sv | grep -c '^>' || true); \
	 test "$$changed" -eq 1 || { echo "the tone substitution changed $$changed lines of $(STEP_BENCH), expected 1"; exit 1; }; \
	 test "$$(grep -c 'STEP_MHZ\[point\] / $(STEP_CORE_CLK_MHZ)\.0;' $(STEP_CHECKS)/anhinga_tb.sv)" -eq 1 \
	 || { echo "the copy has no single tone line at $(STEP_CORE_CLK_MHZ) MHz"; exit 1; }
	@diff $(STEP_BENCH) $(STEP_CHECKS)/anhinga_tb.sv || true
	@printf '%s\n' $(STEP_SOURCES) $(STEP_CHECKS)/anhinga_tb.sv > $(STEP_CHECKS)/files.f
	@set +e; start=$$(date +%s); \
	 timeout $(STEP_TIMEOUT) $(call SIM_RUN,$(STEP_CHECKS)/files.f,anhinga_tb) +test=step +period_ns=$(STEP_PERIOD_NS) \
	     $(STEP_PLUSARGS) > $(STEP_CHECKS)/sim.log 2>&1; \
	 echo $$? > $(STEP_CHECKS)/status; echo "simulation at $(STEP_PERIOD_NS) ns took $$(( $$(date +%s) - start )) s"
	@grep -E '^BENCH (PASS|FAIL)' $(STEP_CHECKS)/sim.log || true
	@test "$$(cat $(STEP_CHECKS)/status)" -eq 0 \
	 || { tail -5 $(STEP_CHECKS)/sim.log; echo "the simulation ended with $$(cat $(STEP_CHECKS)/status)"; exit 1; }
	@awk '$$1 == "FIGURE" && $$2 ~ /^step_settle_frames_/ { point = substr($$2, 20); settle[point] = $$3 } \
	      $$1 == "FIGURE" && $$2 ~ /^step_overshoot_pct_/ { point = substr($$2, 20); overshoot[point] = $$3 } \
	      END { count = split("2MHz 5MHz 10MHz", points, " "); \
	            printf "%-6s %8s %10s\n", "point", "settling", "overshoot"; \
	            for (i = 1; i <= count; i++) { \
	              if (!(points[i] in settle) || !(points[i] in overshoot)) { print "no figures for " points[i]; missing = 1; continue } \
	              printf "%-6s %8s %9s%%\n", points[i], settle[points[i]], overshoot[points[i]] } \
	            exit missing }' $(STEP_CHECKS)/sim.log
	@test "$$(grep -cx 'BENCH PASS' $(STEP_CHECKS)/sim.log)" -eq 1 && ! grep -q '^BENCH FAIL' $(STEP_CHECKS)/sim.log \
	 || { grep '^BENCH FAIL' $(STEP_CHECKS)/sim.log | head -8; echo "no BENCH PASS in $(STEP_CHECKS)/sim.log"; exit 1; }

# The target must refuse a bench in which the tone line is already changed
# or appears twice, and a run that ends with BENCH FAIL. A loop gain three
# times the bench's own (LOOP_KP 6144) makes the loop miss its settling and
# overshoot bounds at every point.
step-125-selftest: $(STEP_SOURCES)
	@rm -rf $(STEP_SELFTEST)
	@mkdir -p $(STEP_SELFTEST)
	@sed 's|STEP_MHZ\[point\] / 115\.0;|STEP_MHZ[point] / $(STEP_CORE_CLK_MHZ).0;|' tb/anhinga_tb.sv > $(STEP_SELFTEST)/changed_tb.sv
	@sed '/STEP_MHZ\[point\] \/ 115\.0;/p' tb/anhinga_tb.sv > $(STEP_SELFTEST)/doubled_tb.sv
	@for bench in changed doubled; do \
	   set +e; $(MAKE) --no-print-directory step-125 STEP_BENCH=$(STEP_SELFTEST)/$${bench}_tb.sv \
	       STEP_CHECKS=$(STEP_SELFTEST)/$$bench > $(STEP_SELFTEST)/$$bench.log 2>&1; status=$$?; set -e; \
	   test $$status -ne 0 || { echo "the step run took a bench with the tone line $$bench"; exit 1; }; \
	   grep -q 'the tone substitution changed [02] lines' $(STEP_SELFTEST)/$$bench.log \
	   || { cat $(STEP_SELFTEST)/$$bench.log; echo "the bench with the tone line $$bench failed for another reason"; exit 1; }; \
	   ! test -e $(STEP_SELFTEST)/$$bench/sim.log || { echo "the bench with the tone line $$bench was simulated"; exit 1; }; \
	 done
	@set +e; $(MAKE) --no-print-directory step-125 STEP_CHECKS=$(STEP_SELFTEST)/gain STEP_PLUSARGS=+step_kp=6144 \
	     > $(STEP_SELFTEST)/gain.log 2>&1; status=$$?; set -e; \
	 cat $(STEP_SELFTEST)/gain.log; \
	 test $$status -ne 0 || { echo "the step run passed a loop gain of 6144"; exit 1; }; \
	 grep -q '^BENCH FAIL \[step\] .*the bound is' $(STEP_SELFTEST)/gain.log \
	 && grep -q '^no BENCH PASS' $(STEP_SELFTEST)/gain.log \
	 || { echo "the run with a loop gain of 6144 failed for another reason"; exit 1; }
	@echo "the step run refuses a bench with the tone line changed or doubled and a loop gain of 6144 as expected"
