# ============================================================================
# stuffer.mk : stuffer unit testbench
# ============================================================================

STUFFER_BUILD ?= build/unit/stuffer
STUFFER_SEEDS ?= 1 2 3

STUFFER_SOURCES := \
  rtl/stuffer.sv \
  rtl/stuffer_escape.sv \
  rtl/stuffer_accumulator.sv \
  tests/unit/stuffer_tb.sv

STUFFER_VERILATOR := verilator --binary --timing --timescale 1ns/1ps --assert -Wall -Wno-INITIALDLY \
  --top-module stuffer_tb -j 4 --threads 1

.PHONY: stuffer-unit

# Escape slots at the planned 16 and at the smallest value of this build
stuffer-unit: $(STUFFER_BUILD)/e16/Vstuffer_tb $(STUFFER_BUILD)/e12/Vstuffer_tb
	@set -e; for escape in e16 e12; do \
	  for seed in $(STUFFER_SEEDS); do \
	    echo "stuffer $$escape seed $$seed"; \
	    log=$(STUFFER_BUILD)/$$escape/seed$$seed.log; \
	    $(STUFFER_BUILD)/$$escape/Vstuffer_tb +seed=$$seed > $$log 2>&1 || true; \
	    grep -E "stuffer_tb|BENCH|ERROR" $$log | head -40 || true; \
	    grep -q "^BENCH PASS" $$log; \
	  done; \
	done

$(STUFFER_BUILD)/e16/Vstuffer_tb: $(STUFFER_SOURCES)
	mkdir -p $(STUFFER_BUILD)/e16
	$(STUFFER_VERILATOR) -GESCAPE_SLOTS=16 -Mdir $(STUFFER_BUILD)/e16 $(STUFFER_SOURCES)

$(STUFFER_BUILD)/e12/Vstuffer_tb: $(STUFFER_SOURCES)
	mkdir -p $(STUFFER_BUILD)/e12
	$(STUFFER_VERILATOR) -GESCAPE_SLOTS=12 -Mdir $(STUFFER_BUILD)/e12 $(STUFFER_SOURCES)
