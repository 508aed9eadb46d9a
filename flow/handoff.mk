# HAND-OFF PACKAGE
# Both levels' views for the chip, the per-lane clock table and a manifest, built from the routed
# databases and from each level's sign-off extraction.
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(BUILD)/checks/handoff
CORNER_NAMES := slow typical fast
KIT_CORNER_slow := SS
KIT_CORNER_typical := TT
KIT_CORNER_fast := FF
MODES := func shift

# Sign-off extracts each routed DEF afresh, once a corner; the package takes that extraction.
PARASITICS_ndp_rdlane ?= $(BUILD)/signoff/ndp_rdlane/parasitics
PARASITICS_tianguis_ndp ?= $(BUILD)/signoff/tianguis_ndp/parasitics

# Empty: asked of the checkout when the manifest is written.
HANDOFF_COMMIT ?=
HANDOFF_CHANGES ?=

.PHONY: handoff handoff-check handoff-check-bad handoff-libcheck handoff-libcheck-bad \
    $(foreach level,$(LEVELS),handoff-$(level))

# TOP VIEWS
# As the read lane's, timed flat with the lanes' netlists and extraction. The top's Liberty nests
# the lane's, so the lane's views are part of the key.
TOP_VIEW_SOURCES := $(BUILD)/tianguis_ndp/14_final.odb $(BUILD)/ndp_rdlane/ndp_rdlane.lef \
    $(foreach corner,$(CORNER_NAMES),$(BUILD)/ndp_rdlane/ndp_rdlane_$(corner).lib)

$(BUILD)/tianguis_ndp/views.key: $(TOP_VIEW_SOURCES) FORCE
	$(call write_key,$(TOP_VIEW_SOURCES) $(VIEW_SCRIPTS) scripts/flat_load.tcl flow/settings/tianguis_ndp.tcl \
	    constraints/tianguis_ndp.sdc constraints/ndp_rdlane.sdc,views $(VIEW_CORNERS) $(VIEW_SLEWS) $(VIEW_LOADS))

$(eval $(call views_rule,tianguis_ndp,$(BUILD)/tianguis_ndp/tianguis_ndp.lef \
    $(foreach corner,$(CORNER_NAMES),$(BUILD)/tianguis_ndp/tianguis_ndp_$(corner).lib),$(BUILD)/tianguis_ndp/views.key))

# SDC
# One session a mode, on the routed database at the slow corner, so that every port budget is
# written against its reference register.
define sdc_rule
$(BUILD)/$(1)/handoff_sdc.key: $(BUILD)/$(1)/14_final.odb $(STAGE_VIEWS_$(1)) FORCE
	$$(call write_key,$(BUILD)/$(1)/14_final.odb $(STAGE_VIEWS_$(1)) flow/handoff_sdc.tcl flow/load.tcl \
	    flow/settings/$(1).tcl constraints/$(1).sdc,sdc)

$(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) &: $(BUILD)/$(1)/handoff_sdc.key
	@mkdir -p $(HANDOFF)/$(1) $(BUILD)/$(1)/reports
	for mode in $(MODES); do \
	    LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SIGNOFF_MODE=$$$$mode STAGE_IN=$(BUILD)/$(1)/14_final.odb \
	    SDC_OUT=$(HANDOFF)/$(1)/$(1)_$$$$mode.sdc $(PNR) flow/handoff_sdc.tcl > $(BUILD)/$(1)/reports/sdc_$$$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/reports/sdc_$$$$mode.log; exit 1; }; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call sdc_rule,$(level))))

# PACKAGE FILES
PACKAGE_FILES :=

# level, file in the package, source
define package_file
$(HANDOFF)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
PACKAGE_FILES += $(HANDOFF)/$(1)/$(2)
endef

# The extraction must be newer than the DEF that sign-off read, or it belongs to an earlier layout.
# level, corner
define package_spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(PARASITICS_$(1))/$(KIT_CORNER_$(2)).spef $(BUILD)/$(1)/final.def
	@mkdir -p $$(@D)
	@test $$< -nt $(BUILD)/$(1)/final.def || \
	    { echo "$$<: older than $(BUILD)/$(1)/final.def; run the sign-off of $(1) first"; exit 1; }
	cp $$< $$@
PACKAGE_FILES += $(HANDOFF)/$(1)/$(1)_$(2).spef
endef

define level_package
$(call package_file,$(1),$(1).gds,$(BUILD)/$(1)/$(1).gds)
$(call package_file,$(1),$(1).lef,$(BUILD)/$(1)/$(1).lef)
$(foreach corner,$(CORNER_NAMES),$(call package_file,$(1),$(1)_$(corner).lib,$(BUILD)/$(1)/$(1)_$(corner).lib)
)
$(call package_file,$(1),$(1).v,$(BUILD)/$(1)/final.v)
$(foreach corner,$(CORNER_NAMES),$(call package_spef,$(1),$(corner))
)
PACKAGE_FILES += $(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

handoff-$(1): $$(filter $(HANDOFF)/$(1)/%,$$(PACKAGE_FILES))
endef
$(foreach level,$(LEVELS),$(eval $(call level_package,$(level))))

# LANE TABLE
# Rerun for every package, since it reads sign-off's netlists and extraction, not the build's.
$(HANDOFF)/tianguis_ndp/lane_table.rst: FORCE
	$(MAKE) --no-print-directory flat-parasitics lanetable
	@mkdir -p $(@D)
	cp $(LANE_TABLE) $@
PACKAGE_FILES += $(HANDOFF)/tianguis_ndp/lane_table.rst

# MANIFEST
# Written only once the package checks pass.
$(HANDOFF)/MANIFEST: $(PACKAGE_FILES) handoff-check FORCE
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --commit "$(HANDOFF_COMMIT)" --changes "$(HANDOFF_CHANGES)" \
	    --out $@ $(PACKAGE_FILES)

handoff: $(HANDOFF)/MANIFEST

# PACKAGE CHECKS
# Each SDC is read alone, with the package's netlist and the kit's slow Liberty, from a folder
# without the project; the top's GDS must hold both read lanes with their contents.
SDC_CHECK_VIEWS_ndp_rdlane :=
SDC_CHECK_VIEWS_tianguis_ndp := $(HANDOFF)/ndp_rdlane/ndp_rdlane_slow.lib
sdc_check = (cd $(HANDOFF_CHECKS)/empty && env -i PATH="$$PATH" HOME="$$HOME" \
    LIBS="$(abspath $(SLOW_LIBS) $(MACRO_LIBS) $(SDC_CHECK_VIEWS_$(1)))" NETLISTS="$(abspath $(3))" TOP=$(1) \
    SDC=$(abspath $(2)) $(STA_SCRIPT) $(abspath scripts/handoff_sdc.tcl))

handoff-check: $(PACKAGE_FILES)
	@rm -f $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF_CHECKS)/empty
	$(foreach level,$(LEVELS),$(foreach mode,$(MODES),\
	    $(call sdc_check,$(level),$(HANDOFF)/$(level)/$(level)_$(mode).sdc,$(HANDOFF)/$(level)/$(level).v) \
	    | tee $(HANDOFF_CHECKS)/sdc_$(level)_$(mode).log &&)) true
	$(PYTHON_EXE) scripts/handoff_gds.py --top tianguis_ndp --block ndp_rdlane --copies 2 \
	    $(HANDOFF)/tianguis_ndp/tianguis_ndp.gds | tee $(HANDOFF_CHECKS)/gds.log

# The top's SDC with a settings file sourced, then with a port that the netlist lacks, then the
# lane's GDS taken for the top's.
handoff-check-bad: $(HANDOFF)/tianguis_ndp/tianguis_ndp_func.sdc $(HANDOFF)/ndp_rdlane/ndp_rdlane.gds
	@mkdir -p $(HANDOFF_CHECKS)/bad $(HANDOFF_CHECKS)/empty
	{ echo "source flow/settings/tianguis_ndp.tcl"; cat $<; } > $(HANDOFF_CHECKS)/bad/sourced.sdc
	{ cat $<; echo "set_load 3 [get_ports res_spare]"; } > $(HANDOFF_CHECKS)/bad/unknown_port.sdc
	for case in sourced unknown_port; do \
	    ! $(call sdc_check,tianguis_ndp,$(HANDOFF_CHECKS)/bad/$$case.sdc,$(HANDOFF)/tianguis_ndp/tianguis_ndp.v) \
	        | tee $(HANDOFF_CHECKS)/bad/sdc_$$case.log || exit 1; \
	    grep -q '^handoff sdc tianguis_ndp: FAIL' $(HANDOFF_CHECKS)/bad/sdc_$$case.log || exit 1; \
	done
	! $(PYTHON_EXE) scripts/handoff_gds.py --top tianguis_ndp --block ndp_rdlane --copies 2 \
	    $(HANDOFF)/ndp_rdlane/ndp_rdlane.gds | tee $(HANDOFF_CHECKS)/bad/gds.log
	@grep -q '^handoff gds: FAIL' $(HANDOFF_CHECKS)/bad/gds.log

# LIBERTY AGAINST FLAT TIMING
# The top's slow Liberty against both levels timed flat from the package at the slow corner, with
# the functional constraints as the views read them, without driving cells. The parasitics and the
# lines left out of the constraints can be changed to find the cause of a difference.
LIBCHECK_PORTS := snp_* cmd_* res_* rd0_* rd1_*
LIBCHECK_LIB := $(HANDOFF)/tianguis_ndp/tianguis_ndp_slow.lib
LIBCHECK_TOP_SPEF ?= $(HANDOFF)/tianguis_ndp/tianguis_ndp_slow.spef
LIBCHECK_LANE_SPEF ?= $(HANDOFF)/ndp_rdlane/ndp_rdlane_slow.spef
LIBCHECK_DROP ?= set_driving_cell
LIBCHECK_FLAT ?= $(HANDOFF_CHECKS)/libcheck_flat.tsv

$(LIBCHECK_FLAT): $(HANDOFF)/tianguis_ndp/tianguis_ndp.v $(HANDOFF)/ndp_rdlane/ndp_rdlane.v \
        $(LIBCHECK_TOP_SPEF) $(LIBCHECK_LANE_SPEF) constraints/tianguis_ndp.sdc scripts/libcheck.tcl scripts/flat_load.tcl
	@mkdir -p $(@D)
	sed -E '/$(LIBCHECK_DROP)/d' constraints/tianguis_ndp.sdc > $(basename $@).sdc
	MODE=func CORNER=slow TOP_NETLIST=$(word 1,$^) LANE_NETLIST=$(word 2,$^) TOP_SPEF=$(word 3,$^) LANE_SPEF=$(word 4,$^) \
	    SDC=$(basename $@).sdc PORTS="$(LIBCHECK_PORTS)" FIGURES=$@.new \
	    $(STA_SCRIPT) scripts/libcheck.tcl 2>&1 | tee $(basename $@).log
	mv $@.new $@

handoff-libcheck: $(LIBCHECK_LIB) $(LIBCHECK_FLAT)
	$(PYTHON) scripts/libcheck.py --ports "$(LIBCHECK_PORTS)" $^ | tee $(basename $(LIBCHECK_FLAT))_compared.log

# One port renamed, then a table cut short.
handoff-libcheck-bad: $(LIBCHECK_LIB) $(LIBCHECK_FLAT)
	@mkdir -p $(HANDOFF_CHECKS)/bad
	sed 's/pin("res_data\[7\]")/pin("res_dat[7]")/' $< > $(HANDOFF_CHECKS)/bad/renamed.lib
	! $(PYTHON) scripts/libcheck.py --ports "$(LIBCHECK_PORTS)" $(HANDOFF_CHECKS)/bad/renamed.lib $(LIBCHECK_FLAT) \
	    | tee $(HANDOFF_CHECKS)/bad/libcheck_renamed.log
	@grep -q '^libcheck: FAIL' $(HANDOFF_CHECKS)/bad/libcheck_renamed.log
	awk '/values\(/ && !done { sub(/values\("[^,]*,/, "values(\""); done = 1 } { print }' $< > $(HANDOFF_CHECKS)/bad/short.lib
	! $(PYTHON) scripts/libcheck.py --ports "$(LIBCHECK_PORTS)" $(HANDOFF_CHECKS)/bad/short.lib $(LIBCHECK_FLAT) \
	    | tee $(HANDOFF_CHECKS)/bad/libcheck_short.log
	@grep -q '^libcheck: FAIL' $(HANDOFF_CHECKS)/bad/libcheck_short.log
