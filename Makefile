# ==============================================================================
# Makefile : synthesis, checks and sign-off of Nassa-DSL
# ==============================================================================

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/tools.mk

BUILD     := build
BUILD_DIR := $(BUILD)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# Each level takes its RTL list from its design description
json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

TILE_DESIGN := designs/nassa_tile.json
TOP_DESIGN  := design.json
TILE_RTL    := $(if $(wildcard $(TILE_DESIGN)),$(call json_files,$(TILE_DESIGN)),$(wildcard rtl/lib/*.sv rtl/tile/*.sv))
TOP_RTL     := $(if $(wildcard $(TOP_DESIGN)),$(call json_files,$(TOP_DESIGN)),$(wildcard rtl/lib/*.sv rtl/tile/*.sv rtl/top/*.sv))

# ------------------------------------------------------------------------------
# Results shared with the layout flow
# ------------------------------------------------------------------------------
TILE_SYNTH_DIR   := $(BUILD)/nassa_tile/synth
TOP_SYNTH_DIR    := $(BUILD)/nassa_dsl/synth
TILE_NETLIST     := $(TILE_SYNTH_DIR)/nassa_tile.v
TOP_NETLIST      := $(TOP_SYNTH_DIR)/nassa_dsl.v
TILE_SDC         := $(TILE_SYNTH_DIR)/nassa_tile.sdc
TILE_SHIFT_SDC   := $(TILE_SYNTH_DIR)/nassa_tile_shift.sdc
TILE_VIEWS_SDC   := $(TILE_SYNTH_DIR)/nassa_tile_views.sdc
TOP_SDC          := $(TOP_SYNTH_DIR)/nassa_dsl.sdc
TOP_SHIFT_SDC    := $(TOP_SYNTH_DIR)/nassa_dsl_shift.sdc
TOP_VIEWS_SDC    := $(TOP_SYNTH_DIR)/nassa_dsl_views.sdc

TILE_CONSTRAINTS := $(filter-out %_views.sdc,$(wildcard constraints/nassa_tile_*.sdc))
TOP_CONSTRAINTS  := $(filter-out %_views.sdc,$(wildcard constraints/nassa_dsl_*.sdc))

-include flow/flow.mk
-include flow/top.mk
-include flow/handoff.mk
-include flow/dsl16.mk

# Layout flow inputs follow the synthesis results
$(BUILD)/nassa_tile/stamps/floorplan: | $(TILE_NETLIST) $(TILE_SDC)
$(BUILD)/nassa_dsl/stamps/floorplan: | $(TOP_NETLIST) $(TOP_SDC)

# Last database of the tile's CI flow, and what the early checks read
TILE_PLACED_ODB  ?= $(BUILD)/nassa_tile/place/nassa_tile.odb
TILE_EARLY_INPUT ?= $(BUILD)/nassa_tile/place/nassa_tile.def
TOP_EARLY_INPUT  ?= $(TOP_NETLIST)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so stages follow content and not file dates.
# $(call content_stamp,STAMP,FILES,WORDS)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(sort $(2)); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

# Inline the shared constraint files, so that a copy reads alone.
# $(call flatten_sdc,IN,OUT)
define flatten_sdc
	@awk '/^source \[file join \[file dirname \[info script\]\] [^ ]+\]$$/ { \
	        name = $$NF; sub(/\]$$/, "", name); path = "constraints/" name; \
	        while ((getline line < path) > 0) print line; close(path); next } \
	      { print }' $(1) > $(2)
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Constraint copies
# ------------------------------------------------------------------------------
$(TILE_SDC): constraints/nassa_tile_func.sdc constraints/nassa_tile_ports.sdc
	@mkdir -p $(@D)
	$(call flatten_sdc,$<,$@)
$(TILE_SHIFT_SDC): constraints/nassa_tile_shift.sdc constraints/nassa_tile_ports.sdc
	@mkdir -p $(@D)
	$(call flatten_sdc,$<,$@)
$(TILE_VIEWS_SDC): $(TILE_SDC) constraints/nassa_tile_views.sdc
	@mkdir -p $(@D)
	awk -v flat=$(TILE_SDC) '/^source / { while ((getline line < flat) > 0) print line; next } { print }' \
	  constraints/nassa_tile_views.sdc > $@
$(TOP_SDC): constraints/nassa_dsl_func.sdc constraints/nassa_dsl_ports.sdc
	@mkdir -p $(@D)
	$(call flatten_sdc,$<,$@)
$(TOP_SHIFT_SDC): constraints/nassa_dsl_shift.sdc constraints/nassa_dsl_ports.sdc
	@mkdir -p $(@D)
	$(call flatten_sdc,$<,$@)
$(TOP_VIEWS_SDC): $(TOP_SDC) constraints/nassa_dsl_views.sdc
	@mkdir -p $(@D)
	awk -v flat=$(TOP_SDC) '/^source / { while ((getline line < flat) > 0) print line; next } { print }' \
	  constraints/nassa_dsl_views.sdc > $@

# ------------------------------------------------------------------------------
# Top bench
# ------------------------------------------------------------------------------
# The top's bench is the locked bench with the saturation interrupt's tests
# (Nassa-DSL Design Specification, section 14), kept as a patch on it.
TOP_BENCH       := $(BUILD)/bench/top_tb.sv
TOP_BENCH_PATCH := eco/eco1_tb.patch

.PHONY: top-bench
top-bench: $(TOP_BENCH)

$(TOP_BENCH): tb/top_tb.sv $(TOP_BENCH_PATCH)
	@mkdir -p $(@D)
	cp tb/top_tb.sv $@.new
	patch -s --no-backup-if-mismatch $@.new < $(TOP_BENCH_PATCH)
	mv $@.new $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
.PHONY: synth-tile synth-top
synth-tile: $(TILE_NETLIST) $(TILE_SHIFT_SDC) $(TILE_VIEWS_SDC)
synth-top: $(TOP_NETLIST) $(TOP_SHIFT_SDC) $(TOP_VIEWS_SDC)

$(TILE_SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(TILE_RTL) $(TILE_CONSTRAINTS) $(SYNTH_TCL) tools/tools.mk,$(TILE_VTS) $(TILE_SYNTH_OPTIONS) $(TOOL_VERSIONS))

$(TOP_SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_CONSTRAINTS) $(SYNTH_TCL) tools/tools.mk,$(TOP_VTS) $(TOOL_VERSIONS))

$(TILE_NETLIST): $(TILE_SYNTH_DIR)/inputs.sha256 $(TILE_SDC)
	@echo "synthesis: nassa_tile"
	@rm -rf $(TILE_SYNTH_DIR)/reports $(TILE_SYNTH_DIR)/stages
	@start=$$SECONDS; \
	$(call synth_cmd,nassa_tile,$(TILE_SYNTH_DIR),$(TILE_SDC),$(TILE_VTS),$(TILE_SYNTH_OPTIONS),$(TILE_RTL)) \
	  > $(TILE_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH_DIR)/synth.log; exit 1; }; \
	echo "seconds          $$((SECONDS - start))" >> $(TILE_SYNTH_DIR)/summary.txt
	@cat $(TILE_SYNTH_DIR)/summary.txt

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sha256 $(TOP_SDC)
	@echo "synthesis: nassa_dsl, tile as a black box"
	@rm -rf $(TOP_SYNTH_DIR)/reports $(TOP_SYNTH_DIR)/stages
	@start=$$SECONDS; \
	$(call synth_cmd,nassa_dsl,$(TOP_SYNTH_DIR),$(TOP_SDC),$(TOP_VTS),$(call synth_blackbox,nassa_tile),$(TOP_RTL)) \
	  > $(TOP_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1; }; \
	echo "seconds          $$((SECONDS - start))" >> $(TOP_SYNTH_DIR)/summary.txt
	@cat $(TOP_SYNTH_DIR)/summary.txt

# ------------------------------------------------------------------------------
# Equivalence of the tile's placed netlist with its RTL
# ------------------------------------------------------------------------------
TILE_EQUIV_DIR := $(BUILD)/nassa_tile/equiv

.PHONY: equiv-tile
equiv-tile: $(TILE_EQUIV_DIR)/passed

$(TILE_EQUIV_DIR)/inputs.sha256: FORCE | $(TILE_PLACED_ODB) $(TILE_NETLIST)
	$(call content_stamp,$@,$(TILE_PLACED_ODB) $(TILE_NETLIST) $(TILE_RTL) $(EQUIV_INPUTS) tools/tools.mk,$(TILE_VTS) $(EQUIV_WALL) $(TOOL_VERSIONS))

$(TILE_EQUIV_DIR)/passed: $(TILE_EQUIV_DIR)/inputs.sha256
	@rm -f $@
	$(call placed_netlist_cmd,$(TILE_PLACED_ODB),$(TILE_EQUIV_DIR)/nassa_tile.v) > $(TILE_EQUIV_DIR)/write_netlist.log
	$(call equiv_cmd,$(TILE_EQUIV_DIR)/run,nassa_tile,$(TILE_EQUIV_DIR)/nassa_tile.v,$(TILE_SYNTH_DIR)/stages,$(call asap7_ss_libs,$(TILE_VTS)),clk,$(TILE_RTL))
	@touch $@

# ------------------------------------------------------------------------------
# Stage balance of the tile's datapath
# ------------------------------------------------------------------------------
# Every arithmetic stage but the accumulator loop must use at least 60% of the
# period at the slow corner. The same report with a floor of 99% must fail.
STAGE_REPORT := $(BUILD)/nassa_tile/stage_balance.txt

.PHONY: stage-balance stage-balance-fault
stage-balance: $(TILE_PLACED_ODB) $(TILE_SDC)
	$(PYTHON) flow/stage_balance.py --exe $(PNR_EXE) --threads $(THREADS) --odb $(TILE_PLACED_ODB) --sdc $(TILE_SDC) \
	  --report $(STAGE_REPORT)

stage-balance-fault: $(TILE_PLACED_ODB) $(TILE_SDC)
	@if $(PYTHON) flow/stage_balance.py --exe $(PNR_EXE) --threads $(THREADS) --odb $(TILE_PLACED_ODB) --sdc $(TILE_SDC) \
	    --report $(STAGE_REPORT).fault --floor 0.99 > /dev/null 2>&1; then \
	  echo "stage-balance-fault: a 99% floor passed"; exit 1; fi
	@echo "stage-balance-fault: a 99% floor fails, as it must"

# The routed tile is timed with the sign-off command's extraction at SS, which
# must be newer than the routed database. Any loaded net left without
# parasitics fails, and so does a 99% floor.
TILE_ROUTED_ODB      ?= $(TILE_FINAL)/nassa_tile.odb
TILE_SIGNOFF_SPEF    ?= $(BUILD)/signoff/nassa_tile/parasitics/SS.spef
STAGE_ROUTED_REPORT  := $(BUILD)/nassa_tile/stage_balance_routed.txt

stage_balance_routed = $(PYTHON) flow/stage_balance.py --exe $(PNR_EXE) --threads $(THREADS) \
  --odb $(TILE_ROUTED_ODB) --spef $(TILE_SIGNOFF_SPEF) --sdc $(TILE_SDC)

.PHONY: stage-balance-routed stage-balance-routed-fault
stage-balance-routed: $(TILE_SDC)
	@test -f $(TILE_ROUTED_ODB) || { echo "stage-balance-routed: no routed tile $(TILE_ROUTED_ODB)"; exit 1; }
	@test $(TILE_SIGNOFF_SPEF) -nt $(TILE_ROUTED_ODB) || \
	  { echo "stage-balance-routed: $(TILE_SIGNOFF_SPEF) is missing or older than the routed tile"; exit 1; }
	@mkdir -p $(dir $(STAGE_ROUTED_REPORT))
	$(stage_balance_routed) --report $(STAGE_ROUTED_REPORT)

stage-balance-routed-fault: $(TILE_SDC)
	@mkdir -p $(dir $(STAGE_ROUTED_REPORT))
	@rm -f $(STAGE_ROUTED_REPORT).fault
	@if $(stage_balance_routed) --report $(STAGE_ROUTED_REPORT).fault --floor 0.99 > /dev/null 2>&1; then \
	  echo "stage-balance-routed-fault: a 99% floor passed"; exit 1; fi
	@awk '$$2 == "arithmetic" && $$4 ~ /%$$/ && $$6 == "FAIL" { found = 1 } END { exit !found }' \
	  $(STAGE_ROUTED_REPORT).fault 2>/dev/null || \
	  { echo "stage-balance-routed-fault: the check did not fail on the floor"; exit 1; }
	@echo "stage-balance-routed-fault: a 99% floor fails, as it must"

# ------------------------------------------------------------------------------
# Flat timing and clock skew across the hierarchy
# ------------------------------------------------------------------------------
# Both routed netlists are timed as one design with the top's functional SDC,
# each tile copy with the tile's own SPEF, at SS and at FF in a session each.
# Negative slack, a loaded net without parasitics, a missing input or a
# time-out fails. The skew check holds the mean clock arrival of each tile's
# registers to within 27 ps of its column's spine registers. The layouts are
# not rebuilt from here. A tile left without its SPEF, an SDC with 300 ps of
# setup uncertainty and a 1 ps skew limit must each fail.
TILE_FLAT_DIR  := $(BUILD)/nassa_tile/flat
TOP_FLAT_DIR   := $(BUILD)/nassa_dsl/flat
TILE_SPEF      := $(call orfs_results,nassa_tile)/6_final.spef
TOP_SPEF       := $(call orfs_results,nassa_dsl)/6_final.spef
FLAT_FAULT_SDC := $(TOP_FLAT_DIR)/nassa_dsl_uncertainty.sdc

flat_timing = $(PYTHON) flow/flat_timing.py --exe $(PNR_EXE) --threads $(THREADS)
flat_top    = $(flat_timing) --top nassa_dsl --netlist $(TOP_FINAL)/nassa_dsl.v --spef $(TOP_SPEF) \
  --block nassa_tile --block-netlist $(TILE_FINAL)/nassa_tile.v --block-spef $(TILE_SPEF) \
  --compare $(TOP_FINAL)/timing.rpt

# $(call flat_fault,NAME,REASON,OPTIONS): passes only if the check fails on REASON
define flat_fault
	@if $(flat_top) --corner slow $(3) --report $(TOP_FLAT_DIR)/$(1).txt > /dev/null 2>&1; then \
	  echo "$(1): the check passed"; exit 1; fi
	@grep -q "^verdict FAIL.*$(2)" $(TOP_FLAT_DIR)/$(1).txt || { echo "$(1): the check did not fail on $(2)"; exit 1; }
	@echo "$(1): the check fails on $(2), as it must"
endef

.PHONY: flat-timing flat-timing-tile flat-timing-fault clock-skew clock-skew-fault
flat-timing: $(TOP_SDC)
	$(flat_top) --sdc $(TOP_SDC) --corner slow --corner fast --judge timing --report $(TOP_FLAT_DIR)/flat_timing.txt

# The tile alone must agree with its own final report within 3 ps.
flat-timing-tile: $(TILE_SDC)
	$(flat_timing) --top nassa_tile --netlist $(TILE_FINAL)/nassa_tile.v --spef $(TILE_SPEF) --sdc $(TILE_SDC) \
	  --compare $(TILE_FINAL)/timing.rpt --agree-within 3 --corner slow --corner fast --judge timing \
	  --report $(TILE_FLAT_DIR)/flat_timing.txt

flat-timing-fault: $(TOP_SDC)
	$(call flat_fault,flat_timing_no_spef,annotation,--sdc $(TOP_SDC) --judge timing --omit 'gen_col[3].u_south')
	@mkdir -p $(TOP_FLAT_DIR)
	sed 's/^set_clock_uncertainty -setup 27 /set_clock_uncertainty -setup 300 /' $(TOP_SDC) > $(FLAT_FAULT_SDC)
	@grep -q "^set_clock_uncertainty -setup 300 " $(FLAT_FAULT_SDC)
	$(call flat_fault,flat_timing_uncertainty,setup,--sdc $(FLAT_FAULT_SDC) --judge timing)

clock-skew: $(TOP_SDC)
	$(flat_top) --sdc $(TOP_SDC) --corner slow --corner fast --judge skew --report $(TOP_FLAT_DIR)/clock_skew.txt

clock-skew-fault: $(TOP_SDC)
	$(call flat_fault,clock_skew_1ps,skew,--sdc $(TOP_SDC) --judge skew --skew-limit 1)

# Clock arrival at the registers behind each gate of the final top against
# the control region's plain registers (15 ps at SS and FF), the spread of
# fabric_clk's port registers (50 ps at SS) and the top's hold buffers (2,450),
# from the extracted wires with the tiles by their views (specification,
# section 9.2). A 1 ps gate limit must fail.
gate_arrivals = $(PYTHON) flow/gate_arrivals.py --exe $(PNR_EXE) --threads $(THREADS) \
  --netlist $(TOP_FINAL)/nassa_dsl.v --spef $(TOP_SPEF) --sdc $(TOP_SDC) \
  --tile-lib $(TILE_FINAL)/nassa_tile_{corner}.lib

.PHONY: gate-arrivals gate-arrivals-fault
gate-arrivals: $(TOP_SDC)
	$(gate_arrivals) --report $(TOP_FLAT_DIR)/gate_arrivals.txt

gate-arrivals-fault: $(TOP_SDC)
	@if $(gate_arrivals) --gate-limit 1 --report $(TOP_FLAT_DIR)/gate_arrivals_1ps.txt > /dev/null 2>&1; then \
	  echo "gate-arrivals-fault: a 1 ps limit passed"; exit 1; fi
	@grep -q "^verdict FAIL.*gate offset" $(TOP_FLAT_DIR)/gate_arrivals_1ps.txt || \
	  { echo "gate-arrivals-fault: the check did not fail on the gate offset"; exit 1; }
	@echo "gate-arrivals-fault: a 1 ps gate limit fails, as it must"

# ------------------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------------------
# At most 32% of the cells of the tile and of the whole design are SLVT. The
# routed layouts are counted where they exist, else the placed ones, and the
# design's share once the top is placed. A 5% limit must fail.
TILE_PLACED_DEF := $(BUILD)/nassa_tile/place/nassa_tile.def
TOP_PLACED_DEF  := $(BUILD)/nassa_dsl/place/nassa_dsl.def
TILE_VT_DEF      = $(firstword $(wildcard $(BUILD)/nassa_tile/final/nassa_tile.def) $(TILE_PLACED_DEF))
TOP_VT_DEF       = $(firstword $(wildcard $(BUILD)/nassa_dsl/final/nassa_dsl.def $(TOP_PLACED_DEF)))

# Flops behind a clock gate, counted on the synthesized netlists
.PHONY: gate-share region-use
gate-share: $(TILE_NETLIST) $(TOP_NETLIST)
	$(PYTHON) flow/gate_share.py nassa_tile=$(TILE_NETLIST)*12 nassa_dsl=$(TOP_NETLIST)

# The top's own power by kind and its clock gates' duty, from the last whole
# sign-off run of the top
POWER_RUN ?= $(BUILD)/signoff/nassa_dsl

.PHONY: power-split
power-split:
	$(PYTHON) flow/power_split.py $(POWER_RUN)

# Spare cells of both routed levels: at least 0.5 % of the tile's cells and
# 2 % of the top's own (specification, section 13.2), and each control-region
# unit's distance to the nearest spare. A 50 % floor must fail.
SPARE_DIR := $(BUILD)/spares

.PHONY: spare-report spare-report-fault
spare-report:
	$(PYTHON) flow/spare_report.py nassa_tile $(TILE_FINAL)/nassa_tile.def --min-share 0.5 \
	  --report $(SPARE_DIR)/nassa_tile.txt
	$(PYTHON) flow/spare_report.py nassa_dsl $(TOP_FINAL)/nassa_dsl.def --min-share 2 \
	  --report $(SPARE_DIR)/nassa_dsl.txt

spare-report-fault:
	@if $(PYTHON) flow/spare_report.py nassa_dsl $(TOP_FINAL)/nassa_dsl.def --min-share 50 \
	    --report $(SPARE_DIR)/nassa_dsl_50.txt > /dev/null; then \
	  echo "spare-report-fault: a 50 % floor passed"; exit 1; fi
	@echo "spare-report-fault: a 50 % floor fails, as it must"

# Placed cells and utilization of the top's control region and spine
region-use: $(TOP_OUT)/final/nassa_dsl.gds
	NASSA_ODB=$(TOP_OUT)/final/nassa_dsl.odb $(PNR_EXE) -no_init -exit flow/top_region_use.tcl

.PHONY: vt-share vt-share-fault
vt-share: $(TILE_PLACED_DEF)
	$(PYTHON) flow/check_vt.py --tile-def $(TILE_VT_DEF) $(if $(TOP_VT_DEF),--top-def $(TOP_VT_DEF))

vt-share-fault: $(TILE_PLACED_DEF)
	@if $(PYTHON) flow/check_vt.py --tile-def $(TILE_PLACED_DEF) --limit 0.05 > /dev/null; then \
	  echo "vt-share-fault: a 5% limit passed"; exit 1; fi
	@echo "vt-share-fault: a 5% limit fails, as it must"

# ------------------------------------------------------------------------------
# Cell models for netlist simulation
# ------------------------------------------------------------------------------
# Logic cells from the slow-corner Liberty; taps, fillers and decaps hold no
# logic and get empty modules.
CELL_MODELS := $(BUILD)/models/cells.v $(BUILD)/models/physical.v

$(BUILD)/models/cells.v: tools/tools.mk
	@mkdir -p $(@D)
	$(call cell_models_cmd,$@,$(TILE_VTS)) > $(BUILD)/models/cells.log 2>&1

$(BUILD)/models/physical.v:
	@mkdir -p $(@D)
	@for vt in L R SL; do \
	  for cell in TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do \
	    printf 'module %s_ASAP7_75t_%s;\nendmodule\n' $$cell $$vt; \
	  done; \
	done > $@

# ------------------------------------------------------------------------------
# Scan shift through every chain of the placed tile
# ------------------------------------------------------------------------------
# A pattern is shifted through the four chains of the stitched netlist. A copy
# with one scan input tied low must fail.
SCAN_DIR      := $(BUILD)/nassa_tile/scan
SCAN_TB       := tests/scan/scan_shift_tb.sv
TILE_SCAN_NET := $(BUILD)/nassa_tile/place/nassa_tile.v

.PHONY: scan-shift scan-shift-fault
scan-shift: $(CELL_MODELS) $(TILE_PLACED_ODB)
	@mkdir -p $(SCAN_DIR)
	$(call sim4_cmd,scan_shift_tb,$(TILE_SCAN_NET) $(SCAN_TB),$(CELL_MODELS),) > $(SCAN_DIR)/shift.log 2>&1 || true
	@grep "^chain" $(SCAN_DIR)/shift.log || true
	@grep -q "SCAN SHIFT PASS" $(SCAN_DIR)/shift.log || { tail -5 $(SCAN_DIR)/shift.log; exit 1; }

scan-shift-fault: $(CELL_MODELS) $(TILE_PLACED_ODB)
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) tests/scan/break_chain.py $(TILE_SCAN_NET) $(SCAN_DIR)/broken.v
	$(call sim4_cmd,scan_shift_tb,$(SCAN_DIR)/broken.v $(SCAN_TB),$(CELL_MODELS),) > $(SCAN_DIR)/broken.log 2>&1 || true
	@grep -q "SCAN SHIFT FAIL" $(SCAN_DIR)/broken.log || { echo "scan-shift-fault: a broken chain passed"; exit 1; }
	@echo "scan-shift-fault: a broken chain fails, as it must"

# Every chain of the top on its final netlist, with the routed tile: the
# tiles' chains joined north to south, and the top's own two chains, whose
# flops behind clock gates shift only if scan_en holds the gates open.
TOP_SCAN_DIR := $(BUILD)/nassa_dsl/scan
TOP_SCAN_TB  := tests/scan/top_scan_shift_tb.sv
TOP_SCAN_NET := $(TOP_OUT)/final/nassa_dsl.v $(TILE_FINAL)/nassa_tile.v

.PHONY: scan-shift-top scan-shift-top-fault
scan-shift-top: $(CELL_MODELS) $(TOP_OUT)/final/nassa_dsl.gds $(TILE_FINAL)/nassa_tile.gds
	@mkdir -p $(TOP_SCAN_DIR)
	$(call sim4_cmd,top_scan_shift_tb,$(TOP_SCAN_NET) $(TOP_SCAN_TB),$(CELL_MODELS),) > $(TOP_SCAN_DIR)/shift.log 2>&1 || true
	@grep "^chain" $(TOP_SCAN_DIR)/shift.log || true
	@grep -q "SCAN SHIFT PASS" $(TOP_SCAN_DIR)/shift.log || { tail -5 $(TOP_SCAN_DIR)/shift.log; exit 1; }

scan-shift-top-fault: $(CELL_MODELS) $(TOP_OUT)/final/nassa_dsl.gds $(TILE_FINAL)/nassa_tile.gds
	@mkdir -p $(TOP_SCAN_DIR)
	$(PYTHON) tests/scan/break_chain.py $(TOP_OUT)/final/nassa_dsl.v $(TOP_SCAN_DIR)/broken.v
	$(call sim4_cmd,top_scan_shift_tb,$(TOP_SCAN_DIR)/broken.v $(TILE_FINAL)/nassa_tile.v $(TOP_SCAN_TB),$(CELL_MODELS),) > $(TOP_SCAN_DIR)/broken.log 2>&1 || true
	@grep -q "SCAN SHIFT FAIL" $(TOP_SCAN_DIR)/broken.log || { echo "scan-shift-top-fault: a broken chain passed"; exit 1; }
	@echo "scan-shift-top-fault: a broken chain of the top fails, as it must"

# ------------------------------------------------------------------------------
# Tile latency on the netlist
# ------------------------------------------------------------------------------
# The tile bench's workload runs on the latest tile netlist (routed when it
# exists, else placed) and must give a latency of at most 140 cycles with no
# spread. make signoff names the routed netlist of the final stage, the one
# in the GDS, so that it fails there rather than fall back to the placed one.
# The same run judged against 100 cycles must fail.
LATENCY_DIR     := $(BUILD)/nassa_tile/latency
LATENCY_NETLIST  = $(firstword $(wildcard $(TILE_FINAL)/nassa_tile.v) $(TILE_SCAN_NET))
LATENCY_MAX     ?= 140

define latency_judge
	@lat=$$(awk '/^FIGURE latency_cycles/ {print $$3}' $(1)); \
	spread=$$(awk '/^FIGURE latency_spread_cycles/ {print $$3}' $(1)); \
	if ! grep -q "^BENCH PASS" $(1) || [ -z "$$lat" ] || [ -z "$$spread" ]; then \
	  echo "latency: the workload did not pass on $(LATENCY_NETLIST)"; exit 1; fi; \
	echo "latency on $(LATENCY_NETLIST): $$lat cycles, spread $$spread, limit $(2)"; \
	[ "$$lat" -le $(2) ] && [ "$$spread" -eq 0 ]
endef

.PHONY: latency-netlist latency-netlist-fault
latency-netlist: $(CELL_MODELS) $(TILE_PLACED_ODB)
	@test -f "$(LATENCY_NETLIST)" || { echo "latency: no netlist $(LATENCY_NETLIST)"; exit 1; }
	@mkdir -p $(LATENCY_DIR)
	$(call sim4_cmd,tile_tb,$(LATENCY_NETLIST) tb/tile_tb.sv,$(CELL_MODELS),+test=workload +period_ns=0.889) > $(LATENCY_DIR)/workload.log 2>&1 || true
	$(call latency_judge,$(LATENCY_DIR)/workload.log,$(LATENCY_MAX))

latency-netlist-fault: latency-netlist
	@if $(MAKE) --no-print-directory latency-judge-only LATENCY_MAX=100 > /dev/null 2>&1; then \
	  echo "latency-netlist-fault: a 100-cycle limit passed"; exit 1; fi
	@echo "latency-netlist-fault: a 100-cycle limit fails, as it must"

.PHONY: latency-judge-only
latency-judge-only:
	$(call latency_judge,$(LATENCY_DIR)/workload.log,$(LATENCY_MAX))

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------
# No control output of the top may be unknown once both resets have acted, on
# the RTL and on the synthesized netlists. A run without the compute reset
# must fail the same check.
RESET_X_DIR := $(BUILD)/reset_x
RESET_X_TB  := tests/reset_x/reset_x_tb.sv

.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-fault
reset-x: reset-x-rtl reset-x-netlist reset-x-fault


reset-x-rtl:
	@mkdir -p $(RESET_X_DIR)
	$(call sim4_cmd,reset_x_tb,$(TOP_RTL) $(RESET_X_TB),,) > $(RESET_X_DIR)/rtl.log 2>&1 || true
	@grep -q "RESET X CHECK PASS" $(RESET_X_DIR)/rtl.log || { tail -5 $(RESET_X_DIR)/rtl.log; exit 1; }
	@grep "RESET X CHECK" $(RESET_X_DIR)/rtl.log

reset-x-netlist: $(CELL_MODELS) $(TOP_NETLIST) $(TILE_NETLIST)
	$(call sim4_cmd,reset_x_tb,$(TOP_NETLIST) $(TILE_NETLIST) $(RESET_X_TB),$(CELL_MODELS),) > $(RESET_X_DIR)/netlist.log 2>&1 || true
	@grep -q "RESET X CHECK PASS" $(RESET_X_DIR)/netlist.log || { tail -5 $(RESET_X_DIR)/netlist.log; exit 1; }
	@grep "RESET X CHECK" $(RESET_X_DIR)/netlist.log

reset-x-fault:
	@mkdir -p $(RESET_X_DIR)
	$(call sim4_cmd,reset_x_tb,$(TOP_RTL) $(RESET_X_TB),,+skip_compute_reset) > $(RESET_X_DIR)/fault.log 2>&1 || true
	@grep -q "RESET X CHECK FAIL" $(RESET_X_DIR)/fault.log || { echo "reset-x-fault: the check passed without the compute reset"; exit 1; }
	@echo "reset-x-fault: the check fails without the compute reset, as it must"

# ------------------------------------------------------------------------------
# Reset stepping across the clock crossings
# ------------------------------------------------------------------------------
# rst_n, fabric_rst_n and both together, each at its minimum length, are
# stepped through every cycle of a configuration write and its answer and of
# one round of the status copy, a few cycles either side, with every run
# started from a random register state. Each seed gives another fabric clock
# phase. Each RTL copy with a reset bug must fail the run for its own reason.
RESET_STEP_DIR   := $(BUILD)/reset_step
RESET_STEP_TB    := tests/reset_step/reset_step_tb.sv
RESET_STEP_SEEDS ?= 1 2
RESET_STEP_BUGS  := stale_answer fabric_clear

.PHONY: reset-step reset-step-fault
reset-step:
	@mkdir -p $(RESET_STEP_DIR)
	@for seed in $(RESET_STEP_SEEDS); do \
	  log=$(RESET_STEP_DIR)/seed_$$seed.log; \
	  $(call sim_random_cmd,reset_step_tb,$(TOP_RTL) $(RESET_STEP_TB),nassa_dsl,$$seed,+seed=$$seed) > $$log 2>&1 || true; \
	  grep "^sweep\|^FIGURE" $$log || true; \
	  grep -q "RESET STEP PASS" $$log || { grep "^FAIL\|RESET STEP" $$log | head -20 || tail -5 $$log; exit 1; }; \
	  grep "RESET STEP PASS" $$log; \
	done

reset-step-fault:
	@mkdir -p $(RESET_STEP_DIR)
	@for bug in $(RESET_STEP_BUGS); do \
	  copy=$(RESET_STEP_DIR)/$$bug; \
	  rm -rf $$copy; \
	  $(PYTHON) tests/reset_step/break_reset.py $(TOP_DESIGN) $$copy --bug $$bug || exit 1; \
	  $(call sim_random_cmd,reset_step_tb,$(addprefix $$copy/,$(TOP_RTL)) $(RESET_STEP_TB),nassa_dsl,1,+seed=1) \
	    > $$copy.log 2>&1 || true; \
	  grep -q "RESET STEP FAIL" $$copy.log || { echo "reset-step-fault: $$bug passed"; exit 1; }; \
	  grep "^FAIL" $$copy.log > $$copy.failures || true; \
	  grep -qF -f $$copy/reason.txt $$copy.failures || \
	    { echo "reset-step-fault: $$bug did not fail on '$$(cat $$copy/reason.txt)'"; exit 1; }; \
	  echo "reset-step-fault: $$bug fails on '$$(cat $$copy/reason.txt)', as it must: $$(grep 'RESET STEP FAIL' $$copy.log)"; \
	done

# ------------------------------------------------------------------------------
# Order of the synchronizers in the configuration crossing
# ------------------------------------------------------------------------------
# A module bench of the crossing and the configuration registers, whose
# synchronizer model resolves in two or three edges, chosen per instance: a
# fabric reset alone must never apply the last configuration write, for
# every pair of latencies of the write toggle's and the link reset's
# synchronizers. Each RTL copy with an order bug must fail it for its reason.
CDC_ORDER_DIR   := $(BUILD)/cdc_order
CDC_ORDER_TB    := tests/cdc_order/sync_latency.sv tests/cdc_order/cdc_order_tb.sv
CDC_ORDER_RTL   := rtl/lib/lib_clock_gate.sv rtl/top/dsl_cdc.sv rtl/top/dsl_config.sv
CDC_ORDER_BUGS  := toggle_clear take_block

.PHONY: cdc-order cdc-order-fault
cdc-order:
	@mkdir -p $(CDC_ORDER_DIR)
	@$(call sim4_cmd,cdc_order_tb,$(CDC_ORDER_RTL) $(CDC_ORDER_TB),,) > $(CDC_ORDER_DIR)/cdc_order.log 2>&1 || true
	@grep "^FIGURE" $(CDC_ORDER_DIR)/cdc_order.log || true
	@grep -q "CDC ORDER PASS" $(CDC_ORDER_DIR)/cdc_order.log || \
	  { grep "^FAIL\|CDC ORDER" $(CDC_ORDER_DIR)/cdc_order.log | head -20 || tail -5 $(CDC_ORDER_DIR)/cdc_order.log; exit 1; }
	@grep "CDC ORDER PASS" $(CDC_ORDER_DIR)/cdc_order.log

cdc-order-fault:
	@mkdir -p $(CDC_ORDER_DIR)
	@for bug in $(CDC_ORDER_BUGS); do \
	  copy=$(CDC_ORDER_DIR)/$$bug; \
	  rm -rf $$copy; \
	  $(PYTHON) tests/reset_step/break_reset.py $(TOP_DESIGN) $$copy --bug $$bug || exit 1; \
	  $(call sim4_cmd,cdc_order_tb,$(addprefix $$copy/,$(CDC_ORDER_RTL)) $(CDC_ORDER_TB),,) > $$copy.log 2>&1 || true; \
	  grep -q "CDC ORDER FAIL" $$copy.log || { echo "cdc-order-fault: $$bug passed"; exit 1; }; \
	  grep "^FAIL" $$copy.log > $$copy.failures || true; \
	  grep -qF -f $$copy/reason.txt $$copy.failures || \
	    { echo "cdc-order-fault: $$bug did not fail on '$$(cat $$copy/reason.txt)'"; exit 1; }; \
	  echo "cdc-order-fault: $$bug fails on '$$(cat $$copy/reason.txt)', as it must: $$(grep 'CDC ORDER FAIL' $$copy.log)"; \
	done

# ------------------------------------------------------------------------------
# Module proofs of the top's surviving mutants
# ------------------------------------------------------------------------------
# Mutants 0, 1 and 6 of the top's draw survive the bench. Each is proved to
# change no output of its module on a miter of the module and a copy that
# tests/proofs/mutate.py writes from the committed RTL. Mutant 6 holds only
# under the tile's bank-held rule, which its harness assumes. The sequencer's
# gates run on the multiclock model with scan_en at 0. The reach task of each
# harness must reach its cover points under the same assumptions. Every task
# must end in PASS. Mutant 6 without its rule and the caught mutant 23 on
# mutant 1's miter must each end in FAIL on the equality of the outputs.
SBY             ?= sby
PROOF_DIR       := $(BUILD)/proofs
SURVIVORS       := 0 1 6
SURVIVOR_FAULTS := 6:6:no_rule 1:23:proof

# $(call sby_task,HARNESS,MUTANT,TASK,RUN): one task of a harness on a mutant,
# leaving its first status word in $$status and its wall time in $$seconds
define sby_task
	$(PYTHON) tests/proofs/mutate.py $(2) $(PROOF_DIR)/mutants/$(2) > /dev/null || exit 1; \
	rm -rf $(PROOF_DIR)/$(4) $(PROOF_DIR)/$(4).log; \
	start=$$(date +%s.%N); \
	PROOF_MUTANTS=$(PROOF_DIR)/mutants/$(2) $(SBY) -f -d $(PROOF_DIR)/$(4) tests/proofs/survivor_$(1).sby $(3) \
	  > $(PROOF_DIR)/$(4).log 2>&1 || true; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	status=$$(awk '{ print $$1; exit }' $(PROOF_DIR)/$(4)/status 2>/dev/null || true); \
	status=$${status:-ERROR}
endef

.PHONY: survivor-proofs survivor-proofs-fault
survivor-proofs:
	@command -v $(SBY) > /dev/null || { echo "survivor-proofs: $(SBY) is not installed"; exit 1; }
	@mkdir -p $(PROOF_DIR)
	@rm -f $(PROOF_DIR)/summary.new; \
	failed=0; \
	for number in $(SURVIVORS); do \
	  for task in proof reach; do \
	    run=survivor_$${number}_$$task; \
	    $(call sby_task,$$number,$$number,$$task,$$run); \
	    printf '%-18s %-8s %6s s\n' $$run $$status $$seconds | tee -a $(PROOF_DIR)/summary.new; \
	    [ $$status = PASS ] || { grep "summary:\|ERROR" $(PROOF_DIR)/$$run.log | tail -5 || true; failed=1; }; \
	  done; \
	done; \
	mv $(PROOF_DIR)/summary.new $(PROOF_DIR)/summary.txt; \
	exit $$failed

survivor-proofs-fault:
	@command -v $(SBY) > /dev/null || { echo "survivor-proofs-fault: $(SBY) is not installed"; exit 1; }
	@mkdir -p $(PROOF_DIR)
	@for fault in $(SURVIVOR_FAULTS); do \
	  IFS=: read -r harness mutant task <<< "$$fault"; \
	  run=survivor_$${harness}_mutant_$${mutant}_$$task; \
	  $(call sby_task,$$harness,$$mutant,$$task,$$run); \
	  [ $$status = FAIL ] || { echo "survivor-proofs-fault: $$run ended in $$status, not FAIL"; exit 1; }; \
	  grep -q "failed assertion survivor_$$harness\.outputs_equal " $(PROOF_DIR)/$$run.log || \
	    { echo "survivor-proofs-fault: $$run did not fail on outputs_equal"; exit 1; }; \
	  echo "survivor-proofs-fault: $$run fails, as it must ($$seconds s): $$(grep -o 'failed assertion .*' $(PROOF_DIR)/$$run.log | head -1)"; \
	done

# ------------------------------------------------------------------------------
# Module proofs of the derivative's surviving mutants
# ------------------------------------------------------------------------------
# Mutants 0, 5, 24 and 28 of nassa_dsl16's draw survive its bench. The first
# three are the same changes as the top's mutants 0, 6 and 1 on other
# instances, proved by the same harnesses; 28 holds only behind the tile's
# own sequencer, which its harness includes under the tile's input rules.
# Mutant 12 inverts one accumulator gate's clock pin and has no proof: it
# shows only in a result word while its valid is 0 (specification, section
# 15). Every task must end in PASS,
# and mutant 5 without its rule, the caught mutant 4 on mutant 24's miter and
# mutant 28's change on color 0 must each end in FAIL on the outputs.
# The derivative's mutant and the harness that proves it; the top's harnesses
# serve where the change is the same.
DSL16_SURVIVORS       := 0:survivor_0 5:survivor_6 24:survivor_1 28:dsl16_survivor_28
DSL16_SURVIVOR_FAULTS := survivor_6:5:no_rule survivor_1:4:proof dsl16_survivor_28:28_color0:bmc
DSL16_PROOF_DIR       := $(BUILD)/proofs_dsl16

# $(call sby_task_dsl16,HARNESS,MUTANT,TASK,RUN): as sby_task, on the
# derivative's draw, with the harness named in full
define sby_task_dsl16
	$(PYTHON) tests/proofs/mutate.py --design nassa_dsl16 $(2) $(DSL16_PROOF_DIR)/mutants/$(2) > /dev/null || exit 1; \
	rm -rf $(DSL16_PROOF_DIR)/$(4) $(DSL16_PROOF_DIR)/$(4).log; \
	start=$$(date +%s.%N); \
	PROOF_MUTANTS=$(DSL16_PROOF_DIR)/mutants/$(2) $(SBY) -f -d $(DSL16_PROOF_DIR)/$(4) \
	  tests/proofs/$(1).sby $(3) > $(DSL16_PROOF_DIR)/$(4).log 2>&1 || true; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	status=$$(awk '{ print $$1; exit }' $(DSL16_PROOF_DIR)/$(4)/status 2>/dev/null || true); \
	status=$${status:-ERROR}
endef

.PHONY: survivor-proofs-dsl16 survivor-proofs-dsl16-fault
survivor-proofs-dsl16:
	@command -v $(SBY) > /dev/null || { echo "survivor-proofs-dsl16: $(SBY) is not installed"; exit 1; }
	@mkdir -p $(DSL16_PROOF_DIR)
	@rm -f $(DSL16_PROOF_DIR)/summary.new; \
	failed=0; \
	for pair in $(DSL16_SURVIVORS); do \
	  IFS=: read -r number harness <<< "$$pair"; \
	  for task in proof reach; do \
	    run=mutant_$${number}_$$task; \
	    $(call sby_task_dsl16,$$harness,$$number,$$task,$$run); \
	    printf '%-24s %-20s %-8s %6s s\n' $$run $$harness $$status $$seconds | tee -a $(DSL16_PROOF_DIR)/summary.new; \
	    [ $$status = PASS ] || { grep "summary:\|ERROR" $(DSL16_PROOF_DIR)/$$run.log | tail -5 || true; failed=1; }; \
	  done; \
	done; \
	mv $(DSL16_PROOF_DIR)/summary.new $(DSL16_PROOF_DIR)/summary.txt; \
	exit $$failed

survivor-proofs-dsl16-fault:
	@command -v $(SBY) > /dev/null || { echo "survivor-proofs-dsl16-fault: $(SBY) is not installed"; exit 1; }
	@mkdir -p $(DSL16_PROOF_DIR)
	@for fault in $(DSL16_SURVIVOR_FAULTS); do \
	  IFS=: read -r harness mutant task <<< "$$fault"; \
	  run=$${harness}_mutant_$${mutant}_$$task; \
	  $(call sby_task_dsl16,$$harness,$$mutant,$$task,$$run); \
	  [ $$status = FAIL ] || { echo "survivor-proofs-dsl16-fault: $$run ended in $$status, not FAIL"; exit 1; }; \
	  grep -q "failed assertion .*outputs_equal" $(DSL16_PROOF_DIR)/$$run.log || \
	    { echo "survivor-proofs-dsl16-fault: $$run did not fail on outputs_equal"; exit 1; }; \
	  echo "survivor-proofs-dsl16-fault: $$run fails, as it must ($$seconds s): $$(grep -o 'failed assertion .*' $(DSL16_PROOF_DIR)/$$run.log | head -1)"; \
	done

# ------------------------------------------------------------------------------
# Module proofs of the top's clock gates
# ------------------------------------------------------------------------------
# Each module that release 1.2 gates is proved to give the outputs of its
# release 1.1 copy in every cycle with scan_en at 0, on a miter under
# tests/gating whose reference copies tests/gating/make_reference.py writes
# from git. The gates run on the multiclock model, both clocks of dsl_cdc
# free. The reach task of each harness must open and shut every gate. Every
# task must end in PASS, and each fault that tests/gating/break_gate.py puts
# into one gate's enable must end in FAIL on the equality of the outputs.
# Every task is one solver process, at most GATING_JOBS at once.
GATING_DIR     := $(BUILD)/gating
GATING_RTL     ?= rtl/top
GATING_JOBS    ?= 4
GATING_MODULES := ahb_regs cdc config command sequencer credits
GATING_TASKS   := proof reach
GATING_RUNS    := $(foreach module,$(GATING_MODULES),$(addprefix gating_$(module)_,$(GATING_TASKS)))
GATING_FAULTS  := config_take:config:proof data_any_phase:ahb_regs:proof used_no_return:credits:proof \
                  stride_no_restart:sequencer:bmc copy_no_reset:cdc:proof entry_any_push:command:proof

# $(call gating_task,HARNESS,TASK,RUN,RTL): one task of a harness on the
# release 1.2 files in RTL, leaving its first status word in $$status and its
# wall time in $$seconds
define gating_task
	rm -rf $(GATING_DIR)/$(3) $(GATING_DIR)/$(3).log; \
	start=$$(date +%s.%N); \
	GATING_RTL=$(4) $(SBY) -j 1 -f -d $(GATING_DIR)/$(3) tests/gating/gating_$(1).sby $(2) \
	  > $(GATING_DIR)/$(3).log 2>&1 || true; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	status=$$(awk '{ print $$1; exit }' $(GATING_DIR)/$(3)/status 2>/dev/null || true); \
	status=$${status:-ERROR}
endef

.PHONY: gating-proofs gating-proofs-fault gating-force
gating-force:

$(GATING_DIR)/gating_%.result: gating-force
	@run=gating_$*; task=$${run##*_}; harness=$${run%_*}; harness=$${harness#gating_}; \
	$(call gating_task,$$harness,$$task,$$run,$(GATING_RTL)); \
	printf '%-24s %-8s %7s s\n' $$run $$status $$seconds > $@; \
	cat $@

gating-proofs:
	@command -v $(SBY) > /dev/null || { echo "gating-proofs: $(SBY) is not installed"; exit 1; }
	@mkdir -p $(GATING_DIR)
	@rm -f $(GATING_DIR)/*.result $(GATING_DIR)/summary.txt
	@$(MAKE) --no-print-directory -j $(GATING_JOBS) $(addprefix $(GATING_DIR)/,$(addsuffix .result,$(GATING_RUNS)))
	@failed=0; \
	for run in $(GATING_RUNS); do \
	  result=$$(cat $(GATING_DIR)/$$run.result 2>/dev/null || printf '%-24s %-8s' $$run MISSING); \
	  echo "$$result" >> $(GATING_DIR)/summary.txt; \
	  [ "$$(awk '{ print $$2 }' <<< "$$result")" = PASS ] || { \
	    failed=1; grep "summary:\|ERROR" $(GATING_DIR)/$$run.log 2>/dev/null | tail -5 || true; }; \
	done; \
	echo "gating-proofs: $(GATING_DIR)/summary.txt"; cat $(GATING_DIR)/summary.txt; \
	exit $$failed

gating-proofs-fault:
	@command -v $(SBY) > /dev/null || { echo "gating-proofs-fault: $(SBY) is not installed"; exit 1; }
	@mkdir -p $(GATING_DIR)
	@for fault in $(GATING_FAULTS); do \
	  IFS=: read -r name harness task <<< "$$fault"; \
	  run=gating_$${harness}_fault_$$name; \
	  $(PYTHON) tests/gating/break_gate.py $$name $(GATING_RTL) $(GATING_DIR)/faults/$$name > /dev/null || exit 1; \
	  $(call gating_task,$$harness,$$task,$$run,$(GATING_DIR)/faults/$$name); \
	  [ $$status = FAIL ] || { echo "gating-proofs-fault: $$run ended in $$status, not FAIL"; exit 1; }; \
	  grep -q "failed assertion gating_$$harness\.outputs_equal " $(GATING_DIR)/$$run.log || \
	    { echo "gating-proofs-fault: $$run did not fail on outputs_equal"; exit 1; }; \
	  echo "gating-proofs-fault: $$run fails, as it must ($$seconds s): $$(grep -o 'failed assertion .*' $(GATING_DIR)/$$run.log | head -1)"; \
	done

# ------------------------------------------------------------------------------
# Port paths into the tiles
# ------------------------------------------------------------------------------
# Hold at FF and setup at SS at every tile's stream and reset inputs, at the
# top and in the tile alone, and the hold and setup that the tile must keep in
# hand for the top (specification, section 15.11). A missing SPEF must fail.
PORT_MARGINS_DIR := $(BUILD)/port_margins
port_margins = MARGIN_TOP=nassa_dsl MARGIN_TOP_NETLIST=$(TOP_FINAL)/nassa_dsl.v MARGIN_TOP_SPEF=$(1) \
  MARGIN_TOP_SDC=$(TOP_SDC) MARGIN_TILE_LIB='$(TILE_FINAL)/nassa_tile_{corner}.lib' \
  MARGIN_TILE_NETLIST=$(TILE_FINAL)/nassa_tile.v MARGIN_TILE_SPEF=$(TILE_SPEF) MARGIN_TILE_SDC=$(TILE_SDC) \
  $(PYTHON) flow/port_margins.py --exe $(PNR_EXE) --threads $(THREADS) --report $(2)

.PHONY: port-margins port-margins-fault
port-margins: $(TOP_SDC) $(TILE_SDC)
	@mkdir -p $(PORT_MARGINS_DIR)
	$(call port_margins,$(TOP_SPEF),$(PORT_MARGINS_DIR)/port_margins.txt)

port-margins-fault: $(TOP_SDC) $(TILE_SDC)
	@mkdir -p $(PORT_MARGINS_DIR)
	@if $(call port_margins,$(PORT_MARGINS_DIR)/missing.spef,$(PORT_MARGINS_DIR)/port_margins_fault.txt) \
	    > $(PORT_MARGINS_DIR)/fault.log 2>&1; then \
	  echo "port-margins-fault: a missing SPEF passed"; exit 1; fi
	@echo "port-margins-fault: a missing SPEF fails, as it must"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
FRONT_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: early early-tile early-top front front-tile front-top signoff
early: early-tile early-top

$(BUILD)/nassa_tile/place/nassa_tile.def: $(TILE_PLACED_ODB)

early-tile: $(TILE_EARLY_INPUT)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/nassa_tile.toml --early $(TILE_EARLY_INPUT)

early-top: $(TOP_EARLY_INPUT) $(TOP_BENCH)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/nassa_dsl.toml --early $(TOP_EARLY_INPUT)

front: front-tile front-top

front-tile:
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/nassa_tile.toml --only $(FRONT_CHECKS)

front-top: $(TOP_BENCH)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/nassa_dsl.toml --only $(FRONT_CHECKS)

# Both levels and the derivative from the committed files to GDS, the whole
# sign-off run of each, then the project's own checks with their fault
# cases, on the top's layouts and on the derivative. The tile's run must end
# before the others, whose levels check reads it, and before the routed stage
# balance, which reads its extraction. The preparation of a flat top for the
# mutants' proofs takes some 22 GB at twelve tiles and more at sixteen, so
# the derivative's run starts once the top's has judged its mutants, and the
# own checks, whose flat timing sessions are large too, once the derivative's
# has. An open or failed verdict does not stop the own checks, but fails the
# target at the end. SIGNOFF_FLAGS=--release runs the release bars.
SIGNOFF_FLAGS ?=
SIGNOFF_LOG_TOP   := $(BUILD)/signoff_nassa_dsl.log
SIGNOFF_LOG_DSL16 := $(BUILD)/signoff_nassa_dsl16.log

# $(call signoff_wait_mutants,PID,LOG): until that run has judged its mutants
signoff_wait_mutants = while kill -0 $(1) 2> /dev/null && ! grep -q "^[A-Z]* *mutants " $(2); do sleep 20; done

signoff:
	$(MAKE) --no-print-directory final-tile views-tile
	@status=0; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/nassa_tile.toml || status=1; \
	$(MAKE) --no-print-directory final-top views-top top-bench dsl16 || exit 1; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/nassa_dsl.toml > $(SIGNOFF_LOG_TOP) 2>&1 & top=$$!; \
	$(call signoff_wait_mutants,$$top,$(SIGNOFF_LOG_TOP)); \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/nassa_dsl16.toml > $(SIGNOFF_LOG_DSL16) 2>&1 & dsl16=$$!; \
	$(call signoff_wait_mutants,$$dsl16,$(SIGNOFF_LOG_DSL16)); \
	$(MAKE) --no-print-directory -k check-floorplan check-floorplan-faults check-routed-tile \
	  check-routed-tile-fault vt-share vt-share-fault stage-balance stage-balance-fault \
	  stage-balance-routed stage-balance-routed-fault \
	  latency-netlist latency-netlist-fault scan-shift scan-shift-fault scan-shift-top scan-shift-top-fault \
	  reset-x reset-step reset-step-fault cdc-order cdc-order-fault \
	  survivor-proofs survivor-proofs-fault gating-proofs gating-proofs-fault \
	  flat-timing flat-timing-fault clock-skew clock-skew-fault gate-arrivals gate-arrivals-fault \
	  handoff gate-share region-use power-split spare-report spare-report-fault port-margins port-margins-fault \
	  LATENCY_NETLIST=$(TILE_FINAL)/nassa_tile.v || status=1; \
	wait $$top || status=1; cat $(SIGNOFF_LOG_TOP); \
	$(MAKE) --no-print-directory -k dsl16-checks survivor-proofs-dsl16 survivor-proofs-dsl16-fault || status=1; \
	wait $$dsl16 || status=1; cat $(SIGNOFF_LOG_DSL16); \
	exit $$status

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# Both syntheses and the tile's front end run first, then three lanes side by
# side, each in its own make so that no job server reaches the layout flow.
# The derivative's front end follows the top's in the same lane, since each
# prepares its flat top for the mutants' proofs in 22 GB or more.
# The derivative's sources are written first in lane 2, which starts long
# before lane 1 reaches them.
# The tile's mutants run alone because the sign-off command gives each
# equivalence proof a fixed CPU time, which one proof overran on the loaded
# machine. A failed synthesis or placement stops its lane, and every step that
# did not pass counts as failed.
CI_DIR    := $(BUILD)/ci
CI_GATES  := synth-tile synth-top place-tile
CI_LANE_0 := synth-tile synth-top front-tile
CI_LANE_1 := front-top front-dsl16
CI_LANE_2 := dsl16-src early-top early-dsl16 reset-x reset-step reset-step-fault cdc-order cdc-order-fault \
  survivor-proofs survivor-proofs-fault \
  survivor-proofs-dsl16 survivor-proofs-dsl16-fault gating-proofs gating-proofs-fault
CI_LANE_3 := place-tile check-tile-floorplan equiv-tile stage-balance stage-balance-fault vt-share vt-share-fault scan-shift scan-shift-fault latency-netlist latency-netlist-fault early-tile
CI_STEPS  := $(CI_LANE_0) $(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3)

.PHONY: ci
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory ci-lane-0; \
	$(MAKE) --no-print-directory ci-lane-1 & \
	$(MAKE) --no-print-directory ci-lane-2 & \
	$(MAKE) --no-print-directory ci-lane-3 & \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  result=$$(cat $(CI_DIR)/$$step.result 2>/dev/null || echo "not run"); \
	  printf '%-20s %s\n' "$$step" "$$result"; \
	  if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$((SECONDS - start)) s"; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

ci-lane-%:
	@for step in $(CI_LANE_$*); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/$$step.log 2>&1; then \
	    echo passed > $(CI_DIR)/$$step.result; \
	    echo "== $$step passed ($$((SECONDS - start)) s)"; \
	  else \
	    echo failed > $(CI_DIR)/$$step.result; \
	    echo "== $$step FAILED ($$((SECONDS - start)) s), last lines of $(CI_DIR)/$$step.log:"; \
	    tail -30 $(CI_DIR)/$$step.log; \
	    case " $(CI_GATES) " in *" $$step "*) exit 0 ;; esac; \
	  fi; \
	done

# ------------------------------------------------------------------------------
# Everything from committed files
# ------------------------------------------------------------------------------
.PHONY: all
all: synth-tile synth-top place-tile equiv-tile stage-balance vt-share scan-shift latency-netlist early front reset-x reset-step

# ------------------------------------------------------------------------------
# Help
# ------------------------------------------------------------------------------
.PHONY: help
help:
	@echo "all                    every result below, from committed files"
	@echo "synth-tile synth-top   synthesis of each level"
	@echo "equiv-tile             tile's placed netlist against its RTL"
	@echo "reset-x                four-state reset check, RTL and netlists"
	@echo "reset-step             resets stepped through the crossings, RTL"
	@echo "survivor-proofs        module proofs of the top's surviving mutants"
	@echo "gating-proofs          module proofs of the top's clock gates against release 1.1"
	@echo "gating-proofs-fault    the same proofs must fail on wrong gate enables"
	@echo "stage-balance          worst path of each datapath stage of the placed tile"
	@echo "stage-balance-routed   the same on the routed tile, sign-off extraction at SS"
	@echo "check-routed-tile      routed tile's outline, 62% utilization, pins, chains"
	@echo "flat-timing            both routed levels timed as one design, SS and FF"
	@echo "clock-skew             tile registers against their spine registers"
	@echo "gate-arrivals          each clock gate's registers, fabric_clk spread, hold buffers"
	@echo "vt-share               SLVT share of the tile and of the design"
	@echo "gate-share             flops behind a clock gate, synthesized netlists"
	@echo "region-use             placed cells and use of the top's regions"
	@echo "power-split            the top's own power by kind, gate duty (POWER_RUN)"
	@echo "scan-shift             shift through every scan chain of the tile"
	@echo "scan-shift-top         shift through every scan chain of the top, gates held open"
	@echo "latency-netlist        tile latency on its latest netlist"
	@echo "early                  sign-off's early checks on both levels"
	@echo "front                  sign-off's front end on both levels"
	@echo "ci                     every CI step, counted"
	@echo "views-tile views-top   LEF and Liberty views of each routed level"
	@echo "handoff                hand-off files of both routed levels, checked"
	@echo "signoff                both levels and the derivative to GDS, sign-off and own checks"
	@echo "top-bench              the top's bench: the locked bench with the saturation tests"
	@echo "cdc-order              fabric reset against synchronizers of two and three edges"
	@echo "dsl16                  the derivative nassa_dsl16: GDS, LEF, Liberty, netlist, SPEF, SDC"
	@echo "dsl16-checks           the own checks on the derivative, with their fault cases"
	@echo "port-margins           hold and setup at the tiles' stream and reset inputs, top and tile"
	@echo "spare-report           spare cells of both levels, reach at the top"
