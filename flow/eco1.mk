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
ECO1_RTL       = $(addprefix $(ECO1_SRC)/,$(TOP_RTL))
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
ECO1_COPIED := $(sort $(TOP_RTL) $(wildcard tb/*.sv) design.json)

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
	$(call content_stamp,$@,$(ECO1_PATCHES) $(TOP_CONSTRAINTS) $(SYNTH_TCL) tools/tools.mk,$(TOP_VTS) $(TOOL_VERSIONS))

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
