# Release 1.3's layout, rebuilt from its own commit in a folder of its own,
# is the start of every metal-only change of that release. Its final DEFs
# and netlists must give the checksums recorded from the release run.
RELEASE_BASE_COMMIT := b65bf35ab5050a735d53570fea7ef7251a961071

RELEASE_BASE := $(BUILD)/release-1.3
RELEASE_BASE_BUILD := $(RELEASE_BASE)/source/build
RELEASE_BASE_SUMS := eco/release-1.3.sha256
RELEASE_BASE_FILES := cavity/final.def cavity/final.v anhinga/final.def anhinga/final.v

.PHONY: release-base release-base-check release-base-sums release-base-floorplan

# A new commit empties the folder, so a base is never built on another
# commit's sources or results.
$(RELEASE_BASE)/commit: FORCE
	@mkdir -p $(@D)
	@echo $(RELEASE_BASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_BASE)/source/Makefile: $(RELEASE_BASE)/commit
	@rm -rf $(RELEASE_BASE)/source
	@mkdir -p $(RELEASE_BASE)/source
	git archive --format=tar $(RELEASE_BASE_COMMIT) | tar -x -C $(RELEASE_BASE)/source
	@touch $@

# The release's own make, with none of this make's settings passed on.
release_make = env MAKEFLAGS= MAKEOVERRIDES= $(MAKE) -C $(RELEASE_BASE)/source --no-print-directory \
    FLOW_THREADS=$(FLOW_THREADS) SYNTH_THREADS=$(SYNTH_THREADS)

# The slow corner's extraction of each final layout gives the patch
# derivation the load on every net.
release-base: $(RELEASE_BASE)/source/Makefile
	$(release_make) final-cavity final-anhinga build/cavity/9_eco_slow.spef build/anhinga/9_eco_slow.spef
	@$(MAKE) --no-print-directory release-base-check

# The record must list exactly the four files, so a short one cannot pass.
release-base-check: $(RELEASE_BASE_SUMS)
	@test "$$(awk '{print $$2}' $(RELEASE_BASE_SUMS) | paste -sd ' ')" = "$(RELEASE_BASE_FILES)" \
	 || { echo "$(RELEASE_BASE_SUMS) does not list $(RELEASE_BASE_FILES)"; exit 1; }
	@cd $(RELEASE_BASE_BUILD) && sha256sum --check --strict $(abspath $(RELEASE_BASE_SUMS)) \
	 || { echo "the rebuilt release 1.3 differs from its recorded checksums"; exit 1; }

# Records the base from the build of the release run, this tree's own by
# default (make release-base-sums RELEASE_SUMS_FROM=FOLDER for another).
RELEASE_SUMS_FROM ?= $(BUILD)

release-base-sums:
	@cd $(RELEASE_SUMS_FROM) && sha256sum $(RELEASE_BASE_FILES) > $(abspath $(RELEASE_BASE_SUMS)).new \
	 || { rm -f $(abspath $(RELEASE_BASE_SUMS)).new; echo "no complete release build in $(RELEASE_SUMS_FROM)"; exit 1; }
	@mv $(RELEASE_BASE_SUMS).new $(RELEASE_BASE_SUMS)
	@cat $(RELEASE_BASE_SUMS)

# The outlines and channels of the release, which a metal-only change keeps.
release-base-floorplan: $(RELEASE_BASE)/source/Makefile
	$(release_make) check-floorplan-cavity check-floorplan-anhinga

# The patch of a metal-only change, derived from the release's final
# netlist and DEF and the changed RTL's netlist after synthesis, with the
# metal revision that it sets. The patches are committed; check-eco-patch
# derives them again and compares. Each change names its new nets and
# titles its patches at each level (ECO_STEM_LEVEL, ECO_TITLE_LEVEL).
ECO_METAL ?= 1
ECO_STEM_cavity ?=
ECO_STEM_anhinga ?=
ECO_TITLE_cavity ?=
ECO_TITLE_anhinga ?=
# Spare pins that the router found shut in by the release's held wiring
# (DRT-0073), which the derivation leaves out, the spare cells that giving
# up a weak cut net may add at each step, and clusters where a new
# register's flop and cone go first (REGISTER=CLUSTER).
ECO_AVOID_cavity :=
ECO_AVOID_anhinga :=
# New logic is also cut where a release net agrees with it wherever the
# register reads it, and a branch is counted from the tapped net's nearest
# pin, where the router joins it. The partition's patch is the same with
# and without these.
ECO_PATCH_OPTIONS := --care --nearest-pin
ECO_EXPANSION_cavity := 4
ECO_EXPANSION_anhinga := 0
ECO_HOME_cavity :=
ECO_HOME_anhinga :=

.PHONY: eco-patch check-eco-patch

eco_patch_derive = $(PYTHON) scripts/eco_patch.py --old $(RELEASE_BASE_BUILD)/$(1)/final.v --new $(BUILD)/$(1)/synth.v \
    --def $(RELEASE_BASE_BUILD)/$(1)/final.def $(ECO_PATCH_OPTIONS) --spef $(RELEASE_BASE_BUILD)/$(1)/9_eco_slow.spef \
    --liberty $(STD_SLOW_LIB) --hold scan_en=0 --hold test_mode=0 \
    --inserted 'scan_out*' --metal $(ECO_METAL) --stem $(ECO_STEM_$(1)) --title '$(ECO_TITLE_$(1))' \
    $(foreach spare,$(ECO_AVOID_$(1)),--avoid $(spare)) --expansion $(ECO_EXPANSION_$(1)) \
    $(foreach home,$(ECO_HOME_$(1)),--home '$(home)') --out $(2)/$(1).patch --report $(2)/$(1)_patch.txt

eco_patch_named = for setting in '$(ECO_STEM_cavity)' '$(ECO_STEM_anhinga)' '$(ECO_TITLE_cavity)' '$(ECO_TITLE_anhinga)'; do \
    test -n "$$setting" || { echo "ECO_STEM_cavity, ECO_STEM_anhinga, ECO_TITLE_cavity and ECO_TITLE_anhinga name the change"; exit 1; }; \
  done

# A patch that the script did not write is never replaced.
eco-patch: $(BUILD)/cavity/synth.v $(BUILD)/anhinga/synth.v scripts/eco_patch.py release-base-check
	@$(eco_patch_named)
	@for level in cavity anhinga; do \
	   test ! -e eco/$(ECO)/$$level.patch || grep -q '^# Generated by scripts/eco_patch.py' eco/$(ECO)/$$level.patch \
	   || { echo "eco/$(ECO)/$$level.patch was not derived and is kept"; exit 1; }; \
	 done
	@mkdir -p $(ECO_OUT)/derived
	$(call eco_patch_derive,cavity,$(ECO_OUT)/derived)
	$(call eco_patch_derive,anhinga,$(ECO_OUT)/derived)
	@mkdir -p eco/$(ECO)
	cp $(ECO_OUT)/derived/cavity.patch $(ECO_OUT)/derived/anhinga.patch eco/$(ECO)/

check-eco-patch: $(BUILD)/cavity/synth.v $(BUILD)/anhinga/synth.v scripts/eco_patch.py release-base-check
	@$(eco_patch_named)
	@mkdir -p $(ECO_OUT)/check
	@$(call eco_patch_derive,cavity,$(ECO_OUT)/check) > $(ECO_OUT)/check/derive.log
	@$(call eco_patch_derive,anhinga,$(ECO_OUT)/check) >> $(ECO_OUT)/check/derive.log
	@for level in cavity anhinga; do \
	   cmp eco/$(ECO)/$$level.patch $(ECO_OUT)/check/$$level.patch \
	   || { echo "eco/$(ECO)/$$level.patch is not what scripts/eco_patch.py derives"; exit 1; }; \
	 done
	@echo "the committed patches of $(ECO) are those derived from the release and the RTL"

# Mask layers on which the change's GDS of each level differs from the
# release's. Only Metal1 to Metal4 and Via1 to Via3 may.
ECO_MASKS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4
# Expanded where used: FLOW_HOME is set by the flow include below this one.
GDS_LAYER_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

.PHONY: check-eco-masks check-eco-masks-selftest

check-eco-masks: scripts/gds_layers.py
	@for level in cavity anhinga; do \
	   $(GDS_PYTHON) scripts/gds_layers.py $(ECO_BASE)/$$level/final.gds $(ECO_OUT)/$$level/final.gds --map $(GDS_LAYER_MAP) \
	     --allow $(ECO_MASKS) > $(ECO_OUT)/$$level/gds_layers.log || { cat $(ECO_OUT)/$$level/gds_layers.log; exit 1; }; \
	   echo "$$level: $$(grep '^mask layers that differ' $(ECO_OUT)/$$level/gds_layers.log)"; \
	 done

# The comparison must refuse a change's GDS with a box added on Metal5.
check-eco-masks-selftest: scripts/gds_layers.py tests/cases/doctor_gds.py
	@mkdir -p $(BUILD)/checks/selftest/masks
	@$(GDS_PYTHON) tests/cases/doctor_gds.py $(ECO_OUT)/cavity/final.gds --add-box 67/0 --out $(BUILD)/checks/selftest/masks/cavity.gds
	@set +e; $(GDS_PYTHON) scripts/gds_layers.py $(ECO_BASE)/cavity/final.gds $(BUILD)/checks/selftest/masks/cavity.gds \
	    --map $(GDS_LAYER_MAP) --allow $(ECO_MASKS) > $(BUILD)/checks/selftest/masks/check.log 2>&1; status=$$?; set -e; \
	 grep '^FAIL' $(BUILD)/checks/selftest/masks/check.log || true; \
	 test $$status -eq 1 || { echo "expected exit 1 from the mask comparison, got $$status"; exit 1; }; \
	 grep -q '^FAIL Metal5 67/0 changed' $(BUILD)/checks/selftest/masks/check.log || { echo "the Metal5 box was not named"; exit 1; }; \
	 echo "mask comparison refuses the box added on Metal5 as expected"
