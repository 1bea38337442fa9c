# ==============================================================================
# eco1.mk : ECO 1, the saturation interrupt in metal alone
# ==============================================================================
# Specification, section 14. The patch in eco/ is applied to a copy of the
# RTL, the top testbench and the design description; the copy is the ECO's
# design. Its synthesis is the equivalence reference, and the ECO script maps
# the change onto release 1.4's spare cells in the top's final database.

ECO1_DIR      := $(BUILD)/eco1
ECO1_SRC      := $(ECO1_DIR)/src
ECO1_PATCHES  := $(sort $(wildcard eco/eco1_*.patch))
ECO1_SYNTH    := $(ECO1_DIR)/synth
ECO1_NETLIST  := $(ECO1_SYNTH)/nassa_dsl.v
ECO1_FINAL    := $(ECO1_DIR)/final
ECO1_BASE_RTL := $(call json_files,$(TOP_DESIGN))
ECO1_RTL      := $(addprefix $(ECO1_SRC)/,$(ECO1_BASE_RTL))
ECO1_VARIANT  := eco1
ECO1_RESULTS   = $(BUILD)/nassa_dsl/orfs/results/asap7/nassa_dsl/$(ECO1_VARIANT)
ECO1_REPORTS   = $(BUILD)/nassa_dsl/orfs/reports/asap7/nassa_dsl/$(ECO1_VARIANT)
ECO1_LOGS      = $(BUILD)/nassa_dsl/orfs/logs/asap7/nassa_dsl/$(ECO1_VARIANT)
ECO1_FLOW_IN  := $(FLOW_DIR)/eco1.tcl $(FLOW_DIR)/eco1_map.tcl $(FLOW_DIR)/eco1_route.tcl \
  $(FLOW_DIR)/eco1_splice.py $(FLOW_DIR)/eco1_load.tcl $(FLOW_DIR)/top_final_setup.tcl $(FLOW_DIR)/top_final_report.tcl \
  $(FLOW_DIR)/top_clock_report.tcl $(FLOW_DIR)/nassa_dsl/config.mk

.PHONY: eco1 eco1-src eco1-synth eco1-views

eco1: $(ECO1_FINAL)/nassa_dsl.lef
eco1-src: $(ECO1_SRC)/design.json
eco1-synth: $(ECO1_NETLIST)
eco1-views: $(ECO1_FINAL)/nassa_dsl.lef

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------
ECO1_COPIED := $(sort $(ECO1_BASE_RTL) $(wildcard tb/*.sv) design.json)

$(ECO1_DIR)/src.sha256: FORCE
	$(call content_stamp,$@,$(ECO1_PATCHES) $(ECO1_COPIED) $(FLOW_DIR)/eco1_design.py,)

$(ECO1_SRC)/design.json: $(ECO1_DIR)/src.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar cf - $(ECO1_COPIED) | tar xf - -C $(ECO1_SRC)
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch; done
	$(PYTHON) $(FLOW_DIR)/eco1_design.py $(ECO1_SRC)/design.json $(ECO1_SRC)

# ------------------------------------------------------------------------------
# Equivalence reference: the patched RTL, synthesized as release 1.4's top
# ------------------------------------------------------------------------------
$(ECO1_SYNTH)/inputs.sha256: FORCE | $(ECO1_SRC)/design.json
	$(call content_stamp,$@,$(ECO1_RTL) $(TOP_CONSTRAINTS) $(SYNTH_TCL) tools/tools.mk,$(TOP_VTS) $(TOOL_VERSIONS))

$(ECO1_NETLIST): $(ECO1_SYNTH)/inputs.sha256 $(ECO1_SRC)/design.json $(TOP_SDC)
	@echo "synthesis: nassa_dsl with ECO 1, tile as a black box"
	@rm -rf $(ECO1_SYNTH)/reports $(ECO1_SYNTH)/stages
	@start=$$SECONDS; \
	$(call synth_cmd,nassa_dsl,$(ECO1_SYNTH),$(TOP_SDC),$(TOP_VTS),$(call synth_blackbox,nassa_tile),$(ECO1_RTL)) \
	  > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }; \
	echo "seconds          $$((SECONDS - start))" >> $(ECO1_SYNTH)/summary.txt
	@cat $(ECO1_SYNTH)/summary.txt

# ------------------------------------------------------------------------------
# The ECO on release 1.4's final top
# ------------------------------------------------------------------------------
# $(call eco1_run,SCRIPT,LOG): one session of the ECO in the stock flow's
# environment
eco1_run = $(call top_orfs,run FLOW_VARIANT=$(ECO1_VARIANT) RUN_SCRIPT=$(abspath $(FLOW_DIR)/$(1)) \
  RUN_LOG_NAME_STEM=$(2) NASSA_ECO1_IN=$(abspath $(TOP_FINAL)/nassa_dsl.odb) \
  NASSA_ECO1_OUT=$(abspath $(ECO1_RESULTS)/6_1_fill.odb) NASSA_ECO1_DIR=$(abspath $(ECO1_FINAL)))

# The ECO's three sessions (map, route, load) write the changed database as
# the fill stage of a flow variant of its own; the stock flow's final report,
# GDS merge and views then run on it as on release 1.4's.
$(ECO1_DIR)/stamps/flow: FLOW_ALWAYS
	@$(call flow_stamp,$@,$(ECO1_FLOW_IN))

$(ECO1_FINAL)/nassa_dsl.gds: $(TOP_FINAL)/nassa_dsl.lef $(ECO1_NETLIST) $(ECO1_DIR)/stamps/flow
	rm -rf $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS) $(ECO1_FINAL)
	mkdir -p $(ECO1_RESULTS) $(ECO1_FINAL)
	$(call eco1_run,eco1.tcl,6_0_eco1_map)
	$(call eco1_run,eco1_route.tcl,6_0_eco1_route)
	$(PYTHON) $(FLOW_DIR)/eco1_splice.py $(ECO1_FINAL)/patched.def $(ECO1_FINAL)/routed.def \
	  $(ECO1_FINAL)/changed_nets.txt $(TOP_FINAL)/nassa_dsl.lef $(ECO1_FINAL)/spliced.def
	$(call eco1_run,eco1_load.tcl,6_0_eco1_load)
	test -f $(ECO1_RESULTS)/6_1_fill.odb
	cat $(ECO1_LOGS)/6_0_eco1_*.log > $(ECO1_FINAL)/eco.log
	for stage in 5_route 6_1_fill; do cp $(TOP_FINAL)/nassa_dsl.sdc $(ECO1_RESULTS)/$$stage.sdc; done
	$(call top_orfs,FLOW_VARIANT=$(ECO1_VARIANT) do-6_final.sdc do-6_report)
	$(call top_orfs,FLOW_VARIANT=$(ECO1_VARIANT) do-gds)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_FINAL)/nassa_dsl.odb
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/nassa_dsl.def
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/nassa_dsl.v
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO1_FINAL)/nassa_dsl.sdc
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1_FINAL)/nassa_dsl.spef
	cp $(ECO1_REPORTS)/nassa_final_report_timing.rpt $(ECO1_FINAL)/timing.rpt
	cp $(ECO1_REPORTS)/nassa_clock.rpt $(ECO1_FINAL)/clock.rpt
	cp $(ECO1_RESULTS)/6_final.gds $@
	cat $(ECO1_FINAL)/eco.rpt
	head -n 20 $(ECO1_FINAL)/timing.rpt

# Views of the ECO'd top, a corner a session, as release 1.4's
$(ECO1_FINAL)/nassa_dsl.lef: $(ECO1_FINAL)/nassa_dsl.gds $(TOP_OUT)/stamps/views
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_9_views.odb
	cp $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_9_views.spef
	cp $(TOP_VIEWS_SDC) $(ECO1_RESULTS)/6_9_views.sdc
	$(foreach corner,slow fast,$(call top_orfs,FLOW_VARIANT=$(ECO1_VARIANT) do-generate_abstract \
	  ABSTRACT_SOURCE=6_9_views CORNERS=$(corner)) &&) true
	$(foreach corner,slow fast,cp $(ECO1_RESULTS)/nassa_dsl_$(corner).lib $(ECO1_FINAL)/ &&) true
	cp $(ECO1_RESULTS)/nassa_dsl.lef $@
	cmp -s $@ $(TOP_FINAL)/nassa_dsl.lef && echo "eco1: LEF equal to release 1.4's" || \
	  { echo "eco1: LEF differs from release 1.4's"; exit 1; }

# ------------------------------------------------------------------------------
# The project's own checks on the ECO'd top
# ------------------------------------------------------------------------------
# A shadow build folder holds the ECO'd top in the places where the checks
# look for release 1.4's, and links to everything else, so that every check
# and its fault case runs unchanged on the design that ships. The layouts are
# never rebuilt from here: the old-file options keep every stage as it is.
ECO1_SHADOW := $(ECO1_DIR)/shadow
ECO1_SHADOW_KEEP = $(addprefix -o $(ECO1_SHADOW)/,nassa_dsl/final/nassa_dsl.gds nassa_dsl/final/nassa_dsl.lef \
  nassa_tile/final/nassa_tile.gds nassa_tile/final/nassa_tile.lef nassa_dsl/eco/nassa_dsl.odb \
  nassa_dsl/route/nassa_dsl.odb nassa_dsl/stamps/final nassa_dsl/stamps/eco nassa_tile/stamps/final \
  nassa_tile/route/nassa_tile.odb)
ECO1_CHECKS := scan-shift-top scan-shift-top-fault flat-timing flat-timing-fault clock-skew clock-skew-fault \
  gate-arrivals gate-arrivals-fault handoff

.PHONY: eco1-shadow eco1-checks
eco1-shadow: $(ECO1_FINAL)/nassa_dsl.lef
	rm -rf $(ECO1_SHADOW)
	mkdir -p $(ECO1_SHADOW)/nassa_dsl/orfs/results/asap7/nassa_dsl $(ECO1_SHADOW)/nassa_dsl/orfs/reports/asap7
	ln -s $(abspath $(TILE_OUT)) $(ECO1_SHADOW)/nassa_tile
	ln -s $(abspath $(BUILD)/models) $(ECO1_SHADOW)/models
	for part in synth flow stamps eco route floorplan place cts grt; do \
	  ln -s $(abspath $(TOP_OUT))/$$part $(ECO1_SHADOW)/nassa_dsl/$$part; done
	ln -s $(abspath $(ECO1_FINAL)) $(ECO1_SHADOW)/nassa_dsl/final
	ln -s $(abspath $(ECO1_RESULTS)) $(ECO1_SHADOW)/nassa_dsl/orfs/results/asap7/nassa_dsl/base
	ln -s $(abspath $(ECO1_REPORTS)) $(ECO1_SHADOW)/nassa_dsl/orfs/reports/asap7/nassa_dsl

# reset-x takes the patched RTL and its synthesis, as release 1.4's takes its
# own; the other checks read the ECO'd layout through the shadow folder.
eco1-checks: eco1-shadow
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO1_CHECKS) BUILD=$(ECO1_SHADOW) $(ECO1_SHADOW_KEEP) || status=1; \
	$(MAKE) --no-print-directory reset-x TOP_RTL="$(ECO1_RTL)" TOP_NETLIST=$(ECO1_NETLIST) \
	  RESET_X_DIR=$(ECO1_DIR)/reset_x || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Front end of the ECO, and its record
# ------------------------------------------------------------------------------
.PHONY: front-eco1 eco1-report eco1-report-fault
front-eco1: $(ECO1_SRC)/design.json
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/nassa_dsl_eco1.toml --only lock,design,bench,mutants

# The changed nets with their layers before and after, and the spare cells
# used and left; a changed net on a held layer fails. Holding M2 must fail.
ECO1_REPORT_DIR := $(ECO1_DIR)/report

eco1-report: $(ECO1_FINAL)/nassa_dsl.lef
	@mkdir -p $(ECO1_REPORT_DIR)
	$(PYTHON) $(FLOW_DIR)/eco1_record.py $(ECO1_FINAL)/changed_nets.txt $(ECO1_FINAL)/nassa_dsl.def \
	  --start $(TOP_FINAL)/nassa_dsl.def \
	  --report $(ECO1_REPORT_DIR)/nets.txt
	$(PYTHON) $(FLOW_DIR)/spare_report.py nassa_dsl $(ECO1_FINAL)/nassa_dsl.def --used $(ECO1_FINAL)/eco.rpt \
	  --report $(ECO1_REPORT_DIR)/spares.txt

eco1-report-fault: $(ECO1_FINAL)/nassa_dsl.lef
	@mkdir -p $(ECO1_REPORT_DIR)
	@if $(PYTHON) $(FLOW_DIR)/eco1_record.py $(ECO1_FINAL)/changed_nets.txt $(ECO1_FINAL)/nassa_dsl.def \
	    --start $(TOP_FINAL)/nassa_dsl.def \
	    --held M2 --report $(ECO1_REPORT_DIR)/nets_m2.txt > /dev/null; then \
	  echo "eco1-report-fault: holding M2 passed"; exit 1; fi
	@echo "eco1-report-fault: holding M2 fails, as it must"

# The layout picture of the design that ships, the ECO'd top
.PHONY: pictures-eco1
pictures-eco1: $(ECO1_FINAL)/nassa_dsl.gds $(FLOW_DIR)/gds_picture.py
	mkdir -p $(IMAGE_DIR)
	$(PYTHON) $(FLOW_DIR)/gds_picture.py $< $(IMAGE_DIR)/nassa_dsl_routed.png --width 1600 --top-metal M7
