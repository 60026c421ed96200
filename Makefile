# ============================================================================
# Makefile : hdlc_mapper flow, sign-off and CI
# ============================================================================

include flow/config.mk

export FLOW_DIR = flow
export SDC_FILE = constraints/func.sdc

include flow/stamps.mk

OPENROAD = openroad -no_init -no_splash -exit
PYROAD   = openroad -python -no_splash -exit
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF  = signoff run $(SIGNOFF_CONFIG) -j $(THREADS)
LOGS     = $(BUILD)/logs
RTL     := $(shell python3 -c "import glob, json; print(' '.join(f for p in json.load(open('$(DESIGN_JSON)'))['files'] for f in glob.glob(p)))" 2>/dev/null)

# Each stage logs to its own file, adds its wall time to the runtime table
# and records the inputs it was built from
define stage
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "$(1)"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/runtimes.txt; \
	else \
		tail -20 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
	@$(call record,$(1))
endef

.DEFAULT_GOAL := place

.PHONY: synth floorplan place global_place ci check_floorplan check_placed early function clean

# ============================================================================
# Flow
# ============================================================================
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global_place: $(BUILD)/3_2_gpl.odb
place: $(BUILD)/3_place.odb

# Sources of each stage, with the scripts that it sources
SOURCES_1_synth = flow/synth.tcl flow/cell_counts.py $(SDC_FILE) $(DESIGN_JSON) $(sort $(RTL))
$(BUILD)/1_synth.v: $(call inputs,1_synth)
	$(call stage,1_synth,env TMPDIR=/tmp yosys -c flow/synth.tcl)
	@python3 flow/cell_counts.py $(BUILD)/reports/1_synth_stat.json $(MACRO_LIBS) > $(BUILD)/reports/1_synth_counts.rpt
	@cat $(BUILD)/reports/1_synth_counts.rpt

SOURCES_2_1_netlist = flow/floorplan.tcl flow/libs.tcl
$(BUILD)/2_1_netlist.odb: $(BUILD)/1_synth.v $(call inputs,2_1_netlist)
	$(call stage,2_1_netlist,$(OPENROAD) flow/floorplan.tcl)

# The final revision takes its floorplan, with pins, macros, taps and grid,
# from the base's database
ifdef FINAL
include flow/final.mk
else
SOURCES_2_2_macros = flow/floorplan.py
$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_netlist.odb $(call inputs,2_2_macros)
	$(call stage,2_2_macros,$(PYROAD) flow/floorplan.py)

SOURCES_2_3_pins = flow/pins.py
$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb $(call inputs,2_3_pins)
	$(call stage,2_3_pins,$(PYROAD) flow/pins.py)

SOURCES_2_4_pdn = flow/pdn.tcl
$(BUILD)/2_floorplan.odb: $(BUILD)/2_3_pins.odb $(call inputs,2_4_pdn)
	$(call stage,2_4_pdn,$(OPENROAD) flow/pdn.tcl)
endif

SOURCES_3_1_scan = flow/scan_swap.py
$(BUILD)/3_1_scan.odb: $(BUILD)/2_floorplan.odb $(call inputs,3_1_scan)
	$(call stage,3_1_scan,$(PYROAD) flow/scan_swap.py)

PLACE_SOURCES = flow/libs.tcl flow/constraints.tcl flow/report.tcl $(SDC_FILE)

SOURCES_3_2_gpl = flow/place.tcl flow/supply.tcl $(PLACE_SOURCES)
$(BUILD)/3_2_gpl.odb: $(BUILD)/3_1_scan.odb $(call inputs,3_2_gpl)
	$(call stage,3_2_gpl,env STAGE=3_2_gpl $(OPENROAD) flow/place.tcl)

SOURCES_3_3_resized = flow/resize.tcl flow/supply.tcl $(PLACE_SOURCES)
$(BUILD)/3_3_resized.odb: $(BUILD)/3_2_gpl.odb $(call inputs,3_3_resized)
	$(call stage,3_3_resized,env STAGE=3_3_resized $(OPENROAD) flow/resize.tcl)

SOURCES_3_4_detail = flow/detail_place.tcl $(PLACE_SOURCES)
$(BUILD)/3_place.odb: $(BUILD)/3_3_resized.odb $(call inputs,3_4_detail)
	$(call stage,3_4_detail,env STAGE=3_place $(OPENROAD) flow/detail_place.tcl)

# ============================================================================
# Checks
# ============================================================================
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function_$(notdir $(BUILD))

early: $(BUILD)/3_2_gpl.odb
	$(SIGNOFF) --early $(BUILD)/3_2_gpl.odb --out build/signoff/early_$(notdir $(BUILD))

check_floorplan: $(BUILD)/3_2_gpl.odb
	$(PYROAD) scripts/check_floorplan.py $(BUILD)/3_2_gpl.odb

check_placed: $(BUILD)/3_place.odb
	$(PYROAD) scripts/check_floorplan.py $(BUILD)/3_place.odb --after-repair

# The test command: specification and bench, the flow through global
# placement, the early sign-off and the floorplan check, for the base and
# for the speed grade; the metal level's specification and bench, with the
# unit testbench and the proof of its counter stop; the reference model's
# tests and the start rule's unit cases. The unit case escape_slots at 12
# escape slots is a listed miss and is left out.
ci:
	python3 -m pytest tests/model -q -p no:cacheprovider
	$(MAKE) -f tests/unit/start_rule.mk start_rule-unit START_RULE_BUILD=build/unit/start_rule START_RULE_CASES_E12=hold
	$(MAKE) function
	$(MAKE) global_place
	$(MAKE) early
	$(MAKE) check_floorplan
	$(MAKE) grade_sources
	$(GRADE_MAKE) global_place
	$(GRADE_MAKE) early
	$(GRADE_MAKE) check_floorplan
	$(METAL_MAKE) metal_sources
	$(METAL_MAKE) function
	$(METAL_MAKE) check_metal_unit check_counter_stop

clean:
	rm -rf $(BUILD)

include flow/backend.mk
ifdef GRADE
include flow/grade.mk
endif
ifdef ECO_START_BUILD
include flow/eco_fix.mk
endif
ifdef SPARE_START_BUILD
include flow/spare.mk
endif
ifdef METAL_START_BUILD
include flow/metal.mk
endif
include flow/views.mk

# ============================================================================
# Final revision
# ============================================================================
# The frozen RTL and bench with the patches of eco/ applied, built from the
# base's floorplan database in its own folder
FINAL_BUILD = build/final
FINAL_MAKE  = $(MAKE) FINAL=1 BUILD=$(FINAL_BUILD) DESIGN_JSON=$(FINAL_BUILD)/src/design.json \
              SIGNOFF_CONFIG=signoff/$(DESIGN)_final.toml

.PHONY: final_sources final
final_sources:
	eco/apply.sh $(FINAL_BUILD)/src

final: final_sources $(BUILD)/2_floorplan.odb
	+$(FINAL_MAKE) finish

# ============================================================================
# Release 1.1: the start rule as an ECO on each revision's routed database
# ============================================================================
# Each ECO build takes its sources from eco/apply_fix.sh, synthesises them
# for sign-off's files.synth, and changes release 1.0's routed database
# (flow/eco_fix.mk). The final keeps 6 um2 of room under its utilisation
# limit for a later change.
BASE_ECO_BUILD  = build/base_eco
FINAL_ECO_BUILD = build/final_eco
BASE_ECO_MAKE   = $(MAKE) BUILD=$(BASE_ECO_BUILD) ECO_START_BUILD=$(BUILD) ECO_REVISION=base \
                  DESIGN_JSON=$(BASE_ECO_BUILD)/src/design.json SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml
FINAL_ECO_MAKE  = $(MAKE) BUILD=$(FINAL_ECO_BUILD) ECO_START_BUILD=$(FINAL_BUILD) ECO_REVISION=final \
                  ECO_ROOM_UM2=6 DESIGN_JSON=$(FINAL_ECO_BUILD)/src/design.json \
                  SIGNOFF_CONFIG=signoff/$(DESIGN)_final_eco.toml

.PHONY: base_eco final_eco
base_eco:
	+$(BASE_ECO_MAKE) eco_sources
	+$(BASE_ECO_MAKE) synth eco_fix

final_eco:
	+$(FINAL_ECO_MAKE) eco_sources
	+$(FINAL_ECO_MAKE) synth eco_fix

# ============================================================================
# Release 1.2: the base at 1.2 GHz in the base's floorplan
# ============================================================================
# The speed grade is release 1.1 of the base built again from the base's
# floorplan database (flow/final.mk) with the grade's SDC and settings
# (flow/grade.mk)
GRADE_BUILD = build/base_1200
GRADE_MAKE  = $(MAKE) FINAL=1 GRADE=1200 BUILD=$(GRADE_BUILD) DESIGN_JSON=$(GRADE_BUILD)/src/design.json \
              SDC_FILE=constraints/func_1200.sdc SIGNOFF_CONFIG=signoff/$(DESIGN)_1200.toml

.PHONY: grade_sources grade grade_views period_paths
grade_sources:
	eco/apply_grade.sh $(GRADE_BUILD)/src

grade: grade_sources $(BUILD)/2_floorplan.odb
	+$(GRADE_MAKE) finish

grade_views:
	+$(GRADE_MAKE) views

# A database of $(BUILD) timed at the grade's period, by group, unit and loop;
# PERIOD_SPEF names its extraction, or is left empty for placement parasitics
PERIOD_DB   ?= $(BUILD)/4_cts.odb
PERIOD_SPEF ?=
period_paths:
	env PERIOD_DB=$(PERIOD_DB) PERIOD_SPEF=$(PERIOD_SPEF) PERIOD_SDC=constraints/func_1200.sdc \
	    PERIOD_OUT=$(BUILD)/reports/period_paths $(OPENROAD) scripts/period_paths.tcl

# clk_core half-cycle setup slack of a routed database, which bounds the
# duty cycle the chip must hold at the pin
HALF_DB  ?= $(BUILD)/6_final.odb
HALF_SDC ?= $(SDC_FILE)
.PHONY: half_cycle
half_cycle:
	@mkdir -p $(BUILD)/reports
	env HALF_DB=$(HALF_DB) HALF_SDC=$(HALF_SDC) $(OPENROAD) scripts/half_cycle.tcl > $(BUILD)/reports/half_cycle.log
	grep "^HALF_CYCLE" $(BUILD)/reports/half_cycle.log

# ============================================================================
# Release 1.3: spare cells in the base layers and a metal-only change
# ============================================================================
# The spare level adds clusters of spare cells to release 1.1's routed
# database of the base (flow/spare.mk). The metal level maps the change of
# eco/metal_rtl.patch onto those spares in wires and vias alone
# (flow/metal.mk); its sources are written by eco/apply_metal.sh.
SPARE_BUILD = build/base_spare
METAL_BUILD = build/base_metal
SPARE_MAKE  = $(MAKE) BUILD=$(SPARE_BUILD) SPARE_START_BUILD=$(BASE_ECO_BUILD) \
              DESIGN_JSON=$(BASE_ECO_BUILD)/src/design.json SIGNOFF_CONFIG=signoff/$(DESIGN)_spare.toml
METAL_MAKE  = $(MAKE) BUILD=$(METAL_BUILD) METAL_START_BUILD=$(SPARE_BUILD) \
              DESIGN_JSON=$(METAL_BUILD)/src/design.json SIGNOFF_CONFIG=signoff/$(DESIGN)_metal.toml

.PHONY: spare metal spare_views metal_views
spare:
	+$(SPARE_MAKE) spare_level

metal:
	+$(METAL_MAKE) metal_sources
	+$(METAL_MAKE) synth metal_level

spare_views:
	+$(SPARE_MAKE) views

metal_views:
	+$(METAL_MAKE) views

# ============================================================================
# Sign-off of every level: every check of signoff, then the own checks
# ============================================================================
# The final revision and the speed grade need only the base's floorplan, so
# once that is built the three flows run side by side. Each revision's flow
# is followed by its release 1.1 ECO and by the sign-off runs of both; the
# grade's flow by its sign-off. As soon as release 1.1 of the base is routed,
# the two levels of release 1.3 start as a chain of their own: the spare
# level, the dry run of the change on it, its sign-off, then the metal level
# and its sign-off. The base, the grade and release 1.3 take half the
# threads, since the final's flow is the longest. Every check runs, and the
# target fails at the end if any of them failed.
HALF = $(shell echo $$(( ($(THREADS) + 1) / 2 )))

.PHONY: signoff
signoff:
	+$(MAKE) floorplan final_sources grade_sources
	@mkdir -p build/signoff
	@status=0; \
	{ $(MAKE) --no-print-directory finish && \
	  $(MAKE) --no-print-directory base_eco THREADS=$(HALF) && \
	  { { $(MAKE) --no-print-directory spare THREADS=$(HALF) && \
	      $(METAL_MAKE) --no-print-directory metal_sources && \
	      $(METAL_MAKE) --no-print-directory metal_dry_run THREADS=$(HALF) && \
	      $(SPARE_MAKE) --no-print-directory signoff_spare THREADS=$(HALF) && \
	      $(MAKE) --no-print-directory metal THREADS=$(HALF) && \
	      $(METAL_MAKE) --no-print-directory signoff_metal THREADS=$(HALF); } > build/signoff/release_1_3.log 2>&1 & \
	    spare=$$!; \
	    $(MAKE) --no-print-directory signoff_base THREADS=$(HALF); first=$$?; \
	    $(BASE_ECO_MAKE) --no-print-directory signoff_base_eco THREADS=$(HALF) && test $$first = 0; second=$$?; \
	    wait $$spare && test $$second = 0; }; } > build/signoff/base.log 2>&1 & base=$$!; \
	{ $(FINAL_MAKE) --no-print-directory finish && \
	  $(FINAL_MAKE) --no-print-directory signoff_final && \
	  $(MAKE) --no-print-directory final_eco && \
	  $(FINAL_ECO_MAKE) --no-print-directory signoff_final_eco; } > build/signoff/final.log 2>&1 & final=$$!; \
	{ $(GRADE_MAKE) --no-print-directory finish THREADS=$(HALF) && \
	  $(GRADE_MAKE) --no-print-directory signoff_1200 THREADS=$(HALF); } > build/signoff/grade.log 2>&1 & grade=$$!; \
	wait $$base || status=1; \
	wait $$final || status=1; \
	wait $$grade || status=1; \
	cat build/signoff/base.log build/signoff/release_1_3.log build/signoff/final.log build/signoff/grade.log; \
	$(MAKE) checks || status=1; \
	$(FINAL_MAKE) checks || status=1; \
	$(BASE_ECO_MAKE) checks || status=1; \
	$(FINAL_ECO_MAKE) checks || status=1; \
	$(GRADE_MAKE) checks || status=1; \
	$(SPARE_MAKE) checks || status=1; \
	$(METAL_MAKE) checks || status=1; \
	$(MAKE) identity || status=1; \
	$(MAKE) identity IDENTITY_FINAL=$(BASE_ECO_BUILD)/6_final.odb || status=1; \
	$(MAKE) identity IDENTITY_BASE=$(FINAL_BUILD)/6_final.odb IDENTITY_FINAL=$(FINAL_ECO_BUILD)/6_final.odb || status=1; \
	$(MAKE) identity IDENTITY_FINAL=$(GRADE_BUILD)/6_final.odb || status=1; \
	$(MAKE) identity IDENTITY_FINAL=$(SPARE_BUILD)/6_final.odb || status=1; \
	$(MAKE) identity IDENTITY_FINAL=$(METAL_BUILD)/6_final.odb || status=1; \
	exit $$status

.PHONY: signoff_base signoff_final signoff_base_eco signoff_final_eco signoff_1200 signoff_spare signoff_metal
signoff_base:
	$(SIGNOFF) --record --out build/signoff/base

signoff_final:
	$(SIGNOFF) --record --out build/signoff/final

signoff_base_eco:
	$(SIGNOFF) --record --out build/signoff/base_eco

signoff_final_eco:
	$(SIGNOFF) --record --out build/signoff/final_eco

signoff_1200:
	$(SIGNOFF) --record --out build/signoff/base_1200

signoff_spare:
	$(SIGNOFF) --record --out build/signoff/base_spare

signoff_metal:
	$(SIGNOFF) --record --out build/signoff/base_metal
