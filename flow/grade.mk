# ============================================================================
# grade.mk : settings of the 1.2 GHz speed grade
# ============================================================================

# Clock tree
export CLOCK_NDR_SPACING = 2

# ============================================================================
# Checks of the grade
# ============================================================================
# Sign-off holds the clock rule's nets only to the spacing of the LEF
CHECKS += check_clock_rule
.PHONY: check_clock_rule

check_clock_rule: $(BUILD)/6_final.odb
	$(call stage,check_clock_rule,$(PYROAD) scripts/clock_rule.py $(BUILD)/6_final.odb)
