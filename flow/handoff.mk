# HAND-OFF PACKAGE
# Both levels' views for the chip, the per-lane clock table and a manifest, built from the routed
# databases and from each level's sign-off extraction.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CHECKS ?= $(BUILD)/checks/handoff
CORNER_NAMES := slow typical fast
KIT_CORNER_slow := SS
KIT_CORNER_typical := TT
KIT_CORNER_fast := FF
MODES := func shift

# TOP LAYOUT
# The top's parts can come from a layout other than the flow's own, such as a metal-only change's:
# its database, the folder with its final.def, final.v and GDS, its sign-off run, and a folder of its
# own for the views, so that the base layout's views stay as they are.
HANDOFF_TOP_ODB ?= $(LAST_ODB_tianguis_ndp)
HANDOFF_TOP_LAYOUT ?= $(BUILD)/tianguis_ndp
HANDOFF_TOP_VIEWS ?= $(BUILD)/tianguis_ndp
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/tianguis_ndp

HANDOFF_ODB_ndp_rdlane := $(LAST_ODB_ndp_rdlane)
HANDOFF_ODB_tianguis_ndp := $(HANDOFF_TOP_ODB)
HANDOFF_LAYOUT_ndp_rdlane := $(BUILD)/ndp_rdlane
HANDOFF_LAYOUT_tianguis_ndp := $(HANDOFF_TOP_LAYOUT)
HANDOFF_VIEWS_ndp_rdlane := $(BUILD)/ndp_rdlane
HANDOFF_VIEWS_tianguis_ndp := $(HANDOFF_TOP_VIEWS)
HANDOFF_SIGNOFF_ndp_rdlane := $(BUILD)/signoff/ndp_rdlane
HANDOFF_SIGNOFF_tianguis_ndp := $(HANDOFF_TOP_SIGNOFF)

# Sign-off extracts each routed DEF afresh, once a corner; the package takes that extraction.
PARASITICS_ndp_rdlane ?= $(HANDOFF_SIGNOFF_ndp_rdlane)/parasitics
PARASITICS_tianguis_ndp ?= $(HANDOFF_SIGNOFF_tianguis_ndp)/parasitics

# Every file of the top in the package is written again when the top's layout changes, even to an
# older one, so that a package never mixes the parts of two layouts. The manifest goes at once, since
# it no longer describes the files beside it.
HANDOFF_TOP_KEY := $(HANDOFF_CHECKS)/top_layout.key
HANDOFF_KEY_tianguis_ndp := $(HANDOFF_TOP_KEY)

$(HANDOFF_TOP_KEY): FORCE
	$(call write_key,/dev/null,$(abspath $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_LAYOUT) $(HANDOFF_TOP_VIEWS) $(PARASITICS_tianguis_ndp)))
	@test $@ -ot $(HANDOFF)/MANIFEST || rm -f $(HANDOFF)/MANIFEST

# Empty: asked of the checkout when the manifest is written.
HANDOFF_COMMIT ?=
HANDOFF_CHANGES ?=

.PHONY: handoff handoff-check handoff-check-bad handoff-libcheck handoff-libcheck-bad handoff-db-bad \
    $(foreach level,$(LEVELS),handoff-$(level))

# DATABASE OF A DEF-ONLY TOP
# The metal-only change writes DEF only, and the views and SDC sessions read a database. It is read
# from that DEF with the LEFs of the layout stages, as final.odb beside it, then read back in a
# session of its own and its cells, pins and nets counted against the DEF's sections. A failed
# count removes the database.
HANDOFF_DEF_DB := $(HANDOFF_TOP_LAYOUT)/final.odb
HANDOFF_DB_BAD := $(HANDOFF_CHECKS)/bad/eco_db

ifeq ($(HANDOFF_TOP_ODB),$(HANDOFF_DEF_DB))
$(HANDOFF_TOP_LAYOUT)/final_odb.key: FORCE
	$(call write_key,$(HANDOFF_TOP_LAYOUT)/final.def $(BUILD)/ndp_rdlane/ndp_rdlane.lef flow/eco_db.tcl flow/eco_db_check.tcl \
	    flow/kit.tcl flow/settings/tianguis_ndp.tcl tools/flow.mk,eco db)

$(HANDOFF_DEF_DB): $(HANDOFF_TOP_LAYOUT)/final_odb.key $(HANDOFF_TOP_LAYOUT)/final.def
	@mkdir -p $(HANDOFF_TOP_VIEWS)/reports
	LEVEL=tianguis_ndp DEF=$(HANDOFF_TOP_LAYOUT)/final.def ODB=$@ $(PNR) flow/eco_db.tcl \
	    > $(HANDOFF_TOP_VIEWS)/reports/eco_db.log 2>&1 || { tail -20 $(HANDOFF_TOP_VIEWS)/reports/eco_db.log; exit 1; }
	DEF=$(HANDOFF_TOP_LAYOUT)/final.def ODB=$@ $(PNR) flow/eco_db_check.tcl 2>&1 \
	    | tee $(HANDOFF_TOP_VIEWS)/reports/eco_db_check.log || { rm -f $@; exit 1; }
	@grep -q '^eco db .*: PASS' $(HANDOFF_TOP_VIEWS)/reports/eco_db_check.log || { rm -f $@; exit 1; }

# Release 1.5's database taken for the edited DEF, which has more nets, then a DEF whose sections
# claim one net more than the database holds.
handoff-db-bad: $(HANDOFF_DEF_DB)
	@mkdir -p $(HANDOFF_CHECKS)/bad
	! DEF=$(HANDOFF_TOP_LAYOUT)/final.def ODB=$(LAST_ODB_tianguis_ndp) $(PNR) flow/eco_db_check.tcl 2>&1 \
	    | tee $(HANDOFF_DB_BAD)_stale.log
	@grep -q '^eco db .*: FAIL' $(HANDOFF_DB_BAD)_stale.log
	grep -E '^(COMPONENTS|PINS|SPECIALNETS|NETS) [0-9]+ ;' $(HANDOFF_TOP_LAYOUT)/final.def \
	    | awk '$$1 == "NETS" { $$2 += 1 } { print }' > $(HANDOFF_DB_BAD)_extra_net.def
	! DEF=$(HANDOFF_DB_BAD)_extra_net.def ODB=$(HANDOFF_DEF_DB) $(PNR) flow/eco_db_check.tcl 2>&1 \
	    | tee $(HANDOFF_DB_BAD)_extra_net.log
	@grep -q '^eco db .*: FAIL' $(HANDOFF_DB_BAD)_extra_net.log
else
handoff-db-bad:
	@echo "handoff-db-bad: FAIL no DEF-only top; set HANDOFF_TOP_ODB to $(HANDOFF_DEF_DB)"; exit 1
endif

# TOP VIEWS
# As the read lane's (views_rule), timed flat with the lanes' netlists and extraction, but from the
# top's layout and into its views folder. The top's Liberty nests the lane's, so the lane's views
# are part of the key. The database stands for the DEF and netlist that were written with it.
TOP_VIEWS := $(HANDOFF_TOP_VIEWS)
TOP_VIEW_SOURCES := $(HANDOFF_TOP_ODB) $(BUILD)/ndp_rdlane/ndp_rdlane.lef \
    $(foreach corner,$(CORNER_NAMES),$(BUILD)/ndp_rdlane/ndp_rdlane_$(corner).lib)

$(TOP_VIEWS)/views.key: $(TOP_VIEW_SOURCES) FORCE
	$(call write_key,$(TOP_VIEW_SOURCES) $(VIEW_SCRIPTS) scripts/flat_load.tcl flow/settings/tianguis_ndp.tcl \
	    constraints/tianguis_ndp.sdc constraints/ndp_rdlane.sdc,views $(VIEW_CORNERS) $(VIEW_SLEWS) $(VIEW_LOADS))

$(eval $(call views_rule,tianguis_ndp,$(TOP_VIEWS)/tianguis_ndp.lef $(foreach corner,$(CORNER_NAMES),$(TOP_VIEWS)/tianguis_ndp_$(corner).lib),\
    $(TOP_VIEWS)/views.key,$(TOP_VIEWS),$(HANDOFF_TOP_LAYOUT),$(HANDOFF_TOP_ODB)))

# SDC
# One session a mode, on the routed database at the slow corner, so that every port budget is
# written against its reference register.
define sdc_rule
$(HANDOFF_VIEWS_$(1))/handoff_sdc.key: $(HANDOFF_ODB_$(1)) $(STAGE_VIEWS_$(1)) FORCE
	$$(call write_key,$(HANDOFF_ODB_$(1)) $(STAGE_VIEWS_$(1)) flow/handoff_sdc.tcl flow/load.tcl flow/kit.tcl \
	    flow/settings/$(1).tcl constraints/$(1).sdc,sdc)

$(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) &: $(HANDOFF_VIEWS_$(1))/handoff_sdc.key $(HANDOFF_KEY_$(1))
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_VIEWS_$(1))/reports
	for mode in $(MODES); do \
	    LEVEL=$(1) BUILD_DIR=$(HANDOFF_VIEWS_$(1)) SIGNOFF_MODE=$$$$mode STAGE_IN=$(HANDOFF_ODB_$(1)) \
	    SDC_OUT=$(HANDOFF)/$(1)/$(1)_$$$$mode.sdc $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_VIEWS_$(1))/reports/sdc_$$$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_VIEWS_$(1))/reports/sdc_$$$$mode.log; exit 1; }; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call sdc_rule,$(level))))

# PACKAGE FILES
PACKAGE_FILES :=

# level, file in the package, source
define package_file
$(HANDOFF)/$(1)/$(2): $(3) $(HANDOFF_KEY_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
PACKAGE_FILES += $(HANDOFF)/$(1)/$(2)
endef

# The extraction must be newer than the DEF that sign-off read, or it belongs to an earlier layout.
# level, corner
define package_spef
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(PARASITICS_$(1))/$(KIT_CORNER_$(2)).spef $(HANDOFF_LAYOUT_$(1))/final.def $(HANDOFF_KEY_$(1))
	@mkdir -p $$(@D)
	@test $$< -nt $(HANDOFF_LAYOUT_$(1))/final.def || \
	    { echo "$$<: older than $(HANDOFF_LAYOUT_$(1))/final.def; run the sign-off of $(1) first"; exit 1; }
	cp $$< $$@
PACKAGE_FILES += $(HANDOFF)/$(1)/$(1)_$(2).spef
endef

define level_package
$(call package_file,$(1),$(1).gds,$(HANDOFF_LAYOUT_$(1))/$(1).gds)
$(call package_file,$(1),$(1).lef,$(HANDOFF_VIEWS_$(1))/$(1).lef)
$(foreach corner,$(CORNER_NAMES),$(call package_file,$(1),$(1)_$(corner).lib,$(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib)
)
$(call package_file,$(1),$(1).v,$(HANDOFF_LAYOUT_$(1))/final.v)
$(foreach corner,$(CORNER_NAMES),$(call package_spef,$(1),$(corner))
)
PACKAGE_FILES += $(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)

handoff-$(1): $$(filter $(HANDOFF)/$(1)/%,$$(PACKAGE_FILES))
endef
$(foreach level,$(LEVELS),$(eval $(call level_package,$(level))))

# LANE TABLE
# Rerun for every package, since it reads sign-off's netlists and extraction, not the build's. Each
# level's extraction is linked under the names that the flat checks take, beside the package checks.
HANDOFF_FLAT := $(HANDOFF_CHECKS)/flat

$(HANDOFF)/tianguis_ndp/lane_table.rst: FORCE
	@mkdir -p $(HANDOFF_FLAT) $(@D)
	$(foreach level,$(LEVELS),$(foreach corner,slow fast,test -f $(PARASITICS_$(level))/$(KIT_CORNER_$(corner)).spef && \
	    ln -sf $(abspath $(PARASITICS_$(level))/$(KIT_CORNER_$(corner)).spef) $(HANDOFF_FLAT)/$(level)_$(corner).spef &&)) true
	$(MAKE) --no-print-directory lanetable CHECKS=$(HANDOFF_CHECKS) \
	    FLAT_TOP_NETLIST=$(HANDOFF_SIGNOFF_tianguis_ndp)/layout/final.v FLAT_LANE_NETLIST=$(HANDOFF_SIGNOFF_ndp_rdlane)/layout/final.v \
	    FLAT_TOP_SPEF=$(HANDOFF_FLAT)/tianguis_ndp_%.spef FLAT_LANE_SPEF=$(HANDOFF_FLAT)/ndp_rdlane_%.spef
	cp $(HANDOFF_CHECKS)/lane_table.rst $@
PACKAGE_FILES += $(HANDOFF)/tianguis_ndp/lane_table.rst

# MANIFEST
# Written only once the package checks pass. A top from another layout than the flow's own is named
# by its DEF, which release 1.5's manifest did not need.
HANDOFF_LAYOUT_NOTE := $(if $(filter-out $(abspath $(BUILD)/tianguis_ndp),$(abspath $(HANDOFF_TOP_LAYOUT))),\
    --layout tianguis_ndp=$(HANDOFF_TOP_LAYOUT)/final.def)

$(HANDOFF)/MANIFEST: $(PACKAGE_FILES) handoff-check FORCE
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --commit "$(HANDOFF_COMMIT)" --changes "$(HANDOFF_CHANGES)" \
	    $(HANDOFF_LAYOUT_NOTE) --out $@ $(PACKAGE_FILES)

handoff: $(HANDOFF)/MANIFEST

# PACKAGE CHECKS
# Each SDC is read alone, with the package's netlist and the kit's slow Liberty, from a folder
# without the project; the top's GDS must hold both read lanes with their contents.
SDC_CHECK_VIEWS_ndp_rdlane :=
SDC_CHECK_VIEWS_tianguis_ndp := $(HANDOFF)/ndp_rdlane/ndp_rdlane_slow.lib
sdc_check = (cd $(HANDOFF_CHECKS)/empty && env -i PATH="$$PATH" HOME="$$HOME" \
    LIBS="$(abspath $(SLOW_LIBS) $(MACRO_LIBS) $(SDC_CHECK_VIEWS_$(1)))" NETLISTS="$(abspath $(3))" TOP=$(1) \
    SDC=$(abspath $(2)) $(STA_SCRIPT) $(abspath scripts/handoff_sdc.tcl))

# The views were timed with the flow's own copy of sign-off's extraction; the package ships
# sign-off's, and the two must be the same file but for its date.
same_parasitics = { cmp -s <(grep -v '^\*DATE' $(1)) <(grep -v '^\*DATE' $(2)) \
    && echo "handoff parasitics: PASS $(2) is the extraction that the views were timed with" \
    || { echo "handoff parasitics: FAIL $(2) is not the extraction $(1)"; false; }; }

handoff-check: $(PACKAGE_FILES)
	@rm -f $(HANDOFF)/MANIFEST
	@mkdir -p $(HANDOFF_CHECKS)/empty
	$(foreach level,$(LEVELS),$(foreach corner,$(CORNER_NAMES),\
	    $(call same_parasitics,$(HANDOFF_VIEWS_$(level))/views/extracted.spef,$(HANDOFF)/$(level)/$(level)_$(corner).spef) \
	    | tee $(HANDOFF_CHECKS)/parasitics_$(level)_$(corner).log &&)) true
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
	! $(call same_parasitics,$(HANDOFF_VIEWS_ndp_rdlane)/views/extracted.spef,$(HANDOFF)/tianguis_ndp/tianguis_ndp_slow.spef) \
	    | tee $(HANDOFF_CHECKS)/bad/parasitics.log
	@grep -q '^handoff parasitics: FAIL' $(HANDOFF_CHECKS)/bad/parasitics.log

# LIBERTY AGAINST FLAT TIMING
# Each level's Liberty at each corner against both levels timed flat from the package at that
# corner, in the functional mode with the constraints as the views read them: the top's ports at
# the top, the lane's pins at both instances inside it. The package files are named without their
# rules, so that another package (HANDOFF=...) is read as it stands; each corner's key of inputs
# decides when its flat session runs again. CORNER in a parasitics file name stands for the corner,
# and the parasitics and the lines left out of the constraints can be changed to find the cause of
# a difference.
LIBCHECK_PORTS := snp_* cmd_* res_* rd0_* rd1_*
LIBCHECK_LANE_PINS := phy_* lw_*
LIBCHECK_LANES := u_rdlane0 u_rdlane1
LIBCHECK_MARGIN_PS := 2
# 5% of the 1250 ps period
LIBCHECK_PESSIMISM_NOTE_PS := 62.5
LIBCHECK_TOP_SPEF ?= $(HANDOFF)/tianguis_ndp/tianguis_ndp_CORNER.spef
LIBCHECK_LANE_SPEF ?= $(HANDOFF)/ndp_rdlane/ndp_rdlane_CORNER.spef
LIBCHECK_DROP ?= set_driving_cell
LIBCHECK_FLAT := $(HANDOFF_CHECKS)/libcheck_flat
LIBCHECK_LEVELS := tianguis_ndp ndp_rdlane
LIBCHECK_FIGURES_tianguis_ndp := top
LIBCHECK_FIGURES_ndp_rdlane := lane
LIBCHECK_OPTIONS_tianguis_ndp = --ports "$(LIBCHECK_PORTS)"
LIBCHECK_OPTIONS_ndp_rdlane = --ports "$(LIBCHECK_LANE_PINS)" --instances "$(LIBCHECK_LANES)" \
    --used $(LIBCHECK_FLAT)_$(2)_used.tsv

# corner
libcheck_inputs = $(HANDOFF)/tianguis_ndp/tianguis_ndp.v $(HANDOFF)/ndp_rdlane/ndp_rdlane.v \
    $(subst CORNER,$(1),$(LIBCHECK_TOP_SPEF)) $(subst CORNER,$(1),$(LIBCHECK_LANE_SPEF)) \
    $(HANDOFF)/ndp_rdlane/ndp_rdlane_$(1).lib

.PRECIOUS: $(LIBCHECK_FLAT)_%.key
$(LIBCHECK_FLAT)_%.key: FORCE
	$(call write_key,$(call libcheck_inputs,$*) constraints/tianguis_ndp.sdc constraints/ndp_rdlane.sdc \
	    scripts/libcheck.tcl scripts/libcheck_used.tcl scripts/libcheck_common.tcl scripts/flat_load.tcl flow/kit.tcl,libcheck $* $(call libcheck_inputs,$*) $(LIBCHECK_DROP) \
	    $(LIBCHECK_PORTS) $(LIBCHECK_LANE_PINS) $(LIBCHECK_LANES))

# A session that fails leaves no figures, which the comparison then reports as a FAIL of its own.
# The second session times the top on the lane's Liberty for the lane's outputs and clock pins.
$(LIBCHECK_FLAT)_%_top.tsv $(LIBCHECK_FLAT)_%_lane.tsv $(LIBCHECK_FLAT)_%_used.tsv: $(LIBCHECK_FLAT)_%.key
	@mkdir -p $(@D)
	@rm -f $(LIBCHECK_FLAT)_$*_top.tsv $(LIBCHECK_FLAT)_$*_lane.tsv $(LIBCHECK_FLAT)_$*_used.tsv
	sed -E '/$(LIBCHECK_DROP)/d' constraints/tianguis_ndp.sdc > $(LIBCHECK_FLAT)_$*.sdc
	MODE=func CORNER=$* TOP_NETLIST=$(word 1,$(call libcheck_inputs,$*)) LANE_NETLIST=$(word 2,$(call libcheck_inputs,$*)) \
	    TOP_SPEF=$(word 3,$(call libcheck_inputs,$*)) LANE_SPEF=$(word 4,$(call libcheck_inputs,$*)) \
	    SDC=$(LIBCHECK_FLAT)_$*.sdc PORTS="$(LIBCHECK_PORTS)" LANE_PINS="$(LIBCHECK_LANE_PINS)" LANES="$(LIBCHECK_LANES)" \
	    FIGURES=$(LIBCHECK_FLAT)_$*_top.tsv LANE_FIGURES=$(LIBCHECK_FLAT)_$*_lane.tsv \
	    $(PIN) $(STA_SCRIPT) scripts/libcheck.tcl > $(LIBCHECK_FLAT)_$*.log 2>&1 \
	    || { grep ': FAIL' $(LIBCHECK_FLAT)_$*.log || tail -5 $(LIBCHECK_FLAT)_$*.log; }
	CORNER=$* TOP_NETLIST=$(word 1,$(call libcheck_inputs,$*)) TOP_SPEF=$(word 3,$(call libcheck_inputs,$*)) \
	    LANE_LIB=$(word 5,$(call libcheck_inputs,$*)) SDC=$(LIBCHECK_FLAT)_$*.sdc LANES="$(LIBCHECK_LANES)" \
	    USED=$(LIBCHECK_FLAT)_$*_used.tsv $(PIN) $(STA_SCRIPT) scripts/libcheck_used.tcl > $(LIBCHECK_FLAT)_$*_used.log 2>&1 \
	    || { grep ': FAIL' $(LIBCHECK_FLAT)_$*_used.log || tail -5 $(LIBCHECK_FLAT)_$*_used.log; }

# level, corner, Liberty
libcheck_compare = $(PYTHON) scripts/libcheck.py --label "$(1) $(2)" --margin $(LIBCHECK_MARGIN_PS) \
    --pessimism-note $(LIBCHECK_PESSIMISM_NOTE_PS) $(LIBCHECK_OPTIONS_$(1)) $(3) \
    $(LIBCHECK_FLAT)_$(2)_$(LIBCHECK_FIGURES_$(1)).tsv

# The package must hold the top of HANDOFF_TOP_LAYOUT, or the verdict would be on another layout's
# netlist and extraction. To judge another package as it stands, give its layout as well.
# layout folder
libcheck_top = { cmp -s $(HANDOFF)/tianguis_ndp/tianguis_ndp.v $(1)/final.v \
    && echo "libcheck top: PASS $(HANDOFF)/tianguis_ndp/tianguis_ndp.v is $(1)/final.v" \
    || { echo "libcheck top: FAIL $(HANDOFF)/tianguis_ndp/tianguis_ndp.v is not $(1)/final.v"; false; }; }

# Every level and corner is compared before the verdict, one summary line each.
handoff-libcheck: $(foreach corner,$(CORNER_NAMES),$(LIBCHECK_FLAT)_$(corner)_top.tsv $(LIBCHECK_FLAT)_$(corner)_lane.tsv)
	@$(call libcheck_top,$(HANDOFF_TOP_LAYOUT))
	@failed=0; \
	$(foreach level,$(LIBCHECK_LEVELS),$(foreach corner,$(CORNER_NAMES),\
	    $(call libcheck_compare,$(level),$(corner),$(HANDOFF)/$(level)/$(level)_$(corner).lib) \
	        > $(HANDOFF_CHECKS)/libcheck_$(level)_$(corner).log || failed=1;)) \
	$(foreach level,$(LIBCHECK_LEVELS),$(foreach corner,$(CORNER_NAMES),\
	    tail -1 $(HANDOFF_CHECKS)/libcheck_$(level)_$(corner).log; \
	    grep -h ': note: pessimism' $(HANDOFF_CHECKS)/libcheck_$(level)_$(corner).log;)) \
	test $$failed -eq 0

# The lane's netlist taken for the top's layout. On the package's slow Liberty of the top: one port
# renamed, then a table cut short. On a small Liberty that matches its figures exactly, and passes
# as it is: one output arc 10 ps early, one hold time 10 ps short, one clock insertion 3 ps short,
# then a figures line cut short. Last, the output arc 70 ps late, which must pass with its note.
LIBCHECK_CASE := tests/cases/libcheck_match
LIBCHECK_BAD := $(HANDOFF_CHECKS)/bad/libcheck

# case name, Liberty, figures, options
libcheck_bad = $(PYTHON) scripts/libcheck.py --label "bad $(1)" $(4) $(2) $(3) > $(LIBCHECK_BAD)_$(1).log; \
    test $$? -eq 1 || { cat $(LIBCHECK_BAD)_$(1).log; exit 1; }; \
    tail -1 $(LIBCHECK_BAD)_$(1).log; grep -q '^libcheck bad $(1): FAIL' $(LIBCHECK_BAD)_$(1).log

handoff-libcheck-bad: $(LIBCHECK_FLAT)_slow_top.tsv
	@mkdir -p $(HANDOFF_CHECKS)/bad
	! $(call libcheck_top,$(BUILD)/ndp_rdlane) | tee $(LIBCHECK_BAD)_top.log
	@grep -q '^libcheck top: FAIL' $(LIBCHECK_BAD)_top.log
	sed 's/pin("res_data\[7\]")/pin("res_dat[7]")/' $(HANDOFF)/tianguis_ndp/tianguis_ndp_slow.lib > $(LIBCHECK_BAD)_renamed.lib
	$(call libcheck_bad,renamed,$(LIBCHECK_BAD)_renamed.lib,$<,$(LIBCHECK_OPTIONS_tianguis_ndp))
	awk '/values\(/ && !done { sub(/values\("[^,]*,/, "values(\""); done = 1 } { print }' \
	    $(HANDOFF)/tianguis_ndp/tianguis_ndp_slow.lib > $(LIBCHECK_BAD)_short.lib
	$(call libcheck_bad,short,$(LIBCHECK_BAD)_short.lib,$<,$(LIBCHECK_OPTIONS_tianguis_ndp))
	$(PYTHON) scripts/libcheck.py --label "match" --ports "din dout" $(LIBCHECK_CASE).lib $(LIBCHECK_CASE).tsv \
	    > $(LIBCHECK_BAD)_match.log || { cat $(LIBCHECK_BAD)_match.log; exit 1; }; tail -1 $(LIBCHECK_BAD)_match.log
	sed 's/values("420,440", "430,450")/values("410,430", "420,440")/' $(LIBCHECK_CASE).lib > $(LIBCHECK_BAD)_early.lib
	$(call libcheck_bad,early,$(LIBCHECK_BAD)_early.lib,$(LIBCHECK_CASE).tsv,--ports "din dout")
	sed 's/values("40,44", "48,52")/values("30,34", "38,42")/' $(LIBCHECK_CASE).lib > $(LIBCHECK_BAD)_hold.lib
	$(call libcheck_bad,hold,$(LIBCHECK_BAD)_hold.lib,$(LIBCHECK_CASE).tsv,--ports "din dout")
	sed 's/values("130,150")/values("127,147")/' $(LIBCHECK_CASE).lib > $(LIBCHECK_BAD)_insertion.lib
	$(call libcheck_bad,insertion,$(LIBCHECK_BAD)_insertion.lib,$(LIBCHECK_CASE).tsv,--ports "din dout")
	sed '$$s/\t[^\t]*$$//' $(LIBCHECK_CASE).tsv > $(LIBCHECK_BAD)_cut.tsv
	$(call libcheck_bad,cut,$(LIBCHECK_CASE).lib,$(LIBCHECK_BAD)_cut.tsv,--ports "din dout")
	sed 's/values("420,440", "430,450")/values("490,510", "500,520")/' $(LIBCHECK_CASE).lib > $(LIBCHECK_BAD)_late.lib
	$(PYTHON) scripts/libcheck.py --label "late" --ports "din dout" $(LIBCHECK_BAD)_late.lib $(LIBCHECK_CASE).tsv \
	    > $(LIBCHECK_BAD)_late.log || { cat $(LIBCHECK_BAD)_late.log; exit 1; }
	grep ': note: pessimism' $(LIBCHECK_BAD)_late.log && tail -1 $(LIBCHECK_BAD)_late.log
