# ============================================================================
# Makefile : hdlc_mapper flow, sign-off and CI
# ============================================================================

include flow/config.mk

export FLOW_DIR = flow
export SDC_FILE = constraints/func.sdc

OPENROAD = openroad -no_init -no_splash -exit
PYROAD   = openroad -python -no_splash -exit
SIGNOFF  = signoff run signoff/$(DESIGN).toml -j $(THREADS)
LOGS     = $(BUILD)/logs
RTL      = $(shell python3 -c "import glob, json; print(' '.join(f for p in json.load(open('$(DESIGN_JSON)'))['files'] for f in glob.glob(p)))" 2>/dev/null)

# Each stage logs to its own file and adds its wall time to the runtime table
define stage
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "$(1)"
	@start=$$(date +%s); \
	if $(2) > $(LOGS)/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/runtimes.txt; \
	else \
		tail -20 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi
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

$(BUILD)/1_synth.v: $(DESIGN_JSON) $(RTL) flow/synth.tcl flow/config.mk
	$(call stage,1_synth,env TMPDIR=/tmp yosys -c flow/synth.tcl)
	@python3 flow/cell_counts.py $(BUILD)/reports/1_synth_stat.json $(MACRO_LIBS) > $(BUILD)/reports/1_synth_counts.rpt
	@cat $(BUILD)/reports/1_synth_counts.rpt

$(BUILD)/2_1_netlist.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/libs.tcl flow/config.mk
	$(call stage,2_1_netlist,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/2_2_macros.odb: $(BUILD)/2_1_netlist.odb flow/floorplan.py flow/config.mk
	$(call stage,2_2_macros,$(PYROAD) flow/floorplan.py)

$(BUILD)/2_3_pins.odb: $(BUILD)/2_2_macros.odb flow/pins.py flow/config.mk
	$(call stage,2_3_pins,$(PYROAD) flow/pins.py)

$(BUILD)/2_floorplan.odb: $(BUILD)/2_3_pins.odb flow/pdn.tcl flow/config.mk
	$(call stage,2_4_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/3_1_scan.odb: $(BUILD)/2_floorplan.odb flow/scan_swap.py flow/config.mk
	$(call stage,3_1_scan,$(PYROAD) flow/scan_swap.py)

PLACE_TCL = flow/libs.tcl flow/constraints.tcl flow/supply.tcl flow/report.tcl flow/config.mk $(SDC_FILE)

$(BUILD)/3_2_gpl.odb: $(BUILD)/3_1_scan.odb flow/place.tcl $(PLACE_TCL)
	$(call stage,3_2_gpl,env STAGE=3_2_gpl $(OPENROAD) flow/place.tcl)

$(BUILD)/3_3_resized.odb: $(BUILD)/3_2_gpl.odb flow/resize.tcl $(PLACE_TCL)
	$(call stage,3_3_resized,env STAGE=3_3_resized $(OPENROAD) flow/resize.tcl)

$(BUILD)/3_place.odb: $(BUILD)/3_3_resized.odb flow/detail_place.tcl $(PLACE_TCL)
	$(call stage,3_4_detail,env STAGE=3_place $(OPENROAD) flow/detail_place.tcl)

# ============================================================================
# Checks
# ============================================================================
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(BUILD)/3_2_gpl.odb
	$(SIGNOFF) --early $(BUILD)/3_2_gpl.odb --out build/signoff/early

check_floorplan: $(BUILD)/3_2_gpl.odb
	$(PYROAD) scripts/check_floorplan.py $(BUILD)/3_2_gpl.odb

check_placed: $(BUILD)/3_place.odb
	$(PYROAD) scripts/check_floorplan.py $(BUILD)/3_place.odb --after-repair

# The test command: specification and bench, the flow through global
# placement, the early sign-off and the floorplan check
ci:
	$(MAKE) function
	$(MAKE) global_place
	$(MAKE) early
	$(MAKE) check_floorplan

clean:
	rm -rf $(BUILD)

include flow/backend.mk

# ============================================================================
# Sign-off of the base revision: every check of signoff, then the own checks
# ============================================================================
.PHONY: signoff
signoff: $(BUILD)/6_final.gds
	$(SIGNOFF) --out build/signoff/full
	$(MAKE) checks
