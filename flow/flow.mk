# ==============================================================================
# flow.mk : floorplan and placement of tile and top
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
ASAP7_DIR    := $(FLOW_HOME)/platforms/asap7
FLOW_DIR     := flow
BUILD_DIR    ?= build

TILE_NETLIST ?= $(BUILD_DIR)/nassa_tile/synth/nassa_tile.v
TILE_SDC     ?= constraints/nassa_tile.sdc
TILE_VIEWS_SDC ?= $(dir $(TILE_NETLIST))nassa_tile_views.sdc
TILE_SHIFT_SDC ?= $(dir $(TILE_NETLIST))nassa_tile_shift.sdc
TOP_NETLIST  ?= $(BUILD_DIR)/nassa_dsl/synth/nassa_dsl.v
TOP_SDC      ?= constraints/nassa_dsl.sdc
TILE_OUT     := $(BUILD_DIR)/nassa_tile
TOP_OUT      := $(BUILD_DIR)/nassa_dsl
IMAGE_DIR    ?= doc/images

STDCELL_LEFS := $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The platform assigns its own list after the design's, so only the command
# line can add to it.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR*

TILE_VTS     ?= LVT RVT SLVT
TOP_VTS      ?= LVT RVT
flow_vts      = $(if $(filter nassa_tile,$(1)),$(TILE_VTS),$(TOP_VTS))

# $(call orfs,DESIGN,NETLIST,SDC,TARGETS)
# The stock flow's stage targets share one results folder and call make again
# for each step, so every call runs serially whatever -j the outer make has.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/$(1)/config.mk) \
  WORK_HOME=$(abspath $(BUILD_DIR)/$(1)/orfs) \
  NASSA_OUT=$(abspath $(BUILD_DIR)/$(1)) NASSA_TILE=$(abspath $(TILE_OUT)/abstract) \
  SYNTH_NETLIST_FILES=$(abspath $(2)) SDC_FILE=$(abspath $(3)) \
  'DONT_USE_CELLS=$(ORFS_DONT_USE)' 'ASAP7_USE_VT=$(call flow_vts,$(1))' \
  $(ORFS_TOOL_VARS) $(4)

orfs_results = $(BUILD_DIR)/$(1)/orfs/results/asap7/$(1)/base
orfs_reports = $(BUILD_DIR)/$(1)/orfs/reports/asap7/$(1)/base
orfs_logs    = $(BUILD_DIR)/$(1)/orfs/logs/asap7/$(1)/base

# $(call keep_stage,DESIGN,ORFS_ODB,STAGE): database and DEF of a stage
keep_stage = mkdir -p $(BUILD_DIR)/$(1)/$(3) && \
  cp $(call orfs_results,$(1))/$(2) $(BUILD_DIR)/$(1)/$(3)/$(1).odb && \
  NASSA_ODB=$(BUILD_DIR)/$(1)/$(3)/$(1).odb NASSA_DEF=$(BUILD_DIR)/$(1)/$(3)/$(1).def \
  $(PNR_EXE) -no_init -exit $(FLOW_DIR)/write_def.tcl > $(BUILD_DIR)/$(1)/$(3)/write_def.log

# Content stamps: a stamp is rewritten only when the hash of its inputs
# changes, so a touched but unchanged input redoes no stage.
# $(call flow_stamp,FILE,INPUTS)
flow_stamp = mkdir -p $(dir $(1)) && cat $(2) | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: floorplan-tile place-tile dplace-tile cts-tile grt-tile route-tile final-tile \
  views-tile abstract-tile floorplan-top place-top \
  check-floorplan check-tile-floorplan check-routed-tile check-routed-tile-fault \
  check-floorplan-faults pictures pictures-routed pictures-congestion

FLOW_ALWAYS:

# ------------------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------------------

TILE_FLOORPLAN_IN := $(TILE_NETLIST) $(TILE_SDC) $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/floorplan_tile.py \
  $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pdn_tile.tcl \
  $(FLOW_DIR)/nassa_tile/config.mk
TILE_PLACE_IN := $(FLOW_DIR)/tile_spares.tcl $(FLOW_DIR)/spare_cells.tcl $(FLOW_DIR)/scan_stitch.tcl \
  $(FLOW_DIR)/scan_common.tcl $(FLOW_DIR)/unit_seed.tcl $(FLOW_DIR)/keep_seed.tcl $(FLOW_DIR)/report_timing.tcl
TILE_CTS_IN   := $(FLOW_DIR)/cts_setup.tcl $(FLOW_DIR)/cts_repair.tcl $(FLOW_DIR)/nassa_tile/config.mk \
  $(FLOW_DIR)/repair_args.tcl tools/tools.mk
TILE_GRT_IN   := $(TILE_SHIFT_SDC) $(FLOW_DIR)/route_setup.tcl $(FLOW_DIR)/route_check.tcl \
  $(FLOW_DIR)/nassa_tile/config.mk $(FLOW_DIR)/repair_args.tcl tools/tools.mk
TILE_ROUTE_IN := $(FLOW_DIR)/nassa_tile/config.mk
TILE_FINAL_IN := $(FLOW_DIR)/final_report.tcl $(FLOW_DIR)/nassa_tile/config.mk
TILE_VIEWS_IN := $(TILE_VIEWS_SDC)
TILE_FINAL    := $(TILE_OUT)/final

$(TILE_OUT)/stamps/floorplan: FLOW_ALWAYS $(TILE_NETLIST) $(TILE_SDC)
	@$(call flow_stamp,$@,$(TILE_FLOORPLAN_IN))

$(TILE_OUT)/stamps/place: FLOW_ALWAYS
	@$(call flow_stamp,$@,$(TILE_PLACE_IN))

$(TILE_OUT)/stamps/cts: FLOW_ALWAYS
	@$(call flow_stamp,$@,$(TILE_CTS_IN))

$(TILE_OUT)/stamps/grt: FLOW_ALWAYS $(TILE_SHIFT_SDC)
	@$(call flow_stamp,$@,$(TILE_GRT_IN))

$(TILE_OUT)/stamps/route: FLOW_ALWAYS
	@$(call flow_stamp,$@,$(TILE_ROUTE_IN))

$(TILE_OUT)/stamps/final: FLOW_ALWAYS
	@$(call flow_stamp,$@,$(TILE_FINAL_IN))

$(TILE_OUT)/stamps/views: FLOW_ALWAYS $(TILE_VIEWS_SDC)
	@$(call flow_stamp,$@,$(TILE_VIEWS_IN))

floorplan-tile: $(TILE_OUT)/floorplan/nassa_tile.odb
place-tile: $(TILE_OUT)/place/nassa_tile.odb
dplace-tile: $(TILE_OUT)/dplace/nassa_tile.odb
cts-tile: $(TILE_OUT)/cts/nassa_tile.odb
grt-tile: $(TILE_OUT)/grt/nassa_tile.odb
route-tile: $(TILE_OUT)/route/nassa_tile.odb
final-tile: $(TILE_FINAL)/nassa_tile.gds
views-tile: $(TILE_FINAL)/nassa_tile.lef
abstract-tile: $(TILE_OUT)/abstract/nassa_tile.lef

$(TILE_OUT)/floorplan/nassa_tile.odb: $(TILE_OUT)/stamps/floorplan
	rm -rf $(TILE_OUT)/orfs $(TILE_OUT)/flow
	$(PYTHON) $(FLOW_DIR)/floorplan_tile.py --design nassa_tile --netlist $(TILE_NETLIST) \
	  $(addprefix --lef ,$(STDCELL_LEFS)) --out $(TILE_OUT)/flow
	mkdir -p $(call orfs_results,nassa_tile)
	cp $(TILE_NETLIST) $(call orfs_results,nassa_tile)/1_2_yosys.v
	cp $(TILE_SDC) $(call orfs_results,nassa_tile)/1_2_yosys.sdc
	$(call orfs,nassa_tile,$(TILE_NETLIST),$(TILE_SDC),do-1_synth)
	$(call orfs,nassa_tile,$(TILE_NETLIST),$(TILE_SDC),do-floorplan)
	$(call keep_stage,nassa_tile,2_floorplan.odb,floorplan)

$(TILE_OUT)/place/nassa_tile.odb: $(TILE_OUT)/floorplan/nassa_tile.odb $(TILE_OUT)/stamps/place
	$(call orfs,nassa_tile,$(TILE_NETLIST),$(TILE_SDC),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized)
	$(call keep_stage,nassa_tile,3_4_place_resized.odb,place)
	$(if $(placed_netlist_cmd),$(call placed_netlist_cmd,$(TILE_OUT)/place/nassa_tile.odb,$(TILE_OUT)/place/nassa_tile.v))
	cp $(call orfs_reports,nassa_tile)/nassa_resize_timing.rpt $(TILE_OUT)/place/timing.rpt
	head -n 40 $(TILE_OUT)/place/timing.rpt

$(TILE_OUT)/dplace/nassa_tile.odb: $(TILE_OUT)/place/nassa_tile.odb
	$(call orfs,nassa_tile,$(TILE_NETLIST),$(TILE_SDC),do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call keep_stage,nassa_tile,3_place.odb,dplace)
	cp $(call orfs_reports,nassa_tile)/nassa_detail_place_timing.rpt $(TILE_OUT)/dplace/timing.rpt
	head -n 40 $(TILE_OUT)/dplace/timing.rpt

$(TILE_OUT)/cts/nassa_tile.odb: $(TILE_OUT)/dplace/nassa_tile.odb $(TILE_OUT)/stamps/cts
	$(call orfs,nassa_tile,$(TILE_NETLIST),$(TILE_SDC),do-4_1_cts do-4_cts)
	$(call keep_stage,nassa_tile,4_cts.odb,cts)
	cp $(call orfs_results,nassa_tile)/4_cts.sdc $(TILE_OUT)/cts/nassa_tile.sdc
	cp $(call orfs_reports,nassa_tile)/nassa_cts_timing.rpt $(TILE_OUT)/cts/timing.rpt
	head -n 20 $(TILE_OUT)/cts/timing.rpt

$(TILE_OUT)/grt/nassa_tile.odb: $(TILE_OUT)/cts/nassa_tile.odb $(TILE_OUT)/stamps/grt
	$(call orfs,nassa_tile,$(TILE_NETLIST),$(TILE_SDC),do-5_1_grt)
	$(call keep_stage,nassa_tile,5_1_grt.odb,grt)
	cp $(call orfs_results,nassa_tile)/5_1_grt.sdc $(TILE_OUT)/grt/nassa_tile.sdc
	cp $(call orfs_reports,nassa_tile)/nassa_global_route_timing.rpt $(TILE_OUT)/grt/timing.rpt
	grep -h "^Total \|GRT-9011" $(call orfs_logs,nassa_tile)/5_1_grt.log | tail -n 2
	head -n 20 $(TILE_OUT)/grt/timing.rpt

$(TILE_OUT)/route/nassa_tile.odb: $(TILE_OUT)/grt/nassa_tile.odb $(TILE_OUT)/stamps/route
	$(call orfs,nassa_tile,$(TILE_NETLIST),$(TILE_SDC),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call keep_stage,nassa_tile,5_route.odb,route)
	cp $(call orfs_results,nassa_tile)/5_route.sdc $(TILE_OUT)/route/nassa_tile.sdc
	tail -n 3 $(call orfs_reports,nassa_tile)/5_route_drc.rpt 2>/dev/null || true

# The final copy is what sign-off reads: database, DEF, GDS and netlist.
$(TILE_FINAL)/nassa_tile.gds: $(TILE_OUT)/route/nassa_tile.odb $(TILE_OUT)/stamps/final
	$(call orfs,nassa_tile,$(TILE_NETLIST),$(TILE_SDC),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call orfs,nassa_tile,$(TILE_NETLIST),$(TILE_SDC),do-gds)
	mkdir -p $(TILE_FINAL)
	cp $(call orfs_results,nassa_tile)/6_final.odb $(TILE_FINAL)/nassa_tile.odb
	cp $(call orfs_results,nassa_tile)/6_final.def $(TILE_FINAL)/nassa_tile.def
	cp $(call orfs_results,nassa_tile)/6_final.v $(TILE_FINAL)/nassa_tile.v
	cp $(call orfs_results,nassa_tile)/6_final.sdc $(TILE_FINAL)/nassa_tile.sdc
	cp $(call orfs_reports,nassa_tile)/nassa_final_report_timing.rpt $(TILE_FINAL)/timing.rpt
	cp $(call orfs_results,nassa_tile)/6_final.gds $@
	head -n 20 $(TILE_FINAL)/timing.rpt

# Each corner's view is written in a session of its own, or every view gets
# the slow clock-to-output.
$(TILE_FINAL)/nassa_tile.lef: $(TILE_FINAL)/nassa_tile.gds $(TILE_OUT)/stamps/views
	cp $(call orfs_results,nassa_tile)/6_final.odb $(call orfs_results,nassa_tile)/6_9_views.odb
	cp $(call orfs_results,nassa_tile)/6_final.spef $(call orfs_results,nassa_tile)/6_9_views.spef
	cp $(TILE_VIEWS_SDC) $(call orfs_results,nassa_tile)/6_9_views.sdc
	$(foreach corner,slow typical fast,$(call orfs,nassa_tile,$(TILE_NETLIST),$(TILE_SDC),do-generate_abstract \
	  ABSTRACT_SOURCE=6_9_views CORNERS=$(corner)) &&) true
	$(foreach corner,slow typical fast,cp $(call orfs_results,nassa_tile)/nassa_tile_$(corner).lib $(TILE_FINAL)/ &&) true
	cp $(call orfs_results,nassa_tile)/nassa_tile.lef $@

# Views come from a copy of the placed tile with the views' constraints, which
# name no input driver, and from one corner a session, or every view gets the
# slow clock-to-output.
$(TILE_OUT)/abstract/nassa_tile.lef: $(TILE_OUT)/dplace/nassa_tile.odb $(TILE_VIEWS_SDC)
	cp $(call orfs_results,nassa_tile)/3_place.odb $(call orfs_results,nassa_tile)/3_9_views.odb
	cp $(TILE_VIEWS_SDC) $(call orfs_results,nassa_tile)/3_9_views.sdc
	$(call orfs,nassa_tile,$(TILE_NETLIST),$(TILE_SDC),do-generate_abstract ABSTRACT_SOURCE=3_9_views CORNERS=slow)
	$(call orfs,nassa_tile,$(TILE_NETLIST),$(TILE_SDC),do-generate_abstract ABSTRACT_SOURCE=3_9_views CORNERS=fast)
	mkdir -p $(TILE_OUT)/abstract
	cp $(call orfs_results,nassa_tile)/nassa_tile_slow.lib $(call orfs_results,nassa_tile)/nassa_tile_fast.lib $(TILE_OUT)/abstract/
	cp $(call orfs_results,nassa_tile)/nassa_tile.lef $@

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

TOP_FLOORPLAN_IN := $(TOP_NETLIST) $(TOP_SDC) $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/floorplan_top.py \
  $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/pdn_top.tcl $(FLOW_DIR)/top_pdn_trim.tcl \
  $(FLOW_DIR)/nassa_dsl/config.mk
TOP_PLACE_IN := $(FLOW_DIR)/top_spares.tcl $(FLOW_DIR)/spare_cells.tcl $(FLOW_DIR)/top_scan_stitch.tcl \
  $(FLOW_DIR)/scan_common.tcl $(FLOW_DIR)/report_timing.tcl

$(TOP_OUT)/stamps/floorplan: FLOW_ALWAYS $(TOP_NETLIST) $(TOP_SDC)
	@$(call flow_stamp,$@,$(TOP_FLOORPLAN_IN))

$(TOP_OUT)/stamps/place: FLOW_ALWAYS
	@$(call flow_stamp,$@,$(TOP_PLACE_IN))

floorplan-top: $(TOP_OUT)/floorplan/nassa_dsl.odb
place-top: $(TOP_OUT)/place/nassa_dsl.odb

$(TOP_OUT)/floorplan/nassa_dsl.odb: $(TOP_OUT)/stamps/floorplan $(TILE_OUT)/abstract/nassa_tile.lef
	rm -rf $(TOP_OUT)/orfs $(TOP_OUT)/flow
	$(PYTHON) $(FLOW_DIR)/floorplan_top.py --design nassa_dsl --netlist $(TOP_NETLIST) \
	  $(addprefix --lef ,$(STDCELL_LEFS)) --tile-lef $(TILE_OUT)/abstract/nassa_tile.lef --out $(TOP_OUT)/flow
	mkdir -p $(call orfs_results,nassa_dsl)
	cp $(TOP_NETLIST) $(call orfs_results,nassa_dsl)/1_2_yosys.v
	cp $(TOP_SDC) $(call orfs_results,nassa_dsl)/1_2_yosys.sdc
	$(call orfs,nassa_dsl,$(TOP_NETLIST),$(TOP_SDC),do-1_synth do-floorplan)
	$(call keep_stage,nassa_dsl,2_floorplan.odb,floorplan)

$(TOP_OUT)/place/nassa_dsl.odb: $(TOP_OUT)/floorplan/nassa_dsl.odb $(TOP_OUT)/stamps/place
	$(call orfs,nassa_dsl,$(TOP_NETLIST),$(TOP_SDC),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call keep_stage,nassa_dsl,3_place.odb,place)
	cp $(call orfs_reports,nassa_dsl)/nassa_detail_place_timing.rpt $(TOP_OUT)/place/timing.rpt
	head -n 30 $(TOP_OUT)/place/timing.rpt

# ------------------------------------------------------------------------------
# Check and pictures
# ------------------------------------------------------------------------------

check-floorplan:
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --build $(BUILD_DIR) --level tile --level top

check-tile-floorplan:
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --build $(BUILD_DIR) --level tile

# The routed tile is held to the same 62% as the placed one (review R2), and
# must fail a 50% limit.
check-routed-tile: $(TILE_FINAL)/nassa_tile.gds
	$(PYTHON) $(FLOW_DIR)/check_floorplan.py --build $(BUILD_DIR) --level tile --tile-def $(TILE_FINAL)/nassa_tile.def

check-routed-tile-fault: $(TILE_FINAL)/nassa_tile.gds
	@if $(PYTHON) $(FLOW_DIR)/check_floorplan.py --build $(BUILD_DIR) --level tile \
	    --tile-def $(TILE_FINAL)/nassa_tile.def --utilization 0.50 > /dev/null 2>&1; then \
	  echo "check-routed-tile-fault: a 50% limit passed"; exit 1; fi
	@echo "check-routed-tile-fault: a 50% limit fails, as it must"

# The check must fail on a tile with a moved pin, a broken chain or moved lanes.
check-floorplan-faults:
	$(PYTHON) tests/faults/check_floorplan_faults.py $(BUILD_DIR)

pictures: $(IMAGE_DIR)/nassa_tile_placed.png $(IMAGE_DIR)/nassa_dsl_placed.png

# Routed pictures come from the GDS, with the signal metals of each level.
pictures-routed: $(IMAGE_DIR)/nassa_tile_routed.png $(IMAGE_DIR)/nassa_dsl_routed.png

$(IMAGE_DIR)/nassa_tile_routed.png: $(TILE_FINAL)/nassa_tile.gds $(FLOW_DIR)/gds_picture.py
	mkdir -p $(IMAGE_DIR)
	$(PYTHON) $(FLOW_DIR)/gds_picture.py $< $@ --width 800 --top-metal M6

$(IMAGE_DIR)/nassa_dsl_routed.png: $(TOP_OUT)/final/nassa_dsl.gds $(FLOW_DIR)/gds_picture.py
	mkdir -p $(IMAGE_DIR)
	$(PYTHON) $(FLOW_DIR)/gds_picture.py $< $@ --width 1600 --top-metal M7

# Congestion maps read the guides of the last global route of each level,
# with the tracks and tiles of the same stage's DEF.
pictures-congestion: $(IMAGE_DIR)/nassa_tile_congestion.png $(IMAGE_DIR)/nassa_dsl_congestion.png

TECH_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef

$(IMAGE_DIR)/nassa_tile_congestion.png: $(TILE_OUT)/grt/nassa_tile.odb $(FLOW_DIR)/congestion_picture.py
	mkdir -p $(IMAGE_DIR)
	$(PYTHON) $(FLOW_DIR)/congestion_picture.py $(call orfs_results,nassa_tile)/route.guide \
	  $(TILE_OUT)/grt/nassa_tile.def $@ --tech-lef $(TECH_LEF) --layers M2,M3,M4,M5,M6 \
	  --name nassa_tile --width 800

$(IMAGE_DIR)/nassa_dsl_congestion.png: $(TOP_OUT)/grt/nassa_dsl.odb $(FLOW_DIR)/congestion_picture.py
	mkdir -p $(IMAGE_DIR)
	$(PYTHON) $(FLOW_DIR)/congestion_picture.py $(call orfs_results,nassa_dsl)/route.guide \
	  $(TOP_OUT)/grt/nassa_dsl.def $@ --tech-lef $(TECH_LEF) --layers M2,M3,M4,M5,M6,M7 \
	  --macro nassa_tile --macro-lef $(TOP_TILE_VIEWS)/nassa_tile.lef \
	  --name nassa_dsl --width 1600

$(IMAGE_DIR)/nassa_tile_placed.png: $(TILE_OUT)/dplace/nassa_tile.odb $(FLOW_DIR)/picture.py
	mkdir -p $(IMAGE_DIR)
	$(PYTHON) $(FLOW_DIR)/picture.py $(TILE_OUT)/dplace/nassa_tile.def $@ \
	  $(addprefix --lef ,$(STDCELL_LEFS))

$(IMAGE_DIR)/nassa_dsl_placed.png: $(TOP_OUT)/place/nassa_dsl.odb $(FLOW_DIR)/picture.py
	mkdir -p $(IMAGE_DIR)
	$(PYTHON) $(FLOW_DIR)/picture.py $(TOP_OUT)/place/nassa_dsl.def $@ \
	  $(addprefix --lef ,$(STDCELL_LEFS) $(TILE_OUT)/abstract/nassa_tile.lef)
