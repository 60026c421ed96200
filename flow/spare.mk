# ============================================================================
# spare.mk : release 1.3, spare clusters on release 1.1 of the base
# ============================================================================

# Run with BUILD set to the spare level's folder and SPARE_START_BUILD to the
# folder of release 1.1 of the base, whose routed database takes the clusters
export SPARE_START = $(SPARE_START_BUILD)/6_final.odb

# Cluster sites: a grid over the core, and a finer one, at the pitch after
# each @, over the register block, the mapper's control, the rate controller
# and the elastic store's control. The area stays under one point of
# utilisation.
export SPARE_PITCH       = 18
export SPARE_DENSE_UNITS = u_registers\.@7 \
                           u_mapper\.(step|start|balance|positions|running|request|valid|empty|data_|frame|count|sample|previous)@11 \
                           u_rate_controller\.@11 \
                           u_elastic_store\.(es_|read_pointer|write_pointer|read_address|read_bank|capture_enable|capture_odd|steer_address)@13
export SPARE_AREA_UM2    = 190

STAGES  = 8_1_spare 8_2_finish 6_2_gds
OUTPUTS = 8_1_spare.odb 6_final.odb 6_final.gds

.PHONY: spare_level check_spares
spare_level: $(BUILD)/6_final.gds

SOURCES_8_1_spare = flow/spare.py flow/routed_edit.py flow/libs.tcl flow/constraints.tcl flow/report_figures.tcl $(SDC_FILE)
$(BUILD)/8_1_spare.odb: $(SPARE_START) $(call inputs,8_1_spare)
	$(call stage,8_1_spare,$(PYROAD) flow/spare.py)

SOURCES_8_2_finish = flow/level_finish.tcl
$(BUILD)/6_final.odb: $(BUILD)/8_1_spare.odb $(call inputs,8_2_finish)
	$(call stage,8_2_finish,env FINISH_INPUT=$< $(OPENROAD) flow/level_finish.tcl)

# ============================================================================
# Checks of the spare level
# ============================================================================
CHECKS += check_spares

check_spares: $(BUILD)/6_final.odb
	$(call stage,check_spares,$(PYROAD) scripts/spares.py $(BUILD)/6_final.odb)
