# METAL-ONLY ECO
# The edit list is applied to a copy of the routed top in $(METAL_ECO); the released top is read and
# never remade, so its files are no prerequisites here and the key holds their content instead.
METAL_ECO := $(BUILD)/metal_eco
METAL_ECO_BASE := $(BUILD)/tianguis_ndp
METAL_ECO_EDITS := eco/metal_rev_bit0.txt
# Ties and spares are reached from their M1 pins. The new wiring keeps to M2 and M3, so that V3 and
# every mask above it stay as released.
METAL_ECO_LAYERS := M2-M3
# dont_touch in the layout database, which the DEF does not carry
METAL_ECO_KEPT := spare_* u_regs.u_metal_rev.g_bit* u_regs.metal_revision*
METAL_ECO_REVISION := 8'h01
METAL_ECO_CHECKS := frozen,equiv,rtl,timing,routing,drc,lvs
METAL_ECO_VARS := -D release=$(METAL_ECO_BASE) -D lane=$(BUILD)/ndp_rdlane

.PHONY: metal-eco-rehearsal metal-eco-signoff metal-eco-frozen-bad
metal-eco-rehearsal: $(METAL_ECO)/final.def $(METAL_ECO)/tianguis_ndp.gds $(METAL_ECO)/synth.v $(METAL_ECO)/design.json

# STAGE
$(METAL_ECO)/metal_eco.key: FORCE
	$(call write_key,$(METAL_ECO_BASE)/final.def $(BUILD)/ndp_rdlane/ndp_rdlane.lef $(METAL_ECO_EDITS) flow/metal_eco.tcl flow/metal_eco_prune.py \
	    flow/kit.tcl flow/settings/tianguis_ndp.tcl tools/flow.mk,$(METAL_ECO_LAYERS) $(METAL_ECO_KEPT))

$(METAL_ECO)/final.def $(METAL_ECO)/final.v $(METAL_ECO)/final.spef &: $(METAL_ECO)/metal_eco.key
	@mkdir -p $(METAL_ECO)/reports
	LEVEL=tianguis_ndp ECO_BASE=$(METAL_ECO_BASE)/final.def ECO_EDITS=$(METAL_ECO_EDITS) ECO_OUT=$(METAL_ECO) \
	    ECO_LAYERS=$(METAL_ECO_LAYERS) ECO_KEPT="$(METAL_ECO_KEPT)" ECO_BLOCK_VIEWS=$(BUILD)/ndp_rdlane/ndp_rdlane \
	    $(PNR) flow/metal_eco.tcl 2>&1 | tee $(METAL_ECO)/reports/metal_eco.log

# GDS
# Streamed as gds_rule streams the top, with the top's klayout.lyt. Its LEF paths count from the
# DEF's folder, which stands beside the top's, so they resolve alike. A LEF that is not found only
# warns, and leaves a GDS without vias or with an empty lane, so any warning but the DEF units' stops
# the target.
$(METAL_ECO)/tianguis_ndp.gds: $(METAL_ECO)/final.def flow/gds_pins.py
	GDS_ALLOW_EMPTY='fake.*' $(PIN) klayout -zz -rd design_name=tianguis_ndp -rd in_def=$(METAL_ECO)/final.def \
	    -rd in_files="$(GDS_IN_tianguis_ndp)" -rd seal_file= -rd out_file=$(METAL_ECO)/merged.gds \
	    -rd tech_file=$(METAL_ECO_BASE)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 \
	    | tee $(METAL_ECO)/reports/gds.log
	! grep '^Warning' $(METAL_ECO)/reports/gds.log | grep -v 'DEF UNITS does not match reader DBU'
	$(PIN) klayout -zz -rd in_gds=$(METAL_ECO)/merged.gds -rd out_gds=$@ -rd top=tianguis_ndp -r flow/gds_pins.py 2>&1 \
	    | tee -a $(METAL_ECO)/reports/gds.log
	rm -f $(METAL_ECO)/merged.gds

# CHANGED RTL
# The RTL as the edit makes it, for the equivalence checks: a copy of the metal revision with its
# new default, and a design description that lists the copy.
METAL_ECO_RTL := $(patsubst rtl/ndp_metal_rev.sv,$(METAL_ECO)/rtl/ndp_metal_rev.sv,$(RTL_FILES))

$(METAL_ECO)/rtl/ndp_metal_rev.sv: rtl/ndp_metal_rev.sv
	@mkdir -p $(@D)
	sed "s/\(parameter logic \[7:0\] REVISION = \)8'd0/\1$(METAL_ECO_REVISION)/" $< > $@
	grep -q "REVISION = $(METAL_ECO_REVISION)$$" $@

$(METAL_ECO)/design.json: design.json $(METAL_ECO)/rtl/ndp_metal_rev.sv
	sed 's|"rtl/ndp_metal_rev.sv"|"$(METAL_ECO)/rtl/ndp_metal_rev.sv"|' $< > $@
	grep -q '"$(METAL_ECO)/rtl/ndp_metal_rev.sv"' $@

$(eval $(call synth_rule,metal_eco,tianguis_ndp,$(METAL_ECO_RTL)))

# SIGN-OFF
metal-eco-signoff: metal-eco-rehearsal
	free -g
	$(PIN) signoff run signoff/tianguis_ndp_metal_eco.toml $(METAL_ECO_VARS) -D eco=$(METAL_ECO) -j $(THREADS) \
	    --only $(METAL_ECO_CHECKS) \
	    --out $(BUILD)/signoff_metal_eco 2>&1 | tee $(BUILD)/signoff_metal_eco.log

# A copy of the patched DEF with one M5 segment of another net moved by a track (48 nm). The target
# passes only when sign-off's frozen check fails on M5 there.
METAL_ECO_BAD := $(METAL_ECO)/frozen_bad

metal-eco-frozen-bad: metal-eco-rehearsal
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
