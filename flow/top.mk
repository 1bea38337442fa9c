# ==============================================================================
# top.mk : clock tree, routing and final views of the top
# ==============================================================================

# The top reads the tile's routed views from this folder.
TOP_TILE_VIEWS ?= $(TILE_OUT)/final
TOP_FINAL      := $(TOP_OUT)/final

# $(call top_orfs,TARGETS)
top_orfs = $(call orfs,nassa_dsl,$(TOP_NETLIST),$(TOP_SDC),NASSA_TILE=$(abspath $(TOP_TILE_VIEWS)) $(1))

TOP_CTS_IN   := $(FLOW_DIR)/top_cts_setup.tcl $(FLOW_DIR)/top_clock_trunk.tcl \
  $(FLOW_DIR)/top_route_setup.tcl $(FLOW_DIR)/top_cts_repair.tcl $(FLOW_DIR)/nassa_dsl/config.mk \
  $(FLOW_DIR)/repair_args.tcl tools/tools.mk
TOP_GRT_IN   := $(TOP_SHIFT_SDC) $(FLOW_DIR)/top_route_setup.tcl $(FLOW_DIR)/top_route_check.tcl \
  $(FLOW_DIR)/nassa_dsl/config.mk $(FLOW_DIR)/repair_args.tcl tools/tools.mk
TOP_ROUTE_IN := $(FLOW_DIR)/nassa_dsl/config.mk
TOP_ECO_IN   := $(TOP_SHIFT_SDC) $(FLOW_DIR)/top_eco.tcl $(FLOW_DIR)/top_route_setup.tcl $(FLOW_DIR)/top_clock_trunk.tcl \
  $(FLOW_DIR)/nassa_dsl/config.mk $(FLOW_DIR)/repair_args.tcl tools/tools.mk
TOP_FINAL_IN := $(FLOW_DIR)/top_final_setup.tcl $(FLOW_DIR)/top_final_report.tcl \
  $(FLOW_DIR)/top_clock_report.tcl $(FLOW_DIR)/nassa_dsl/config.mk
TOP_VIEWS_IN := $(addprefix $(TOP_TILE_VIEWS)/,nassa_tile.lef nassa_tile.gds nassa_tile_slow.lib nassa_tile_fast.lib)

.PHONY: cts-top grt-top route-top eco-top final-top views-top bumps-top

$(TOP_OUT)/stamps/cts: FLOW_ALWAYS
	@$(call flow_stamp,$@,$(TOP_CTS_IN) $(TOP_VIEWS_IN))

$(TOP_OUT)/stamps/grt: FLOW_ALWAYS $(TOP_SHIFT_SDC)
	@$(call flow_stamp,$@,$(TOP_GRT_IN))

$(TOP_OUT)/stamps/route: FLOW_ALWAYS
	@$(call flow_stamp,$@,$(TOP_ROUTE_IN))

$(TOP_OUT)/stamps/eco: FLOW_ALWAYS $(TOP_SHIFT_SDC)
	@$(call flow_stamp,$@,$(TOP_ECO_IN))

$(TOP_OUT)/stamps/final: FLOW_ALWAYS
	@$(call flow_stamp,$@,$(TOP_FINAL_IN))

cts-top: $(TOP_OUT)/cts/nassa_dsl.odb
grt-top: $(TOP_OUT)/grt/nassa_dsl.odb
route-top: $(TOP_OUT)/route/nassa_dsl.odb
eco-top: $(TOP_OUT)/eco/nassa_dsl.odb
final-top: $(TOP_FINAL)/nassa_dsl.gds

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

$(TOP_OUT)/cts/nassa_dsl.odb: $(TOP_OUT)/place/nassa_dsl.odb $(TOP_OUT)/stamps/cts \
  $(TOP_TILE_VIEWS)/nassa_tile.lef
	$(call top_orfs,do-4_1_cts do-4_cts)
	$(call keep_stage,nassa_dsl,4_cts.odb,cts)
	cp $(call orfs_reports,nassa_dsl)/nassa_cts_timing.rpt $(TOP_OUT)/cts/timing.rpt
	cp $(call orfs_reports,nassa_dsl)/nassa_clock.rpt $(TOP_OUT)/cts/clock.rpt
	head -n 20 $(TOP_OUT)/cts/timing.rpt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

$(TOP_OUT)/grt/nassa_dsl.odb: $(TOP_OUT)/cts/nassa_dsl.odb $(TOP_OUT)/stamps/grt
	$(call top_orfs,do-5_1_grt)
	$(call keep_stage,nassa_dsl,5_1_grt.odb,grt)
	cp $(call orfs_reports,nassa_dsl)/nassa_global_route_timing.rpt $(TOP_OUT)/grt/timing.rpt
	grep -h "^Total \|GRT-0" $(call orfs_logs,nassa_dsl)/5_1_grt.log | tail -n 4
	head -n 20 $(TOP_OUT)/grt/timing.rpt

$(TOP_OUT)/route/nassa_dsl.odb: $(TOP_OUT)/grt/nassa_dsl.odb $(TOP_OUT)/stamps/route
	$(call top_orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call keep_stage,nassa_dsl,5_route.odb,route)
	tail -n 3 $(call orfs_reports,nassa_dsl)/5_route_drc.rpt 2>/dev/null || true

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Hold, design rules and setup repaired on extracted wires in both modes, and
# the changes routed incrementally. The router's own database stays in route/.
$(TOP_OUT)/eco/nassa_dsl.odb: $(TOP_OUT)/route/nassa_dsl.odb $(TOP_OUT)/stamps/eco
	rm -rf $(TOP_OUT)/eco
	mkdir -p $(TOP_OUT)/eco
	$(call top_orfs,run RUN_SCRIPT=$(abspath $(FLOW_DIR)/top_eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  NASSA_ECO_IN=$(abspath $<) NASSA_ECO_OUT=$(abspath $@) NASSA_ECO_DIR=$(abspath $(TOP_OUT)/eco))
	test -f $@
	cp $(call orfs_logs,nassa_dsl)/5_4_eco.log $(TOP_OUT)/eco/eco.log
	NASSA_ODB=$@ NASSA_DEF=$(TOP_OUT)/eco/nassa_dsl.def \
	  $(PNR_EXE) -no_init -exit $(FLOW_DIR)/write_def.tcl > $(TOP_OUT)/eco/write_def.log
	cat $(TOP_OUT)/eco/eco.rpt

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# The final stage starts from the ECO's database, put in place of the stock
# flow's routed one. The GDS merge takes the tile's routed GDS as a macro
# GDS. Sign-off reads the final copy: database, DEF, GDS and netlist.
$(TOP_FINAL)/nassa_dsl.gds: $(TOP_OUT)/eco/nassa_dsl.odb $(TOP_OUT)/stamps/final
	cp $(TOP_OUT)/eco/nassa_dsl.odb $(call orfs_results,nassa_dsl)/5_route.odb
	$(call top_orfs,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call top_orfs,do-gds)
	mkdir -p $(TOP_FINAL)
	cp $(call orfs_results,nassa_dsl)/6_final.odb $(TOP_FINAL)/nassa_dsl.odb
	cp $(call orfs_results,nassa_dsl)/6_final.def $(TOP_FINAL)/nassa_dsl.def
	cp $(call orfs_results,nassa_dsl)/6_final.v $(TOP_FINAL)/nassa_dsl.v
	cp $(call orfs_results,nassa_dsl)/6_final.sdc $(TOP_FINAL)/nassa_dsl.sdc
	cp $(call orfs_reports,nassa_dsl)/nassa_final_report_timing.rpt $(TOP_FINAL)/timing.rpt
	cp $(call orfs_reports,nassa_dsl)/nassa_clock.rpt $(TOP_FINAL)/clock.rpt
	cp $(call orfs_results,nassa_dsl)/6_final.gds $@
	head -n 20 $(TOP_FINAL)/timing.rpt

# Hand-off views of the macro: its abstract and a timing model at each
# corner, written in a session a corner from constraints that name no input
# driver, or every view gets the slow clock-to-output.
TOP_VIEWS_SDC ?= $(dir $(TOP_NETLIST))nassa_dsl_views.sdc

views-top: $(TOP_FINAL)/nassa_dsl.lef

$(TOP_OUT)/stamps/views: FLOW_ALWAYS $(TOP_VIEWS_SDC)
	@$(call flow_stamp,$@,$(TOP_VIEWS_SDC))

$(TOP_FINAL)/nassa_dsl.lef: $(TOP_FINAL)/nassa_dsl.gds $(TOP_OUT)/stamps/views
	cp $(call orfs_results,nassa_dsl)/6_final.odb $(call orfs_results,nassa_dsl)/6_9_views.odb
	cp $(call orfs_results,nassa_dsl)/6_final.spef $(call orfs_results,nassa_dsl)/6_9_views.spef
	cp $(TOP_VIEWS_SDC) $(call orfs_results,nassa_dsl)/6_9_views.sdc
	$(foreach corner,slow fast,$(call top_orfs,do-generate_abstract ABSTRACT_SOURCE=6_9_views CORNERS=$(corner)) &&) true
	$(foreach corner,slow fast,cp $(call orfs_results,nassa_dsl)/nassa_dsl_$(corner).lib $(TOP_FINAL)/ &&) true
	cp $(call orfs_results,nassa_dsl)/nassa_dsl.lef $@

# ------------------------------------------------------------------------------
# Bump map
# ------------------------------------------------------------------------------

# The power sources of the top's sign-off are the bumps over the M9 straps of
# the placed top, written into its configuration.
bumps-top: $(TOP_OUT)/place/nassa_dsl.odb
	$(PYTHON) $(FLOW_DIR)/top_bumps.py $(TOP_OUT)/place/nassa_dsl.def signoff/nassa_dsl.toml
