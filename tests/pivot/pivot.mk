# Pivot latency at every lane, measured in the workload run of the testbench
# with a probe bound into each lane. The limit is the specification's 8 cycles.

PIVOT_DIR := $(BUILD)/pivot
PIVOT_FILES := tests/pivot/pivot_probe_pkg.sv tests/pivot/pivot_probe.sv tests/pivot/pivot_bind.sv

.PHONY: pivot-latency pivot-latency-bad

$(PIVOT_DIR)/obj/bench: $(BENCH_DEPENDS) $(BENCH_RTL) $(PIVOT_FILES)
	@mkdir -p $(PIVOT_DIR)
	verilator $(VERILATOR_BENCH_FLAGS) --Mdir $(PIVOT_DIR)/obj \
	  $(BENCH_MODELS) $(PIVOT_FILES) $(BENCH_RTL) $(BENCH_FILES) > $(PIVOT_DIR)/build.log 2>&1 \
	  || { tail -20 $(PIVOT_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(PIVOT_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $(PIVOT_DIR)/build.log 2>&1 \
	  || { tail -20 $(PIVOT_DIR)/build.log; exit 1; }

pivot-latency: $(PIVOT_DIR)/obj/bench
	$(PIVOT_DIR)/obj/bench +test=workload +period_ns=7.8125 > $(PIVOT_DIR)/workload.log 2>&1 || true
	grep '^PIVOT lane' $(PIVOT_DIR)/workload.log
	test "$$(grep -c '^PIVOT lane .*: pass$$' $(PIVOT_DIR)/workload.log)" -eq 12
	! grep -q '^PIVOT lane .*FAIL' $(PIVOT_DIR)/workload.log

# The same measurement must fail against a limit of 7 cycles
pivot-latency-bad: $(PIVOT_DIR)/obj/bench
	$(PIVOT_DIR)/obj/bench +test=workload +period_ns=7.8125 +pivot_limit=7 > $(PIVOT_DIR)/workload_bad.log 2>&1 || true
	grep -q '^PIVOT lane .*FAIL' $(PIVOT_DIR)/workload_bad.log
	@echo "pivot-latency fails against a limit of 7 cycles as it should"
