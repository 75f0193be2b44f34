# Unit testbenches of the peripheral units: make -f tests/units/units.mk units

UNIT_BUILD ?= build/periph
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODEL := $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODEL := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
UNIT_VERILATOR := verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-SPECIFYIGN -DFUNCTIONAL --assert
CASES ?= $(sort $(wildcard tests/cases/*))

UNIT_BENCHES := sram_512x64 register_ring

sram_512x64_SOURCES := rtl/sram_512x64.sv $(SRAM_MODEL)
register_ring_SOURCES := rtl/lazarette_jd_pkg.sv rtl/sync_2ff.sv rtl/register_ring.sv

.PHONY: units $(addprefix unit-,$(UNIT_BENCHES))

units: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	$(UNIT_VERILATOR) --Mdir $(UNIT_BUILD)/$* --top-module $*_tb $($*_SOURCES) tests/units/$*_tb.sv > $(UNIT_BUILD)/$*.build.log 2>&1 || (tail -20 $(UNIT_BUILD)/$*.build.log; exit 1)
	$(UNIT_BUILD)/$*/V$*_tb | tee $(UNIT_BUILD)/$*.log
	grep -q "^1 passed, 0 failed" $(UNIT_BUILD)/$*.log
