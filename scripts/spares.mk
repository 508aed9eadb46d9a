# SPARE CELLS
# Each level's final DEF against the SPARE CELLS section of its settings. The DEF does not carry
# dont_touch, so the flags of the spare cells are read from the level's last database first.
SPARE_CHECKS := $(CHECKS)/spares
METAL_REVISION_BITS := 8
SPARE_OPTIONS_ndp_rdlane :=
SPARE_OPTIONS_tianguis_ndp := --metal-revision $(METAL_REVISION_BITS)

# A metal-only release judges the edited top's DEF with its edit list: the spares that the list takes
# by the list, and the spacing after the change as a figure only. The lane takes no edit.
SPARE_DEF_ndp_rdlane ?= $(BUILD)/ndp_rdlane/final.def
SPARE_DEF_tianguis_ndp ?= $(BUILD)/tianguis_ndp/final.def
SPARE_EDITS_ndp_rdlane ?=
SPARE_EDITS_tianguis_ndp ?=

# level, DEF, flags file, edit list or nothing
spare_check = $(PIN) $(PYTHON) scripts/spare_check.py --level $(1) --def $(2) --settings flow/settings/$(1).tcl \
    $(addprefix --lef ,$(KLAYOUT_LEFS_$(1))) --dont-touch $(3) $(SPARE_OPTIONS_$(1)) $(addprefix --edits ,$(4))

# level, flags file. A database that cannot be read leaves no flags file, and the check then fails on it.
spare_flags = rm -f $(2); STAGE_IN=$(LAST_ODB_$(1)) SPARE_FLAGS=$(2) $(PNR) scripts/spare_flags.tcl \
    > $(2:.txt=.log) 2>&1 || tail -3 $(2:.txt=.log)

.PHONY: spares spares-bad decaps decaps-bad $(addprefix spares-,$(LEVELS)) $(addprefix decaps-,$(LEVELS))
spares: $(addprefix spares-,$(LEVELS))

$(addprefix spares-,$(LEVELS)): spares-%:
	@mkdir -p $(SPARE_CHECKS)
	@$(call spare_flags,$*,$(SPARE_CHECKS)/$*_flags.txt)
	$(call spare_check,$*,$(SPARE_DEF_$*),$(SPARE_CHECKS)/$*_flags.txt,$(SPARE_EDITS_$*)) 2>&1 | tee $(SPARE_CHECKS)/$*.log
	@grep -q '^spares $*: PASS [0-9,]* groups' $(SPARE_CHECKS)/$*.log

# Copies of the built DEFs, made on the fly: a spare gate of the lane with one input taken off its
# tie net, the top without the group nearest the core's lower left corner, and, for a metal-only
# change, the edited top with the first input that the edit list gives a spare gate moved back to its
# tie net. Each must fail for that reason.
spares-bad:
	@mkdir -p $(SPARE_CHECKS)/bad
	@$(call spare_flags,ndp_rdlane,$(SPARE_CHECKS)/bad/ndp_rdlane_flags.txt)
	$(PYTHON) scripts/spare_bad.py open-input --level ndp_rdlane --def $(BUILD)/ndp_rdlane/final.def \
	    --out $(SPARE_CHECKS)/bad/open_input.def --expect $(SPARE_CHECKS)/bad/open_input.expect
	! $(call spare_check,ndp_rdlane,$(SPARE_CHECKS)/bad/open_input.def,$(SPARE_CHECKS)/bad/ndp_rdlane_flags.txt) 2>&1 \
	    | tee $(SPARE_CHECKS)/bad/open_input.log
	@grep -q -E -f $(SPARE_CHECKS)/bad/open_input.expect $(SPARE_CHECKS)/bad/open_input.log
	@$(call spare_flags,tianguis_ndp,$(SPARE_CHECKS)/bad/tianguis_ndp_flags.txt)
	$(PYTHON) scripts/spare_bad.py no-group --level tianguis_ndp --def $(BUILD)/tianguis_ndp/final.def \
	    --out $(SPARE_CHECKS)/bad/no_group.def --expect $(SPARE_CHECKS)/bad/no_group.expect
	! $(call spare_check,tianguis_ndp,$(SPARE_CHECKS)/bad/no_group.def,$(SPARE_CHECKS)/bad/tianguis_ndp_flags.txt) 2>&1 \
	    | tee $(SPARE_CHECKS)/bad/no_group.log
	@grep -q -E -f $(SPARE_CHECKS)/bad/no_group.expect $(SPARE_CHECKS)/bad/no_group.log
	$(if $(SPARE_EDITS_tianguis_ndp),$(call spares_bad_taken))
	rm -f $(SPARE_CHECKS)/bad/open_input.def $(SPARE_CHECKS)/bad/no_group.def $(SPARE_CHECKS)/bad/taken_wiring.def

define spares_bad_taken
$(PYTHON) scripts/spare_bad.py taken-wiring --level tianguis_ndp --def $(SPARE_DEF_tianguis_ndp) \
	    --edits $(SPARE_EDITS_tianguis_ndp) --out $(SPARE_CHECKS)/bad/taken_wiring.def --expect $(SPARE_CHECKS)/bad/taken_wiring.expect
	! $(call spare_check,tianguis_ndp,$(SPARE_CHECKS)/bad/taken_wiring.def,$(SPARE_CHECKS)/bad/tianguis_ndp_flags.txt,$(SPARE_EDITS_tianguis_ndp)) \
	    2>&1 | tee $(SPARE_CHECKS)/bad/taken_wiring.log
	grep -q -E -f $(SPARE_CHECKS)/bad/taken_wiring.expect $(SPARE_CHECKS)/bad/taken_wiring.log
endef

# DECAP
# Each level's decap in the routed DEF of the detailed route stage against its final DEF, and the
# final DEF's M1 and V1 shapes of signal and clock nets against every decap's box.
DECAP_CHECKS := $(CHECKS)/decaps
# A metal-only release sets the edited top's DEF here, because its new M1 and V1 shapes must keep off
# every decap too.
DECAP_DEF_ndp_rdlane ?= $(BUILD)/ndp_rdlane/final.def
DECAP_DEF_tianguis_ndp ?= $(BUILD)/tianguis_ndp/final.def

decap_check = $(PIN) $(PYTHON) scripts/decap_check.py --level $(1) --routed $(BUILD)/$(1)/routed.def --final $(2) \
    $(addprefix --lef ,$(KLAYOUT_LEFS_$(1)))

decaps: $(addprefix decaps-,$(LEVELS))

$(addprefix decaps-,$(LEVELS)): decaps-%:
	@mkdir -p $(DECAP_CHECKS)
	$(call decap_check,$*,$(DECAP_DEF_$*)) 2>&1 | tee $(DECAP_CHECKS)/$*.log
	@grep -q '^decaps $*: PASS [0-9,]* decap cells' $(DECAP_CHECKS)/$*.log

# Two copies of the lane's final DEF, made on the fly: its first decap moved three sites east, and an
# M1 wire of a signal net laid over that decap. Each must fail for that reason.
decaps-bad:
	@mkdir -p $(DECAP_CHECKS)/bad
	for case in moved wire; do \
	    $(PYTHON) scripts/decap_bad.py $$case --level ndp_rdlane --def $(BUILD)/ndp_rdlane/final.def \
	        --out $(DECAP_CHECKS)/bad/$$case.def --expect $(DECAP_CHECKS)/bad/$$case.expect || exit 1; \
	    ! $(call decap_check,ndp_rdlane,$(DECAP_CHECKS)/bad/$$case.def) > $(DECAP_CHECKS)/bad/$$case.log 2>&1 || exit 1; \
	    grep -v ': note: ' $(DECAP_CHECKS)/bad/$$case.log; \
	    grep -q -E -f $(DECAP_CHECKS)/bad/$$case.expect $(DECAP_CHECKS)/bad/$$case.log || exit 1; \
	    rm -f $(DECAP_CHECKS)/bad/$$case.def; \
	done

# SPARE REACH
# A measurement for the specification's wire budget, not a check: the delay that a spare NOR2 adds
# between a register and its load, both about the spacing away, at SS on placement parasitics.
.PHONY: spare-reach
spare-reach:
	@mkdir -p $(SPARE_CHECKS)
	LEVEL=tianguis_ndp BUILD_DIR=$(BUILD)/tianguis_ndp STAGE_IN=$(LAST_ODB_tianguis_ndp) REPORT=$(SPARE_CHECKS)/reach.tsv \
	    $(PNR) scripts/spare_reach.tcl > $(SPARE_CHECKS)/reach.log 2>&1 || { tail -5 $(SPARE_CHECKS)/reach.log; exit 1; }
	@grep '^spare reach:' $(SPARE_CHECKS)/reach.log
