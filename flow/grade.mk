# ============================================================================
# grade.mk : settings of the 1.2 GHz speed grade
# ============================================================================

# Clock tree
export CLOCK_NDR_SPACING = 2

# ============================================================================
# Hold after the Vt swaps, then the skew balanced on the routes
# ============================================================================
STAGES  := $(subst 5_5_eco_vt 6_1_finish,5_5_eco_vt 5_6_hold 5_7_skew 6_1_finish,$(STAGES))
OUTPUTS := $(subst 5_5_eco_vt.odb,5_5_eco_vt.odb 5_6_hold.odb 5_7_skew.odb,$(OUTPUTS))

SOURCES_5_6_hold = flow/grade_hold.tcl $(TIMING_SOURCES)
$(BUILD)/5_6_hold.odb: $(BUILD)/5_5_eco_vt.odb $(call inputs,5_6_hold)
	$(call stage,5_6_hold,env STAGE=5_6_hold $(OPENROAD) flow/grade_hold.tcl)

# The skew stage returns clock cells to LVT until the skew is 38 ps, 2 ps
# inside the plan's 40 ps, with 1 ps of setup and hold kept
export SKEW_TARGET      = 38
export SKEW_SLACK_FLOOR = 1
SOURCES_5_7_skew = flow/grade_skew.tcl $(TIMING_SOURCES)
$(BUILD)/5_7_skew.odb: $(BUILD)/5_6_hold.odb $(call inputs,5_7_skew)
	$(call stage,5_7_skew,env STAGE=5_7_skew $(OPENROAD) flow/grade_skew.tcl)

SOURCES_6_1_finish = flow/grade_finish.tcl
$(BUILD)/6_final.odb: $(BUILD)/5_7_skew.odb $(call inputs,6_1_finish)
	$(call stage,6_1_finish,$(OPENROAD) flow/grade_finish.tcl)

# ============================================================================
# Checks of the grade
# ============================================================================
# Sign-off holds the clock rule's nets only to the spacing of the LEF
CHECKS += check_clock_rule
.PHONY: check_clock_rule

check_clock_rule: $(BUILD)/6_final.odb
	$(call stage,check_clock_rule,$(PYROAD) scripts/clock_rule.py $(BUILD)/6_final.odb)
