# ============================================================================
# final.mk : floorplan of the final revision taken from the base
# ============================================================================

# The final revision keeps the outline, pins, macros, M7 bands, taps and grid
# of the base, so its floorplan stage replaces the base's stages 2_2 to 2_4.
# This rule must stand in place of the base rule for $(BUILD)/2_floorplan.odb,
# because make joins the prerequisites of two rules for one target.
BASE_BUILD            ?= build/base
export BASE_FLOORPLAN  = $(BASE_BUILD)/2_floorplan.odb

ifeq ($(abspath $(BUILD)),$(abspath $(BASE_BUILD)))
$(error the final revision is built in $(BUILD), the folder of the base)
endif

# Its stages, for make adopt
STAGES  := $(subst 2_2_macros 2_3_pins 2_4_pdn,2_2_transfer,$(STAGES))
OUTPUTS := $(filter-out 2_2_macros.odb 2_3_pins.odb,$(OUTPUTS))

SOURCES_2_2_transfer = flow/floorplan_transfer.py
$(BUILD)/2_floorplan.odb: $(BUILD)/2_1_netlist.odb $(BASE_FLOORPLAN) $(call inputs,2_2_transfer)
	$(call stage,2_2_transfer,$(PYROAD) flow/floorplan_transfer.py)
