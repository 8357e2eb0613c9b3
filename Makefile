# Anhinga-LLRF build
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
SYNTH_THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

# kit views
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# sources, the package first
RTL := rtl/anhinga_pkg.sv $(filter-out rtl/anhinga_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# approved cells
CELLS := $(BUILD)/cells
CELL_LISTS := $(CELLS)/approved.txt $(CELLS)/dont_use.txt $(CELLS)/clock_tree.txt $(CELLS)/pins.json $(CELLS)/stubs.v

# Instance pattern of the revision cells, whose unused tie cells drive
# nothing. The placement stage's setting is the only copy.
REVISION_CELLS := $(shell sed -n 's/^set revision_pattern {\(.*\)}$$/\1/p' flow/lib/spares.tcl)

# Steps of make ci, in order. The flow adds its own in flow/flow.mk.
CI_STEPS := tools-present check-cells-selftest check-unloaded-selftest lint units units-selftest unit-setpoint unit-setpoint-selftest \
            check-readback check-readback-selftest check-revision check-revision-selftest check-saturation check-flag-edges check-flag-edges-selftest \
            check-image-gain check-image-gain-selftest synth check-cells check-revision-netlist check-saturation-netlist equiv signoff-bench
# The flow adds ci-flow here; the placed partition then gets its own checks.
CI_LATE_STEPS := equiv-placed check-cells-placed signoff-early

include tools/tools.mk
include scripts/release_base.mk
-include flow/flow.mk
include scripts/checks.mk
include scripts/image.mk
include scripts/step.mk
include scripts/units.mk
include scripts/readback.mk
include scripts/revision.mk
include scripts/saturation.mk
include scripts/flag_edges.mk
include scripts/reset_length.mk
include scripts/handoff.mk
include scripts/area.mk
include scripts/units_top.mk

.PHONY: help ci cells synth synth-cavity synth-anhinga synth-count equiv check-cells check-cells-selftest check-unloaded-selftest \
        signoff-validate signoff-design signoff-bench signoff-early FORCE

help:
	@echo "targets: ci synth synth-cavity synth-anhinga synth-count R=4 check-cells check-cells-selftest check-unloaded-selftest"
	@echo "         lint signoff-validate signoff-design signoff-bench signoff-early equiv-cavity equiv-anhinga"
	@echo "         final-cavity final-anhinga handoff check-handoff integration-doc handoff-selftest"
	@echo "         synth-units area-table area-table-selftest"
	@echo "         units unit-canceller unit-tuning units-selftest (R=4 to 8)"
	@echo "         unit-setpoint unit-setpoint-selftest"
	@echo "         check-revision check-revision-selftest check-revision-netlist check-revision-final"
	@echo "         check-saturation check-saturation-netlist check-saturation-final"

ci:
	@for step in $(CI_STEPS) $(CI_LATE_STEPS); do echo "== $$step"; $(MAKE) --no-print-directory $$step; done

# cell lists
cells: $(CELL_LISTS)

$(CELL_LISTS) &: scripts/approved_cells.py $(STD_SLOW_LIB) $(SRAM_SLOW_LIBS)
	$(PYTHON) scripts/approved_cells.py --lib $(STD_SLOW_LIB) $(foreach lib,$(SRAM_SLOW_LIBS),--macro-lib $(lib)) --out $(CELLS)

# synthesis
synth: synth-cavity synth-anhinga
synth-cavity: $(BUILD)/cavity/synth.v
synth-anhinga: $(BUILD)/anhinga/synth.v
equiv: equiv-cavity equiv-anhinga

# Cell counts at another loop ratio, from a scratch copy of the RTL.
R ?= 8
RATIO := $(BUILD)/ratio$(R)

synth-count: FORCE
	@test "$(R)" -ge 4 -a "$(R)" -le 8 || { echo "R must be 4 to 8"; exit 1; }
	@mkdir -p $(RATIO)/rtl
	@cp $(RTL) $(RATIO)/rtl/
	@sed -i -E 's/(localparam int LOOP_RATIO = )[0-9]+;/\1$(R);/' $(RATIO)/rtl/anhinga_pkg.sv
	@grep -q 'LOOP_RATIO = $(R);' $(RATIO)/rtl/anhinga_pkg.sv || { echo "LOOP_RATIO not found in the package"; exit 1; }
	@$(MAKE) --no-print-directory $(RATIO)/cavity/synth.v $(RATIO)/anhinga/synth.v $(CELL_LISTS)
	@for level in cavity anhinga; do \
	   $(PYTHON) scripts/check_cells.py $(RATIO)/$$level/synth.v --lists $(CELLS) --top $$level --revision-cells '$(REVISION_CELLS)' \
	       $(foreach macro,$(SRAMS) cavity,--macro $(macro)) --clock core_clk $$( [ $$level = anhinga ] && echo --clock reg_clk ) \
	     | sed -n 1p; \
	 done

# approved-list check on every netlist built so far
CHECKED_NETLISTS := $(BUILD)/cavity/synth.v $(BUILD)/anhinga/synth.v

check-cells: $(CELL_LISTS) $(CHECKED_NETLISTS)
	$(PYTHON) scripts/check_cells.py $(BUILD)/cavity/synth.v --lists $(CELLS) --top cavity --revision-cells '$(REVISION_CELLS)' \
	    $(foreach macro,$(SRAMS),--macro $(macro)) --clock core_clk
	$(PYTHON) scripts/check_cells.py $(BUILD)/anhinga/synth.v --lists $(CELLS) --top anhinga --revision-cells '$(REVISION_CELLS)' \
	    $(foreach macro,$(SRAMS) cavity,--macro $(macro)) --clock core_clk --clock reg_clk

# The check must refuse the planted cells: a delay cell, a four-input gate and
# two weak cells on clock nets.
check-cells-selftest: $(CELL_LISTS)
	@set +e; $(PYTHON) scripts/check_cells.py tests/cases/bad_cells.v --lists $(CELLS) --clock clk \
	    > $(BUILD)/bad_cells.log 2>&1; status=$$?; set -e; \
	 cat $(BUILD)/bad_cells.log; \
	 test $$status -eq 1 || { echo "expected exit 1 from the cell check, got $$status"; exit 1; }; \
	 for expected in 'sg13g2_dlygate4sd3_1: 1 instance' 'sg13g2_and4_1: 1 instance' \
	                 'u_clock_buffer (sg13g2_buf_1) is on a clock net' 'u_clock_inverter (sg13g2_inv_2) is on a clock net'; do \
	   grep -qF "$$expected" $(BUILD)/bad_cells.log || { echo "missed: $$expected"; exit 1; }; \
	 done; \
	 echo "cell check refuses tests/cases/bad_cells.v as expected"

# The check must name the five cells that drive no load, among them a tie
# cell and a buffer named as spares but not as the plan names them, and none
# of the cells that leave an output unused by design. The spare cells and
# the unused tie cell of the revision cell are listed as their classes.
check-unloaded-selftest: $(CELL_LISTS)
	@set +e; $(PYTHON) scripts/check_cells.py tests/cases/unloaded_cells.v --lists $(CELLS) --clock clk \
	    --revision-cells '*revision*' > $(BUILD)/unloaded_cells.log 2>&1; status=$$?; set -e; \
	 cat $(BUILD)/unloaded_cells.log; \
	 test $$status -eq 1 || { echo "expected exit 1 from the cell check, got $$status"; exit 1; }; \
	 for expected in u_dangling_buffer u_open_inverter u_spare_tie u_lost_flop spare_c01_nand2_0; do \
	   grep -q "^VIOLATION $$expected (.*) drives no load" $(BUILD)/unloaded_cells.log || { echo "missed: $$expected"; exit 1; }; \
	 done; \
	 test $$(grep -c '^VIOLATION' $(BUILD)/unloaded_cells.log) -eq 5 || { echo "a cell meant to leave an output unused was refused"; exit 1; }; \
	 for expected in 'SPARE spare_c00_nand2_0 ' 'SPARE spare_c00_dfrbpq_0 ' 'REVISION u_revision_bit_0_low ' \
	                 '2 spare cells drive no load' '1 revision cells drive no load'; do \
	   grep -qF "$$expected" $(BUILD)/unloaded_cells.log || { echo "not listed: $$expected"; exit 1; }; \
	 done; \
	 echo "cell check refuses the five cells without load in tests/cases/unloaded_cells.v and lists the spare and revision cells as expected"

# sign-off configuration
signoff-validate:
	$(SIGNOFF) validate signoff/cavity.toml
	$(SIGNOFF) validate signoff/anhinga.toml

SIGNOFF_JOBS ?= 8

signoff-design:
	$(SIGNOFF) run signoff/cavity.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_cavity_design
	$(SIGNOFF) run signoff/anhinga.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_anhinga_design

signoff-bench:
	$(SIGNOFF) run signoff/cavity.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_cavity_bench
	$(SIGNOFF) run signoff/anhinga.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_anhinga_bench

# the partition as CI places it: its netlist against the RTL, with scan held
# off, and its cells against the approved list
equiv-placed: $(BUILD)/cavity/5_place.odb
	$(MAKE) --no-print-directory equiv-cavity NETLIST=$(BUILD)/cavity/5_place.v EQUIV_SCAN=1

check-cells-placed: $(CELL_LISTS) $(BUILD)/cavity/5_place.odb
	$(PYTHON) scripts/check_cells.py $(BUILD)/cavity/5_place.def --lists $(CELLS) --top cavity --revision-cells '$(REVISION_CELLS)' \
	    $(foreach macro,$(SRAMS),--macro $(macro)) --clock core_clk

# Constraints and taps of each level on its placed DEF, or on its netlist
# where CI does not place it.
cavity_EARLY ?= $(BUILD)/cavity/5_place.def
anhinga_EARLY ?= $(BUILD)/anhinga/synth.v

signoff-early: $(BUILD)/cavity/5_place.odb $(anhinga_EARLY)
	$(SIGNOFF) run signoff/cavity.toml --early $(cavity_EARLY) -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/anhinga.toml --early $(anhinga_EARLY) -j $(SIGNOFF_JOBS)

FORCE:

# Whole sign-off of release 1.3 from a clean checkout: both levels built from
# the RTL to GDS with their hand-off views, the sign-off command at each level
# (the partition first, whose run the top's levels check reads), and the
# project's own checks. Every step after the builds runs, and the target
# fails at the end if any did.
OWN_CHECKS := checks check-cells-cavity check-cells-anhinga check-floorplan-cavity check-floorplan-anhinga check-image \
              check-image-gain check-handoff check-revision-final check-saturation-final check-spares-cavity check-spares-anhinga \
              timing-115 spare-control-anhinga check-flag-edges step-125

SIGNOFF_FLAGS ?= --record

signoff:
	$(MAKE) --no-print-directory final-cavity final-anhinga handoff
	@failed=""; \
	 $(SIGNOFF) run signoff/cavity.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed signoff-cavity"; \
	 $(SIGNOFF) run signoff/anhinga.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed signoff-anhinga"; \
	 for check in $(OWN_CHECKS); do \
	   $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	 done; \
	 test -z "$$failed" || { echo "make signoff: failed:$$failed"; exit 1; }

.PHONY: signoff

# Sign-off of a metal-only change of release 1.3 (ECO=NAME): the release
# rebuilt from its commit and held to its checksums, the change built on it,
# the sign-off command on each level of the change with its own output
# folder (the partition first, whose run the top's levels and decks checks
# read), and the change's own checks. Every step after the builds runs, and
# the target fails at the end if any did. It is not a release run and
# records nothing.
signoff-metal:
	$(MAKE) --no-print-directory release-base
	$(MAKE) --no-print-directory metal-eco-anhinga
	@failed=""; \
	 $(SIGNOFF) run signoff/cavity_metal.toml -D eco=$(ECO) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(ECO_OUT)/signoff_cavity \
	   || failed="$$failed signoff-cavity"; \
	 $(SIGNOFF) run signoff/anhinga_metal.toml -D eco=$(ECO) -D build=$(BUILD) -j $(SIGNOFF_JOBS) --out $(ECO_OUT)/signoff_anhinga \
	   || failed="$$failed signoff-anhinga"; \
	 for check in $(METAL_ECO_CHECKS); do \
	   $(eco_check) $$check || failed="$$failed $$check"; \
	 done; \
	 test -z "$$failed" || { echo "make signoff-metal: failed:$$failed"; exit 1; }

.PHONY: signoff-metal
