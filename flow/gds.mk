# GDS of the block: the DEF's layout with the kit's cell and SRAM layouts merged in

GDS_DIR := $(BUILD)/gds
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
SRAM_NAME := RM_IHPSG13_1P_512x64_c2_bm_bist

# The LEFs that the flow reads, and the kit's layouts
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
GDS_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/$(SRAM_NAME).lef
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
SRAM_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM_NAME).gds
STREAM_GDS = $(GDS_PYTHON) scripts/stream_gds.py $(addprefix --lef ,$(GDS_LEFS))

.PHONY: gds gds-placed gds-bad

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/stream_gds.py
	$(STREAM_GDS) --gds $(CELL_GDS) --gds $(SRAM_GDS) --def $< --out $@ > $(FLOW_DIR)/final_gds.log 2>&1 || { cat $(FLOW_DIR)/final_gds.log; exit 1; }
	cat $(FLOW_DIR)/final_gds.log

# The placed design, before any signal is routed. Neither target below rebuilds
# the placement, so that they can run beside the flow.
PLACED_DEF := $(FLOW_DIR)/6_detail_place.def

gds-placed:
	@test -f $(PLACED_DEF) || { echo "no placed design: make detail-place first"; exit 1; }
	mkdir -p $(GDS_DIR)
	$(STREAM_GDS) --gds $(CELL_GDS) --gds $(SRAM_GDS) --def $(PLACED_DEF) --placed --out $(GDS_DIR)/6_detail_place.gds > $(GDS_DIR)/6_detail_place.log 2>&1 || { cat $(GDS_DIR)/6_detail_place.log; exit 1; }
	cat $(GDS_DIR)/6_detail_place.log

# The stream must fail, and write nothing, when the SRAM's layout is left out
gds-bad:
	@test -f $(PLACED_DEF) || { echo "no placed design: make detail-place first"; exit 1; }
	mkdir -p $(GDS_DIR)
	rm -f $(GDS_DIR)/no_sram.gds
	! $(STREAM_GDS) --gds $(CELL_GDS) --def $(PLACED_DEF) --placed --out $(GDS_DIR)/no_sram.gds > $(GDS_DIR)/gds_bad.log 2>&1
	grep -q 'FAIL cell $(SRAM_NAME) .*has no layout' $(GDS_DIR)/gds_bad.log
	test ! -e $(GDS_DIR)/no_sram.gds
	@echo "the GDS stream fails without the SRAM layout as it should"
