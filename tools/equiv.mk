# Equivalence of the layout's last netlist with the RTL

EQUIV_DIR := $(BUILD)/equiv2
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 600
EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBERTY := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Final netlist
# By default it is written from the highest-numbered stage database in
# FLOW_DIR, which is the routed one once routing runs. A netlist that the
# flow wrote itself can be named by FINAL_NETLIST instead.
FINAL_STAGE ?= $(basename $(notdir $(lastword $(shell ls -v $(FLOW_DIR)/[0-9]*_*.odb 2>/dev/null))))
FINAL_NETLIST ?=
EQUIV_NETLIST = $(or $(FINAL_NETLIST),$(EQUIV_DIR)/$(FINAL_STAGE).v)

# $(1) template, $(2) run folder
equiv_job = sed -e 's|@TOP@|$(NAME)|' \
                -e "s|@LIBERTY@|$(foreach lib,$(EQUIV_LIBERTY),'$(lib)',)|" -e 's|,]|]|' \
                -e 's|@BUDGET@|$(EQUIV_BUDGET)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' $(1) > $(2)/job.yaml

# eqcheck refuses a path through a link, so it runs in the real folder. The
# outer timeout only catches a hang, since the job's own budget ends first.
# $(1) run folder, leaves its exit code in status
equiv_run = cd $$(realpath $(1)) && timeout $$(( $(EQUIV_BUDGET) + 300 )) eqcheck --config job.yaml > run.log 2>&1; \
            status=$$?; grep -h 'Verdict:' run.log; echo "exit $$status"

.PHONY: equiv-final equiv-inputs equiv-rtl equiv-layout equiv-final-bad

equiv-final: equiv-rtl equiv-layout
	@echo "final netlist $(EQUIV_NETLIST) equals the RTL"

equiv-inputs:
	@test -f $(NETLIST) || { echo "no synthesized netlist $(NETLIST)"; exit 1; }
	@test -d $(SYNTH_DIR)/stages || { echo "no synthesis stages in $(SYNTH_DIR)/stages"; exit 1; }
	@test -n "$(FINAL_NETLIST)$(FINAL_STAGE)" || { echo "no stage database in $(FLOW_DIR)"; exit 1; }
	rm -rf $(EQUIV_DIR)/rtl $(EQUIV_DIR)/layout
	mkdir -p $(EQUIV_DIR)/rtl/in $(EQUIV_DIR)/layout/in

	# final netlist
	$(if $(FINAL_NETLIST),, \
	$(FLOW_ENV) THREADS=$(EQUIV_THREADS) NETLIST_STAGE=$(FINAL_STAGE) NETLIST_OUT=$(EQUIV_NETLIST) \
	    $(LAYOUT_COMMAND) scripts/write_final_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/write_netlist.log; exit 1; })

	# reference without the scan outputs
	gatesyn ref --top $(NAME) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	    --findings $(EQUIV_DIR)/rtl/in/findings.txt -o $(EQUIV_DIR)/rtl/in/ref.v $(EQUIV_RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }

	# netlists without the scan outputs
	tclsh scripts/drop_ports.tcl $(NETLIST) $(EQUIV_DIR)/rtl/in/net.v $(EQUIV_SCAN_OUTPUTS)
	tclsh scripts/drop_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/layout/in/net.v $(EQUIV_SCAN_OUTPUTS)
	cp $(EQUIV_DIR)/rtl/in/net.v $(EQUIV_DIR)/layout/in/golden.v
	cp $(EQUIV_DIR)/rtl/in/ref.v.boxes $(EQUIV_DIR)/layout/in/boxes
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/rtl/in/stages

	$(call equiv_job,tools/equiv_rtl.yaml,$(EQUIV_DIR)/rtl)
	$(call equiv_job,tools/equiv_layout.yaml,$(EQUIV_DIR)/layout)

# RTL against the synthesized netlist
equiv-rtl: equiv-inputs
	@$(call equiv_run,$(EQUIV_DIR)/rtl); test $$status -eq 0

# Synthesized netlist against the final one
equiv-layout: equiv-inputs
	@$(call equiv_run,$(EQUIV_DIR)/layout); test $$status -eq 0

# The layout step must find a nand2 turned into a nor2 in a copy of the final
# netlist. Only exit code 1 counts, because no answer would not show the fault.
equiv-final-bad: equiv-inputs
	rm -rf $(EQUIV_DIR)/bad
	mkdir -p $(EQUIV_DIR)/bad/in
	cp $(EQUIV_DIR)/layout/in/golden.v $(EQUIV_DIR)/layout/in/boxes $(EQUIV_DIR)/bad/in/
	cp $(EQUIV_DIR)/layout/job.yaml $(EQUIV_DIR)/bad/
	sed '0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(EQUIV_DIR)/layout/in/net.v > $(EQUIV_DIR)/bad/in/net.v
	! cmp -s $(EQUIV_DIR)/layout/in/net.v $(EQUIV_DIR)/bad/in/net.v
	@$(call equiv_run,$(EQUIV_DIR)/bad); test $$status -eq 1
	@echo "equivalence fails on the changed gate as it should"
