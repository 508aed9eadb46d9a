SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build
# for the flow scripts, which read the lane's views from the same folder
export FLOW_BUILD = $(BUILD)
LEVELS := ndp_rdlane tianguis_ndp
NUM_LANES ?= 4
LANE_CHOICES := 4 8 16
THREADS := 4
# Each run is pinned to its own cores; a second run side by side takes CPUS=4-7.
CPUS ?= 0-3
PIN = taskset -c $(CPUS)
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM

include tools/flow.mk
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit

# KIT
# Slow corner only for synthesis. The first library gives the units.
VTS := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x64.lib
# DFFHQx4 has no scan twin, and the scan flip-flops and clock gates come only by hand.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RTL_FILES := $(if $(wildcard rtl/files.f),$(shell grep -v '^\s*\#' rtl/files.f),$(wildcard rtl/*.sv))
LANE_RTL := $(addprefix rtl/,ndp_clk_gate.sv ndp_sync.sv ndp_rst_sync.sv ndp_secded_dec.sv ndp_rdlane_fifo.sv ndp_rdlane.sv)

# Writes a key file only when the hash of its inputs changes, so that a stage reruns on content.
define write_key
	@mkdir -p $(@D)
	@cat $(1) | sha256sum > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "key changed: $@"; fi
endef

.PHONY: all place route gds handoff synth early pictures lane-choices unit-counts signoff signoff-runs own-checks flat-parasitics ci \
    clean FORCE
all: place

place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.def)
route: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
gds: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(level).gds)
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

# SYNTHESIS
# The read lane is synthesized alone; the top keeps it as a black box.
SYNTH_BOXES_ndp_rdlane :=
SYNTH_BOXES_tianguis_ndp := ndp_rdlane
SYNTH_PARAMS_ndp_rdlane :=
SYNTH_PARAMS_tianguis_ndp := NUM_LANES=$(NUM_LANES)
# The metal revision's ties stay cells, and each bit's net reads its own tie.
SYNTH_KEPT_ndp_rdlane :=
SYNTH_KEPT_tianguis_ndp := u_regs.u_metal_rev.g_bit* u_regs.metal_revision*
SYNTH_RTL_ndp_rdlane := $(LANE_RTL)
SYNTH_RTL_tianguis_ndp := $(RTL_FILES)

# output folder, level, RTL
define synth_rule
$(BUILD)/$(1)/synth.key: $(3) FORCE
	$$(call write_key,$(3) constraints/$(2).sdc tools/synth.tcl tools/flow.mk,$(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE) $(SYNTH_PARAMS_$(2)) $(SYNTH_BOXES_$(2)) $(SYNTH_KEPT_$(2)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.key
	@mkdir -p $(BUILD)/$(1)/reports
	SYNTH_TOP=$(2) SYNTH_OUT_DIR=$(BUILD)/$(1) SYNTH_SDC=constraints/$(2).sdc SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_PARAMETERS="$(SYNTH_PARAMS_$(2))" SYNTH_BLACKBOXES="$(SYNTH_BOXES_$(2))" SYNTH_FILES="$(3)" \
	SYNTH_DONT_TOUCH="$(SYNTH_KEPT_$(2))" $(SYNTH) 2>&1 | tee $(BUILD)/$(1)/reports/synth.log
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level),$(level),$(SYNTH_RTL_$(level)))))

# LAYOUT STAGES
# Each stage reads the checkpoint of the one before and writes its own; its key holds the script,
# the settings, the constraints and that checkpoint.
LANE_VIEWS := $(BUILD)/ndp_rdlane/ndp_rdlane.lef $(BUILD)/ndp_rdlane/ndp_rdlane_slow.lib \
    $(BUILD)/ndp_rdlane/ndp_rdlane_fast.lib
STAGE_VIEWS_ndp_rdlane :=
STAGE_VIEWS_tianguis_ndp := $(LANE_VIEWS)
# Scripts that a stage sources besides the common ones.
STAGE_SOURCES_clock_tree := flow/rclk_tree.tcl flow/sram_clock.tcl flow/core_gates.tcl
STAGE_SOURCES_scan_stitch := flow/spares.tcl
STAGE_SOURCES_detail_place := flow/spares.tcl
STAGE_SOURCES_detail_route := flow/reroute.tcl flow/spares.tcl flow/decap.tcl
STAGE_SOURCES_eco := flow/reroute.tcl flow/phy_hold.tcl scripts/top_hold_check.tcl
# Modes whose ECO runs again after the func mode's, on its result.
ECO_MODES_ndp_rdlane :=
ECO_MODES_tianguis_ndp := shift

# level, number, stage, input checkpoint
define stage_rule
$(BUILD)/$(1)/$(2)_$(3).key: $(4) $(STAGE_VIEWS_$(1)) FORCE
	$$(call write_key,$(4) $(STAGE_VIEWS_$(1)) flow/$(3).tcl $(STAGE_SOURCES_$(3)) flow/load.tcl flow/kit.tcl flow/report.tcl flow/extract.tcl flow/settings/$(1).tcl constraints/$(1).sdc tools/flow.mk,$(strip $(1) $(3) $(if $(filter eco,$(3)),$(ECO_MODES_$(1)))))

$(BUILD)/$(1)/$(2)_$(3).odb: $(BUILD)/$(1)/$(2)_$(3).key
	@mkdir -p $(BUILD)/$(1)/reports
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) $(if $(filter floorplan,$(3)),,STAGE_IN=$(4)) STAGE_OUT=$$@ \
	STAGE_DEF=$(BUILD)/$(1)/placed.def $(PNR) flow/$(3).tcl 2>&1 | tee $(BUILD)/$(1)/reports/$(3).log
	$(if $(filter eco,$(3)),$(foreach mode,$(ECO_MODES_$(1)),\
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SIGNOFF_MODE=$(mode) STAGE_IN=$$@ STAGE_OUT=$$@ \
	STAGE_DEF=$(BUILD)/$(1)/placed.def $(PNR) flow/$(3).tcl 2>&1 | tee $(BUILD)/$(1)/reports/$(3)_$(mode).log &&) true)
endef

define level_rules
$(call stage_rule,$(1),1,floorplan,$(BUILD)/$(1)/synth.v)
$(call stage_rule,$(1),2,macros_pins,$(BUILD)/$(1)/1_floorplan.odb)
$(call stage_rule,$(1),3,power_grid,$(BUILD)/$(1)/2_macros_pins.odb)
$(call stage_rule,$(1),4,scan_swap,$(BUILD)/$(1)/3_power_grid.odb)
$(call stage_rule,$(1),5,global_place,$(BUILD)/$(1)/4_scan_swap.odb)
$(call stage_rule,$(1),6,scan_stitch,$(BUILD)/$(1)/5_global_place.odb)
$(call stage_rule,$(1),7,detail_place,$(BUILD)/$(1)/6_scan_stitch.odb)
$(call stage_rule,$(1),8,clock_tree,$(BUILD)/$(1)/7_detail_place.odb)
$(call stage_rule,$(1),9,timing_repair,$(BUILD)/$(1)/8_clock_tree.odb)
$(call stage_rule,$(1),10,global_route,$(BUILD)/$(1)/9_timing_repair.odb)
$(call stage_rule,$(1),11,detail_route,$(BUILD)/$(1)/10_global_route.odb)
$(call stage_rule,$(1),12,eco,$(BUILD)/$(1)/11_detail_route.odb)
$(call stage_rule,$(1),13,fill,$(BUILD)/$(1)/12_eco.odb)
$(call stage_rule,$(1),14,final,$(BUILD)/$(1)/13_fill.odb)

$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/7_detail_place.odb
	@test -f $$@

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(LAST_ODB_$(1))
	@test -f $$@

.PHONY: $(1)
$(1): $(BUILD)/$(1)/$(1).gds
endef
$(foreach level,$(LEVELS),$(eval LAST_ODB_$(level) := $(BUILD)/$(level)/14_final.odb))
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# VIEWS
# LEF and Liberty of a routed level, each corner in a session of its own, from an SDC without
# driving cells: the lane's for the top's flow and sign-off, both for the chip. The model writer
# leaves out the derates and has a delay calculation of its own, so the sign-off timer sweeps the
# same ports with sign-off's extraction, and its figures replace the port and clock-tree tables.
VIEW_CORNERS := SS:slow TT:typical FF:fast
VIEW_SLEWS := 0 5 10 20 40 80 160 320
VIEW_LOADS := 0 1.44 2.88 5.76 11.52 23.04 46.08 92.16
VIEW_SCRIPTS := flow/abstract.tcl flow/load.tcl flow/kit.tcl flow/views_extract.tcl flow/views_timing.tcl flow/views_liberty.py
VIEWS_TIMED_ndp_rdlane = NETLIST=$(BUILD)/ndp_rdlane/final.v SPEF=$(BUILD)/ndp_rdlane/views/extracted.spef \
    SDC=constraints/ndp_rdlane.sdc
# The top's views are the hand-off's, from the layout that flow/handoff.mk names.
VIEWS_TIMED_tianguis_ndp = TOP_NETLIST=$(HANDOFF_TOP_LAYOUT)/final.v LANE_NETLIST=$(BUILD)/ndp_rdlane/final.v \
    TOP_SPEF=$(HANDOFF_TOP_VIEWS)/views/extracted.spef LANE_SPEF=$(BUILD)/ndp_rdlane/views/extracted.spef \
    SDC=constraints/tianguis_ndp.sdc MODE=func

# level, views, key, views folder, layout folder (final.def), database
define views_rule
$(2) &: $(3)
	@mkdir -p $(4)/reports $(4)/views
	LEVEL=$(1) DEF=$(5)/final.def SPEF=$(4)/views/extracted.spef \
	    $$(PIN) $$(OPENROAD_SCRIPT) flow/views_extract.tcl > $(4)/reports/views_extract.log 2>&1 \
	    || { tail -20 $(4)/reports/views_extract.log; exit 1; }
	for pair in $(VIEW_CORNERS); do \
	    corner=$$$${pair%%:*}; name=$$$${pair##*:}; written=$(4)/views/$(1)_$$$$name.written.lib; \
	    LEVEL=$(1) BUILD_DIR=$(4) FLOW_CORNER=$$$$corner STAGE_IN=$(6) \
	    VIEWS_SPEF=$(4)/views/extracted.spef VIEWS_LIB=$$$$written \
	    $(PNR) flow/abstract.tcl > $(4)/reports/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $(4)/reports/abstract_$$$$corner.log; exit 1; }; \
	    $$(PYTHON) flow/views_liberty.py plan $$$$written --out $(4)/views/plan_$$$$name.tsv || exit 1; \
	    LEVEL=$(1) CORNER=$$$$name $(VIEWS_TIMED_$(1)) PLAN=$(4)/views/plan_$$$$name.tsv \
	    FIGURES=$(4)/views/figures_$$$$name.tsv $$(PIN) $$(STA_SCRIPT) flow/views_timing.tcl \
	    > $(4)/reports/views_timing_$$$$corner.log 2>&1 \
	    || { grep -v '^Warning' $(4)/reports/views_timing_$$$$corner.log | tail -20; exit 1; }; \
	    grep '^views timing' $(4)/reports/views_timing_$$$$corner.log; \
	    $$(PYTHON) flow/views_liberty.py write $$$$written $(4)/views/figures_$$$$name.tsv \
	        --slews "$(VIEW_SLEWS)" --loads "$(VIEW_LOADS)" --out $(4)/$(1)_$$$$name.lib || exit 1; \
	done
endef

$(BUILD)/ndp_rdlane/views.key: $(LAST_ODB_ndp_rdlane) FORCE
	$(call write_key,$< $(VIEW_SCRIPTS) flow/settings/ndp_rdlane.tcl constraints/ndp_rdlane.sdc,views $(VIEW_CORNERS) $(VIEW_SLEWS) $(VIEW_LOADS))

LANE_VIEWS_DIR := $(BUILD)/ndp_rdlane
$(eval $(call views_rule,ndp_rdlane,$(LANE_VIEWS) $(LANE_VIEWS_DIR)/ndp_rdlane_typical.lib,$(LANE_VIEWS_DIR)/views.key,$(LANE_VIEWS_DIR),$(LANE_VIEWS_DIR),$(LAST_ODB_ndp_rdlane)))

# GDS
# The routed DEF merged with the cells' layouts, the lane's in the top. The SRAM stubs have no
# layout. Pin shapes are copied onto the drawn layers, so that wires that end on a pin touch metal.
KLAYOUT_LEFS_ndp_rdlane := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KLAYOUT_LEFS_tianguis_ndp := $(KLAYOUT_LEFS_ndp_rdlane) $(PLATFORM)/lef/fakeregfile_128x64.lef \
    $(PLATFORM)/lef/fakeram_256x64.lef $(BUILD)/ndp_rdlane/ndp_rdlane.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_IN_ndp_rdlane := $(CELL_GDS)
GDS_IN_tianguis_ndp := $(CELL_GDS) $(BUILD)/ndp_rdlane/ndp_rdlane.gds

define gds_rule
$(BUILD)/$(1)/klayout.lyt: $(KLAYOUT_LEFS_$(1))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $$@ --lef-files $(abspath $(KLAYOUT_LEFS_$(1))) --reference-dir $(BUILD)/$(1)

$(BUILD)/$(1)/$(1).gds: $(BUILD)/$(1)/final.def $(BUILD)/$(1)/klayout.lyt $(GDS_IN_$(1)) flow/gds_pins.py
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
	    -rd in_files="$(GDS_IN_$(1))" -rd seal_file= -rd out_file=$(BUILD)/$(1)/merged.gds -rd tech_file=$(BUILD)/$(1)/klayout.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/$(1)/reports/gds.log
	klayout -zz -rd in_gds=$(BUILD)/$(1)/merged.gds -rd out_gds=$$@ -rd top=$(1) -r flow/gds_pins.py 2>&1 | tee -a $(BUILD)/$(1)/reports/gds.log
	rm -f $(BUILD)/$(1)/merged.gds
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rule,$(level))))

# PICTURES
pictures: $(foreach level,$(LEVELS),runs/$(level)_placed.png runs/$(level)_final.png)

runs/%_placed.png: $(BUILD)/%/placed.def flow/picture.tcl flow/kit.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* PICTURE_DEF=$< PICTURE=$(CURDIR)/$@ $(PICTURE) flow/picture.tcl

runs/%_final.png: $(BUILD)/%/final.def flow/picture.tcl flow/kit.tcl
	LEVEL=$* BUILD_DIR=$(BUILD)/$* PICTURE_DEF=$< PICTURE=$(CURDIR)/$@ $(PICTURE) flow/picture.tcl

# EARLY SIGN-OFF
early: $(foreach level,$(LEVELS),early-$(level))

early-ndp_rdlane: $(BUILD)/ndp_rdlane/placed.def
	signoff run signoff/ndp_rdlane.toml --early $<

early-tianguis_ndp: $(BUILD)/tianguis_ndp/placed.def $(LANE_VIEWS)
	signoff run signoff/tianguis_ndp.toml --early $<

# SIGN-OFF
# Every level from the checkout to GDS, the lane first, then each level's whole sign-off run, one
# at a time, then the project's own checks on the netlists and extractions that those runs read.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=
SIGNOFF_RUN_ndp_rdlane = $(BUILD)/signoff/ndp_rdlane
SIGNOFF_RUN_tianguis_ndp = $(BUILD)/signoff/tianguis_ndp
SIGNED_TOP = $(SIGNOFF_RUN_tianguis_ndp)/layout/final.v
SIGNED_LANE = $(SIGNOFF_RUN_ndp_rdlane)/layout/final.v
SIGNED_VIEWS = NETLISTS="$(SIGNED_TOP) $(SIGNED_LANE)" SCAN_NETLISTS="$(SIGNED_TOP) $(SIGNED_LANE)" \
    FLAT_TOP_NETLIST=$(SIGNED_TOP) FLAT_LANE_NETLIST=$(SIGNED_LANE) \
    SLVT_VIEWS="tianguis_ndp=$(BUILD)/tianguis_ndp/final.def ndp_rdlane=$(BUILD)/ndp_rdlane/final.def"

# The flat clock checks take each level's extraction from its sign-off run, named by corner.
FLAT_TOP_SPEF = $(BUILD)/checks/flat/tianguis_ndp_%.spef
FLAT_LANE_SPEF = $(BUILD)/checks/flat/ndp_rdlane_%.spef

# Each group of own checks runs even when one before it fails; the last line counts them.
OWN_CHECKS := checks xcheck-netlist checks-bad unit

signoff: signoff-runs
	$(MAKE) own-checks
	$(MAKE) pictures

own-checks:
	$(MAKE) flat-parasitics $(HANDOFF_TOP_ODB)
	@passed=0; failed=0; \
	for step in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory -k $$step $(SIGNED_VIEWS); then \
	        passed=$$((passed + 1)); echo "=== own check $$step: PASS"; \
	    else \
	        failed=$$((failed + 1)); echo "=== own check $$step: FAIL"; \
	    fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

flat-parasitics:
	mkdir -p $(BUILD)/checks/flat
	$(foreach level,$(LEVELS),for pair in SS:slow TT:typical FF:fast; do \
	    test -f $(SIGNOFF_RUN_$(level))/parasitics/$${pair%%:*}.spef || exit 1; \
	    ln -sf $(abspath $(SIGNOFF_RUN_$(level)))/parasitics/$${pair%%:*}.spef $(BUILD)/checks/flat/$(level)_$${pair##*:}.spef; \
	done;)

# A level whose run does not end in SIGNOFF PASS stops the target, but the top still runs after
# the lane, so that one run shows both verdicts.
signoff-runs: gds
	signoff run signoff/ndp_rdlane.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_ndp_rdlane.log; \
	signoff run signoff/tianguis_ndp.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/signoff_tianguis_ndp.log; \
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff_ndp_rdlane.log && grep -q '^SIGNOFF PASS' $(BUILD)/signoff_tianguis_ndp.log

# LANE COUNT
# Synthesizes the top at each allowed NUM_LANES and prints the cell counts of both levels, buffers
# and ties aside, to choose the value nearest the planned size.
lane-choices: $(BUILD)/ndp_rdlane/synth.v
	for lanes in $(LANE_CHOICES); do \
	    mkdir -p $(BUILD)/lanes_$$lanes; \
	    SYNTH_TOP=tianguis_ndp SYNTH_OUT_DIR=$(BUILD)/lanes_$$lanes SYNTH_SDC=constraints/tianguis_ndp.sdc \
	    SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	    SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_PARAMETERS="NUM_LANES=$$lanes" SYNTH_BLACKBOXES=ndp_rdlane \
	    SYNTH_FILES="$(RTL_FILES)" $(SYNTH) > $(BUILD)/lanes_$$lanes/synth.log 2>&1 || exit 1; \
	done
	$(CELL_COUNT) $(BUILD)/ndp_rdlane/synth_cells.txt $(foreach lanes,$(LANE_CHOICES),$(BUILD)/lanes_$(lanes)/synth_cells.txt)

# UNIT COUNTS
# The top synthesized once more with its units kept as modules, for the size table of the
# specification. The flow's own synthesis stays flat.
UNIT_MODULES := ndp_psum ndp_reduce ndp_issue ndp_opq ndp_bank_table ndp_rdbuf ndp_result ndp_regs \
    ndp_snoop ndp_merge ndp_slot_pred

unit-counts:
	mkdir -p $(BUILD)/unit_counts
	SYNTH_TOP=tianguis_ndp SYNTH_OUT_DIR=$(BUILD)/unit_counts SYNTH_SDC=constraints/tianguis_ndp.sdc \
	SYNTH_THREADS=$(THREADS) SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_PARAMETERS="NUM_LANES=$(NUM_LANES)" SYNTH_BLACKBOXES=ndp_rdlane \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_KEEP="$(UNIT_MODULES)" $(SYNTH) > $(BUILD)/unit_counts/synth.log 2>&1
	python3 scripts/count_units.py $(BUILD)/unit_counts/synth_cells.txt | tee $(BUILD)/unit_counts/units.txt

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(HANDOFF)

FORCE:

include flow/handoff.mk
include scripts/checks.mk
include scripts/decap.mk
include scripts/spares.mk
include scripts/power.mk
include scripts/hold.mk
include scripts/gates.mk
include tests/unit/unit.mk
include tests/bench/chains.mk
include model/model.mk
include tools/equiv.mk
include scripts/ci.mk
