# ============================================================================
# metal.mk : release 1.3, the metal-only change on the spare level
# ============================================================================

# Run with BUILD set to the metal level's folder and METAL_START_BUILD to the
# spare level's. The sources are written by eco/apply_metal.sh, and synthesis
# of the changed RTL gives sign-off's files.synth; the layout starts from the
# spare level's routed database and changes only wires and vias.
export METAL_START       = $(METAL_START_BUILD)/6_final.odb
export METAL_SPEF        = $(METAL_START_BUILD)/8_1_spare.spef
export METAL_REPEATER_UM = 40
export METAL_DISTANCE_UM = 20

STAGES  = 1_synth 9_1_metal 9_2_finish 6_2_gds
OUTPUTS = 1_synth.v 9_1_metal.odb 6_final.odb 6_final.gds

.PHONY: metal_sources metal_level metal_dry_run mask_layers
metal_sources:
	eco/apply_metal.sh $(BUILD)/src

metal_level: $(BUILD)/6_final.gds

# The change mapped onto the spare level without wiring, to confirm that
# the spares suffice before that level is signed off
metal_dry_run: $(METAL_START)
	$(call stage,9_0_dry_run,env METAL_DRY_RUN=1 $(PYROAD) flow/metal.py)

SOURCES_9_1_metal = flow/metal.py flow/routed_edit.py $(TIMING_SOURCES)
$(BUILD)/9_1_metal.odb: $(METAL_START) $(call inputs,9_1_metal)
	$(call stage,9_1_metal,$(PYROAD) flow/metal.py)

SOURCES_9_2_finish = flow/level_finish.tcl
$(BUILD)/6_final.odb: $(BUILD)/9_1_metal.odb $(call inputs,9_2_finish)
	$(call stage,9_2_finish,env FINISH_INPUT=$< $(OPENROAD) flow/level_finish.tcl)

# ============================================================================
# Checks of the metal level
# ============================================================================
# The spares that the change took, the layers whose shapes differ from the
# spare level's, and the counter stop on the RTL: the unit testbench and the
# proof, each with its run on release 1.1 that must fail. The top-level bench
# cannot preload a counter, so these are the stop's only tests on the RTL.
CHECKS += check_used_spares check_mask_layers check_metal_unit check_counter_stop

check_used_spares: $(BUILD)/6_final.odb
	$(call stage,check_used_spares,$(PYROAD) scripts/spares.py $(BUILD)/6_final.odb --used)

check_mask_layers: $(BUILD)/6_final.gds
	$(call stage,check_mask_layers,$(PYTHON_EXE) scripts/mask_layers.py $(METAL_START_BUILD)/6_final.gds $(BUILD)/6_final.gds)

check_metal_unit:
	$(call stage,check_metal_unit,$(MAKE) -f tests/unit/metal.mk metal-unit metal-unit-bad METAL_UNIT_BUILD=$(BUILD)/unit)

check_counter_stop:
	$(call stage,check_counter_stop,$(MAKE) -f tests/proofs/metal.mk counter_stop counter_stop-bad METAL_PROOF_BUILD=$(BUILD)/proofs)
