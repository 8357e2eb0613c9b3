# Hand-off package of both levels for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := cavity anhinga
TECH_VIAS := $(PLATFORM_LEF)/sg13g2_tech.lef

# The build is named by its commit, and called dirty when the checkout has
# any change, untracked files included, outside runs/, whose records a
# sign-off run with --record writes before the package is listed.
BUILD_NAME = $(shell name=$$(git describe --always 2>/dev/null) && \
               { test -z "$$(git status --porcelain -- . ':(exclude)runs' 2>/dev/null)" || name=$$name-dirty; echo $$name; })

# south edge, west to east, in the converter partition's order
SOUTH_ORDER := 'cav0_*' 'cav1_*' core_clk 'cav2_*' 'cav3_*'
SOUTH_BUSES := sample drive tune tune_valid
south_pins = $(PYTHON) scripts/south_pins.py --def $(1) --netlist $(ANHINGA_OUT)/final.v --top anhinga \
             --order $(SOUTH_ORDER) --buses $(SOUTH_BUSES)

.PHONY: handoff handoff-selftest check-south-pins-selftest check-cell-report-selftest integration-doc \
        check-handoff check-handoff-selftest

# files of one level
handoff_files = $(HANDOFF)/$(1).gds $(HANDOFF)/$(1).v $(HANDOFF)/$(1).lef $(HANDOFF)/$(1)_cells.rpt \
                $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)_$(corner).lib $(HANDOFF)/$(1)_$(corner).spef) \
                $(foreach mode,$(SDC_MODES),$(HANDOFF)/$(1)_$(mode).sdc)
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) $(HANDOFF)/south_pins.tsv

handoff: $(HANDOFF)/MANIFEST.tsv
	@echo "hand-off of build $$(cut -f4 $< | sed -n 2p) in $(HANDOFF)"

define handoff_level
$(filter-out %.gds %.v %_cells.rpt,$(call handoff_files,$(1))): $(HANDOFF)/%: $(FLOW_OUT)/$(1)/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1).gds: $(FLOW_OUT)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1).v: $(FLOW_OUT)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# approved cells in every netlist and the GDS
$(HANDOFF)/$(1)_cells.rpt: $(CELL_LISTS) $($(1)_NETLIST) $(FLOW_OUT)/$(1)/5_place.odb $(FLOW_OUT)/$(1)/final.v \
        $(FLOW_OUT)/$(1)/final.def $(FLOW_OUT)/$(1)/final.gds scripts/cell_report.py scripts/check_cells.py
	@mkdir -p $$(@D)
	@$$(GDS_PYTHON) scripts/cell_report.py --level $(1) --lists $$(CELLS) --build $$(BUILD_NAME) \
	    --stage synthesis=$($(1)_NETLIST) --stage placed=$(FLOW_OUT)/$(1)/5_place.v --stage final=$(FLOW_OUT)/$(1)/final.v \
	    --stage gds=$(FLOW_OUT)/$(1)/final.gds --vias $(FLOW_OUT)/$(1)/final.def --vias $(TECH_VIAS) \
	    $$(foreach macro,$$($(1)_MACROS),--macro $$(macro)) $$(foreach clock,$($(1)_CLOCKS),--clock $$(clock)) \
	    --revision-cells '$(REVISION_CELLS)' --out $$@.new || { cat $$@.new 2>/dev/null; exit 1; }
	@mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

$(HANDOFF)/south_pins.tsv: $(ANHINGA_OUT)/final.def $(ANHINGA_OUT)/final.v scripts/south_pins.py
	@mkdir -p $(@D)
	$(call south_pins,$(ANHINGA_OUT)/final.def) --out $@.new
	@mv $@.new $@

# Files left from an earlier package are removed, so that the folder holds
# exactly what the manifest lists.
$(HANDOFF)/MANIFEST.tsv: $(HANDOFF_FILES) FORCE
	@name="$(BUILD_NAME)"; test -n "$$name" || { echo "the checkout has no git history to name the build"; exit 1; }; \
	 for file in $(HANDOFF)/*; do \
	   case " $(notdir $(HANDOFF_FILES) $@) " in *" $$(basename $$file) "*) ;; *) rm -f $$file ;; esac; \
	 done; \
	 { printf 'file\tbytes\tsha256\tcommit\n'; \
	   for file in $(HANDOFF_FILES); do \
	     printf '%s\t%s\t%s\t%s\n' $$(basename $$file) $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$name; \
	   done; } > $@.new
	@mv $@.new $@

# Package read back as an integrator reads it
# OpenROAD and its timer read the package folder and the libraries that the
# integration notes name, never the flow's own files. Each level is timed in
# every mode at the corners of the notes, one session each, and the top flat
# with every partition copy linked from the partition's netlist and SPEF.
STA ?= sta
HANDOFF_CHECK := $(BUILD)/handoff_check
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
READBACK_SESSIONS := func_slow func_typ func_fast shift_slow shift_fast capture_slow capture_fast
cell_corner_slow := slow_1p08V_125C
cell_corner_typ := typ_1p20V_25C
cell_corner_fast := fast_1p32V_m40C
sram_corner_slow := slow_1p08V_125C
sram_corner_typ := typ_1p20V_25C
sram_corner_fast := fast_1p32V_m55C
corner_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(cell_corner_$(1)).lib \
              $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(macro)_$(sram_corner_$(1)).lib)

# $(1) package folder, $(2) level, $(3) mode, $(4) corner, $(5) result
readback_session = READBACK_DIR=$(1) READBACK_LEVEL=$(2) READBACK_MODE=$(3) READBACK_CORNER=$(4) \
                   READBACK_LIBS="$(call corner_libs,$(4))" READBACK_OUT=$(5) \
                   timeout $(CHECK_TIMEOUT) $(STA) -threads $(CHECK_THREADS) -no_splash -exit scripts/handoff_readback.tcl

define readback_rule
$(HANDOFF_CHECK)/$(1)_$(2).tsv: $(HANDOFF)/$(1).v $(HANDOFF)/cavity.v $(HANDOFF)/$(1)_$(word 2,$(subst _, ,$(2))).spef \
        $(HANDOFF)/cavity_$(word 2,$(subst _, ,$(2))).spef $(HANDOFF)/$(1)_$(word 1,$(subst _, ,$(2))).sdc scripts/handoff_readback.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@$$(call readback_session,$(HANDOFF),$(1),$(word 1,$(subst _, ,$(2))),$(word 2,$(subst _, ,$(2))),$$@) \
	    > $(HANDOFF_CHECK)/$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_CHECK)/$(1)_$(2).log; exit 1; }
	@grep '^readback: .* setup' $(HANDOFF_CHECK)/$(1)_$(2).log
	@test -s $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach session,$(READBACK_SESSIONS),$(eval $(call readback_rule,$(level),$(session)))))

READBACK_RESULTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach session,$(READBACK_SESSIONS),$(HANDOFF_CHECK)/$(level)_$(session).tsv))

$(HANDOFF_CHECK)/readback.tsv: $(READBACK_RESULTS)
	@{ printf 'level\tmode\tcorner\tsetup_ns\thold_ns\tunannotated\tpartial\tpartitions\n'; cat $^; } > $@

$(HANDOFF_CHECK)/views.ok: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).lef \
        $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(level)_$(corner).lib)) scripts/handoff_views.tcl
	@mkdir -p $(@D)
	@VIEWS_DIR=$(HANDOFF) VIEWS_TECH_LEF=$(TECH_VIAS) VIEWS_LEVELS="$(HANDOFF_LEVELS)" VIEWS_CORNERS="$(VIEW_CORNERS)" \
	    $(OPENROAD) -no_splash -exit scripts/handoff_views.tcl > $(HANDOFF_CHECK)/views.log 2>&1 \
	    || { grep -E '^views:|Error' $(HANDOFF_CHECK)/views.log; exit 1; }
	@grep '^views:' $(HANDOFF_CHECK)/views.log
	@touch $@

handoff_package = $(GDS_PYTHON) scripts/handoff_package.py --folder $(1) $(foreach level,$(HANDOFF_LEVELS),--level $(level)) \
                  --top anhinga --expect $(notdir $(HANDOFF_FILES))

check-handoff: handoff $(HANDOFF_CHECK)/views.ok $(HANDOFF_CHECK)/readback.tsv scripts/handoff_package.py
	$(call handoff_package,$(HANDOFF))
	@column -t $(HANDOFF_CHECK)/readback.tsv

# The read-back must refuse the partition's SPEF without one net and its
# constraints with a reference pin that the netlist lacks; the views must
# refuse an abstract without one pin; the package must refuse a file that
# its manifest does not match and a GDS whose top cell has another name.
HANDOFF_SELFTEST := $(BUILD)/checks/selftest/handoff

check-handoff-selftest: handoff scripts/handoff_readback.tcl scripts/handoff_views.tcl scripts/handoff_package.py
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/spef $(HANDOFF_SELFTEST)/sdc $(HANDOFF_SELFTEST)/lef
	@ln -s $(abspath $(HANDOFF)/cavity.v $(HANDOFF)/cavity_func.sdc) $(HANDOFF_SELFTEST)/spef/
	@awk '/^\*D_NET /{ nets++ } nets == 100 && /^\*D_NET /{ skip = 1 } !skip; skip && /^\*END/{ skip = 0 }' \
	    $(HANDOFF)/cavity_slow.spef > $(HANDOFF_SELFTEST)/spef/cavity_slow.spef
	@ln -s $(abspath $(HANDOFF)/cavity.v $(HANDOFF)/cavity_slow.spef) $(HANDOFF_SELFTEST)/sdc/
	@sed '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {no_such_register\/CLK}]/' \
	    $(HANDOFF)/cavity_func.sdc > $(HANDOFF_SELFTEST)/sdc/cavity_func.sdc
	@for case in spef:'1 unannotated' sdc:'no_such_register/CLK. not found'; do \
	   name=$${case%%:*}; expected=$${case#*:}; \
	   set +e; $(call readback_session,$(HANDOFF_SELFTEST)/$$name,cavity,func,slow,$(HANDOFF_SELFTEST)/$$name.tsv) \
	       > $(HANDOFF_SELFTEST)/$$name.log 2>&1; status=$$?; set -e; \
	   grep -E '^readback:|not found' $(HANDOFF_SELFTEST)/$$name.log | head -3; \
	   test $$status -ne 0 || { echo "the read-back passed the bad $$name"; exit 1; }; \
	   grep -q "$$expected" $(HANDOFF_SELFTEST)/$$name.log || { echo "the bad $$name was not named"; exit 1; }; \
	 done
	@ln -s $(abspath $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/cavity_$(corner).lib)) $(HANDOFF_SELFTEST)/lef/
	@awk '/^  PIN sample\[3\]$$/{ skip = 1 } !skip; skip && /^  END sample\[3\]$$/{ skip = 0 }' \
	    $(HANDOFF)/cavity.lef > $(HANDOFF_SELFTEST)/lef/cavity.lef
	@set +e; VIEWS_DIR=$(HANDOFF_SELFTEST)/lef VIEWS_TECH_LEF=$(TECH_VIAS) VIEWS_LEVELS=cavity VIEWS_CORNERS="$(VIEW_CORNERS)" \
	    $(OPENROAD) -no_splash -exit scripts/handoff_views.tcl > $(HANDOFF_SELFTEST)/lef.log 2>&1; status=$$?; set -e; \
	 grep '^views:' $(HANDOFF_SELFTEST)/lef.log | head -3; \
	 test $$status -ne 0 || { echo "the views check passed the abstract without a pin"; exit 1; }; \
	 grep -q 'sample\[3\] is in the Liberty only' $(HANDOFF_SELFTEST)/lef.log || { echo "the missing pin was not named"; exit 1; }
	@mkdir -p $(HANDOFF_SELFTEST)/package
	@ln -s $(abspath $(filter-out %/cavity.v %/anhinga.gds,$(HANDOFF_FILES)) $(HANDOFF)/MANIFEST.tsv) $(HANDOFF_SELFTEST)/package/
	@sed 's/^endmodule/ endmodule/' $(HANDOFF)/cavity.v > $(HANDOFF_SELFTEST)/package/cavity.v
	@$(GDS_PYTHON) tests/cases/doctor_gds.py $(HANDOFF)/anhinga.gds --rename anhinga anhinga_top \
	    --out $(HANDOFF_SELFTEST)/package/anhinga.gds
	@set +e; $(call handoff_package,$(HANDOFF_SELFTEST)/package) > $(HANDOFF_SELFTEST)/package.log 2>&1; status=$$?; set -e; \
	 cat $(HANDOFF_SELFTEST)/package.log; \
	 test $$status -eq 1 || { echo "expected exit 1 from the package check, got $$status"; exit 1; }; \
	 grep -q 'cavity.v has .* bytes' $(HANDOFF_SELFTEST)/package.log || { echo "the changed netlist was not named"; exit 1; }; \
	 grep -q 'anhinga.gds has the top cells anhinga_top' $(HANDOFF_SELFTEST)/package.log || { echo "the renamed top cell was not named"; exit 1; }
	@echo "package check refuses the bad SPEF, constraints, abstract, netlist and GDS as expected"

# Tables of doc/integration.rst from the current build: the south pins by
# bus, and the clock latency of the timing views, the supply pins, the scan
# chains and the timing of the package as read back.
integration-doc: $(ANHINGA_OUT)/final.def $(ANHINGA_OUT)/final.v $(CAVITY_OUT)/final.def $(HANDOFF_CHECK)/readback.tsv \
        $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(FLOW_OUT)/$(level)/$(level)_$(corner).lib))
	$(call south_pins,$(ANHINGA_OUT)/final.def) --build $(BUILD_NAME) --rst doc/south_pins.rst
	$(PYTHON) scripts/integration_figures.py --build $(BUILD_NAME) --rst doc/integration_figures.rst \
	    --readback $(HANDOFF_CHECK)/readback.tsv \
	    $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS),--view $(level):$(corner)=$(FLOW_OUT)/$(level)/$(level)_$(corner).lib)) \
	    $(foreach level,$(HANDOFF_LEVELS),--supply-def $(level)=$(FLOW_OUT)/$(level)/final.def) \
	    $(foreach level,$(HANDOFF_LEVELS),--scan-log $(level)=$(FLOW_OUT)/$(level)/4_scan_stitch.log)

# Self-tests
# The pin list must refuse the top's DEF with two pins of one bus swapped,
# and with one pin removed.
SOUTH_SELFTEST := $(BUILD)/checks/selftest/south_pins

check-south-pins-selftest: $(ANHINGA_OUT)/final.def $(ANHINGA_OUT)/final.v scripts/south_pins.py tests/cases/doctor_def.py
	@mkdir -p $(SOUTH_SELFTEST)
	$(PYTHON) tests/cases/doctor_def.py $(ANHINGA_OUT)/final.def --swap-pins 'cav1_drive[3]' 'cav1_drive[4]' \
	    --out $(SOUTH_SELFTEST)/swapped.def
	$(PYTHON) tests/cases/doctor_def.py $(ANHINGA_OUT)/final.def --remove-pin cav2_tune_valid --out $(SOUTH_SELFTEST)/missing.def
	@for case in swapped:'cav1_drive\[4\] at x' missing:'cav2_tune_valid is missing'; do \
	   name=$${case%%:*}; expected=$${case#*:}; \
	   set +e; $(call south_pins,$(SOUTH_SELFTEST)/$$name.def) > $(SOUTH_SELFTEST)/$$name.log 2>&1; status=$$?; set -e; \
	   cat $(SOUTH_SELFTEST)/$$name.log; \
	   test $$status -eq 1 || { echo "expected exit 1 from the pin list on $$name.def, got $$status"; exit 1; }; \
	   grep -q "$$expected" $(SOUTH_SELFTEST)/$$name.log || { echo "the $$name pin was not named"; exit 1; }; \
	 done
	@echo "south pin list refuses the swapped and the missing pin as expected"

# The report must refuse the planted cells of the approved-list check, and
# the partition's GDS with its drive-1 buffer renamed as a delay cell.
CELL_REPORT_SELFTEST := $(BUILD)/checks/selftest/cell_report

check-cell-report-selftest: $(CELL_LISTS) $(CAVITY_OUT)/final.gds $(CAVITY_OUT)/final.def scripts/cell_report.py \
        scripts/check_cells.py tests/cases/doctor_gds.py
	@mkdir -p $(CELL_REPORT_SELFTEST)
	$(GDS_PYTHON) tests/cases/doctor_gds.py $(CAVITY_OUT)/final.gds --rename sg13g2_buf_1 sg13g2_dlygate4sd3_1 \
	    --out $(CELL_REPORT_SELFTEST)/cavity.gds
	@set +e; $(PYTHON) scripts/cell_report.py --level bad_cells --lists $(CELLS) --stage synthesis=tests/cases/bad_cells.v \
	    --clock clk --out $(CELL_REPORT_SELFTEST)/netlist.rpt > $(CELL_REPORT_SELFTEST)/netlist.log 2>&1; status=$$?; set -e; \
	 cat $(CELL_REPORT_SELFTEST)/netlist.log; \
	 test $$status -eq 1 || { echo "expected exit 1 from the cell report on bad_cells.v, got $$status"; exit 1; }; \
	 for expected in 'sg13g2_dlygate4sd3_1 +OUTSIDE' 'sg13g2_and4_1 +OUTSIDE' 'u_clock_buffer \(sg13g2_buf_1\) is on a clock net'; do \
	   grep -qE "$$expected" $(CELL_REPORT_SELFTEST)/netlist.rpt || { echo "missed: $$expected"; exit 1; }; \
	 done
	@set +e; $(GDS_PYTHON) scripts/cell_report.py --level cavity --lists $(CELLS) --stage gds=$(CELL_REPORT_SELFTEST)/cavity.gds \
	    --vias $(CAVITY_OUT)/final.def --vias $(TECH_VIAS) $(foreach macro,$(cavity_MACROS),--macro $(macro)) \
	    --out $(CELL_REPORT_SELFTEST)/gds.rpt > $(CELL_REPORT_SELFTEST)/gds.log 2>&1; status=$$?; set -e; \
	 cat $(CELL_REPORT_SELFTEST)/gds.log; \
	 test $$status -eq 1 || { echo "expected exit 1 from the cell report on the doctored GDS, got $$status"; exit 1; }; \
	 grep -qE 'sg13g2_dlygate4sd3_1 +OUTSIDE' $(CELL_REPORT_SELFTEST)/gds.rpt || { echo "missed the renamed cell in the GDS"; exit 1; }
	@echo "cell report refuses the planted cells and the doctored GDS as expected"

handoff-selftest: check-south-pins-selftest check-cell-report-selftest check-handoff-selftest
checks-selftest: handoff-selftest
