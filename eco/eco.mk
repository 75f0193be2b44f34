# Release 8 drop: a copy of the frozen sources in build/r8/src with the drop's
# patches applied. The base's own files are never patched.

R8_DIR := $(BUILD)/r8
R8_SRC := $(R8_DIR)/src
R8_PATCHES := $(wildcard eco/r8/rtl.patch eco/r8/model.patch eco/r8/tb.patch)
R8_FROZEN := $(shell find rtl model tb tests -type f -not -name '*.pyc' 2>/dev/null) design.json
R8_CASES := $(shell find eco/r8/cases -type f 2>/dev/null)
PYTHON ?= python3
R8_ENV := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

.PHONY: r8-source r8-model r8-units r8-bench

r8-source: $(R8_SRC)/applied

# Patches must apply exactly, without fuzz, or the copy is not made.
$(R8_SRC)/applied: $(R8_PATCHES) $(R8_FROZEN) $(R8_CASES)
	@test -f eco/r8/rtl.patch -a -f eco/r8/model.patch || { echo "eco/r8 lacks rtl.patch or model.patch"; exit 1; }
	rm -rf $(R8_SRC)
	mkdir -p $(R8_SRC)
	cp -r rtl model tb tests design.json $(R8_SRC)/
	for patch in $(R8_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(R8_SRC) -p1 --fuzz=0 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@# the testbench reads the drop's cases from eco/r8/cases, also in the copy
	mkdir -p $(R8_SRC)/eco/r8
	cp -r eco/r8/cases $(R8_SRC)/eco/r8/
	touch $@

# The patched model's self-checks cover both revisions. The drop's case set
# is then generated and compared with the model again, a corrupted copy of
# its 1,056-beat case must fail, and the floating-point comparison runs on
# every case of the drop.
r8-model: $(R8_SRC)/applied
	cd $(R8_SRC) && $(R8_ENV) $(PYTHON) model/self_check.py
	rm -rf $(R8_DIR)/model
	mkdir -p $(R8_DIR)/model
	$(R8_ENV) $(PYTHON) $(R8_SRC)/model/gen_cases.py --revision r8 $(R8_DIR)/model/cases
	$(R8_ENV) $(PYTHON) $(R8_SRC)/model/compare_cases.py --revision r8 $(R8_DIR)/model/cases
	@# the testbench's cases of the drop must be this generation's
	diff $(R8_DIR)/model/cases/index.svh eco/r8/cases/index.svh
	for name in $$(cd eco/r8/cases && ls -d */ | tr -d /); do \
	  diff -r $(R8_DIR)/model/cases/$$name eco/r8/cases/$$name || exit 1; \
	done
	cp -r $(R8_DIR)/model/cases/q64code16 $(R8_DIR)/model/corrupt
	sed -i '600y/0123456789abcdef/123456789abcdef0/' $(R8_DIR)/model/corrupt/llr.hex
	if $(R8_ENV) $(PYTHON) $(R8_SRC)/model/compare_cases.py --revision r8 $(R8_DIR)/model/corrupt; then \
	  echo "FAIL the corrupted 64QAM LLR file was not detected"; exit 1; \
	else echo "pass the corrupted 64QAM LLR file was detected"; fi
	set -o pipefail; $(R8_ENV) $(PYTHON) $(R8_SRC)/model/float_reference.py --revision r8 | tee $(R8_DIR)/model/float_reference.txt

# Unit benches of the patched RTL, in the copy, in two and in four states
r8-units: $(R8_SRC)/applied
	$(MAKE) -C $(R8_SRC) -I $(CURDIR) -f tests/units/units.mk units units-four-state UNIT_BUILD=../periph

# The testbench of the copy on the patched RTL, with the runs of the drop's
# design description
r8-bench: $(R8_SRC)/applied
	mkdir -p $(R8_DIR)/tb
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("eco/r8/design.json"))["bench"]["plusargs"]))' \
	  > $(R8_DIR)/tb/runs.txt
	$(MAKE) -C $(R8_SRC) -I $(CURDIR) -f $(CURDIR)/bench.mk bench BENCH_DIR=$(abspath $(R8_DIR))/tb \
	  BENCH_RUNS_FILE=$(abspath $(R8_DIR))/tb/runs.txt

# Layout ECO
# The drop is synthesized with the operators built as the base's synthesis
# built them, so that its netlist stays close to the base's. The choices come
# from a second run of the base's synthesis, which writes the same netlist.
# The layout then starts from the base's routed database and never writes
# into the base's folder.

R8_BASE_DB ?= $(FLOW_DIR)/$(FINAL_RC).odb
R8_BASE_SYNTH := $(R8_DIR)/base_synth
R8_SYNTH := $(R8_DIR)/synth
R8_NETLIST := $(R8_SYNTH)/lazarette_jd.v
R8_FLOW := $(R8_DIR)/flow
R8_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/r8/design.json"))["files"]))')
R8_KEPT := $(R8_FLOW)/r8_kept.v
R8_FLOW_ENV = FLOW_DIR=$(R8_FLOW) THREADS=$(THREADS) NETLIST=$(R8_NETLIST) SDC=$(FLOW_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
              R8_BASE_DB=$(R8_BASE_DB) KEPT_NETLIST=$(R8_KEPT) TARGET_NETLIST=$(R8_FLOW)/r8_target.v

.PHONY: r8-synth r8-merge-bad r8-layout r8-rc-report r8-layout-bad r8-equiv r8-equiv-bad

$(R8_BASE_SYNTH)/synth_choices.txt: design.json $(RTL_FILES) tools/synth.tcl tools/synth_like.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(R8_BASE_SYNTH)
	THREADS=$(THREADS) $(SYNTH_LIKE_COMMAND) none $(R8_BASE_SYNTH) $(FLOW_SDC) $(RTL_FILES) > $(R8_BASE_SYNTH)/synth.log 2>&1 || { tail -n 20 $(R8_BASE_SYNTH)/synth.log; exit 1; }

$(R8_NETLIST): $(R8_SRC)/applied $(R8_BASE_SYNTH)/synth_choices.txt tools/synth.tcl tools/synth_like.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(R8_SYNTH)
	THREADS=$(THREADS) $(SYNTH_LIKE_COMMAND) $(R8_BASE_SYNTH)/synth_choices.txt $(R8_SYNTH) $(FLOW_SDC) $(R8_RTL_FILES) > $(R8_SYNTH)/synth.log 2>&1 || { tail -n 20 $(R8_SYNTH)/synth.log; exit 1; }
	$(SYNTH_LIKE_SUMMARY) $(R8_SYNTH)/synth.log

r8-synth: $(R8_NETLIST)

# The base's logic where the patch leaves it alone
# Flat synthesis of the patched RTL builds unchanged units differently, and
# the update then rebuilds and repairs those cones in the routed base (the
# lane array's sums in the hub strip). Every register, macro and output port
# outside the changed units therefore keeps the base's synthesized cone, and
# only the rest comes from the drop's netlist. The register ring counts as
# changed because it reads the block ID from the package.
R8_CHANGED_UNITS := u_bias_removal,u_llr_demapper,u_correlation_builder,u_register_ring
R8_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

$(R8_KEPT): $(R8_BASE_SYNTH)/synth_choices.txt $(R8_NETLIST) scripts/merge_netlists.py
	mkdir -p $(R8_FLOW)/reports
	$(PYTHON) scripts/merge_netlists.py $(R8_BASE_SYNTH)/lazarette_jd.v $(R8_NETLIST) $@ $(addprefix --lef ,$(R8_LEF)) \
	  --changed $(R8_CHANGED_UNITS) --report $(R8_FLOW)/reports/r8_kept.txt

# The merge must stop where a changed register's cone drives a port that
# keeps the base's cone, since the two gates would drive one net
r8-merge-bad:
	mkdir -p $(R8_DIR)/merge_bad
	! $(PYTHON) scripts/merge_netlists.py tests/cases/r8_merge_short/base.v tests/cases/r8_merge_short/drop.v \
	  $(R8_DIR)/merge_bad/merged.v --lef $(word 1,$(R8_LEF)) --changed u_bias_removal > $(R8_DIR)/merge_bad/merge.log 2>&1
	grep -q 'more than one driver: 1, such as y$$' $(R8_DIR)/merge_bad/merge.log
	@echo "the merge stops on a port with two drivers as it should"

# Stages: the base's chains, the drop's netlist with the base's scan
# structure, the update of the routed database, detailed route, repair
$(R8_FLOW)/base_chains.txt: $(R8_BASE_DB) flow/r8_chains.tcl
$(R8_FLOW)/r8_target.v: $(R8_KEPT) $(R8_FLOW)/base_chains.txt flow/r8_netlist.tcl
$(R8_FLOW)/r8_1_update.odb: $(R8_BASE_DB) $(R8_FLOW)/r8_target.v flow/r8_update.tcl
$(R8_FLOW)/r8_2_route.odb: $(R8_FLOW)/r8_1_update.odb flow/r8_route.tcl
$(R8_FLOW)/r8_3_repair.odb: $(R8_FLOW)/r8_2_route.odb flow/r8_repair.tcl

$(R8_FLOW)/base_chains.txt $(R8_FLOW)/r8_target.v $(R8_FLOW)/r8_1_update.odb $(R8_FLOW)/r8_2_route.odb $(R8_FLOW)/r8_3_repair.odb: flow/libraries.tcl $(FLOW_SDC) constraints/lazarette_jd.sdc
	@test -f $(R8_BASE_DB) || { echo "no base database $(R8_BASE_DB): build the base's layout or give R8_BASE_DB"; exit 1; }
	mkdir -p $(R8_FLOW)/reports
	$(R8_FLOW_ENV) $(LAYOUT_COMMAND) $(lastword $(filter flow/r8_%.tcl,$^)) > $(basename $@).log 2>&1 || { tail -n 30 $(basename $@).log; exit 1; }

# Two repair rounds on sign-off's parasitics, as the base has them
R8_RC_ROUNDS := r8_4_eco_rc:r8_3_repair r8_5_eco_rc:r8_4_eco_rc
R8_FINAL_RC := r8_5_eco_rc
$(call rc_rounds,$(R8_RC_ROUNDS),$(R8_FLOW),R8_FLOW_ENV)

$(R8_FLOW)/%.spef: $(R8_FLOW)/%.odb flow/extract_rc.tcl
	FLOW_HOME=$(FLOW_HOME) RC_DEF=$(R8_FLOW)/$*.def RC_SPEF=$@ openroad -no_splash -exit flow/extract_rc.tcl > $(R8_FLOW)/$*_extract.log 2>&1 || { tail -n 20 $(R8_FLOW)/$*_extract.log; exit 1; }

$(R8_FLOW)/%_slow.spef: $(R8_FLOW)/%.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $< > $@
	grep -q -m1 '^\*C_UNIT 1.12 PF$$' $@

$(R8_FLOW)/%_fast.spef: $(R8_FLOW)/%.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $< > $@
	grep -q -m1 '^\*C_UNIT 0.88 PF$$' $@

# Final views of the last round
$(R8_FLOW)/final.odb: $(R8_FLOW)/$(R8_FINAL_RC).odb flow/r8_final.tcl
	$(R8_FLOW_ENV) RC_STAGE=$(R8_FINAL_RC) $(LAYOUT_COMMAND) flow/r8_final.tcl > $(R8_FLOW)/final.log 2>&1 || { tail -n 30 $(R8_FLOW)/final.log; exit 1; }

# Timing of the last round on its own extracted parasitics, as a report
r8-rc-report: $(R8_FLOW)/reports/rc_report.txt

$(R8_FLOW)/reports/rc_report.txt: $(R8_FLOW)/$(R8_FINAL_RC).odb $(R8_FLOW)/$(R8_FINAL_RC)_slow.spef $(R8_FLOW)/$(R8_FINAL_RC)_fast.spef flow/rc_report.tcl
	$(R8_FLOW_ENV) RC_STAGE=$(R8_FINAL_RC) $(LAYOUT_COMMAND) flow/rc_report.tcl > $(R8_FLOW)/rc_report.log 2>&1 || { tail -n 30 $(R8_FLOW)/rc_report.log; exit 1; }
	cat $@

$(R8_FLOW)/final.def $(R8_FLOW)/final.v: $(R8_FLOW)/final.odb
	@test -f $@ || { echo "the final stage wrote no $@"; exit 1; }

$(R8_FLOW)/final.gds: $(R8_FLOW)/final.def scripts/stream_gds.py
	$(STREAM_GDS) --gds $(CELL_GDS) --gds $(SRAM_GDS) --def $< --out $@ > $(R8_FLOW)/final_gds.log 2>&1 || { cat $(R8_FLOW)/final_gds.log; exit 1; }
	cat $(R8_FLOW)/final_gds.log

r8-layout: $(R8_FLOW)/final.gds $(R8_FLOW)/final.v
	cat $(R8_FLOW)/reports/r8_update_summary.txt $(R8_FLOW)/reports/r8_route_summary.txt $(R8_FLOW)/reports/r8_repair_summary.txt \
	  $(foreach round,$(R8_RC_ROUNDS),$(R8_FLOW)/reports/$(word 1,$(subst :, ,$(round)))_summary.txt)

# The update stage must stop when a macro has moved, here F0 by one site,
# and write no database. It runs in a folder of its own.
R8_BAD := $(R8_DIR)/flow_bad
r8-layout-bad: $(R8_FLOW)/r8_target.v
	rm -rf $(R8_BAD)
	mkdir -p $(R8_BAD)/reports
	cp $(R8_FLOW)/base_chains.txt $(R8_FLOW)/new_registers.txt $(R8_BAD)/
	! $(R8_FLOW_ENV) FLOW_DIR=$(R8_BAD) R8_CHECK_EDIT=tests/cases/r8_layout_bad/move_macro.tcl \
	  $(LAYOUT_COMMAND) flow/r8_update.tcl > $(R8_BAD)/r8_1_update.log 2>&1
	grep -q 'a macro, a pin or the outline differs from the base' $(R8_BAD)/r8_1_update.log
	test ! -e $(R8_BAD)/r8_1_update.odb
	@echo "the update stage stops on a moved macro as it should"

# The drop's final netlist against the patched RTL, in the two steps of the
# base's proof
r8-equiv: $(R8_FLOW)/final.v
	$(MAKE) equiv-final EQUIV_DIR=$(R8_DIR)/equiv SYNTH_DIR=$(R8_SYNTH) NETLIST=$(R8_NETLIST) \
	  FINAL_NETLIST=$(R8_FLOW)/final.v EQUIV_RTL_FILES="$(R8_RTL_FILES)"

# The second step must find a changed gate in a copy of the drop's netlist
r8-equiv-bad: $(R8_FLOW)/final.v
	$(MAKE) equiv-final-bad EQUIV_DIR=$(R8_DIR)/equiv SYNTH_DIR=$(R8_SYNTH) NETLIST=$(R8_NETLIST) \
	  FINAL_NETLIST=$(R8_FLOW)/final.v EQUIV_RTL_FILES="$(R8_RTL_FILES)"
