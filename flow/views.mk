# Hand-off views of the routed block, from the database after the last repairs

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_FLOW_DIR := $(FLOW_DIR)
VIEWS_STAGE := $(FINAL_RC)
VIEWS_DB := $(VIEWS_FLOW_DIR)/$(VIEWS_STAGE).odb
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func capture shift
VIEWS_SDC := $(VIEWS_WORK)/lazarette_jd_func.sdc
VIEWS_ENV = FLOW_DIR=$(VIEWS_FLOW_DIR) VIEWS_STAGE=$(VIEWS_STAGE) THREADS=$(THREADS) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_SDC=$(VIEWS_SDC)

VIEWS_LAYOUT := $(VIEWS_DIR)/lazarette_jd.lef $(VIEWS_DIR)/lazarette_jd.v
VIEWS_TIMING := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lazarette_jd_$(corner).lib $(VIEWS_DIR)/lazarette_jd_$(corner).spef)
VIEWS_CONSTRAINTS := $(VIEWS_DIR)/lazarette_jd.sdc $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/lazarette_jd_$(mode).sdc)

.PHONY: views views-base r8-views

# Every session runs at THREADS threads, so the sessions go one after another
.NOTPARALLEL: views views-base

views: views-base r8-views

# The drop's views in their own folder, from the ECO's routed database
r8-views:
	$(MAKE) views-base VIEWS_FLOW_DIR=$(R8_DIR)/flow VIEWS_STAGE=final VIEWS_DIR=$(R8_DIR)/views

views-base: $(VIEWS_LAYOUT) $(VIEWS_TIMING) $(VIEWS_CONSTRAINTS)
	$(VIEWS_ENV) VIEW=check $(LAYOUT_COMMAND) flow/views.tcl > $(VIEWS_WORK)/check.log 2>&1 || { tail -n 30 $(VIEWS_WORK)/check.log; exit 1; }
	grep -E '^(abstract|netlist|clk to llr_data|timing views)' $(VIEWS_WORK)/abstract.log $(VIEWS_WORK)/check.log

# Abstract and netlist
$(VIEWS_LAYOUT) &: $(VIEWS_DB) flow/views.tcl
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEW=abstract $(LAYOUT_COMMAND) flow/views.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -n 30 $(VIEWS_WORK)/abstract.log; exit 1; }

# Liberty and SPEF, one corner a session
$(VIEWS_DIR)/lazarette_jd_%.lib $(VIEWS_DIR)/lazarette_jd_%.spef: $(VIEWS_DB) flow/views.tcl $(VIEWS_SDC)
	$(VIEWS_ENV) VIEW=$* $(LAYOUT_COMMAND) flow/views.tcl > $(VIEWS_WORK)/$*.log 2>&1 || { tail -n 30 $(VIEWS_WORK)/$*.log; exit 1; }

# Functional constraints without the drivers of the neighbours. The model
# would otherwise count the driving cell of the clock port into every arc, and
# the top level adds its own drivers once more.
$(VIEWS_SDC): constraints/lazarette_jd_func.sdc constraints/lazarette_jd.sdc
	mkdir -p $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' constraints/lazarette_jd.sdc > $(VIEWS_WORK)/lazarette_jd.sdc
	! grep -n 'set_driving_cell' $(VIEWS_WORK)/lazarette_jd.sdc
	cp constraints/lazarette_jd_func.sdc $@

# Constraints of each mode, with the shared file that they source
$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@
