# ============================================================================
# grade.mk : settings of the 1.2 GHz speed grade
# ============================================================================

# Clock tree
export CLOCK_NDR_SPACING = 2

# ============================================================================
# Hold after the Vt swaps
# ============================================================================
STAGES  := $(subst 5_5_eco_vt 6_1_finish,5_5_eco_vt 5_6_hold 6_1_finish,$(STAGES))
OUTPUTS := $(subst 5_5_eco_vt.odb,5_5_eco_vt.odb 5_6_hold.odb,$(OUTPUTS))

SOURCES_5_6_hold = flow/grade_hold.tcl $(TIMING_SOURCES)
$(BUILD)/5_6_hold.odb: $(BUILD)/5_5_eco_vt.odb $(call inputs,5_6_hold)
	$(call stage,5_6_hold,env STAGE=5_6_hold $(OPENROAD) flow/grade_hold.tcl)

SOURCES_6_1_finish = flow/grade_finish.tcl
$(BUILD)/6_final.odb: $(BUILD)/5_6_hold.odb $(call inputs,6_1_finish)
	$(call stage,6_1_finish,$(OPENROAD) flow/grade_finish.tcl)

# ============================================================================
# Checks of the grade
# ============================================================================
# Sign-off holds the clock rule's nets only to the spacing of the LEF
CHECKS += check_clock_rule
.PHONY: check_clock_rule

check_clock_rule: $(BUILD)/6_final.odb
	$(call stage,check_clock_rule,$(PYROAD) scripts/clock_rule.py $(BUILD)/6_final.odb)
