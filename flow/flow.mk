# Floorplan, scan, placement, routing and views of both levels

FLOW_THREADS ?= 4
PATHS_STAGE ?= 5_place
FLOW_OUT ?= $(BUILD)
# The release layout that a metal-only change starts from, rebuilt from its commit.
ECO_BASE ?= $(RELEASE_BASE_BUILD)
PYTHON ?= python3
OPENROAD ?= openroad
PNR ?= $(error PNR, the router's command, is set in tools/tools.mk)
FLOW_HOOKS ?= $(error FLOW_HOOKS, the router's own option files, is set in tools/tools.mk)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef

cavity_NETLIST ?= $(BUILD)/cavity/synth.v
cavity_SDC ?= constraints/cavity.sdc
anhinga_NETLIST ?= $(BUILD)/anhinga/synth.v
anhinga_SDC ?= constraints/anhinga.sdc

CAVITY_OUT := $(FLOW_OUT)/cavity
ANHINGA_OUT := $(FLOW_OUT)/anhinga

# The partition as the top sees it, from its routed database.
CAVITY_ABSTRACT := $(CAVITY_OUT)/cavity.lef $(foreach corner,slow typ fast,$(CAVITY_OUT)/cavity_$(corner).lib)
CAVITY_FINAL := $(CAVITY_OUT)/final.def $(CAVITY_OUT)/final.v $(CAVITY_OUT)/final.gds
ANHINGA_FINAL := $(ANHINGA_OUT)/final.def $(ANHINGA_OUT)/final.v $(ANHINGA_OUT)/final.gds

# hardened blocks, clocks and macros of each level, for the GDS merge and the cell check
anhinga_BLOCK_LEF := $(CAVITY_OUT)/cavity.lef
anhinga_BLOCK_GDS := $(CAVITY_OUT)/final.gds
anhinga_GDS_MERGE := ^sg13g2_
cavity_CLOCKS := core_clk
anhinga_CLOCKS := core_clk reg_clk
cavity_MACROS = $(SRAMS)
anhinga_MACROS = $(SRAMS) cavity

# hand-off views of a level
VIEW_CORNERS := slow typ fast
SDC_MODES := func shift capture
handoff_views = $(FLOW_OUT)/$(1)/final.gds $(FLOW_OUT)/$(1)/final.v $(FLOW_OUT)/$(1)/$(1).lef \
                $(foreach mode,$(SDC_MODES),$(FLOW_OUT)/$(1)/$(1)_$(mode).sdc) \
                $(foreach corner,$(VIEW_CORNERS),$(FLOW_OUT)/$(1)/$(1)_$(corner).lib $(FLOW_OUT)/$(1)/$(1)_$(corner).spef)

.PHONY: floorplan-cavity place-cavity picture-cavity abstract-cavity \
        clock-cavity global-route-cavity route-cavity eco-cavity final-cavity check-cells-cavity \
        floorplan-anhinga place-anhinga picture-anhinga clock-anhinga global-route-anhinga route-anhinga eco-anhinga \
        final-anhinga check-cells-anhinga handoff-cavity handoff-anhinga \
        check-floorplan-cavity check-floorplan-anhinga check-floorplan-selftest ci-checks-selftest ci-flow \
        check-spares-cavity check-spares-anhinga check-spares-selftest \
        stage-slack-cavity stage-slack-anhinga wire-spread-cavity wire-spread-anhinga path-groups-cavity path-groups-anhinga

floorplan-cavity: $(CAVITY_OUT)/1_floorplan.odb
place-cavity: $(CAVITY_OUT)/5_place.odb $(CAVITY_OUT)/5_place_report.log
picture-cavity: $(CAVITY_OUT)/place.png
abstract-cavity: $(CAVITY_ABSTRACT)
clock-cavity: $(CAVITY_OUT)/6_clock.odb $(CAVITY_OUT)/6_clock_report.log
global-route-cavity: $(CAVITY_OUT)/7_global_route.odb $(CAVITY_OUT)/7_global_route_report.log
route-cavity: $(CAVITY_OUT)/8_route.odb $(CAVITY_OUT)/8_route_report.log
eco-cavity: $(CAVITY_OUT)/9_eco.odb $(CAVITY_OUT)/9_eco_report.log
final-cavity: $(CAVITY_FINAL) $(CAVITY_ABSTRACT) $(CAVITY_OUT)/final.png
floorplan-anhinga: $(ANHINGA_OUT)/1_floorplan.odb
place-anhinga: $(ANHINGA_OUT)/5_place.odb $(ANHINGA_OUT)/5_place_report.log
picture-anhinga: $(ANHINGA_OUT)/place.png
clock-anhinga: $(ANHINGA_OUT)/6_clock.odb $(ANHINGA_OUT)/6_clock_report.log
global-route-anhinga: $(ANHINGA_OUT)/7_global_route.odb $(ANHINGA_OUT)/7_global_route_report.log
route-anhinga: $(ANHINGA_OUT)/8_route.odb $(ANHINGA_OUT)/8_route_report.log
eco-anhinga: $(ANHINGA_OUT)/9_eco.odb $(ANHINGA_OUT)/9_eco_report.log
final-anhinga: $(ANHINGA_FINAL) $(ANHINGA_OUT)/final.png
handoff-cavity: $(call handoff_views,cavity)
handoff-anhinga: $(call handoff_views,anhinga)

# environment of one stage: $(1) level, then extra settings
flow_env = FLOW_LEVEL=$(1) FLOW_BUILD=$(FLOW_OUT)/$(1) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(FLOW_HOOKS) \
           FLOW_NETLIST=$($(1)_NETLIST) FLOW_SDC=$($(1)_SDC) FLOW_PARTITION=$(CAVITY_OUT) \
           FLOW_DONT_USE=$(CELLS)/dont_use.txt FLOW_HOME=$(FLOW_HOME) FLOW_SPARES=all

# Inputs that every stage of a level reads.
flow_common = flow/lib/common.tcl flow/lib/kit.tcl $(FLOW_HOOKS)/repair.tcl flow/$(1)/setup.tcl $($(1)_SDC) $(CELLS)/dont_use.txt \
              $(if $(filter anhinga,$(1)),$(CAVITY_ABSTRACT))

# One stage of the router. A stage is redone when the content of one of its
# inputs changes, never for a date alone.
# $(1) level, $(2) stage database, $(3) script in flow/lib, $(4) inputs
define flow_stage
$(FLOW_OUT)/$(1)/$(2).hash: $(4) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(4) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_OUT)/$(1)/$(2).odb: $(FLOW_OUT)/$(1)/$(2).hash
	@echo "$(1): $(3)"
	@$(call flow_env,$(1)) $$(PNR) -threads $(FLOW_THREADS) -no_splash -exit flow/lib/$(3).tcl \
	    > $(FLOW_OUT)/$(1)/$(2).log 2>&1 || { tail -30 $(FLOW_OUT)/$(1)/$(2).log; exit 1; }
endef

define flow_level
$(call flow_stage,$(1),1_floorplan,floorplan,$($(1)_NETLIST) $(call flow_common,$(1)) flow/lib/floorplan.tcl flow/lib/pins.tcl flow/lib/power_grid.tcl $(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl))
$(call flow_stage,$(1),2_scan_swap,scan_swap,$(FLOW_OUT)/$(1)/1_floorplan.odb $(call flow_common,$(1)) flow/lib/scan_swap.tcl scripts/scan_insert.tcl)
$(call flow_stage,$(1),3_global_place,global_place,$(FLOW_OUT)/$(1)/2_scan_swap.odb $(call flow_common,$(1)) flow/lib/global_place.tcl)
$(call flow_stage,$(1),4_scan_stitch,scan_stitch,$(FLOW_OUT)/$(1)/3_global_place.odb $(call flow_common,$(1)) flow/lib/scan_stitch.tcl scripts/scan_insert.tcl)
$(call flow_stage,$(1),5_place,place,$(FLOW_OUT)/$(1)/4_scan_stitch.odb $(call flow_common,$(1)) flow/lib/place.tcl flow/lib/spares.tcl flow/$(1)/spares.tcl)

# timing of a stage at the slow and fast corners
$(FLOW_OUT)/$(1)/%_report.log: $(FLOW_OUT)/$(1)/%.odb flow/lib/report.tcl
	@$(call flow_env,$(1)) FLOW_STAGE=$$* $$(PNR) -threads $(FLOW_THREADS) -no_splash -exit flow/lib/report.tcl \
	    > $$@.new 2>&1 || { tail -30 $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep -E '^([a-z]+_)?(slow|fast) (max|min)$$$$|^core_clk |^tns' $$@

# Slack of sign-off's worst endpoints at every stage, each stage timed as
# its report times it, against sign-off's own. SIGNOFF_OUT is the folder of
# a run of sign-off's timing groups on this level's layout.
stage-slack-$(1): $(FLOW_OUT)/$(1)/9_eco_slow.spef $(FLOW_OUT)/$(1)/8_route_slow.spef scripts/stage_slack.py scripts/stage_slack.tcl
	@test -n "$(SIGNOFF_OUT)" || { echo "SIGNOFF_OUT names no sign-off run"; exit 1; }
	@$$(PYTHON) scripts/stage_slack.py endpoints $(SIGNOFF_OUT) > $(FLOW_OUT)/$(1)/stage_slack_endpoints.tsv
	@rm -f $(FLOW_OUT)/$(1)/stage_slack.tsv
	@for stage in 5_place 6_clock 7_global_route 8_route 9_eco; do \
	   $(call flow_env,$(1)) FLOW_STAGE=$$$$stage STAGE_ENDPOINTS=$(FLOW_OUT)/$(1)/stage_slack_endpoints.tsv \
	       $$(PNR) -threads $(FLOW_THREADS) -no_splash -exit scripts/stage_slack.tcl > $(FLOW_OUT)/$(1)/stage_slack_$$$$stage.log 2>&1 \
	     || { tail -20 $(FLOW_OUT)/$(1)/stage_slack_$$$$stage.log; exit 1; }; \
	   grep '^slack' $(FLOW_OUT)/$(1)/stage_slack_$$$$stage.log >> $(FLOW_OUT)/$(1)/stage_slack.tsv; \
	 done
	@$$(PYTHON) scripts/stage_slack.py table $(FLOW_OUT)/$(1)/stage_slack_endpoints.tsv $(FLOW_OUT)/$(1)/stage_slack.tsv

# Worst setup (slow) and hold (fast) of a saved stage in the functional
# mode, by the units that each path joins (PATHS_STAGE, 5_place by default).
path-groups-$(1): $(FLOW_OUT)/$(1)/$(PATHS_STAGE).odb scripts/path_groups.tcl
	@$(call flow_env,$(1)) FLOW_STAGE=$(PATHS_STAGE) PATHS_OUT=$(FLOW_OUT)/$(1)/path_groups_$(PATHS_STAGE).tsv \
	    $$(PNR) -threads $(FLOW_THREADS) -no_splash -exit scripts/path_groups.tcl \
	    > $(FLOW_OUT)/$(1)/path_groups_$(PATHS_STAGE).log 2>&1 || { tail -20 $(FLOW_OUT)/$(1)/path_groups_$(PATHS_STAGE).log; exit 1; }
	@grep -c . $(FLOW_OUT)/$(1)/path_groups_$(PATHS_STAGE).tsv > /dev/null
	@head -12 $(FLOW_OUT)/$(1)/path_groups_$(PATHS_STAGE).tsv | cut -f1-5

# Spread of each net's capacitance between the global-route estimate and
# sign-off's extraction, and what it follows (runs/wire_model.rst).
# SIGNOFF_OUT is the folder of a sign-off run on this level's layout.
wire-spread-$(1): $(FLOW_OUT)/$(1)/7_global_route.odb $(FLOW_OUT)/$(1)/final.def scripts/wire_spread.py scripts/wire_spread.tcl
	@test -n "$(SIGNOFF_OUT)" || { echo "SIGNOFF_OUT names no sign-off run"; exit 1; }
	@mkdir -p $(FLOW_OUT)/$(1)/wire_spread
	@$(call flow_env,$(1)) SPREAD_DIR=$(FLOW_OUT)/$(1)/wire_spread $$(PNR) -threads $(FLOW_THREADS) -no_splash -exit \
	    scripts/wire_spread.tcl > $(FLOW_OUT)/$(1)/wire_spread/dump.log 2>&1 || { tail -20 $(FLOW_OUT)/$(1)/wire_spread/dump.log; exit 1; }
	@$$(PYTHON) scripts/wire_spread.py --estimate $(FLOW_OUT)/$(1)/wire_spread/estimate_slow.spef \
	    --signoff $$$$(ls $(SIGNOFF_OUT)/parasitics/slow_*.spef) --guides $(FLOW_OUT)/$(1)/wire_spread/guides.txt \
	    --layers $(FLOW_OUT)/$(1)/wire_spread/layer_values.tsv --macros $(FLOW_OUT)/$(1)/wire_spread/macros.tsv \
	    --def $(FLOW_OUT)/$(1)/final.def

# The picture comes from the open tools, which read the DEF.
$(FLOW_OUT)/$(1)/place.png: $(FLOW_OUT)/$(1)/5_place.odb flow/lib/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_PARTITION=$(CAVITY_OUT) FLOW_DEF=$(FLOW_OUT)/$(1)/5_place.def FLOW_PICTURE=$$@ \
	    $$(OPENROAD) -threads $(FLOW_THREADS) -no_splash -exit flow/lib/picture.tcl > $(FLOW_OUT)/$(1)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/$(1)/picture.log; exit 1; }
	@test -s $$@

check-floorplan-$(1): $(FLOW_OUT)/$(1)/5_place.odb scripts/check_floorplan.py
	$$(PYTHON) scripts/check_floorplan.py --level $(1) --def $(FLOW_OUT)/$(1)/5_place.def \
	    --start $(FLOW_OUT)/$(1)/2_scan_swap.def --setup flow/$(1)/setup.tcl \
	    $(if $(filter anhinga,$(1)),--lef $(CAVITY_OUT)/cavity.lef)
endef

# Extraction of a routed stage in the open tools, which read its DEF.
# $(1) level, $(2) stage
define flow_extract
$(FLOW_OUT)/$(1)/$(2)_slow.spef $(FLOW_OUT)/$(1)/$(2)_typ.spef $(FLOW_OUT)/$(1)/$(2)_fast.spef &: $(FLOW_OUT)/$(1)/$(2).odb \
        flow/lib/extract.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl
	@$(call flow_env,$(1)) FLOW_STAGE=$(2) $$(OPENROAD) -threads $(FLOW_THREADS) -no_splash -exit flow/lib/extract.tcl \
	    > $(FLOW_OUT)/$(1)/$(2)_extract.log 2>&1 || { tail -30 $(FLOW_OUT)/$(1)/$(2)_extract.log; exit 1; }

$(FLOW_OUT)/$(1)/$(2)_report.log: $(FLOW_OUT)/$(1)/$(2)_slow.spef $(FLOW_OUT)/$(1)/$(2)_fast.spef
endef

# Clock tree, routing and the final views
define flow_routed_level
$(call flow_stage,$(1),6_clock,clock,$(FLOW_OUT)/$(1)/5_place.odb $(call flow_common,$(1)) flow/lib/clock.tcl flow/$(1)/clock.tcl flow/$(1)/eco.tcl $(FLOW_HOOKS)/clock_tree.tcl)
$(call flow_stage,$(1),7_global_route,route_global,$(FLOW_OUT)/$(1)/6_clock.odb $(call flow_common,$(1)) flow/lib/route_global.tcl flow/lib/partition_diodes.tcl flow/$(1)/eco.tcl)
$(call flow_stage,$(1),8_route,route_detail,$(FLOW_OUT)/$(1)/7_global_route.odb $(call flow_common,$(1)) flow/lib/route_detail.tcl)

# The repair on the routed database and the reports of both routed stages
# read sign-off's extraction of them.
$(call flow_extract,$(1),8_route)
$(call flow_extract,$(1),9_eco)
$(call flow_stage,$(1),9_eco,eco,$(FLOW_OUT)/$(1)/8_route.odb $(FLOW_OUT)/$(1)/8_route_slow.spef $(FLOW_OUT)/$(1)/8_route_fast.spef $(call flow_common,$(1)) flow/lib/eco.tcl flow/$(1)/eco.tcl)

$(FLOW_OUT)/$(1)/final.def: $(FLOW_OUT)/$(1)/9_eco.odb
	cp $(FLOW_OUT)/$(1)/9_eco.def $$@

$(FLOW_OUT)/$(1)/final.v: $(FLOW_OUT)/$(1)/9_eco.odb
	cp $(FLOW_OUT)/$(1)/9_eco.v $$@

# The GDS is the routed DEF with the kit's layouts of the cells and SRAMs,
# and at the top the partition's own GDS. Some SRAM leaf cells are empty in
# the kit's own GDS, and a copy of one from a second SRAM's GDS gets a
# numbered name.
$(FLOW_OUT)/$(1)/final.gds: $(FLOW_OUT)/$(1)/final.def flow/lib/gds.py $($(1)_BLOCK_LEF) $($(1)_BLOCK_GDS)
	$$(GDS_PYTHON) flow/lib/gds.py --def $(FLOW_OUT)/$(1)/final.def --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	    --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	    $$(foreach macro,$(SRAMS),--lef $$(firstword $$(wildcard $(PLATFORM_LEF)/$$(macro).lef) $$(KIT)/sg13g2_sram/lef/$$(macro).lef)) \
	    $$(foreach lef,$($(1)_BLOCK_LEF),--lef $$(lef)) \
	    --gds $$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    $$(foreach macro,$(SRAMS),--gds $$(KIT)/sg13g2_sram/gds/$$(macro).gds) \
	    $$(foreach gds,$($(1)_BLOCK_GDS),--gds $$(gds)) $(if $($(1)_GDS_MERGE),--merge-copies '$($(1)_GDS_MERGE)') \
	    --allow-empty '^RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)([$$$$][0-9]+)?$$$$' \
	    --out $$@ 2> $(FLOW_OUT)/$(1)/gds.log || { cat $(FLOW_OUT)/$(1)/gds.log; exit 1; }

$(FLOW_OUT)/$(1)/final.png: $(FLOW_OUT)/$(1)/9_eco.odb flow/lib/picture.tcl
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_PARTITION=$(CAVITY_OUT) FLOW_DEF=$(FLOW_OUT)/$(1)/9_eco.def FLOW_PICTURE=$$@ \
	    $$(OPENROAD) -threads $(FLOW_THREADS) -no_splash -exit flow/lib/picture.tcl > $(FLOW_OUT)/$(1)/picture.log 2>&1 \
	    || { tail -20 $(FLOW_OUT)/$(1)/picture.log; exit 1; }
	@test -s $$@

# approved cells on the routed netlist, clock nets included
check-cells-$(1): $(FLOW_OUT)/$(1)/final.v $(CELL_LISTS)
	$$(PYTHON) scripts/check_cells.py $(FLOW_OUT)/$(1)/final.v --lists $$(CELLS) --top $(1) --revision-cells '$$(REVISION_CELLS)' \
	    $$(foreach macro,$$($(1)_MACROS),--macro $$(macro)) $$(foreach clock,$($(1)_CLOCKS),--clock $$(clock))

# spare cells of the routed level against the plan
check-spares-$(1): $(FLOW_OUT)/$(1)/final.def scripts/check_spares.py scripts/check_floorplan.py scripts/netlist.py
	$$(PYTHON) scripts/check_spares.py --level $(1) --def $(FLOW_OUT)/$(1)/final.def --setup flow/$(1)/setup.tcl \
	    --lib $$(STD_SLOW_LIB) $$(call spare_lefs,$(1)) $(foreach clock,$($(1)_CLOCKS),--clock $(clock)) \
	    $$(if $$(SPARES_USED),--used $$(SPARES_USED)/$(1).patch)
endef

spare_lefs = --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
             $(foreach macro,$(SRAMS),--lef $(firstword $(wildcard $(PLATFORM_LEF)/$(macro).lef) $(KIT)/sg13g2_sram/lef/$(macro).lef)) \
             $(foreach lef,$($(1)_BLOCK_LEF),--lef $(lef))

# The spare check must refuse the routed partition with cluster 07 taken out
# and an input of a spare on the clock tree: too few clusters, an input off
# its tie nets and on a clock net, and registers out of reach. At the top it
# must refuse the I datapath's cluster moved 300 um east of its cones.
SPARES_SELFTEST := $(BUILD)/checks/spares_selftest

check-spares-selftest: $(CAVITY_OUT)/final.def $(ANHINGA_OUT)/final.def scripts/check_spares.py tests/cases/doctor_def.py
	@mkdir -p $(SPARES_SELFTEST)
	$(PYTHON) tests/cases/doctor_def.py $(CAVITY_OUT)/final.def --remove-instances '^spare_c07_' \
	    --move-pin spare_c02_nand2_0 A clknet_0_core_clk --out $(SPARES_SELFTEST)/cavity.def
	@set +e; $(PYTHON) scripts/check_spares.py --level cavity --def $(SPARES_SELFTEST)/cavity.def --setup flow/cavity/setup.tcl \
	    --lib $(STD_SLOW_LIB) $(call spare_lefs,cavity) --clock core_clk > $(SPARES_SELFTEST)/check.log 2>&1; status=$$?; set -e; \
	 grep -E '^(FAIL|spares:|reach:)' $(SPARES_SELFTEST)/check.log || true; \
	 test $$status -eq 1 || { echo "expected exit 1 from the spare check, got $$status"; exit 1; }; \
	 for expected in 'FAIL clusters ' 'FAIL input spare_c02_nand2_0/A is on clknet_0_core_clk' \
	                 'FAIL spare pins on clock nets' 'FAIL register '; do \
	   grep -qF "$$expected" $(SPARES_SELFTEST)/check.log || { echo "not refused: $$expected"; exit 1; }; \
	 done
	$(PYTHON) tests/cases/doctor_def.py $(ANHINGA_OUT)/final.def --shift-instances '^spare_c20_' 300 0 \
	    --out $(SPARES_SELFTEST)/anhinga.def
	@set +e; $(PYTHON) scripts/check_spares.py --level anhinga --def $(SPARES_SELFTEST)/anhinga.def --setup flow/anhinga/setup.tcl \
	    --lib $(STD_SLOW_LIB) $(call spare_lefs,anhinga) $(foreach clock,$(anhinga_CLOCKS),--clock $(clock)) \
	    > $(SPARES_SELFTEST)/check_anhinga.log 2>&1; status=$$?; set -e; \
	 grep -E '^FAIL' $(SPARES_SELFTEST)/check_anhinga.log || true; \
	 test $$status -eq 1 || { echo "expected exit 1 from the spare check of the top, got $$status"; exit 1; }; \
	 grep -qF 'FAIL cluster 20 lies ' $(SPARES_SELFTEST)/check_anhinga.log || { echo "not refused: cluster 20 away from its cones"; exit 1; }
	@echo "spare check refuses the doctored partition and top as expected"

# The top's spare grid stands when its worst setup slack after the repair
# on the routed database is within SPARE_GRID_BOUND of a control run without
# clusters from the same scan-stitched database (runs/spare_cells.rst). The
# control runs the stages in a folder of its own.
SPARE_CONTROL := $(FLOW_OUT)/spare_control/anhinga
SPARE_GRID_BOUND ?= 0.10
control_env = $(call flow_env,anhinga) FLOW_BUILD=$(SPARE_CONTROL) FLOW_SPARES=none
worst_setup = awk '/^slow max$$/ { found = 1 } found && $$1 == "core_clk" { print $$2; exit }' $(1)

spare-control-anhinga: $(ANHINGA_OUT)/4_scan_stitch.odb $(ANHINGA_OUT)/9_eco_report.log $(CAVITY_ABSTRACT)
	@mkdir -p $(SPARE_CONTROL)
	@cp $(ANHINGA_OUT)/4_scan_stitch.odb $(SPARE_CONTROL)/
	@for step in place:5_place:pnr clock:6_clock:pnr route_global:7_global_route:pnr route_detail:8_route:pnr \
	             extract:8_route:openroad eco:9_eco:pnr extract:9_eco:openroad report:9_eco:pnr; do \
	   IFS=: read script stage tool <<< "$$step"; \
	   command=$$(test $$tool = pnr && echo $(PNR) || echo $(OPENROAD)); \
	   echo "spare control: $$script $$stage"; \
	   $(control_env) FLOW_STAGE=$$stage $$command -threads $(FLOW_THREADS) -no_splash -exit flow/lib/$$script.tcl \
	       > $(SPARE_CONTROL)/$${stage}_$$script.log 2>&1 || { tail -30 $(SPARE_CONTROL)/$${stage}_$$script.log; exit 1; }; \
	 done
	@grid=$$($(call worst_setup,$(ANHINGA_OUT)/9_eco_report.log)); control=$$($(call worst_setup,$(SPARE_CONTROL)/9_eco_report.log)); \
	 test -n "$$grid" -a -n "$$control" || { echo "spare control: no worst setup slack read"; exit 1; }; \
	 echo "spare control: worst setup $$grid ns with the clusters, $$control ns without"; \
	 grep '^hold buffers' $(SPARE_CONTROL)/9_eco_report.log; \
	 awk -v grid=$$grid -v control=$$control -v bound=$(SPARE_GRID_BOUND) \
	   'BEGIN { loss = control - grid; printf "spare control: the clusters cost %.3f ns, bound %.2f ns\n", loss, bound; exit !(loss <= bound) }' \
	   || { echo "spare control: the grid costs more setup than the bound"; exit 1; }

.PHONY: spare-control-anhinga

$(eval $(call flow_level,cavity))
$(eval $(call flow_level,anhinga))
$(eval $(call flow_routed_level,cavity))
$(eval $(call flow_routed_level,anhinga))

# Views of a routed level: the abstract, the constraints of each mode as the
# flow reads them after the tree, and timing and parasitics of each corner.
# Each corner has a session of its own, because a session with several
# corners gives every view the slow clock-to-output. The timing views are
# written without the driving cell of the constraints, so that no view
# counts it into its arcs.
define flow_views
$(FLOW_OUT)/$(1)/$(1).lef: $(FLOW_OUT)/$(1)/9_eco.odb flow/lib/abstract.tcl
	@$(call flow_env,$(1)) FLOW_ABSTRACT=lef $$(PNR) -threads $(FLOW_THREADS) -no_splash -exit flow/lib/abstract.tcl \
	    > $(FLOW_OUT)/$(1)/abstract_lef.log 2>&1 || { tail -30 $(FLOW_OUT)/$(1)/abstract_lef.log; exit 1; }

$(foreach mode,$(SDC_MODES),$(FLOW_OUT)/$(1)/$(1)_$(mode).sdc): $(FLOW_OUT)/$(1)/$(1)_%.sdc: $(FLOW_OUT)/$(1)/9_eco.odb \
        flow/lib/abstract.tcl $($(1)_SDC)
	@$(call flow_env,$(1)) SDC_MODE=$$* FLOW_ABSTRACT=sdc $$(PNR) -threads $(FLOW_THREADS) -no_splash -exit flow/lib/abstract.tcl \
	    > $(FLOW_OUT)/$(1)/abstract_sdc_$$*.log 2>&1 || { tail -30 $(FLOW_OUT)/$(1)/abstract_sdc_$$*.log; exit 1; }

$(FLOW_OUT)/$(1)/$(1)_%.lib: $(FLOW_OUT)/$(1)/9_eco.odb flow/lib/abstract.tcl flow/lib/common.tcl flow/lib/kit.tcl $($(1)_SDC)
	@$(call flow_env,$(1)) SDC_NO_DRIVER=1 FLOW_CORNER=$$* FLOW_ABSTRACT=lib $$(PNR) -threads $(FLOW_THREADS) -no_splash -exit flow/lib/abstract.tcl \
	    > $(FLOW_OUT)/$(1)/abstract_$$*.log 2>&1 || { tail -30 $(FLOW_OUT)/$(1)/abstract_$$*.log; exit 1; }

# written in the same session as the timing view
$(FLOW_OUT)/$(1)/$(1)_%.spef: $(FLOW_OUT)/$(1)/$(1)_%.lib
	@test -s $$@
endef

$(eval $(call flow_views,cavity))
$(eval $(call flow_views,anhinga))

# The checker must refuse a floorplan with one cavity pin moved out of the
# converter order, settings whose outline is one row taller than the one
# placed, a start fuller than an outline drawn for 40 %, and a start without
# the image canceller's registers, below the band around the recorded start.
check-floorplan-selftest: $(CAVITY_OUT)/5_place.odb scripts/check_floorplan.py
	@sed -e '/^ *- sample\[0\] /,/FIXED/ s/FIXED ( [0-9]* /FIXED ( 40320 /' \
	    $(CAVITY_OUT)/5_place.def > $(CAVITY_OUT)/moved_pin.def
	@! cmp -s $(CAVITY_OUT)/moved_pin.def $(CAVITY_OUT)/5_place.def || { echo "the pin was not moved"; exit 1; }
	@set +e; $(PYTHON) scripts/check_floorplan.py --level cavity --def $(CAVITY_OUT)/moved_pin.def \
	    --start $(CAVITY_OUT)/2_scan_swap.def --setup flow/cavity/setup.tcl > $(CAVITY_OUT)/moved_pin.log 2>&1; status=$$?; set -e; \
	 cat $(CAVITY_OUT)/moved_pin.log; \
	 test $$status -eq 1 || { echo "expected exit 1 from the floorplan check, got $$status"; exit 1; }; \
	 grep -q 'sample\[0\]' $(CAVITY_OUT)/moved_pin.log || { echo "the moved pin was not named"; exit 1; }; \
	 echo "floorplan check refuses the moved pin as expected"
	@sed -e 's/^set die_height .*/set die_height 1345.68/' -e 's/^set core_height .*/set core_height 1338.12/' \
	    flow/cavity/setup.tcl > $(CAVITY_OUT)/taller_outline.tcl
	@! cmp -s $(CAVITY_OUT)/taller_outline.tcl flow/cavity/setup.tcl || { echo "the outline was not changed"; exit 1; }
	@set +e; $(PYTHON) scripts/check_floorplan.py --level cavity --def $(CAVITY_OUT)/5_place.def \
	    --start $(CAVITY_OUT)/2_scan_swap.def --setup $(CAVITY_OUT)/taller_outline.tcl > $(CAVITY_OUT)/taller_outline.log 2>&1; \
	 status=$$?; set -e; \
	 grep -E '^FAIL .*(die|core) ' $(CAVITY_OUT)/taller_outline.log || true; \
	 test $$status -eq 1 || { echo "expected exit 1 from the floorplan check, got $$status"; exit 1; }; \
	 grep -q '^FAIL placed die ' $(CAVITY_OUT)/taller_outline.log || { echo "the die was not refused"; exit 1; }; \
	 grep -q '^FAIL placed core ' $(CAVITY_OUT)/taller_outline.log || { echo "the core was not refused"; exit 1; }; \
	 echo "floorplan check refuses the taller outline as expected"
	@set +e; $(PYTHON) scripts/check_floorplan.py --level cavity --def $(CAVITY_OUT)/5_place.def \
	    --start $(CAVITY_OUT)/2_scan_swap.def --setup flow/cavity/setup.tcl --utilization 0.40 \
	    > $(CAVITY_OUT)/fuller_start.log 2>&1; status=$$?; set -e; \
	 grep -E '^FAIL starting utilization' $(CAVITY_OUT)/fuller_start.log || true; \
	 test $$status -eq 1 || { echo "expected exit 1 from the floorplan check, got $$status"; exit 1; }; \
	 grep -q '^FAIL starting utilization .*, over the 40 %' $(CAVITY_OUT)/fuller_start.log || { echo "the start was not refused"; exit 1; }; \
	 echo "floorplan check refuses a start over an outline drawn for 40 % as expected"
	@sed -e '/^COMPONENTS/,/^END COMPONENTS/{/^ *- u_canceller\./d}' $(CAVITY_OUT)/2_scan_swap.def > $(CAVITY_OUT)/no_canceller.def
	@! cmp -s $(CAVITY_OUT)/no_canceller.def $(CAVITY_OUT)/2_scan_swap.def || { echo "no cell of the canceller was removed"; exit 1; }
	@set +e; $(PYTHON) scripts/check_floorplan.py --level cavity --def $(CAVITY_OUT)/5_place.def \
	    --start $(CAVITY_OUT)/no_canceller.def --setup flow/cavity/setup.tcl > $(CAVITY_OUT)/no_canceller.log 2>&1; status=$$?; set -e; \
	 grep -E '^FAIL starting utilization' $(CAVITY_OUT)/no_canceller.log || true; \
	 test $$status -eq 1 || { echo "expected exit 1 from the floorplan check, got $$status"; exit 1; }; \
	 grep -q '^FAIL starting utilization .*, outside ' $(CAVITY_OUT)/no_canceller.log || { echo "the start below the band was not refused"; exit 1; }; \
	 echo "floorplan check refuses a start without the image canceller's registers as expected"

# The CI checks must refuse a constraint that matches nothing and outputs
# without a delay.
ci-checks-selftest: $(CAVITY_OUT)/4_scan_stitch.odb
	@{ cat $(cavity_SDC); echo 'set_false_path -from [get_ports no_such_port]'; } > $(CAVITY_OUT)/unmatched.sdc
	@grep -v 'set_output_delay' $(cavity_SDC) > $(CAVITY_OUT)/no_output_delay.sdc
	@for bad in unmatched no_output_delay; do \
	   set +e; $(call flow_env,cavity) FLOW_SDC=$(CAVITY_OUT)/$$bad.sdc FLOW_STAGE=4_scan_stitch \
	       $(PNR) -threads $(FLOW_THREADS) -no_splash -exit flow/lib/ci_checks.tcl > $(CAVITY_OUT)/$$bad.log 2>&1; \
	   status=$$?; set -e; \
	   test $$status -ne 0 || { echo "the CI checks passed $$bad.sdc"; exit 1; }; \
	   grep -E 'constraints match nothing|unconstrained endpoints' $(CAVITY_OUT)/$$bad.log | head -2; \
	 done
	@grep -q 'constraints match nothing' $(CAVITY_OUT)/unmatched.log
	@grep -q 'unconstrained endpoints' $(CAVITY_OUT)/no_output_delay.log
	@echo "CI checks refuse both constraint files as expected"

# CI: the partition through global placement and scan stitching, its
# constraints, macros and supplies, then the floorplan targets on the
# legalized placement, which only a few seconds of repair and detailed
# placement separate from it.
ci-flow: $(CAVITY_OUT)/4_scan_stitch.odb $(CAVITY_OUT)/5_place.odb
	@$(call flow_env,cavity) FLOW_STAGE=4_scan_stitch $(PNR) -threads $(FLOW_THREADS) -no_splash -exit flow/lib/ci_checks.tcl \
	    > $(CAVITY_OUT)/ci_checks.log 2>&1 || { tail -40 $(CAVITY_OUT)/ci_checks.log; exit 1; }
	@grep '^ci:' $(CAVITY_OUT)/ci_checks.log
	@$(MAKE) --no-print-directory check-floorplan-cavity check-floorplan-selftest ci-checks-selftest

CI_STEPS += ci-flow

# Metal-only change of release 1.3: the patch eco/ECO/LEVEL.patch applied
# to the release's routed layout of the level, with its wiring, views and
# GDS in build/eco/ECO/LEVEL. The top's change reads the partition's.
ECO ?= revision1

# The changes of release 1.2 stay in eco/ as its record. Their patches name
# release 1.2's nets, and they are built from b23bcc8 on release 1.2's own
# layout, which this tree no longer rebuilds.
ECO_RELEASE_1_2 := saturation trial branchtrial
ifneq ($(filter $(ECO),$(ECO_RELEASE_1_2)),)
$(error ECO=$(ECO) is a change of release 1.2, which is built from b23bcc8, not on release 1.3)
endif

ECO_OUT := $(BUILD)/eco/$(ECO)
ECO_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4
ECO_VIEWS_cavity := $(foreach file,final.def final.v final.gds cavity.lef 9_eco_report.log,$(ECO_OUT)/cavity/$(file)) \
                    $(foreach corner,$(VIEW_CORNERS),$(ECO_OUT)/cavity/cavity_$(corner).lib)
ECO_VIEWS_anhinga := $(foreach file,final.def final.v final.gds 9_eco_report.log,$(ECO_OUT)/anhinga/$(file)) \
                     $(foreach corner,$(VIEW_CORNERS),$(ECO_OUT)/anhinga/anhinga_$(corner).spef)
ECO_PARTITION_VIEWS := $(ECO_OUT)/cavity/cavity.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_OUT)/cavity/cavity_$(corner).lib)

.PHONY: metal-eco-cavity metal-eco-anhinga metal-eco-check-cells metal-eco-compare-selftest metal-eco-tap-selftest

# The views, reports and GDS of a change come from the release's own rules,
# run on the change's folder. Its database is never remade there: the stage
# below empties the level's folder whenever it runs.
eco_views = $(MAKE) --no-print-directory FLOW_OUT=$(ECO_OUT) -o $(ECO_OUT)/cavity/9_eco.odb -o $(ECO_OUT)/anhinga/9_eco.odb

# The change's RTL is the release's with the patches' metal revisions as
# build settings, synthesized as for a release for sign-off's comparison
# with the change's netlist.
eco_metal_revision = $(shell sed -n 's/^ *revision metal \([0-9][0-9]*\).*/\1/p' eco/$(ECO)/$(1).patch 2>/dev/null)
$(eval $(call synth_level,cavity,$(ECO_OUT)/synth/cavity,$(RTL),constraints/cavity.sdc,,core_rst_n))
$(eval $(call synth_level,anhinga,$(ECO_OUT)/synth/anhinga,$(RTL),constraints/anhinga.sdc,cavity,core_rst_n reg_rst_n))
$(ECO_OUT)/synth/cavity/synth.hash $(ECO_OUT)/synth/cavity/synth.v: CAVITY_METAL_REVISION = $(call eco_metal_revision,cavity)
$(ECO_OUT)/synth/anhinga/synth.hash $(ECO_OUT)/synth/anhinga/synth.v: ANHINGA_METAL_REVISION = $(call eco_metal_revision,anhinga)

# The change's design for sign-off: the level's design with the metal
# revisions of the patches as the build settings of the RTL.
$(ECO_OUT)/cavity.json: designs/cavity.json eco/$(ECO)/cavity.patch scripts/eco_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py designs/cavity.json --patch CAVITY_METAL_REVISION=eco/$(ECO)/cavity.patch --out $@

$(ECO_OUT)/anhinga.json: design.json eco/$(ECO)/anhinga.patch eco/$(ECO)/cavity.patch scripts/eco_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_design.py design.json --patch ANHINGA_METAL_REVISION=eco/$(ECO)/anhinga.patch \
	    --patch CAVITY_METAL_REVISION=eco/$(ECO)/cavity.patch --out $@

ifeq ($(FLOW_OUT),$(BUILD))
# $(1) level, $(2) further inputs
define metal_eco_level
$(ECO_OUT)/$(1)/metal_eco.hash: eco/$(ECO)/$(1).patch $(ECO_BASE)/$(1)/final.def flow/lib/metal_eco.tcl flow/lib/metal_eco_check.tcl \
        flow/lib/common.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl $($(1)_SDC) $(CELLS)/dont_use.txt \
        $(FLOW_HOOKS)/repair.tcl $(FLOW_HOOKS)/metal_eco.tcl scripts/def_compare.py $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# The route, then the checks on the spliced DEF, then the comparison with
# the release: only the touched nets may differ, only on Metal1 to Metal4
# and Via1 to Via3, and a tapped net only by new items. The added clock
# sinks are in 9_eco_clock_sinks.rpt.
$(ECO_OUT)/$(1)/9_eco.odb: $(ECO_OUT)/$(1)/metal_eco.hash
	@echo "$(1): metal-only change $(ECO)"
	@find $(ECO_OUT)/$(1) -mindepth 1 ! -name metal_eco.hash -delete
	@$(call flow_env,$(1)) FLOW_BUILD=$(ECO_OUT)/$(1) FLOW_PARTITION=$(ECO_OUT)/cavity \
	    ECO_START=$(ECO_BASE)/$(1)/final.def ECO_PATCH=eco/$(ECO)/$(1).patch \
	    $$(PNR) -threads $(FLOW_THREADS) -no_splash -exit flow/lib/metal_eco.tcl \
	    > $(ECO_OUT)/$(1)/metal_eco.log 2>&1 || { tail -30 $(ECO_OUT)/$(1)/metal_eco.log; exit 1; }
	@$(call flow_env,$(1)) FLOW_BUILD=$(ECO_OUT)/$(1) FLOW_PARTITION=$(ECO_OUT)/cavity \
	    $$(PNR) -threads $(FLOW_THREADS) -no_splash -exit flow/lib/metal_eco_check.tcl \
	    > $(ECO_OUT)/$(1)/metal_eco_check.log 2>&1 || { tail -30 $(ECO_OUT)/$(1)/metal_eco_check.log; exit 1; }
	@grep -h '^metal eco:' $(ECO_OUT)/$(1)/metal_eco.log $(ECO_OUT)/$(1)/metal_eco_check.log
	@$$(PYTHON) scripts/def_compare.py $(ECO_BASE)/$(1)/final.def $(ECO_OUT)/$(1)/9_eco.def --lef $(PLATFORM_LEF)/sg13g2_tech.lef \
	    --nets $(ECO_OUT)/$(1)/9_eco_nets.txt --taps $(ECO_OUT)/$(1)/9_eco_taps.txt --layers $(ECO_LAYERS) \
	    > $(ECO_OUT)/$(1)/def_compare.log \
	    || { cat $(ECO_OUT)/$(1)/def_compare.log; exit 1; }
	@grep -E '^(nets with|tapped nets|items that|def compare)' $(ECO_OUT)/$(1)/def_compare.log
endef

$(eval $(call metal_eco_level,cavity,))
$(eval $(call metal_eco_level,anhinga,$(ECO_PARTITION_VIEWS)))

# setup and hold through every touched net, on the change's extraction
eco_nets_timing = $(call flow_env,$(1)) FLOW_BUILD=$(ECO_OUT)/$(1) FLOW_PARTITION=$(ECO_OUT)/cavity \
    $(PNR) -threads $(FLOW_THREADS) -no_splash -exit flow/lib/metal_eco_report.tcl > $(ECO_OUT)/$(1)/metal_eco_report.log 2>&1 \
    || { tail -30 $(ECO_OUT)/$(1)/metal_eco_report.log; exit 1; }; cat $(ECO_OUT)/$(1)/9_eco_nets_timing.rpt

# The change fails on a negative slack through a touched net and on any pin
# over its slew, capacitance or fanout limit, which a long new branch on a
# weak driver brings.
eco_limits = awk '/^max (slew|capacitance|fanout)/ {limits = 1} limits && /VIOLATED/ {print "metal eco: over a limit: " $$0; bad = 1} \
    END {exit bad}' $(ECO_OUT)/$(1)/9_eco_timing.rpt \
    && awk '$$3 ~ /^-/ || $$5 ~ /^-/ {print "metal eco: negative slack through " $$1 ": setup " $$3 ", hold " $$5; bad = 1} \
    END {exit bad}' $(ECO_OUT)/$(1)/9_eco_nets_timing.rpt

metal-eco-cavity: $(ECO_BASE)/cavity/cavity.lef
	@$(MAKE) --no-print-directory $(ECO_OUT)/cavity/9_eco.odb
	@$(eco_views) $(ECO_VIEWS_cavity)
	@$(call eco_nets_timing,cavity)
	@$(call eco_limits,cavity)
	@$(PYTHON) scripts/lef_compare.py $(ECO_BASE)/cavity/cavity.lef $(ECO_OUT)/cavity/cavity.lef
	@$(MAKE) --no-print-directory $(ECO_OUT)/cavity.json $(ECO_OUT)/synth/cavity/synth.v

metal-eco-anhinga: metal-eco-cavity
	@$(MAKE) --no-print-directory $(ECO_OUT)/anhinga/9_eco.odb
	@$(eco_views) $(ECO_VIEWS_anhinga)
	@$(call eco_nets_timing,anhinga)
	@$(call eco_limits,anhinga)
	@$(MAKE) --no-print-directory $(ECO_OUT)/anhinga.json $(ECO_OUT)/synth/anhinga/synth.v
endif

# approved cells on the change's netlists
metal-eco-check-cells:
	@$(eco_views) check-cells-cavity check-cells-anhinga

# The project's checks of a change, on its folder: the masks against the
# release's GDS, the cells, REVISION with the metal fields of the patches,
# the spare cells with those that the patches use, the saturation flags on
# the change's final netlists, and the self-tests of the mask and DEF
# comparisons on the release's layout.
METAL_ECO_CHECKS := check-eco-masks metal-eco-check-cells check-revision-final check-spares-cavity check-spares-anhinga \
                    check-saturation-final check-eco-masks-selftest metal-eco-compare-selftest metal-eco-tap-selftest
eco_check = $(eco_views) cavity_FINAL=$(ECO_OUT)/cavity anhinga_FINAL=$(ECO_OUT)/anhinga \
    EXPECT_CAVITY_METAL=$(call eco_metal_revision,cavity) EXPECT_TOP_METAL=$(call eco_metal_revision,anhinga) \
    SPARES_USED=eco/$(ECO) SATURATION_CAVITY_NETLIST=$(ECO_OUT)/cavity/final.v SATURATION_TOP_NETLIST=$(ECO_OUT)/anhinga/final.v

# The comparison of a change with its release must refuse a Metal5 wire
# taken off a net that the change did not touch.
metal-eco-compare-selftest: $(ECO_BASE)/cavity/final.def scripts/def_compare.py
	@mkdir -p $(BUILD)/eco/selftest
	@sed -E '0,/^ +NEW Metal5 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)$$/{//d}' $(ECO_BASE)/cavity/final.def > $(BUILD)/eco/selftest/moved_metal5.def
	@! cmp -s $(BUILD)/eco/selftest/moved_metal5.def $(ECO_BASE)/cavity/final.def || { echo "no Metal5 wire was taken off"; exit 1; }
	@: > $(BUILD)/eco/selftest/no_nets.txt
	@set +e; $(PYTHON) scripts/def_compare.py $(ECO_BASE)/cavity/final.def $(BUILD)/eco/selftest/moved_metal5.def \
	    --lef $(PLATFORM_LEF)/sg13g2_tech.lef --nets $(BUILD)/eco/selftest/no_nets.txt --layers $(ECO_LAYERS) \
	    > $(BUILD)/eco/selftest/moved_metal5.log 2>&1; status=$$?; set -e; \
	 grep -E '^FAIL' $(BUILD)/eco/selftest/moved_metal5.log || true; \
	 test $$status -eq 1 || { echo "expected exit 1 from the DEF comparison, got $$status"; exit 1; }; \
	 grep -q '^FAIL net .* differs on Metal5' $(BUILD)/eco/selftest/moved_metal5.log || { echo "the Metal5 change was not named"; exit 1; }; \
	 grep -q '^FAIL net .* differs but was not touched' $(BUILD)/eco/selftest/moved_metal5.log || { echo "the untouched net was not named"; exit 1; }; \
	 echo "DEF comparison refuses the Metal5 wire taken off an untouched net as expected"

# The comparison must pass a tapped net that keeps every item of the release
# and gains a pin and a Metal2 wire, and refuse one whose release wire was
# moved or dropped.
metal-eco-tap-selftest: $(ECO_BASE)/cavity/final.def scripts/def_compare.py scripts/def_tap_cases.py
	@mkdir -p $(BUILD)/eco/selftest
	@$(PYTHON) scripts/def_tap_cases.py $(ECO_BASE)/cavity/final.def --out $(BUILD)/eco/selftest
	@compare() { $(PYTHON) scripts/def_compare.py $(ECO_BASE)/cavity/final.def $(BUILD)/eco/selftest/$$1.def \
	    --lef $(PLATFORM_LEF)/sg13g2_tech.lef --nets $(BUILD)/eco/selftest/tap_nets.txt --layers $(ECO_LAYERS) \
	    > $(BUILD)/eco/selftest/$$1.log 2>&1; }; \
	 compare tap_kept || { cat $(BUILD)/eco/selftest/tap_kept.log; echo "the kept tap was refused"; exit 1; }; \
	 grep -q '^tapped nets: 1,' $(BUILD)/eco/selftest/tap_kept.log || { echo "the kept tap was not taken for a tap"; exit 1; }; \
	 for case in tap_changed tap_dropped; do \
	   set +e; compare $$case; status=$$?; set -e; \
	   grep -E '^FAIL' $(BUILD)/eco/selftest/$$case.log || true; \
	   test $$status -eq 1 || { echo "$$case: expected exit 1 from the DEF comparison, got $$status"; exit 1; }; \
	   grep -q '^FAIL tapped net .* lost or changed 1 of its' $(BUILD)/eco/selftest/$$case.log \
	     || { echo "$$case: the lost release item was not named"; exit 1; }; \
	 done; \
	 echo "DEF comparison passes the kept tap and refuses a tapped net with a release wire moved or dropped"
