# Hand-off package of both levels for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := cavity anhinga
TECH_VIAS := $(PLATFORM_LEF)/sg13g2_tech.lef

# The build is named by its commit, and called dirty when the checkout has
# any change, untracked files included.
BUILD_NAME = $(shell name=$$(git describe --always --dirty 2>/dev/null) && \
               { test -z "$$(git status --porcelain 2>/dev/null)" || name=$${name%-dirty}-dirty; echo $$name; })

# south edge, west to east, in the converter partition's order
SOUTH_ORDER := 'cav0_*' 'cav1_*' core_clk 'cav2_*' 'cav3_*'
SOUTH_BUSES := sample drive tune tune_valid
south_pins = $(PYTHON) scripts/south_pins.py --def $(1) --netlist $(ANHINGA_OUT)/final.v --top anhinga \
             --order $(SOUTH_ORDER) --buses $(SOUTH_BUSES)

.PHONY: handoff handoff-selftest check-south-pins-selftest check-cell-report-selftest integration-doc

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
	    --out $$@.new || { cat $$@.new 2>/dev/null; exit 1; }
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

# Tables of doc/integration.rst from the current build: the south pins by
# bus, and the clock latency of the timing views, the supply pins and the
# scan chains.
integration-doc: $(ANHINGA_OUT)/final.def $(ANHINGA_OUT)/final.v $(CAVITY_OUT)/final.def \
        $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(FLOW_OUT)/$(level)/$(level)_$(corner).lib))
	$(call south_pins,$(ANHINGA_OUT)/final.def) --build $(BUILD_NAME) --rst doc/south_pins.rst
	$(PYTHON) scripts/integration_figures.py --build $(BUILD_NAME) --rst doc/integration_figures.rst \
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

handoff-selftest: check-south-pins-selftest check-cell-report-selftest
checks-selftest: handoff-selftest
