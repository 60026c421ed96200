# ============================================================================
# metal.mk : register port unit testbench of the metal level
# ============================================================================

METAL_UNIT_BUILD ?= build/unit/metal

# The metal level from eco/apply_metal.sh, or release 1.1 from eco/apply_fix.sh
# with METAL_UNIT_LEVEL=1.1, on which the testbench must fail
METAL_UNIT_LEVEL ?= metal
METAL_UNIT_LEVEL_BUILD := $(METAL_UNIT_BUILD)/$(METAL_UNIT_LEVEL)
ifeq ($(METAL_UNIT_LEVEL),1.1)
METAL_UNIT_APPLY := eco/apply_fix.sh base
METAL_UNIT_STAMP := $(METAL_UNIT_LEVEL_BUILD)/src/design_eco.json
else
METAL_UNIT_APPLY := eco/apply_metal.sh
METAL_UNIT_STAMP := $(METAL_UNIT_LEVEL_BUILD)/src/design_metal.json
endif
METAL_UNIT_RTL         := $(METAL_UNIT_LEVEL_BUILD)/src/rtl
METAL_UNIT_BENCH       := $(METAL_UNIT_BUILD)/bench/tests/unit/register_port_tb.sv
METAL_UNIT_BIN         := $(METAL_UNIT_LEVEL_BUILD)/obj/Vregister_port_tb
METAL_UNIT_LOG         := $(METAL_UNIT_LEVEL_BUILD)/register_port.log

METAL_UNIT_SOURCES = \
  $(METAL_UNIT_RTL)/config_port.sv \
  $(METAL_UNIT_RTL)/register_block.sv \
  $(METAL_UNIT_RTL)/synchronizer.sv \
  $(METAL_UNIT_RTL)/reset_synchronizer.sv \
  $(METAL_UNIT_BENCH)

METAL_UNIT_VERILATOR := verilator --binary --timing --timescale 1ps/1ps --assert \
  -Wno-fatal -Wno-lint -Wno-style -j 4 --threads 1 --top-module register_port_tb

.PHONY: metal-unit metal-unit-bad

metal-unit: $(METAL_UNIT_BIN)
	$(METAL_UNIT_BIN) > $(METAL_UNIT_LOG)
	@grep -E "ERROR|BENCH|accesses|retries|stops" $(METAL_UNIT_LOG)
	@grep -q "^BENCH PASS" $(METAL_UNIT_LOG)

# Release 1.1 wraps at all ones, so the run must fail with missed stops
metal-unit-bad:
	@if $(MAKE) --no-print-directory -f tests/unit/metal.mk metal-unit METAL_UNIT_LEVEL=1.1; then \
	  echo "metal-unit-bad: the testbench passed on release 1.1"; exit 1; fi
	@grep -Eq "^counter stops at all ones [0-9]+, misses [1-9]" $(METAL_UNIT_BUILD)/1.1/register_port.log
	@echo "metal-unit-bad: the testbench fails on release 1.1, as it must"

# ============================================================================
# Sources
# ============================================================================

$(METAL_UNIT_STAMP): $(wildcard rtl/*.sv) $(wildcard tb/*) $(wildcard eco/*.patch) eco/apply_fix.sh eco/apply_metal.sh
	$(METAL_UNIT_APPLY) $(METAL_UNIT_LEVEL_BUILD)/src

$(METAL_UNIT_BENCH): tests/unit/register_port_tb.sv eco/metal_unit.patch
	rm -rf $(METAL_UNIT_BUILD)/bench
	mkdir -p $(dir $(METAL_UNIT_BENCH))
	cp tests/unit/register_port_tb.sv $(METAL_UNIT_BENCH)
	patch --batch --forward --no-backup-if-mismatch -s -p1 -d $(METAL_UNIT_BUILD)/bench < eco/metal_unit.patch \
	  || { rm -f $(METAL_UNIT_BENCH); exit 1; }

$(METAL_UNIT_BIN): $(METAL_UNIT_STAMP) $(METAL_UNIT_BENCH)
	rm -rf $(dir $(METAL_UNIT_BIN))
	$(METAL_UNIT_VERILATOR) -Mdir $(dir $(METAL_UNIT_BIN)) $(METAL_UNIT_SOURCES)
