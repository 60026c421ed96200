# ============================================================================
# stamps.mk : content hashes that trigger the flow's stages
# ============================================================================

# A stage is redone when a source or setting that it reads differs from the
# one it was built from, not when a source file is merely newer. Each stage
# names its sources in SOURCES_<stage> and takes $(call inputs,<stage>) as a
# prerequisite in their place.
HASH_DIR ?= $(BUILD)/hash

inputs = $(HASH_DIR)/$(1).inputs

# Stages and their outputs in flow order
STAGES  = 1_synth 2_1_netlist 2_2_macros 2_3_pins 2_4_pdn 3_1_scan 3_2_gpl 3_3_resized \
          3_4_detail 3_5_stitch 4_1_cts 4_2_cts_repair 5_route 5_3_eco 5_4_eco_slew 5_5_eco_vt 6_1_finish 6_2_gds
OUTPUTS = 1_synth.v 2_1_netlist.odb 2_2_macros.odb 2_3_pins.odb 2_floorplan.odb 3_1_scan.odb \
          3_2_gpl.odb 3_3_resized.odb 3_place.odb 3_5_stitch.odb 4_1_cts.odb 4_cts.odb \
          5_route.odb 5_3_eco.odb 5_4_eco_slew.odb 5_5_eco_vt.odb 6_final.odb 6_final.gds

# $(call run,command): a shell command whose failure stops make
run = $(shell $(1))$(if $(filter 0,$(.SHELLSTATUS)),,$(error $(1) failed))

# $(call keep_or_move,file): file.new replaces the file only when the two
# differ, so that an unchanged file keeps its date
keep_or_move = $(call run,cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1))

# ============================================================================
# Source hashes
# ============================================================================
# Every file written here is written while make expands the recipe, so that
# a dry run (-n or -q) brings it up to date as well and prints nothing for
# it. The + makes make read the file's date again afterwards, so an
# unchanged file redoes nothing even in a dry run.
$(HASH_DIR)/%.sha256: FORCE
	+$(call run,mkdir -p $(@D) && sha256sum $* > $@.new)$(call keep_or_move,$@)

# ============================================================================
# Settings
# ============================================================================
# The value of every variable that a stage's scripts read from the
# environment, so that config.mk, the command line and the shell are all
# covered. The thread count and the build folder change no result.
UNTRACKED    = BUILD THREADS STAGE SCAN_INPUT SCAN_OUTPUT SCAN_REPORT
ENV_READ     = (::env\(|environ\[.|environ\.get\(.)[A-Z][A-Z0-9_]*
variables_of = $(filter-out $(UNTRACKED),$(sort $(shell \
    grep -ohE '$(ENV_READ)' $(filter %.tcl %.py %.sdc,$(SOURCES_$(1))) | grep -oE '[A-Z0-9_]+$$')))

settings_line  = $(file >>$(1).new,$(2) = $(strip $($(2))))
write_settings = $(call run,mkdir -p $(dir $(1)) && : > $(1).new)$(foreach \
    name,$(call variables_of,$(2)),$(call settings_line,$(1),$(name)))

$(HASH_DIR)/%.settings: FORCE
	+$(call write_settings,$@,$*)$(call keep_or_move,$@)

.PHONY: FORCE adopt
FORCE:

# Hash files are kept, not removed as intermediates
.PRECIOUS: $(HASH_DIR)/%.sha256 $(HASH_DIR)/%.settings $(HASH_DIR)/%.inputs

# ============================================================================
# Stage inputs
# ============================================================================
# A stage's inputs file joins its source hashes and settings. The stage
# records it as <stage>.built when it ends, dated as its output. Inputs that
# return to the recorded ones take that date back, so that a change undone
# before the stage is run again (in another tree sharing the build folder,
# or in a dry run) redoes nothing.
.SECONDEXPANSION:
$(HASH_DIR)/%.inputs: $$(addprefix $(HASH_DIR)/,$$(addsuffix .sha256,$$(SOURCES_$$*))) $(HASH_DIR)/%.settings FORCE
	+$(call run,cat $(filter-out FORCE,$^) > $@.new && if cmp -s $@.new $(HASH_DIR)/$*.built; then \
	    mv $@.new $@ && touch -r $(HASH_DIR)/$*.built $@; \
	    elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi)

# $(call record,stage): the inputs that the stage's output was built from
record = test ! -f $(HASH_DIR)/$(1).inputs || \
    { cp $(HASH_DIR)/$(1).inputs $(HASH_DIR)/$(1).built && touch -r $@ $(HASH_DIR)/$(1).built; }

# ============================================================================
# Adoption of an existing build
# ============================================================================
# For a build made before the hash files, or one whose sources are known to
# match. The inputs of every stage are written for the present sources,
# recorded as built and dated just before the first output, and any output
# older than the one before it is touched, so that nothing is redone. No
# output is rebuilt or removed.
FIRST = $(BUILD)/$(firstword $(OUTPUTS))

adopt:
	@test -f $(FIRST) || { echo "adopt: no $(FIRST)"; exit 1; }
	+@$(MAKE) --no-print-directory -s $(foreach stage,$(STAGES),$(call inputs,$(stage)))
	@for stage in $(STAGES); do cp $(HASH_DIR)/$$stage.inputs $(HASH_DIR)/$$stage.built; done
	@find $(HASH_DIR) -type f -exec touch -d @$$(( $$(stat -c %Y $(FIRST)) - 1 )) {} +
	@previous=; for output in $(addprefix $(BUILD)/,$(OUTPUTS)); do \
	    test -e $$output || continue; \
	    if [ -n "$$previous" ] && [ $$output -ot $$previous ]; then \
	        touch -r $$previous $$output; echo "adopt: $$output dated as $$previous"; \
	    fi; \
	    previous=$$output; \
	done
	@echo "adopt: $(words $(STAGES)) stages recorded in $(HASH_DIR), dated before $(FIRST)"
