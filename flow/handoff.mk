# HAND-OFF VIEWS
# GDS, LEF, Liberty for each corner, netlist, SPEF and the SDC of each mode, for both levels.
HANDOFF := $(BUILD)/handoff
CORNER_NAMES := slow fast typical
MODES := func shift

$(BUILD)/tianguis_ndp/views.key: $(BUILD)/tianguis_ndp/14_final.odb FORCE
	$(call write_key,$< flow/abstract.tcl flow/load.tcl flow/extract.tcl constraints/tianguis_ndp.sdc,views)

$(BUILD)/tianguis_ndp/tianguis_ndp.lef $(foreach corner,$(CORNER_NAMES),$(BUILD)/tianguis_ndp/tianguis_ndp_$(corner).lib) &: \
        $(BUILD)/tianguis_ndp/views.key
	for corner in SS FF TT; do \
	    LEVEL=tianguis_ndp BUILD_DIR=$(BUILD)/tianguis_ndp FLOW_CORNER=$$corner STAGE_IN=$(BUILD)/tianguis_ndp/14_final.odb \
	    $(PNR) flow/abstract.tcl 2>&1 | tee $(BUILD)/tianguis_ndp/reports/abstract_$$corner.log || exit 1; \
	done

define handoff_rule
$(BUILD)/$(1)/handoff_sdc.key: $(BUILD)/$(1)/14_final.odb FORCE
	$$(call write_key,$$< flow/handoff_sdc.tcl constraints/$(1).sdc,sdc)

$(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) &: $(BUILD)/$(1)/handoff_sdc.key
	mkdir -p $(HANDOFF)/$(1)
	for mode in $(MODES); do \
	    LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SIGNOFF_MODE=$$$$mode STAGE_IN=$(BUILD)/$(1)/14_final.odb \
	    SDC_OUT=$(HANDOFF)/$(1)/$(1)_$$$$mode.sdc $(PNR) flow/handoff_sdc.tcl > $(BUILD)/$(1)/reports/sdc_$$$$mode.log 2>&1 \
	    || exit 1; \
	done

handoff-$(1): $(BUILD)/$(1)/$(1).gds $(BUILD)/$(1)/$(1).lef $(foreach corner,$(CORNER_NAMES),$(BUILD)/$(1)/$(1)_$(corner).lib) \
        $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc)
	mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/$(1).gds $(BUILD)/$(1)/$(1).lef $(foreach corner,$(CORNER_NAMES),$(BUILD)/$(1)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v
	cp $(BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1).spef
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

handoff: $(foreach level,$(LEVELS),handoff-$(level))
