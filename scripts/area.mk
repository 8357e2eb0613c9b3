# Area table of both levels, by unit after synthesis and by cell class in
# the layout. The current build's column reads AREA_BUILD and the synthesis
# by unit in build/units. AREA_COLUMNS puts other builds before it, as
# LABEL=BUILD pairs, each with its synthesis by unit in BUILD/units unless
# AREA_COLUMN_UNITS names another folder (LABEL=FOLDER). AREA_DESCRIPTIONS
# says what each build is (LABEL=TEXT, separated by semicolons), in place
# of its folder.

AREA_TABLE ?= runs/area.rst
AREA_LABEL ?= current
AREA_BUILD ?= $(BUILD)
AREA_COLUMNS ?=
AREA_COLUMN_UNITS ?=
AREA_DESCRIPTIONS ?=
# hand-written text that the table ends with
AREA_NOTES ?= runs/area_notes.rst
AREA_UNITS := $(BUILD)/units

AREA_LIBRARY := --lib $(STD_SLOW_LIB) --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(foreach lib,$(SRAM_SLOW_LIBS),--macro-lib $(lib)) \
                $(foreach macro,$(SRAMS),--macro-lef $(KIT)/sg13g2_sram/lef/$(macro).lef)

# In the current build make runs the flow as far as the table needs it. A
# build elsewhere is only read, and a view missing there stops the table.
AREA_INPUTS := $(foreach level,cavity anhinga,$(AREA_BUILD)/$(level)/synth.v $(AREA_BUILD)/$(level)/5_place.odb \
                 $(AREA_BUILD)/$(level)/final.def $(AREA_UNITS)/$(level)/synth.v) \
               $(AREA_BUILD)/cavity/cavity.lef

# the command as given, for the table's first line
AREA_SETTINGS := $(foreach variable,AREA_LABEL $(if $(AREA_DESCRIPTIONS),,AREA_BUILD AREA_COLUMNS AREA_COLUMN_UNITS),\
                   $(if $(filter command line,$(origin $(variable))),$(variable)='$($(variable))'))
AREA_COMMAND := make area-table $(strip $(AREA_SETTINGS))

.PHONY: area-table area-table-selftest

area-table: $(AREA_INPUTS) scripts/area_table.py scripts/netlist.py $(AREA_NOTES)
	$(PYTHON) scripts/area_table.py $(foreach column,$(AREA_COLUMNS),--column $(column)) \
	    $(foreach units,$(AREA_COLUMN_UNITS),--units $(units)) \
	    $(if $(AREA_DESCRIPTIONS),--describe "$(AREA_DESCRIPTIONS)") \
	    $(if $(AREA_NOTES),--notes $(AREA_NOTES)) --revision-cells '$(REVISION_CELLS)' \
	    --column $(AREA_LABEL)=$(AREA_BUILD) --units $(AREA_LABEL)=$(AREA_UNITS) \
	    $(AREA_LIBRARY) --command "$(AREA_COMMAND)" --out $(AREA_TABLE)

# Self-test
# Each case is a column of links to the current column's inputs with one of
# them replaced, taken away or, for other_sources, given another checksum of
# the NCO's RTL. The table must refuse every case without writing.
AREA_SELFTEST := $(BUILD)/checks/selftest/area
AREA_CASES := unknown_cell unclassified unreadable missing other_sources
area_case_file_unknown_cell := units/cavity/synth.v tests/cases/area_unknown_cell.v
area_case_file_unclassified := cavity/final.def tests/cases/area_unclassified.def
area_case_file_unreadable := cavity/final.def tests/cases/area_unreadable.def
area_case_expect_unknown_cell := is a sg13g2_and5_1, an unknown cell
area_case_expect_unclassified := cannot classify spare_buffer_7 (sg13g2_buf_2)
area_case_expect_unreadable := cannot read the component '- hold_buffer_9'
area_case_expect_missing := missing input: $(AREA_SELFTEST)/missing/anhinga/final.def
area_case_expect_other_sources := were synthesized from other sources (rtl/nco.sv)

# $(1) case folder
area_links = rm -rf $(1) && \
             for level in cavity anhinga; do \
               mkdir -p $(1)/$$level $(1)/units/$$level; \
               for file in synth.v synth.hash 5_place.def final.def; do \
                 ln -s $(abspath $(AREA_BUILD))/$$level/$$file $(1)/$$level/$$file; \
               done; \
               ln -s $(abspath $(AREA_UNITS))/$$level/synth.v $(1)/units/$$level/synth.v; \
               ln -s $(abspath $(AREA_UNITS))/$$level/synth.hash $(1)/units/$$level/synth.hash; \
             done && \
             ln -s $(abspath $(AREA_BUILD))/cavity/cavity.lef $(1)/cavity/cavity.lef

area-table-selftest: $(AREA_INPUTS) scripts/area_table.py scripts/netlist.py \
                     tests/cases/area_unknown_cell.v tests/cases/area_unclassified.def tests/cases/area_unreadable.def
	@for case in $(AREA_CASES); do $(call area_links,$(AREA_SELFTEST)/$$case); done
	@$(foreach case,unknown_cell unclassified unreadable,\
	   rm $(AREA_SELFTEST)/$(case)/$(word 1,$(area_case_file_$(case))) && \
	   cp $(word 2,$(area_case_file_$(case))) $(AREA_SELFTEST)/$(case)/$(word 1,$(area_case_file_$(case))) && ) \
	 rm $(AREA_SELFTEST)/missing/anhinga/final.def
	@rm $(AREA_SELFTEST)/other_sources/units/cavity/synth.hash
	@sed -E 's|^[0-9a-f]{64}(  rtl/nco.sv)$$|0000000000000000000000000000000000000000000000000000000000000000\1|' \
	    $(AREA_UNITS)/cavity/synth.hash > $(AREA_SELFTEST)/other_sources/units/cavity/synth.hash
	@! cmp -s $(AREA_UNITS)/cavity/synth.hash $(AREA_SELFTEST)/other_sources/units/cavity/synth.hash \
	   || { echo "the checksum of rtl/nco.sv was not changed"; exit 1; }
	@for case in $(AREA_CASES); do \
	   folder=$(AREA_SELFTEST)/$$case; \
	   set +e; $(PYTHON) scripts/area_table.py --column $$case=$$folder $(AREA_LIBRARY) --revision-cells '$(REVISION_CELLS)' \
	       --out $$folder/area.rst \
	       > $$folder/table.log 2>&1; status=$$?; set -e; \
	   cat $$folder/table.log; \
	   test $$status -eq 1 || { echo "expected exit 1 from the area table on $$case, got $$status"; exit 1; }; \
	   test ! -e $$folder/area.rst || { echo "the area table on $$case wrote $$folder/area.rst"; exit 1; }; \
	 done
	@$(foreach case,$(AREA_CASES),\
	   grep -qF "$(area_case_expect_$(case))" $(AREA_SELFTEST)/$(case)/table.log \
	     || { echo "the area table on $(case) did not say: $(area_case_expect_$(case))"; exit 1; }; )
	@echo "area table refuses the $(words $(AREA_CASES)) bad columns as expected"
