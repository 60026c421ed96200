# ============================================================================
# back_end.mk : back-end and register port unit testbenches
# ============================================================================

BACK_END_BUILD       ?= build/unit/back_end
BACK_END_CELL_MODELS ?= tests/models/ICGx2_ASAP7_75t_L.sv

BACK_END_SOURCES := \
  rtl/elastic_store.sv \
  rtl/regfile_128x64.sv \
  rtl/mapper.sv \
  rtl/rate_controller.sv \
  rtl/register_block.sv \
  rtl/synchronizer.sv \
  rtl/reset_synchronizer.sv \
  rtl/clock_gate.sv \
  macros/fakeregfile_128x64.sv \
  $(BACK_END_CELL_MODELS) \
  tests/unit/back_end_tb.sv

REGISTER_PORT_SOURCES := \
  rtl/config_port.sv \
  rtl/register_block.sv \
  rtl/synchronizer.sv \
  rtl/reset_synchronizer.sv \
  tests/unit/register_port_tb.sv

BACK_END_VERILATOR := verilator --binary --timing --timescale 1ps/1ps --assert \
  -Wno-fatal -Wno-lint -Wno-style -j 4 --threads 1

.PHONY: back_end-unit register_port-unit

back_end-unit: $(BACK_END_BUILD)/back_end/Vback_end_tb
	$(BACK_END_BUILD)/back_end/Vback_end_tb > $(BACK_END_BUILD)/back_end.log
	@grep -E "ERROR|BENCH|frames|fills|UNDERRUNS|landed|register-file" $(BACK_END_BUILD)/back_end.log
	@grep -q "^BENCH PASS" $(BACK_END_BUILD)/back_end.log

register_port-unit: $(BACK_END_BUILD)/register_port/Vregister_port_tb
	$(BACK_END_BUILD)/register_port/Vregister_port_tb > $(BACK_END_BUILD)/register_port.log
	@grep -E "ERROR|BENCH|accesses|retries" $(BACK_END_BUILD)/register_port.log
	@grep -q "^BENCH PASS" $(BACK_END_BUILD)/register_port.log

$(BACK_END_BUILD)/back_end/Vback_end_tb: $(BACK_END_SOURCES)
	mkdir -p $(BACK_END_BUILD)
	$(BACK_END_VERILATOR) --top-module back_end_tb -Mdir $(BACK_END_BUILD)/back_end $(BACK_END_SOURCES)

$(BACK_END_BUILD)/register_port/Vregister_port_tb: $(REGISTER_PORT_SOURCES)
	mkdir -p $(BACK_END_BUILD)
	$(BACK_END_VERILATOR) --top-module register_port_tb -Mdir $(BACK_END_BUILD)/register_port $(REGISTER_PORT_SOURCES)
