# METAL-ONLY ECO
# Release 1.5.1 is release 1.5's layout with the edit list applied to a copy of its routed top in
# $(METAL_ECO). The base is rebuilt from rtl/ and checked against release 1.5's recorded hashes first,
# so the stage never starts from other bytes.
METAL_ECO := $(BUILD)/metal_eco
METAL_ECO_BASE := $(BUILD)/tianguis_ndp
METAL_ECO_EDITS := eco/write_rule.txt
# Ties and spares are reached from their M1 pins. The new wiring keeps to M2 and M3, so that V3 and
# every mask above it stay as released.
METAL_ECO_LAYERS := M2-M3
METAL_ECO_MASKS := M1,V1,M2,V2,M3
# dont_touch in the layout database, which the DEF does not carry
METAL_ECO_KEPT := spare_* u_regs.u_metal_rev.g_bit* u_regs.metal_revision*
METAL_ECO_CHECKS := frozen,equiv,rtl,timing,routing,drc,lvs
METAL_ECO_VARS := -D release=$(METAL_ECO_BASE) -D lane=$(BUILD)/ndp_rdlane
METAL_ECO_SIGNOFF := $(BUILD)/signoff/tianguis_ndp-metal_eco

.PHONY: metal-eco metal-eco-signoff metal-eco-frozen-bad metal-eco-base-bad metal-eco-gds metal-eco-gds-bad
metal-eco: $(METAL_ECO)/final.def $(METAL_ECO)/tianguis_ndp.gds $(METAL_ECO)/synth.v $(METAL_ECO)/design.json

# RELEASE 1.5'S BASE
# Both levels' final DEF and GDS against eco/release_1.5.sha256. Any other byte stops the stage.
METAL_ECO_HASHES := eco/release_1.5.sha256
METAL_ECO_BASE_FILES := $(BUILD)/ndp_rdlane/final.def $(BUILD)/ndp_rdlane/ndp_rdlane.gds $(METAL_ECO_BASE)/final.def \
    $(METAL_ECO_BASE)/tianguis_ndp.gds

$(METAL_ECO)/base.ok: $(METAL_ECO_BASE_FILES) $(METAL_ECO_HASHES)
	@mkdir -p $(@D)
	rm -f $@
	cd $(BUILD) && sha256sum --strict -c $(CURDIR)/$(METAL_ECO_HASHES) | tee $(abspath $(METAL_ECO))/base.log
	touch $@

# A copy of the base with one line of the top's DEF changed must fail on that file alone.
METAL_ECO_BASE_BAD := $(METAL_ECO)/base_bad

metal-eco-base-bad: $(METAL_ECO)/base.ok
	rm -rf $(METAL_ECO_BASE_BAD)
	mkdir -p $(METAL_ECO_BASE_BAD)/ndp_rdlane $(METAL_ECO_BASE_BAD)/tianguis_ndp
	ln -s $(abspath $(BUILD))/ndp_rdlane/final.def $(abspath $(BUILD))/ndp_rdlane/ndp_rdlane.gds $(METAL_ECO_BASE_BAD)/ndp_rdlane/
	ln -s $(abspath $(METAL_ECO_BASE))/tianguis_ndp.gds $(METAL_ECO_BASE_BAD)/tianguis_ndp/
	sed '2000s/ ;$$/  ;/' $(METAL_ECO_BASE)/final.def > $(METAL_ECO_BASE_BAD)/tianguis_ndp/final.def
	test $$(cmp -l $(METAL_ECO_BASE)/final.def $(METAL_ECO_BASE_BAD)/tianguis_ndp/final.def 2>/dev/null | wc -l) -gt 0
	! (cd $(METAL_ECO_BASE_BAD) && sha256sum --strict -c $(CURDIR)/$(METAL_ECO_HASHES)) > $(METAL_ECO_BASE_BAD)/check.log 2>&1
	cat $(METAL_ECO_BASE_BAD)/check.log
	grep -qx 'tianguis_ndp/final.def: FAILED' $(METAL_ECO_BASE_BAD)/check.log
	test $$(grep -c ': OK$$' $(METAL_ECO_BASE_BAD)/check.log) -eq 3
	rm -rf $(METAL_ECO_BASE_BAD)

# PATCHED SOURCE
# Release 1.5.1's function is release 1.5's rtl/ and tb/ with one patch, applied to a copy, so that
# rtl/ and tb/ keep building release 1.5's base and the locked bench stays as it is.
METAL_ECO_PATCH := eco/write_rule.patch
METAL_ECO_SRC := $(METAL_ECO)/src
METAL_ECO_RTL := $(patsubst rtl/%,$(METAL_ECO_SRC)/rtl/%,$(RTL_FILES))

$(METAL_ECO_SRC)/patched: $(METAL_ECO_PATCH) design.json $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv)
	rm -rf $(METAL_ECO_SRC)
	mkdir -p $(METAL_ECO_SRC)
	cp -r rtl tb design.json $(METAL_ECO_SRC)/
	patch -s -d $(METAL_ECO_SRC) -p1 --no-backup-if-mismatch < $(METAL_ECO_PATCH)
	touch $@

$(METAL_ECO_RTL): $(METAL_ECO_SRC)/patched ;

# The patched design description, with the patched RTL and bench, and the bench's folder to include
# from; the macros' models stay release 1.5's.
$(METAL_ECO)/design.json: $(METAL_ECO_SRC)/patched
	sed -E -e 's#"(rtl|tb)/([A-Za-z0-9_]+\.sv)"#"$(METAL_ECO_SRC)/\1/\2"#' \
	    -e '/"bench": \{/,/"timescale"/ s#"inc": \[\]#"inc": ["$(METAL_ECO_SRC)/tb"]#' $(METAL_ECO_SRC)/design.json > $@
	! grep -E '"(rtl|tb)/[A-Za-z0-9_]+\.sv"' $@
	grep -q '"inc": \["$(METAL_ECO_SRC)/tb"\]' $@

$(eval $(call synth_rule,metal_eco,tianguis_ndp,$(METAL_ECO_RTL)))

# STAGE
$(METAL_ECO)/metal_eco.key: FORCE
	$(call write_key,$(METAL_ECO_BASE)/final.def $(BUILD)/ndp_rdlane/ndp_rdlane.lef $(METAL_ECO_EDITS) flow/metal_eco.tcl flow/metal_eco_prune.py \
	    flow/kit.tcl flow/settings/tianguis_ndp.tcl tools/flow.mk,$(METAL_ECO_LAYERS) $(METAL_ECO_KEPT))

$(METAL_ECO)/final.def $(METAL_ECO)/final.v $(METAL_ECO)/final.spef &: $(METAL_ECO)/metal_eco.key $(METAL_ECO)/base.ok
	@mkdir -p $(METAL_ECO)/reports
	LEVEL=tianguis_ndp ECO_BASE=$(METAL_ECO_BASE)/final.def ECO_EDITS=$(METAL_ECO_EDITS) ECO_OUT=$(METAL_ECO) \
	    ECO_LAYERS=$(METAL_ECO_LAYERS) ECO_KEPT="$(METAL_ECO_KEPT)" ECO_BLOCK_VIEWS=$(BUILD)/ndp_rdlane/ndp_rdlane \
	    $(PNR) flow/metal_eco.tcl 2>&1 | tee $(METAL_ECO)/reports/metal_eco.log

# GDS
# Streamed as gds_rule streams the top, with the top's klayout.lyt. Its LEF paths count from the
# DEF's folder, which stands beside the top's, so they resolve alike. A LEF that is not found only
# warns, and leaves a GDS without vias or with an empty lane, so any warning but the DEF units' stops
# the target.
# DEF, GDS, log
metal_eco_stream = GDS_ALLOW_EMPTY='fake.*' $(PIN) klayout -zz -rd design_name=tianguis_ndp -rd in_def=$(1) \
    -rd in_files="$(GDS_IN_tianguis_ndp)" -rd seal_file= -rd out_file=$(dir $(2))merged.gds \
    -rd tech_file=$(METAL_ECO_BASE)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1 && \
    ! grep '^Warning' $(3) | grep -v 'DEF UNITS does not match reader DBU' && \
    $(PIN) klayout -zz -rd in_gds=$(dir $(2))merged.gds -rd out_gds=$(2) -rd top=tianguis_ndp -r flow/gds_pins.py \
    >> $(3) 2>&1 && rm -f $(dir $(2))merged.gds

$(METAL_ECO)/tianguis_ndp.gds: $(METAL_ECO)/final.def flow/gds_pins.py
	$(call metal_eco_stream,$<,$@,$(METAL_ECO)/reports/gds.log) || { tail -5 $(METAL_ECO)/reports/gds.log; exit 1; }
	tail -1 $(METAL_ECO)/reports/gds.log

# MASKS AGAINST RELEASE 1.5
# Layer by layer, the shapes of the top cell, the cells and the placed vias and cells: only the
# masks of METAL_ECO_MASKS may differ.
$(METAL_ECO)/reports/gds_compare.txt: $(METAL_ECO)/tianguis_ndp.gds $(METAL_ECO)/base.ok scripts/gds_compare.py
	$(PIN) $(PYTHON_EXE) scripts/gds_compare.py $(METAL_ECO_BASE)/tianguis_ndp.gds $< --top tianguis_ndp \
	    --allow $(METAL_ECO_MASKS) > $@.new; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

metal-eco-gds: $(METAL_ECO)/reports/gds_compare.txt

# The same comparison must fail on the GDS of the frozen check's bad copy, whose M5 wire moved, and
# on M5 alone. The copy is streamed from a folder beside the top's, where the LEF paths of
# klayout.lyt resolve.
METAL_ECO_GDS_BAD := $(BUILD)/metal_eco_gds_bad

metal-eco-gds-bad: metal-eco-frozen-bad
	rm -rf $(METAL_ECO_GDS_BAD)
	mkdir -p $(METAL_ECO_GDS_BAD)
	cp $(METAL_ECO_BAD)/final.def $(METAL_ECO_GDS_BAD)/final.def
	$(call metal_eco_stream,$(METAL_ECO_GDS_BAD)/final.def,$(METAL_ECO_GDS_BAD)/bad.gds,$(METAL_ECO_GDS_BAD)/gds.log)
	! $(PIN) $(PYTHON_EXE) scripts/gds_compare.py $(METAL_ECO_BASE)/tianguis_ndp.gds $(METAL_ECO_GDS_BAD)/bad.gds \
	    --top tianguis_ndp --allow $(METAL_ECO_MASKS) > $(METAL_ECO_GDS_BAD)/gds_compare.txt 2>&1
	tail -2 $(METAL_ECO_GDS_BAD)/gds_compare.txt
	grep -q '^gds compare: FAIL masks changed outside .*: M5 (' $(METAL_ECO_GDS_BAD)/gds_compare.txt
	rm -rf $(METAL_ECO_GDS_BAD)

# SIGN-OFF
metal-eco-signoff: metal-eco
	free -g
	$(PIN) signoff run signoff/tianguis_ndp_metal_eco.toml $(METAL_ECO_VARS) -D eco=$(METAL_ECO) -j $(THREADS) \
	    --only $(METAL_ECO_CHECKS) \
	    --out $(BUILD)/signoff_metal_eco 2>&1 | tee $(BUILD)/signoff_metal_eco.log

# A copy of the patched DEF with one M5 segment of another net moved by a track (48 nm). The target
# passes only when sign-off's frozen check fails on M5 there.
METAL_ECO_BAD := $(METAL_ECO)/frozen_bad

metal-eco-frozen-bad: metal-eco
	@mkdir -p $(METAL_ECO_BAD)
	awk '/^NETS /{nets = 1} /^    - /{net = $$2} \
	    nets && !moved && /^ +NEW M5 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$$/ { \
	        x = $$4; sub(" " x " ", " " (x + 48) " "); moved = 1; print "moved on M5: " net > "/dev/stderr" } \
	    {print}' $(METAL_ECO)/final.def > $(METAL_ECO_BAD)/final.def
	! cmp -s $(METAL_ECO)/final.def $(METAL_ECO_BAD)/final.def
	ln -sf $(abspath $(METAL_ECO))/synth.v $(abspath $(METAL_ECO))/tianguis_ndp.gds $(abspath $(METAL_ECO))/design.json \
	    $(METAL_ECO_BAD)/
	$(PIN) signoff run signoff/tianguis_ndp_metal_eco.toml $(METAL_ECO_VARS) -D eco=$(METAL_ECO_BAD) -j $(THREADS) \
	    --only frozen --out $(BUILD)/signoff_metal_eco_frozen_bad 2>&1 | tee $(BUILD)/signoff_metal_eco_frozen_bad.log; \
	    test $$? -eq 1
	grep -q '^FAIL  frozen' $(BUILD)/signoff_metal_eco_frozen_bad.log
	grep -q 'fail layer/M5: ' $(BUILD)/signoff_metal_eco_frozen_bad.log

# CHANGED PATHS
# Setup and hold through every net of the edit list, on sign-off's netlist and extraction of the
# edited top, in both modes at SS and FF. No new cell can mend a miss there, so each must meet.
METAL_ECO_PATHS := $(BUILD)/checks/metal_eco
metal_eco_paths = NETLIST=$(SIGNED_TOP) SPEF=$(SIGNOFF_RUN_tianguis_ndp)/parasitics/$(2).spef \
    SDC=constraints/tianguis_ndp.sdc LANE_VIEWS=$(BUILD)/ndp_rdlane/ndp_rdlane EDITS=$(METAL_ECO_EDITS) MODE=$(1) \
    CORNER=$(2) REPORT=$(3).tsv $(TIMER) scripts/eco_paths.tcl > $(3).log 2>&1

.PHONY: metal-eco-paths metal-eco-paths-bad metal-eco-checks metal-eco-checks-bad
metal-eco-paths:
	@mkdir -p $(METAL_ECO_PATHS)
	@failed=0; for run in func:SS func:FF shift:SS shift:FF; do \
	    mode=$${run%%:*}; corner=$${run##*:}; log=$(METAL_ECO_PATHS)/paths_$${mode}_$$corner; \
	    $(call metal_eco_paths,$$mode,$$corner,$$log) || failed=1; \
	    grep '^changed paths' $$log.log || { tail -5 $$log.log; failed=1; }; \
	done; test $$failed -eq 0

# A margin of a whole period must fail on the slow corner.
metal-eco-paths-bad:
	@mkdir -p $(METAL_ECO_PATHS)/bad
	! MARGIN=1250 $(call metal_eco_paths,func,SS,$(METAL_ECO_PATHS)/bad/paths_margin)
	grep -q '^changed paths func SS: FAIL .* paths under 1250 ps' $(METAL_ECO_PATHS)/bad/paths_margin.log

# The own checks of the change, beside those that every release runs
metal-eco-checks: metal-eco-gds metal-eco-paths unit-eco

metal-eco-checks-bad: metal-eco-base-bad metal-eco-gds-bad metal-eco-paths-bad unit-eco-bad
