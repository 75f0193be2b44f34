# Scan flush through every chain of the stitched netlist, and utilization by
# region of the placed design

SCAN_DIR := $(BUILD)/scan
SCAN_STAGE ?= 6_detail_place
SCAN_THREADS := 4
SCAN_TB := tests/scan/scan_flush_tb.sv
SCAN_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MODELS := $(SCAN_CELLS)/sg13g2_udp.v $(SCAN_CELLS)/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_SIM = $(SIM4_COMMAND) $(SIM4_OPTIONS) $(foreach model,$(SCAN_MODELS),$(call SIM4_LIBRARY,$(model))) \
    $(1) $(SCAN_TB) $(SIM4_TOP) scan_flush_tb $$(cat $(or $(2),$(SCAN_DIR)/lengths.txt))
SCAN_NETLIST = $(FLOW_ENV) THREADS=$(SCAN_THREADS) SCAN_STAGE=$(SCAN_STAGE) SCAN_NETLIST=$(1) $(2) \
    $(LAYOUT_COMMAND) tests/scan/write_netlist.tcl

.PHONY: scan-flush scan-flush-bad utilization utilization-bad

$(SCAN_DIR)/$(SCAN_STAGE).v: $(FLOW_DIR)/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	mkdir -p $(SCAN_DIR)
	$(call SCAN_NETLIST,$@) > $(SCAN_DIR)/$(SCAN_STAGE).log 2>&1 || { tail -n 20 $(SCAN_DIR)/$(SCAN_STAGE).log; exit 1; }

# Recorded length of each chain, from the stitch stage's chain order. Chain 16
# must be the ring_clk chain and the others clk chains.
$(SCAN_DIR)/lengths.txt: $(FLOW_DIR)/$(SCAN_STAGE).odb $(FLOW_DIR)/scan_chains.txt
	mkdir -p $(SCAN_DIR)
	awk '{ count[$$1]++; if ($$2 != ($$1 == 16 ? "ring_clk" : "clk")) wrong++ } \
	     END { for (chain = 0; chain < 17; chain++) { if (!count[chain]) wrong++; printf "+scan_length_%d=%d\n", chain, count[chain] } exit (wrong > 0) }' \
	  $(FLOW_DIR)/scan_chains.txt > $@ || { echo "scan_chains.txt does not record 16 clk chains and one ring_clk chain"; rm -f $@; exit 1; }

scan-flush: $(SCAN_DIR)/$(SCAN_STAGE).v $(SCAN_DIR)/lengths.txt
	@start=$$(date +%s.%N); \
	$(call SCAN_SIM,$(SCAN_DIR)/$(SCAN_STAGE).v) > $(SCAN_DIR)/flush.log 2>&1; \
	code=$$?; \
	grep -E '^(PASS|FAIL) chain|^SCAN FLUSH' $(SCAN_DIR)/flush.log; \
	printf 'scan-flush: %.1f s to build and simulate\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)"; \
	[ $$code -eq 0 ] && grep -q '^SCAN FLUSH PASS' $(SCAN_DIR)/flush.log \
	  || { tail -n 20 $(SCAN_DIR)/flush.log; exit 1; }

# The flush must fail, and only on the chains broken, for a chain cut in the
# middle, two swapped scan inputs, and a recorded length one longer than chain 6
scan-flush-bad: $(SCAN_DIR)/$(SCAN_STAGE).v $(SCAN_DIR)/lengths.txt
	@awk -F= -v OFS== '$$1 == "+scan_length_6" { $$2 += 1 } { print }' $(SCAN_DIR)/lengths.txt > $(SCAN_DIR)/bad_length.txt
	@for case in cut_link swap_inputs length; do \
	  netlist=$(SCAN_DIR)/$(SCAN_STAGE).v; \
	  lengths=$(SCAN_DIR)/lengths.txt; \
	  case $$case in \
	    cut_link) broken='5';; \
	    swap_inputs) broken='1 2';; \
	    length) broken='6'; lengths=$(SCAN_DIR)/bad_length.txt;; \
	  esac; \
	  if [ -f tests/scan/$$case.tcl ]; then \
	    netlist=$(SCAN_DIR)/bad_$$case.v; \
	    $(call SCAN_NETLIST,$$netlist,SCAN_EDIT=tests/scan/$$case.tcl) > $(SCAN_DIR)/bad_$$case.netlist.log 2>&1 \
	      || { tail -n 20 $(SCAN_DIR)/bad_$$case.netlist.log; exit 1; }; \
	    grep -E '^(Cut|Swapped)' $(SCAN_DIR)/bad_$$case.netlist.log; \
	  fi; \
	  if $(call SCAN_SIM,$$netlist,$$lengths) > $(SCAN_DIR)/bad_$$case.log 2>&1; then \
	    echo "scan-flush-bad: the flush passed with $$case"; exit 1; \
	  fi; \
	  failed=$$(sed -n 's/^FAIL chain *\([0-9]*\) .*/\1/p' $(SCAN_DIR)/bad_$$case.log | xargs); \
	  [ "$$failed" = "$$broken" ] && grep -q '^SCAN FLUSH FAIL' $(SCAN_DIR)/bad_$$case.log \
	    || { echo "scan-flush-bad: $$case failed chains '$$failed', expected '$$broken'"; tail -n 20 $(SCAN_DIR)/bad_$$case.log; exit 1; }; \
	  grep -E '^chain|^FAIL chain' $(SCAN_DIR)/bad_$$case.log; \
	  echo "scan-flush-bad: $$case fails on chain $$failed as it should"; \
	done

# Utilization by floorplan region, failing above UTILIZATION_LIMIT percent in
# any region
UTILIZATION_STAGE ?= 6_detail_place
UTILIZATION_LIMIT ?= 75
UTILIZATION_RUN = $(FLOW_ENV) THREADS=$(SCAN_THREADS) UTILIZATION_STAGE=$(UTILIZATION_STAGE) $(1) \
    $(LAYOUT_COMMAND) scripts/utilization.tcl

utilization: $(FLOW_DIR)/$(UTILIZATION_STAGE).odb
	@mkdir -p $(SCAN_DIR)
	@$(call UTILIZATION_RUN,UTILIZATION_LIMIT=$(UTILIZATION_LIMIT)) > $(SCAN_DIR)/utilization.log 2>&1; \
	code=$$?; \
	sed -n '/^Utilization of/,$$p' $(SCAN_DIR)/utilization.log; \
	[ $$code -eq 0 ] && grep -q '^UTILIZATION PASS' $(SCAN_DIR)/utilization.log \
	  || { tail -n 5 $(SCAN_DIR)/utilization.log; exit 1; }

# The same script must fail once the limit is set below the fullest regions
utilization-bad: $(FLOW_DIR)/$(UTILIZATION_STAGE).odb
	@mkdir -p $(SCAN_DIR)
	@if $(call UTILIZATION_RUN,UTILIZATION_LIMIT=50) > $(SCAN_DIR)/utilization_bad.log 2>&1; then \
	  echo "utilization-bad: the check passed at a limit of 50%"; exit 1; \
	fi; \
	grep '^FAIL utilization' $(SCAN_DIR)/utilization_bad.log \
	  || { echo "utilization-bad: failed without the expected report"; tail -n 20 $(SCAN_DIR)/utilization_bad.log; exit 1; }; \
	echo "utilization-bad: fails as it should"
