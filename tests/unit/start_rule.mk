# ============================================================================
# start_rule.mk : elastic-store start rule unit testbench
# ============================================================================

START_RULE_BUILD       ?= build/unit/start_rule
START_RULE_CELL_MODELS ?= tests/models/ICGx2_ASAP7_75t_L.sv

# Release 1.1 is built from the copy that eco/apply_fix.sh patches, and 1.0
# from rtl/ as frozen
START_RULE_RELEASE ?= 1.1
ifeq ($(START_RULE_RELEASE),1.0)
START_RULE_RTL    := rtl
START_RULE_COPY   :=
else
START_RULE_RTL    := $(START_RULE_BUILD)/src/rtl
START_RULE_COPY   := $(START_RULE_BUILD)/src/design_eco.json
endif
START_RULE_BIN := $(START_RULE_BUILD)/release$(START_RULE_RELEASE)

# Cases at 16 escape slots, and at the smallest value of this build
START_RULE_CASES     ?= hold traffic starved reset sample watermark_two watermark_low watermark_end flag_inside
START_RULE_CASES_E12 ?= hold escape_slots

START_RULE_SOURCES = \
  $(START_RULE_RTL)/stuffer.sv \
  $(START_RULE_RTL)/stuffer_escape.sv \
  $(START_RULE_RTL)/stuffer_accumulator.sv \
  $(START_RULE_RTL)/elastic_store.sv \
  $(START_RULE_RTL)/regfile_128x64.sv \
  $(START_RULE_RTL)/mapper.sv \
  $(START_RULE_RTL)/rate_controller.sv \
  $(START_RULE_RTL)/clock_gate.sv \
  macros/fakeregfile_128x64.sv \
  $(START_RULE_CELL_MODELS) \
  tests/unit/start_rule_tb.sv

START_RULE_VERILATOR := verilator --binary --timing --timescale 1ps/1ps --assert \
  -Wno-fatal -Wno-lint -Wno-style --top-module start_rule_tb -j 2 --threads 1

.PHONY: start_rule-unit

# Every case runs, and the target fails if any case fails
start_rule-unit: $(START_RULE_BIN)/e16/Vstart_rule_tb $(START_RULE_BIN)/e12/Vstart_rule_tb
	@failed=0; \
	for run in $(addprefix e16:,$(START_RULE_CASES)) $(addprefix e12:,$(START_RULE_CASES_E12)); do \
	  escape=$${run%%:*}; name=$${run#*:}; \
	  log=$(START_RULE_BIN)/$$escape/$$name.log; \
	  timeout 600 $(START_RULE_BIN)/$$escape/Vstart_rule_tb +case=$$name > $$log 2>&1 || true; \
	  grep -E "^(ERROR|CHECK|BENCH)" $$log | grep -v "^ERROR" | sed "s/^/$$escape $$name: /"; \
	  grep -q "^BENCH PASS" $$log || { failed=1; grep -m 8 "^ERROR" $$log | sed "s/^/$$escape $$name: /"; }; \
	done; \
	exit $$failed

$(START_RULE_BUILD)/src/design_eco.json: $(wildcard rtl/*.sv) eco/fix_rtl.patch eco/apply_fix.sh
	eco/apply_fix.sh base $(START_RULE_BUILD)/src

$(START_RULE_SOURCES): $(START_RULE_COPY)

$(START_RULE_BIN)/e16/Vstart_rule_tb: $(START_RULE_SOURCES)
	mkdir -p $(START_RULE_BIN)/e16
	$(START_RULE_VERILATOR) -GESCAPE_SLOTS=16 -Mdir $(START_RULE_BIN)/e16 $(START_RULE_SOURCES)

$(START_RULE_BIN)/e12/Vstart_rule_tb: $(START_RULE_SOURCES)
	mkdir -p $(START_RULE_BIN)/e12
	$(START_RULE_VERILATOR) -GESCAPE_SLOTS=12 -Mdir $(START_RULE_BIN)/e12 $(START_RULE_SOURCES)
