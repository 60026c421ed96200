# ============================================================================
# views.mk : hand-off views of a revision, identity check
# ============================================================================

# ============================================================================
# Views of the revision in $(BUILD)
# ============================================================================
# Set here, not taken from the environment, so that a sub-make of another
# build (the speed grade's) writes its views under its own build folder
export VIEWS         = $(BUILD)/views
VIEW_THREADS         = 4
VIEW_CORNERS         = SS TT FF
VIEW_LIBERTY_CORNERS = SS FF
VIEW_MODES           = func shift

# The routed files are named by absolute path, so that make compares their
# times only and never starts the flow to rebuild a routed database
export VIEW_DB       = $(abspath $(BUILD)/6_final.odb)
VIEW_GDS             = $(abspath $(BUILD)/6_final.gds)
VIEW_NETLIST         = $(abspath $(BUILD)/6_final.v)

VIEW_RUN  = env THREADS=$(VIEW_THREADS)
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_FILES = $(VIEWS)/$(DESIGN).gds \
             $(VIEWS)/$(DESIGN).lef \
             $(VIEWS)/$(DESIGN).v \
             $(foreach corner,$(VIEW_LIBERTY_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
             $(VIEW_SPEF) \
             $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)

# Each step logs to its own file under the views
define view_step
	@mkdir -p $(VIEWS)/logs
	@echo "views: $(1)"
	@$(2) > $(VIEWS)/logs/$(1).log 2>&1 || \
		{ tail -20 $(VIEWS)/logs/$(1).log; echo "views: $(1) failed, see $(VIEWS)/logs/$(1).log"; exit 1; }
endef

.PHONY: views identity

views: $(VIEWS)/manifest.txt

$(VIEWS)/manifest.txt: $(VIEW_FILES)
	cd $(VIEWS) && sha256sum $(notdir $(VIEW_FILES)) > manifest.txt
	sha256sum $(BUILD)/6_final.odb >> $@
	@cd $(VIEWS) && ls -l $(notdir $(VIEW_FILES))

# ============================================================================
# Layout and netlist, as routed
# ============================================================================
$(VIEWS)/$(DESIGN).gds: $(VIEW_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(VIEW_NETLIST)
	@mkdir -p $(VIEWS)
	cp $< $@

# ============================================================================
# Abstract
# ============================================================================
# Every M7 shape of the tool's abstract, the reserved bands among them, is
# replaced by obstructions between the bands. The abstract takes its own name
# only once it has been read back and checked.
$(VIEWS)/$(DESIGN).lef: $(VIEW_DB) flow/views/abstract.tcl flow/views/abstract.py flow/views/check_abstract.py
	$(call view_step,abstract,$(VIEW_RUN) $(OPENROAD) flow/views/abstract.tcl)
	$(call view_step,abstract_obstructions,$(PYROAD) flow/views/abstract.py $(VIEWS)/$(DESIGN).raw.lef $(VIEWS)/$(DESIGN).unchecked.lef)
	$(call view_step,check_abstract,$(PYROAD) flow/views/check_abstract.py $(VIEWS)/$(DESIGN).unchecked.lef $(VIEWS)/$(DESIGN).metal.lef)
	@grep -v '^\[\|^swig' $(VIEWS)/logs/check_abstract.log
	mv $(VIEWS)/$(DESIGN).unchecked.lef $@

# ============================================================================
# Parasitics
# ============================================================================
$(VIEW_SPEF) &: $(VIEW_DB) flow/views/spef.tcl
	@mkdir -p $(VIEWS)
	$(call view_step,spef,$(VIEW_RUN) $(OPENROAD) flow/views/spef.tcl)

# ============================================================================
# Timing models and constraints
# ============================================================================
# The top drives the block's inputs itself, so the models are written from
# the functional SDC without its driving cells. A speed grade's SDC sets the
# period and sources the functional SDC, which is written out in its place.
$(VIEWS)/func_model.sdc: $(SDC_FILE) constraints/func.sdc
	@mkdir -p $(VIEWS)
	{ grep -v '^source \[file join' $(SDC_FILE); \
	  if [ $(SDC_FILE) != constraints/func.sdc ]; then cat constraints/func.sdc; fi; } \
	  | sed '/^[[:space:]]*set_driving_cell/d' > $@.part
	! grep -n set_driving_cell $@.part
	mv $@.part $@

# One session a corner, with that corner's Liberty alone
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/func_model.sdc $(VIEWS)/$(DESIGN)_%.spef $(VIEW_DB) flow/views/liberty.tcl flow/constraints.tcl
	$(call view_step,liberty_$*,$(VIEW_RUN) VIEW_CORNER=$* SDC_FILE=$(VIEWS)/func_model.sdc $(OPENROAD) flow/views/liberty.tcl)
	@grep -h "^clock " $(VIEWS)/logs/liberty_$*.log

$(VIEWS)/$(DESIGN)_func.sdc: $(SDC_FILE) constraints/func.sdc $(VIEW_SPEF) $(VIEW_DB) flow/views/sdc.tcl flow/constraints.tcl
	$(call view_step,sdc_func,$(VIEW_RUN) VIEW_MODE=func SDC_FILE=$(SDC_FILE) $(OPENROAD) flow/views/sdc.tcl)

$(VIEWS)/$(DESIGN)_shift.sdc: constraints/shift.sdc $(VIEW_SPEF) $(VIEW_DB) flow/views/sdc.tcl flow/constraints.tcl
	$(call view_step,sdc_shift,$(VIEW_RUN) VIEW_MODE=shift SDC_FILE=constraints/shift.sdc $(OPENROAD) flow/views/sdc.tcl)

# ============================================================================
# Identity of the floorplan between two revisions
# ============================================================================
IDENTITY_BASE  ?= build/base/6_final.odb
IDENTITY_FINAL ?= build/final/6_final.odb

identity:
	$(PYROAD) scripts/identity.py $(IDENTITY_BASE) $(IDENTITY_FINAL)
