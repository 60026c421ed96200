# ============================================================================
# backend.mk : scan stitching, clock tree, routing, ECO and final views
# ============================================================================

# ============================================================================
# Settings by stage
# ============================================================================
# Clock tree and repair
export CLOCK_GATE_CELL      = ICGx4_ASAP7_75t_SL
export HOLD_MARGIN          = 5
export HOLD_DELAY_CELLS     = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# Multiple of the minimum spacing on trunk and branch nets; none by default
export CLOCK_NDR_SPACING   ?=

# Routing
export CLOCK_ROUTING_LAYERS = M4-M7
export ROUTE_ADJUSTMENTS    = M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25
# Each Vt in use needs its own fill, since the implant layers differ
export FILL_CELLS           = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
                              DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
                              DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# ECO
export HOLD_BUFFER          = BUFx2_ASAP7_75t_L
export VT_SWAP_MARGIN       = 5
export RCX_RULES            = $(PLATFORM_DIR)/rcx_patterns.rules

# Final views; the fake macros ship no layout
export CELL_GDS             = $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY      = fake.*

.PHONY: stitch cts route eco finish checks

# ============================================================================
# Stages after placement
# ============================================================================
stitch: $(BUILD)/3_5_stitch.odb
cts:    $(BUILD)/4_cts.odb
route:  $(BUILD)/5_route.odb
eco:    $(BUILD)/5_3_eco.odb
finish: $(BUILD)/6_final.gds

SOURCES_3_5_stitch = flow/scan_stitch.py
$(BUILD)/3_5_stitch.odb: $(BUILD)/3_place.odb $(call inputs,3_5_stitch)
	$(call stage,3_5_stitch,env SCAN_INPUT=$< SCAN_OUTPUT=$@ SCAN_REPORT=$(BUILD)/reports/scan_chains.txt $(PYROAD) flow/scan_stitch.py)

TIMING_SOURCES = flow/libs.tcl flow/constraints.tcl flow/report_figures.tcl $(SDC_FILE)

SOURCES_4_1_cts = flow/cts.tcl flow/constraints.tcl $(SDC_FILE)
$(BUILD)/4_1_cts.odb: $(BUILD)/3_5_stitch.odb $(call inputs,4_1_cts)
	$(call stage,4_1_cts,env STAGE=4_1_cts $(OPENROAD) flow/cts.tcl)

SOURCES_4_2_cts_repair = flow/cts_repair.tcl $(TIMING_SOURCES)
$(BUILD)/4_cts.odb: $(BUILD)/4_1_cts.odb $(call inputs,4_2_cts_repair)
	$(call stage,4_2_cts_repair,env STAGE=4_cts $(OPENROAD) flow/cts_repair.tcl)

SOURCES_5_route = flow/route.tcl $(TIMING_SOURCES)
$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb $(call inputs,5_route)
	$(call stage,5_route,env STAGE=5_route $(OPENROAD) flow/route.tcl)

# With nothing to repair, the ECO stages copy their input, and the copy keeps
# its date cut to the whole second, older than the original. It is touched
# so that the stage is not redone.
SOURCES_5_3_eco = flow/eco.tcl $(TIMING_SOURCES)
$(BUILD)/5_3_eco.odb: $(BUILD)/5_route.odb $(call inputs,5_3_eco)
	$(call stage,5_3_eco,env STAGE=5_3_eco $(OPENROAD) flow/eco.tcl)
	@touch $@

SOURCES_6_1_finish = flow/finish.tcl
SOURCES_5_4_eco_slew = flow/eco_slew.tcl $(TIMING_SOURCES)
$(BUILD)/5_4_eco_slew.odb: $(BUILD)/5_3_eco.odb $(call inputs,5_4_eco_slew)
	$(call stage,5_4_eco_slew,env STAGE=5_4_eco_slew $(OPENROAD) flow/eco_slew.tcl)
	@touch $@

SOURCES_5_5_eco_vt = flow/eco_vt.tcl $(TIMING_SOURCES)
$(BUILD)/5_5_eco_vt.odb: $(BUILD)/5_4_eco_slew.odb $(call inputs,5_5_eco_vt)
	$(call stage,5_5_eco_vt,env STAGE=5_5_eco_vt $(OPENROAD) flow/eco_vt.tcl)

# Release 1.1 takes its final database from the ECO of flow/eco_fix.mk, the
# speed grade from its hold stage (flow/grade.mk), and the levels of release
# 1.3 from flow/spare.mk and flow/metal.mk
ifeq ($(ECO_START_BUILD)$(SPARE_START_BUILD)$(METAL_START_BUILD)$(GRADE),)
$(BUILD)/6_final.odb: $(BUILD)/5_5_eco_vt.odb $(call inputs,6_1_finish)
	$(call stage,6_1_finish,$(OPENROAD) flow/finish.tcl)
endif

SOURCES_6_2_gds = flow/stream_gds.py
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(call inputs,6_2_gds)
	$(call stage,6_2_gds,$(PYTHON_EXE) flow/stream_gds.py)

# ============================================================================
# Project checks on the final layout
# ============================================================================
# Each check runs on its own, so that one failure does not hide the others
CHECKS = check_clock_skew check_vt_mix check_scan_flush check_x check_final_floorplan
.PHONY: $(CHECKS)

checks:
	$(MAKE) -k $(CHECKS)

check_clock_skew: $(BUILD)/6_final.odb
	$(call stage,check_clock_skew,$(OPENROAD) scripts/clock_skew.tcl)

check_vt_mix: $(BUILD)/6_final.odb
	$(call stage,check_vt_mix,python3 scripts/vt_mix.py $(BUILD)/6_final.v)

check_scan_flush: $(BUILD)/6_final.odb
	$(call stage,check_scan_flush,python3 scripts/scan_flush.py $(BUILD)/6_final.v)

check_x: $(BUILD)/6_final.odb
	$(call stage,check_x,python3 scripts/x_check.py $(BUILD)/6_final.v)

check_final_floorplan: $(BUILD)/6_final.odb
	$(call stage,check_final_floorplan,$(PYROAD) scripts/check_floorplan.py $(BUILD)/6_final.odb --after-repair)
