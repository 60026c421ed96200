# ============================================================================
# eco_fix.mk : release 1.1, the start rule as an ECO on release 1.0
# ============================================================================

# Run with BUILD set to the release 1.1 folder and ECO_START_BUILD to the
# release 1.0 folder of the same revision. The sources are written by
# eco/apply_fix.sh, and synthesis of the changed RTL gives sign-off's
# files.synth; the layout starts from release 1.0's routed database.
ECO_REVISION ?= base
export ECO_START = $(ECO_START_BUILD)/6_final.odb
export ECO_SPEF  = $(ECO_START_BUILD)/5_4_eco_slew.spef
export ECO_SYNTH = $(BUILD)/1_synth.v

# Room kept under the utilisation limit, for the final revision only
export ECO_ROOM_UM2 ?= 0

STAGES  = 1_synth 7_1_fix 7_2_repair 7_3_finish 6_2_gds
OUTPUTS = 1_synth.v 7_1_fix.odb 7_2_repair.odb 6_final.odb 6_final.gds

.PHONY: eco_sources eco_fix
eco_sources:
	eco/apply_fix.sh $(ECO_REVISION) $(BUILD)/src

eco_fix: $(BUILD)/6_final.gds

SOURCES_7_1_fix = flow/eco_fix.py $(TIMING_SOURCES)
$(BUILD)/7_1_fix.odb: $(ECO_START) $(ECO_SYNTH) $(call inputs,7_1_fix)
	$(call stage,7_1_fix,$(PYROAD) flow/eco_fix.py)

SOURCES_7_2_repair = flow/eco_fix_repair.tcl $(TIMING_SOURCES)
$(BUILD)/7_2_repair.odb: $(BUILD)/7_1_fix.odb $(call inputs,7_2_repair)
	$(call stage,7_2_repair,env STAGE=7_2_repair $(OPENROAD) flow/eco_fix_repair.tcl)
	@touch $@

SOURCES_7_3_finish = flow/eco_fix_finish.tcl
$(BUILD)/6_final.odb: $(BUILD)/7_2_repair.odb $(call inputs,7_3_finish)
	$(call stage,7_3_finish,$(OPENROAD) flow/eco_fix_finish.tcl)
