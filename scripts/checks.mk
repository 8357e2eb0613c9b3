# Project checks on the final netlists and layouts of both levels: scan
# shift, reset from X, flat timing and the hold-buffer share. They read what
# the flow left in build/ and never start the flow, so a missing view fails.

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 900
SIM_RUN ?= $(error SIM_RUN, the simulator's command, is set in tools/tools.mk)

cavity_FINAL := $(BUILD)/cavity
anhinga_FINAL := $(BUILD)/anhinga
PARTITION_INSTANCES := u_cavity0 u_cavity1 u_cavity2 u_cavity3
anhinga_SDC ?= constraints/anhinga.sdc
CHECK_PLATFORM_LEF := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef
sram_lef = $(firstword $(wildcard $(CHECK_PLATFORM_LEF)/$(1).lef) $(KIT)/sg13g2_sram/lef/$(1).lef)

# the specification's limit on hold buffers, per level
HOLD_SHARE_LIMIT := 10

.PHONY: checks checks-selftest check-scan check-scan-cavity check-scan-anhinga check-scan-selftest \
        check-reset check-reset-cavity check-reset-anhinga check-reset-selftest \
        check-flat-timing check-flat-timing-selftest check-hold-share check-hold-share-selftest \
        check-spef-nets check-spef-nets-selftest check-antenna check-antenna-selftest

checks: check-scan check-reset check-flat-timing check-hold-share check-spef-nets check-antenna
checks-selftest: check-scan-selftest check-reset-selftest check-flat-timing-selftest check-hold-share-selftest \
                 check-spef-nets-selftest

# Cell models
# The simulator runs the netlists on models made from the Liberty functions.
# The clock gates have hand-written models.
CELL_MODELS := $(CHECKS)/cells.v
SIM_CELLS := $(CELL_MODELS) scripts/clock_gate.sv
SIM_SRAMS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

$(CELL_MODELS): scripts/cell_models.py scripts/netlist.py $(STD_SLOW_LIB)
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --lib $(STD_SLOW_LIB) --out $@ \
	    --hand-written sg13g2_slgcp_1 --hand-written sg13g2_lgcp_1

# netlists of a level in the simulator's order: $(1) level
check_netlists = $(if $(filter anhinga,$(1)),$(cavity_FINAL)/final.v) $($(1)_FINAL)/final.v
check_netlist_options = $(foreach netlist,$(call check_netlists,$(1)),--netlist $(netlist))

# One simulation: $(1) folder with the testbench and files.f, $(2) top,
# $(3) the line that the testbench prints when it passes.
define check_simulate
	@set +e; timeout $(CHECK_TIMEOUT) $(call SIM_RUN,$(1)/files.f,$(2)) > $(1)/sim.log 2>&1; status=$$?; set -e; \
	 grep -E '^(scan|reset):|^(SCAN|RESET) (PASS|FAIL)' $(1)/sim.log || true; \
	 test $$status -eq 0 || { grep -E "^(ERROR|Error|error)" $(1)/sim.log || tail -5 $(1)/sim.log; echo "the simulation of $(1) ended with $$status"; exit 1; }; \
	 test "$$(grep -cx '$(3)' $(1)/sim.log)" -eq 1 || { echo "no '$(3)' in $(1)/sim.log"; exit 1; }
endef

# Scan shift
# With test_mode and scan_en at 1 and the resets released, a pattern shifted
# into each chain must come out of its scan_out after exactly the chain's
# length, one clock domain at a time. The lengths are traced in the netlist
# and must equal those that the scan stitch reported.
check-scan: check-scan-cavity check-scan-anhinga

check-scan-cavity check-scan-anhinga: check-scan-%: $(SIM_CELLS) scripts/scan_shift.py scripts/netlist.py
	@mkdir -p $(CHECKS)/scan_$*
	@for file in $(call check_netlists,$*) $(cavity_FINAL)/4_scan_stitch.log $($*_FINAL)/4_scan_stitch.log; do \
	   test -s $$file || { echo "$$file is missing"; exit 1; }; \
	 done
	$(PYTHON) scripts/scan_shift.py $(call check_netlist_options,$*) --top $* --lib $(STD_SLOW_LIB) \
	    --flow-log cavity=$(cavity_FINAL)/4_scan_stitch.log --flow-log $*=$($*_FINAL)/4_scan_stitch.log \
	    --hold scan_en=1 --hold test_mode=1 $(foreach reset,core_rst_n $(if $(filter anhinga,$*),reg_rst_n),--hold $(reset)=1) \
	    $(if $(SPARES_USED),$(foreach level,cavity $*,--off-chain $(level)=$(SPARES_USED)/$(level).patch)) --out $(CHECKS)/scan_$*
	@printf '%s\n' $(SIM_CELLS) $(SIM_SRAMS) $(call check_netlists,$*) $(CHECKS)/scan_$*/scan_shift_tb.sv > $(CHECKS)/scan_$*/files.f
	$(call check_simulate,$(CHECKS)/scan_$*,scan_shift_tb,SCAN PASS)

# The partition with the scan input of one flop tied low must fail twice:
# in the trace of its chains, and in the shift of the good netlist's
# testbench.
SCAN_SELFTEST := $(CHECKS)/selftest/scan

check-scan-selftest: $(SIM_CELLS) scripts/scan_shift.py tests/cases/doctor_netlist.py
	@mkdir -p $(SCAN_SELFTEST)
	$(PYTHON) scripts/scan_shift.py --netlist $(cavity_FINAL)/final.v --top cavity --lib $(STD_SLOW_LIB) \
	    --flow-log cavity=$(cavity_FINAL)/4_scan_stitch.log --hold scan_en=1 --hold test_mode=1 --hold core_rst_n=1 \
	    --out $(SCAN_SELFTEST)/good
	$(PYTHON) tests/cases/doctor_netlist.py $(cavity_FINAL)/final.v --instance u_registers.run --pin SCD --value 0 \
	    --out $(SCAN_SELFTEST)/cavity.v
	@set +e; $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_SELFTEST)/cavity.v --top cavity --lib $(STD_SLOW_LIB) \
	    --flow-log cavity=$(cavity_FINAL)/4_scan_stitch.log --out $(SCAN_SELFTEST) > $(SCAN_SELFTEST)/trace.log 2>&1; \
	 status=$$?; set -e; cat $(SCAN_SELFTEST)/trace.log; \
	 test $$status -ne 0 || { echo "the chain trace passed a broken chain"; exit 1; }; \
	 grep -q 'breaks after' $(SCAN_SELFTEST)/trace.log || { echo "the trace did not name the break"; exit 1; }
	@printf '%s\n' $(SIM_CELLS) $(SIM_SRAMS) $(SCAN_SELFTEST)/cavity.v $(SCAN_SELFTEST)/good/scan_shift_tb.sv > $(SCAN_SELFTEST)/files.f
	@set +e; timeout $(CHECK_TIMEOUT) $(call SIM_RUN,$(SCAN_SELFTEST)/files.f,scan_shift_tb) > $(SCAN_SELFTEST)/sim.log 2>&1; \
	 status=$$?; set -e; grep -E '^scan: chain [0-9]+ \(' $(SCAN_SELFTEST)/sim.log || true; \
	 test $$status -ne 0 || { echo "the shift passed a broken chain"; exit 1; }; \
	 grep -q 'SCAN FAIL' $(SCAN_SELFTEST)/sim.log || { echo "the shift failed without SCAN FAIL"; exit 1; }
	@echo "scan check refuses the broken chain as expected"

# Reset from X
# Every register, SRAM word and input starts unknown. Both resets are applied
# with the clocks running, then released, and for 300 core cycles the checked
# outputs must be 0 or 1. The SRAM words start at zero, because the tables
# have no reset and an unknown word would hide the logic behind it.
RESET_CHECKED_cavity := '*'
RESET_CHECKED_anhinga := reg_ack 'cav*_tune_valid' scan_out 'cav*_drive' 'cav*_tune'
RESET_CLOCKS_cavity := core_clk=8.0
RESET_CLOCKS_anhinga := core_clk=8.0 reg_clk=20.0
RESET_PORTS_cavity := core_rst_n
RESET_PORTS_anhinga := core_rst_n reg_rst_n

check-reset: check-reset-cavity check-reset-anhinga

check-reset-cavity check-reset-anhinga: check-reset-%: $(SIM_CELLS) scripts/four_state.py scripts/netlist.py
	@mkdir -p $(CHECKS)/reset_$*
	@for file in $(call check_netlists,$*); do test -s $$file || { echo "$$file is missing"; exit 1; }; done
	$(PYTHON) scripts/four_state.py $(call check_netlist_options,$*) --top $* \
	    $(foreach clock,$(RESET_CLOCKS_$*),--clock $(clock)) $(foreach reset,$(RESET_PORTS_$*),--reset $(reset)) \
	    --hold scan_en=0 --hold test_mode=0 $(foreach port,$(RESET_CHECKED_$*),--check $(port)) \
	    $(foreach macro,$(SRAMS),--memory $(macro)) --memory-array i_SRAM_1P_behavioral_bm_bist.memory \
	    --out $(CHECKS)/reset_$*
	@printf '%s\n' $(SIM_CELLS) $(SIM_SRAMS) $(call check_netlists,$*) $(CHECKS)/reset_$*/four_state_tb.sv > $(CHECKS)/reset_$*/files.f
	$(call check_simulate,$(CHECKS)/reset_$*,four_state_tb,RESET PASS)

# The partition with the reset of its run bit removed must fail.
RESET_SELFTEST := $(CHECKS)/selftest/reset

check-reset-selftest: $(SIM_CELLS) scripts/four_state.py tests/cases/doctor_netlist.py
	@mkdir -p $(RESET_SELFTEST)
	$(PYTHON) tests/cases/doctor_netlist.py $(cavity_FINAL)/final.v --instance u_registers.run --pin RESET_B --value 1 \
	    --out $(RESET_SELFTEST)/cavity.v
	$(PYTHON) scripts/four_state.py --netlist $(RESET_SELFTEST)/cavity.v --top cavity \
	    $(foreach clock,$(RESET_CLOCKS_cavity),--clock $(clock)) $(foreach reset,$(RESET_PORTS_cavity),--reset $(reset)) \
	    --hold scan_en=0 --hold test_mode=0 $(foreach port,$(RESET_CHECKED_cavity),--check $(port)) \
	    $(foreach macro,$(SRAMS),--memory $(macro)) --memory-array i_SRAM_1P_behavioral_bm_bist.memory \
	    --out $(RESET_SELFTEST)
	@printf '%s\n' $(SIM_CELLS) $(SIM_SRAMS) $(RESET_SELFTEST)/cavity.v $(RESET_SELFTEST)/four_state_tb.sv > $(RESET_SELFTEST)/files.f
	@set +e; timeout $(CHECK_TIMEOUT) $(call SIM_RUN,$(RESET_SELFTEST)/files.f,four_state_tb) > $(RESET_SELFTEST)/sim.log 2>&1; \
	 status=$$?; set -e; grep -m5 -E '^reset:' $(RESET_SELFTEST)/sim.log || true; \
	 test $$status -ne 0 || { echo "the reset check passed a register without reset"; exit 1; }; \
	 grep -q 'RESET FAIL' $(RESET_SELFTEST)/sim.log || { echo "the reset check failed without RESET FAIL"; exit 1; }
	@echo "reset check refuses the register without reset as expected"

# Flat timing
# The top's netlist with each partition copy linked from the partition's own
# netlist and parasitics, in every mode and corner, one session each.
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
flat_top_spef = $(anhinga_FINAL)/anhinga_$(1).spef
flat_partition_spef = $(cavity_FINAL)/cavity_$(1).spef

# $(1) mode, $(2) corner, $(3) SDC, $(4) report folder, all may be shell
# variables. The reset assertion is chosen in the shell, because make sees
# a shell variable as its name and would never match func.
flat_env = FLAT_TOP=anhinga FLAT_TOP_NETLIST=$(anhinga_FINAL)/final.v FLAT_TOP_SPEF=$(call flat_top_spef,$(2)) \
           FLAT_PARTITION_NETLIST=$(cavity_FINAL)/final.v FLAT_PARTITION_SPEF=$(call flat_partition_spef,$(2)) \
           FLAT_PARTITIONS="$(PARTITION_INSTANCES)" FLAT_MACROS="$(SRAMS)" FLAT_SDC=$(3) FLAT_CORNER=$(2) \
           FLAT_REPORT=$(4)/$(1)_$(2).rpt FLAT_THREADS=$(CHECK_THREADS) SDC_MODE=$(1) \
           FLAT_RESET_ASSERTION=$$(test "$(1)" = func && echo 1 || echo 0)
flat_session = $(call flat_env,$(1),$(2),$(3),$(4)) timeout $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) \
               -no_splash -exit scripts/flat_timing.tcl > $(4)/$(1)_$(2).log 2>&1

check-flat-timing: scripts/flat_timing.tcl $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)) $(call flat_partition_spef,$(corner)))
	@mkdir -p $(CHECKS)/flat
	@failed=0; \
	 for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	   log=$(CHECKS)/flat/$${mode}_$${corner}.log; \
	   set +e; $(call flat_session,$${mode},$${corner},$(anhinga_SDC),$(CHECKS)/flat); status=$$?; set -e; \
	   grep -E '^flat: .*(worst slack|unannotated|no parasitics)' $$log || true; \
	   if [ $$status -ne 0 ] || ! grep -qx "flat: $$mode $$corner pass" $$log; then \
	     grep -E '^(Error|\[ERROR)' $$log || true; \
	     echo "flat: $$mode $$corner failed, see $$log"; failed=1; \
	   fi; \
	 done; done; \
	 test $$failed -eq 0

# A core clock of 5 ns instead of 8.000 ns must fail in the functional mode.
FLAT_SELFTEST := $(CHECKS)/selftest/flat

check-flat-timing-selftest: scripts/flat_timing.tcl
	@mkdir -p $(FLAT_SELFTEST)
	@sed 's/^\( *set core_period\) 8\.000$$/\1 5.0/' $(anhinga_SDC) > $(FLAT_SELFTEST)/tight.sdc
	@! cmp -s $(FLAT_SELFTEST)/tight.sdc $(anhinga_SDC) || { echo "the core period was not changed"; exit 1; }
	@set +e; $(call flat_session,func,slow,$(FLAT_SELFTEST)/tight.sdc,$(FLAT_SELFTEST)); status=$$?; set -e; \
	 grep -E '^flat: .*worst slack' $(FLAT_SELFTEST)/func_slow.log || true; \
	 test $$status -ne 0 || { echo "flat timing passed a 5 ns core clock"; exit 1; }; \
	 grep -q '^flat: func slow FAIL$$' $(FLAT_SELFTEST)/func_slow.log || { echo "flat timing failed without a verdict"; exit 1; }; \
	 grep -q '^flat: func slow reset assertion .* worst slack -' $(FLAT_SELFTEST)/func_slow.log \
	   || { echo "the reset assertion check passed a 5 ns core clock"; exit 1; }
	@echo "flat timing refuses the tightened period as expected"

# Timing at 115 MHz
# Both levels alone and the flat design, with the release's constraints in
# every mode and only the functional core period changed. Each level alone
# reads its hand-off netlist and SPEF, and the top sees the partition through
# its LEF and Liberty views, as sign-off times it.
RELEASE_CORE_PERIOD := 8.000
TIMING_115_PERIOD ?= 8.695
TIMING_115_OUT ?= $(CHECKS)/timing_115
TIMING_LEVELS := cavity anhinga
cavity_TIMING_SDC := constraints/cavity.sdc
anhinga_TIMING_SDC := $(anhinga_SDC)

# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) report folder; mode and
# corner may be shell variables
level_env = LEVEL_TOP=$(1) LEVEL_NETLIST=$($(1)_FINAL)/final.v LEVEL_SPEF=$($(1)_FINAL)/$(1)_$(3).spef \
            LEVEL_MACROS="$(SRAMS)" LEVEL_SDC=$(4) LEVEL_CORNER=$(3) LEVEL_REPORT=$(5)/$(1)_$(2)_$(3).rpt \
            LEVEL_THREADS=$(CHECK_THREADS) SDC_MODE=$(2) \
            $(if $(filter anhinga,$(1)),LEVEL_BLOCKS="$(cavity_FINAL)/cavity.lef $(cavity_FINAL)/cavity_$(3).lib")
level_session = $(call level_env,$(1),$(2),$(3),$(4),$(5)) timeout $(CHECK_TIMEOUT) $(PNR) -threads $(CHECK_THREADS) \
                -no_splash -exit scripts/level_timing.tcl > $(5)/$(1)_$(2)_$(3).log 2>&1

TIMING_INPUTS = $(foreach level,$(TIMING_LEVELS),$($(level)_FINAL)/final.v \
                  $(foreach corner,$(FLAT_CORNERS),$($(level)_FINAL)/$(level)_$(corner).spef)) \
                $(cavity_FINAL)/cavity.lef $(foreach corner,$(FLAT_CORNERS),$(cavity_FINAL)/cavity_$(corner).lib)

.PHONY: timing-115 timing-115-selftest

timing-115: scripts/sdc_period.tcl scripts/level_timing.tcl scripts/flat_timing.tcl scripts/period_report.tcl
	@mkdir -p $(TIMING_115_OUT)/flat
	@rm -f $(TIMING_115_OUT)/report.txt
	@for file in $(TIMING_INPUTS); do test -s $$file || { echo "$$file is missing"; exit 1; }; done
	@$(foreach level,$(TIMING_LEVELS),tclsh scripts/sdc_period.tcl $($(level)_TIMING_SDC) $(RELEASE_CORE_PERIOD) \
	    $(TIMING_115_PERIOD) $(TIMING_115_OUT)/$(level).sdc;)
	@sessions=""; \
	 for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	   $(foreach level,$(TIMING_LEVELS),\
	   set +e; $(call level_session,$(level),$${mode},$${corner},$(TIMING_115_OUT)/$(level).sdc,$(TIMING_115_OUT)); \
	   status=$$?; set -e; sessions="$$sessions $(level) $$mode $$corner $(TIMING_115_OUT)/$(level)_$${mode}_$${corner}.log $$status";) \
	   set +e; $(call flat_session,$${mode},$${corner},$(TIMING_115_OUT)/anhinga.sdc,$(TIMING_115_OUT)/flat); \
	   status=$$?; set -e; sessions="$$sessions flat $$mode $$corner $(TIMING_115_OUT)/flat/$${mode}_$${corner}.log $$status"; \
	 done; done; \
	 tclsh scripts/period_report.tcl $(TIMING_115_PERIOD) $(TIMING_115_OUT)/report.txt $$sessions

# A functional core period of 5 ns must fail at both levels and in the flat
# design, while the scan modes, whose period is left alone, still pass. The
# copy of the constraints must refuse a period that they do not set, and the
# report a session log without its setup line.
TIMING_115_SELFTEST := $(CHECKS)/selftest/timing_115

timing-115-selftest: scripts/sdc_period.tcl scripts/level_timing.tcl scripts/flat_timing.tcl scripts/period_report.tcl
	@mkdir -p $(TIMING_115_SELFTEST)
	@rm -f $(TIMING_115_SELFTEST)/report.txt $(TIMING_115_SELFTEST)/unparsed.txt
	@set +e; tclsh scripts/sdc_period.tcl $(anhinga_SDC) 7.000 $(TIMING_115_PERIOD) $(TIMING_115_SELFTEST)/none.sdc \
	    > $(TIMING_115_SELFTEST)/sdc.log 2>&1; status=$$?; set -e; cat $(TIMING_115_SELFTEST)/sdc.log; \
	 test $$status -eq 1 || { echo "expected exit 1 from the period substitution, got $$status"; exit 1; }; \
	 grep -q "expected one line 'set core_period 7.000', found 0" $(TIMING_115_SELFTEST)/sdc.log \
	   || { echo "the substitution did not say what it missed"; exit 1; }
	@set +e; $(MAKE) --no-print-directory timing-115 TIMING_115_PERIOD=5.0 TIMING_115_OUT=$(TIMING_115_SELFTEST) \
	    > $(TIMING_115_SELFTEST)/run.log 2>&1; status=$$?; set -e; cat $(TIMING_115_SELFTEST)/run.log; \
	 test $$status -ne 0 || { echo "timing-115 passed a 5 ns core clock"; exit 1; }; \
	 for level in $(TIMING_LEVELS) flat; do \
	   grep -q "^FAIL $$level func slow: setup slack -" $(TIMING_115_SELFTEST)/report.txt \
	     || { echo "$$level: no negative setup slack at 5 ns"; exit 1; }; \
	   grep -Eq "^$$level +shift +slow +[+][0-9.]+ +[+][0-9.]+  pass$$" $(TIMING_115_SELFTEST)/report.txt \
	     || { echo "$$level: the shift mode did not pass at its own period"; exit 1; }; \
	 done; \
	 grep -qx 'FAIL at 5.0 ns' $(TIMING_115_SELFTEST)/report.txt || { echo "the report gives no verdict"; exit 1; }
	@grep -v '^level: cavity shift slow setup ' $(TIMING_115_SELFTEST)/cavity_shift_slow.log > $(TIMING_115_SELFTEST)/unparsed.log
	@set +e; tclsh scripts/period_report.tcl 5.0 $(TIMING_115_SELFTEST)/unparsed.txt cavity shift slow $(TIMING_115_SELFTEST)/unparsed.log 0 \
	    > /dev/null 2>&1; status=$$?; set -e; cat $(TIMING_115_SELFTEST)/unparsed.txt; \
	 test $$status -eq 1 || { echo "expected exit 1 from the report on a log without its setup line, got $$status"; exit 1; }; \
	 grep -q '^FAIL cavity shift slow: no setup slack' $(TIMING_115_SELFTEST)/unparsed.txt || { echo "the report did not name the missing line"; exit 1; }
	@echo "timing-115 refuses the 5 ns core clock as expected"

# Hold-buffer share
check-hold-share: scripts/check_hold_share.py
	$(PYTHON) scripts/check_hold_share.py --level cavity --def $(cavity_FINAL)/final.def --limit $(HOLD_SHARE_LIMIT) \
	    --lef $(CHECK_PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach macro,$(SRAMS),--lef $(call sram_lef,$(macro)))
	$(PYTHON) scripts/check_hold_share.py --level anhinga --def $(anhinga_FINAL)/final.def --limit $(HOLD_SHARE_LIMIT) \
	    --lef $(CHECK_PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach macro,$(SRAMS),--lef $(call sram_lef,$(macro))) \
	    --lef $(cavity_FINAL)/cavity.lef

# The partition with every combinational cell named as a hold buffer must
# fail.
HOLD_SELFTEST := $(CHECKS)/selftest/hold

check-hold-share-selftest: scripts/check_hold_share.py tests/cases/doctor_def.py
	@mkdir -p $(HOLD_SELFTEST)
	$(PYTHON) tests/cases/doctor_def.py $(cavity_FINAL)/final.def --out $(HOLD_SELFTEST)/cavity.def
	@set +e; $(PYTHON) scripts/check_hold_share.py --level cavity --def $(HOLD_SELFTEST)/cavity.def --limit $(HOLD_SHARE_LIMIT) \
	    --lef $(CHECK_PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach macro,$(SRAMS),--lef $(call sram_lef,$(macro))) \
	    > $(HOLD_SELFTEST)/check.log 2>&1; status=$$?; set -e; cat $(HOLD_SELFTEST)/check.log; \
	 test $$status -eq 1 || { echo "expected exit 1 from the hold-share check, got $$status"; exit 1; }; \
	 grep -q 'over the limit' $(HOLD_SELFTEST)/check.log || { echo "the check did not report the share"; exit 1; }
	@echo "hold-share check refuses the doctored layout as expected"

# Routed nets in the flow's extraction
# Sign-off's extraction reads the top's DEF with one net partly open, where
# the drawn wires join (runs/route_order.rst). This check stands in for that
# item: every net of both levels' final SPEFs, written from the flow's own
# extraction of the routed database, must join all its pins through its
# resistors.
SPEF_CORNERS := slow typ fast

check-spef-nets: scripts/check_spef_nets.py
	$(PYTHON) scripts/check_spef_nets.py $(foreach level,cavity anhinga,$(foreach corner,$(SPEF_CORNERS),$($(level)_FINAL)/$(level)_$(corner).spef))

# The top's slow SPEF with the resistors of one net taken out must fail.
SPEF_SELFTEST := $(CHECKS)/selftest/spef

check-spef-nets-selftest: scripts/check_spef_nets.py tests/cases/doctor_spef.py
	@mkdir -p $(SPEF_SELFTEST)
	$(PYTHON) tests/cases/doctor_spef.py $(anhinga_FINAL)/anhinga_slow.spef --out $(SPEF_SELFTEST)/anhinga_slow.spef
	@set +e; $(PYTHON) scripts/check_spef_nets.py $(SPEF_SELFTEST)/anhinga_slow.spef > $(SPEF_SELFTEST)/check.log 2>&1; \
	 status=$$?; set -e; cat $(SPEF_SELFTEST)/check.log; \
	 test $$status -eq 1 || { echo "expected exit 1 from the SPEF net check, got $$status"; exit 1; }; \
	 grep -q '^SPLIT ' $(SPEF_SELFTEST)/check.log || { echo "the check named no net"; exit 1; }
	@echo "SPEF net check refuses the doctored SPEF as expected"

# Antennas across the partitions' edges
# The top's router knows a partition's metal only from its abstract, so the
# top places a diode beside each partition input and each gate that a
# partition drives (flow/lib/partition_diodes.tcl). The kit's deck joins every layer of a net
# before it looks for a diode, and so passes a gate whose diode is reached
# only through a higher metal. This check runs a run-time copy of the kit's
# deck in which a diode protects only from the layer that joins it
# (scripts/antenna_deck.py) on the top's merged GDS, and fails on any marker.
ANTENNA := $(CHECKS)/antenna
KIT_ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
KLAYOUT ?= klayout
ANTENNA_TIMEOUT ?= 5400
# $(1) GDS, $(2) folder
antenna_run = mkdir -p $(2) && rm -f $(2)/antenna.lyrdb && \
              timeout $(ANTENNA_TIMEOUT) $(KLAYOUT) -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(1)) -rd topcell=anhinga \
              -rd report=$(abspath $(2))/antenna.lyrdb > $(2)/antenna.log 2>&1

$(ANTENNA)/strict.drc: $(KIT_ANTENNA_DECK) scripts/antenna_deck.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/antenna_deck.py $(KIT_ANTENNA_DECK) --out $@

$(ANTENNA)/anhinga/antenna.lyrdb: $(anhinga_FINAL)/final.gds $(ANTENNA)/strict.drc
	@$(call antenna_run,$<,$(@D)) || { tail -20 $(@D)/antenna.log; rm -f $@; exit 1; }
	@test -s $@

check-antenna: $(ANTENNA)/anhinga/antenna.lyrdb scripts/check_antenna.py
	$(PYTHON) scripts/check_antenna.py $< --top anhinga

# The top's GDS with every partition diode taken out must fail. It takes as
# long as the check itself (about 25 minutes), so it is not part of CI.
ANTENNA_SELFTEST := $(CHECKS)/selftest/antenna

check-antenna-selftest: $(anhinga_FINAL)/final.gds $(ANTENNA)/strict.drc scripts/check_antenna.py tests/cases/doctor_gds.py
	@mkdir -p $(ANTENNA_SELFTEST)
	$(GDS_PYTHON) tests/cases/doctor_gds.py $(anhinga_FINAL)/final.gds --remove-instances sg13g2_antennanp \
	    --out $(ANTENNA_SELFTEST)/no_diodes.gds
	@$(call antenna_run,$(ANTENNA_SELFTEST)/no_diodes.gds,$(ANTENNA_SELFTEST)) || { tail -20 $(ANTENNA_SELFTEST)/antenna.log; exit 1; }
	@set +e; $(PYTHON) scripts/check_antenna.py $(ANTENNA_SELFTEST)/antenna.lyrdb --top anhinga > $(ANTENNA_SELFTEST)/check.log 2>&1; \
	 status=$$?; set -e; cat $(ANTENNA_SELFTEST)/check.log; \
	 test $$status -eq 1 || { echo "expected exit 1 from the antenna check, got $$status"; exit 1; }; \
	 grep -q '^MARKER ' $(ANTENNA_SELFTEST)/check.log || { echo "the check named no marker"; exit 1; }
	@echo "antenna check refuses the top without its partition diodes as expected"
