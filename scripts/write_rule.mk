# WRITE RULE DRY COUNT
# The register file's write rule planned as a metal-only fix on a routed top: the select nets of the
# six guarded registers, the spare cells that would carry the fix and the slack at SS before and
# after a scratch edit. Fails where a needed spare is not free within the spacing or a changed
# path goes negative.
WRITE_RULE_DB ?= $(BUILD)/tianguis_ndp/14_final.odb
WRITE_RULE_INPUTS = LEVEL=tianguis_ndp BUILD_DIR=$(BUILD)/tianguis_ndp
.PHONY: write-rule-dry write-rule-dry-bad

write-rule-dry:
	@mkdir -p $(CHECKS)
	$(WRITE_RULE_INPUTS) STAGE_IN=$(WRITE_RULE_DB) REPORT=$(CHECKS)/write_rule_dry.txt \
	    $(PNR) scripts/write_rule_dry.tcl > $(CHECKS)/write_rule_dry.log 2>&1 \
	    || { grep '^write rule dry' $(CHECKS)/write_rule_dry.log || tail -20 $(CHECKS)/write_rule_dry.log; exit 1; }
	@grep '^write rule dry: PASS [0-9]* items' $(CHECKS)/write_rule_dry.txt

# Three bad inputs: the placed top from before the spares go in, the same layout with a spacing
# that no spare meets, and the same layout asked for a whole period of margin.
write-rule-dry-bad:
	@mkdir -p $(CHECKS)/bad
	! $(WRITE_RULE_INPUTS) STAGE_IN=$(BUILD)/tianguis_ndp/5_global_place.odb REPORT=$(CHECKS)/bad/write_rule_none.txt \
	    $(PNR) scripts/write_rule_dry.tcl > $(CHECKS)/bad/write_rule_none.log 2>&1
	@grep -q '^write rule dry: FAIL .*no complete spare group' $(CHECKS)/bad/write_rule_none.txt
	! $(WRITE_RULE_INPUTS) STAGE_IN=$(WRITE_RULE_DB) SPARE_SPACING=0.5 REPORT=$(CHECKS)/bad/write_rule_spacing.txt \
	    $(PNR) scripts/write_rule_dry.tcl > $(CHECKS)/bad/write_rule_spacing.log 2>&1
	@grep -q '^write rule dry: FAIL .*no free .* within 0.5 um' $(CHECKS)/bad/write_rule_spacing.txt
	! $(WRITE_RULE_INPUTS) STAGE_IN=$(WRITE_RULE_DB) MARGIN=1250 REPORT=$(CHECKS)/bad/write_rule_margin.txt \
	    $(PNR) scripts/write_rule_dry.tcl > $(CHECKS)/bad/write_rule_margin.log 2>&1
	@grep -q '^write rule dry: FAIL .*after the fix, under 1250 ps' $(CHECKS)/bad/write_rule_margin.txt
