# ============================================================================
# packet_front.mk : packet front unit testbench
# ============================================================================

PACKET_FRONT_BUILD       ?= build/unit/packet_front
PACKET_FRONT_SEEDS       ?= 1 2 3

# Clock gate wrapper and a simulation model of its kit cell
PACKET_FRONT_CLOCK_GATE  ?= rtl/clock_gate.sv
PACKET_FRONT_CELL_MODELS ?= tests/models/ICGx2_ASAP7_75t_L.sv

PACKET_FRONT_SOURCES := \
  rtl/packet_front.sv \
  rtl/ingress_port.sv \
  rtl/pair_buffer.sv \
  rtl/ingress_store.sv \
  rtl/head_scheduler.sv \
  rtl/fcs_unit.sv \
  rtl/segmenter.sv \
  rtl/ram_256x64.sv \
  rtl/ram_256x32.sv \
  macros/fakeram_256x64.sv \
  macros/fakeram7_256x32.sv \
  $(PACKET_FRONT_CLOCK_GATE) \
  $(PACKET_FRONT_CELL_MODELS) \
  tests/unit/packet_front_tb.sv

PACKET_FRONT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps --assert \
  -Wno-fatal --top-module packet_front_tb -j 4 --threads 1

.PHONY: packet_front-unit

# Escape slots at the planned 16 and at the smallest value of this build
packet_front-unit: $(PACKET_FRONT_BUILD)/e16/Vpacket_front_tb $(PACKET_FRONT_BUILD)/e12/Vpacket_front_tb
	@set -e; for escape in e16 e12; do \
	  for seed in $(PACKET_FRONT_SEEDS); do \
	    echo "packet_front $$escape seed $$seed"; \
	    timeout 300 $(PACKET_FRONT_BUILD)/$$escape/Vpacket_front_tb +seed=$$seed > $(PACKET_FRONT_BUILD)/$$escape/seed$$seed.log; \
	    grep -E "rate|slow|BENCH|ERROR" $(PACKET_FRONT_BUILD)/$$escape/seed$$seed.log; \
	    grep -q "^BENCH PASS" $(PACKET_FRONT_BUILD)/$$escape/seed$$seed.log; \
	  done; \
	done

$(PACKET_FRONT_BUILD)/e16/Vpacket_front_tb: $(PACKET_FRONT_SOURCES)
	mkdir -p $(PACKET_FRONT_BUILD)/e16
	$(PACKET_FRONT_VERILATOR) -GESCAPE_SLOTS=16 -Mdir $(PACKET_FRONT_BUILD)/e16 $(PACKET_FRONT_SOURCES)

$(PACKET_FRONT_BUILD)/e12/Vpacket_front_tb: $(PACKET_FRONT_SOURCES)
	mkdir -p $(PACKET_FRONT_BUILD)/e12
	$(PACKET_FRONT_VERILATOR) -GESCAPE_SLOTS=12 -Mdir $(PACKET_FRONT_BUILD)/e12 $(PACKET_FRONT_SOURCES)
