# ==============================================================================
# handoff.mk : hand-off files of both routed levels and their checks
# ==============================================================================

HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
HANDOFF_REPORTS := $(HANDOFF_DIR)/reports
HANDOFF_THREADS ?= 2
ifndef HANDOFF_RUN
HANDOFF_RUN := handoff-$(shell date -u +%Y%m%dT%H%M%SZ)
endif
export HANDOFF_RUN

# Routing layers that each level uses whole: signal routing to M6 in the
# tile, and to M7 with the power grid on M8 and M9 at the top
HANDOFF_TILE_BLOCKED := M1 M2 M3 M4 M5 M6
HANDOFF_TOP_BLOCKED  := M1 M2 M3 M4 M5 M6 M7 M8 M9

# The layouts are taken as they stand: the final stage and the stages before
# it are never redone from here, only the views of a newer GDS.
HANDOFF_KEEP := -o $(TILE_OUT)/route/nassa_tile.odb -o $(TILE_OUT)/stamps/final \
  -o $(TOP_OUT)/route/nassa_dsl.odb -o $(TOP_OUT)/stamps/eco -o $(TOP_OUT)/eco/nassa_dsl.odb \
  -o $(TOP_OUT)/stamps/final

# $(call handoff_inputs,LEVEL,OUT): routed database, layout, netlist, GDS, SPEF, floorplan
handoff_inputs = $(addprefix $(2)/final/$(1).,odb def gds v) \
  $(call orfs_results,$(1))/6_final.odb $(call orfs_results,$(1))/6_final.spef $(2)/flow/floorplan.json

# The SDC check times each mode at each corner twice: the project's SDC in the
# timer that the sign-off command runs, on the routed layout, and the hand-off
# files in plain OpenSTA, as a chip team reads them.
HANDOFF_PROJECT_TIMER ?= openroad
HANDOFF_TIMER         ?= sta

handoff_sdc = $(PYTHON) flow/handoff_sdc.py --project-exe $(HANDOFF_PROJECT_TIMER) --handoff-exe $(HANDOFF_TIMER) \
  --jobs $(HANDOFF_THREADS) $(addprefix --lef ,$(TECH_LEF) $(STDCELL_LEFS))
handoff_sdc_tile = $(handoff_sdc) --design nassa_tile --vts $(TILE_VTS) --def $(TILE_FINAL)/nassa_tile.def \
  --spef $(call orfs_results,nassa_tile)/6_final.spef --netlist $(HANDOFF_DIR)/nassa_tile/nassa_tile.v \
  $(foreach corner,SS FF,--handoff-spef $(corner)=$(HANDOFF_DIR)/nassa_tile/nassa_tile_$(corner).spef)
handoff_sdc_top = $(handoff_sdc) --design nassa_dsl --vts $(TOP_VTS) --def $(TOP_FINAL)/nassa_dsl.def \
  --lef $(TOP_TILE_VIEWS)/nassa_tile.lef \
  --spef $(call orfs_results,nassa_dsl)/6_final.spef --netlist $(HANDOFF_DIR)/nassa_dsl/nassa_dsl.v \
  $(foreach corner,SS FF,--handoff-spef $(corner)=$(HANDOFF_DIR)/nassa_dsl/nassa_dsl_$(corner).spef) \
  --macro-lib SS=$(TOP_TILE_VIEWS)/nassa_tile_slow.lib --macro-lib FF=$(TOP_TILE_VIEWS)/nassa_tile_fast.lib \
  $(foreach corner,SS FF,--handoff-macro-lib $(corner)=$(HANDOFF_DIR)/nassa_tile/nassa_tile_$(corner).lib)

HANDOFF_STEPS := handoff-tile handoff-top handoff-sdc-fault handoff-check-fault

.PHONY: handoff handoff-inputs handoff-views $(HANDOFF_STEPS)

# Without inputs or views nothing can be checked. Past them every step runs,
# so that a failing level still leaves the other checks and fault cases run,
# and the failures are listed again at the end.
handoff:
	@start=$$SECONDS; failed=""; \
	$(MAKE) --no-print-directory handoff-inputs; \
	$(MAKE) --no-print-directory handoff-views; \
	mkdir -p $(HANDOFF_REPORTS); \
	for step in $(HANDOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step 2>&1 | tee $(HANDOFF_REPORTS)/$$step.log || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "handoff: $(HANDOFF_RUN) in $(HANDOFF_DIR), $$((SECONDS - start)) s, FAILED in$$failed"; \
	  for step in $$failed; do \
	    grep -h "FAIL\|failed its checks\|\*\*\*" $(HANDOFF_REPORTS)/$$step.log \
	      | sed "/^$$step:/!s/^/$$step: /; s/^/  /" || echo "  $$step: see $(HANDOFF_REPORTS)/$$step.log"; \
	  done; \
	  exit 1; \
	fi; \
	echo "handoff: $(HANDOFF_RUN) in $(HANDOFF_DIR), $$((SECONDS - start)) s, every check passed"

# ------------------------------------------------------------------------------
# Routed databases
# ------------------------------------------------------------------------------
# The SPEF and the views come from the stock flow's results, so its final
# database must be the one that sign-off reads.
handoff-inputs:
	@missing=0; \
	for file in $(call handoff_inputs,nassa_tile,$(TILE_OUT)) $(call handoff_inputs,nassa_dsl,$(TOP_OUT)); do \
	  [ -f $$file ] || { echo "handoff: missing $$file, so that level's routed layout is incomplete" >&2; missing=1; }; \
	done; \
	for timer in $(HANDOFF_PROJECT_TIMER) $(HANDOFF_TIMER); do \
	  command -v $$timer > /dev/null || { echo "handoff: no timer $$timer" >&2; missing=1; }; \
	done; \
	[ $$missing -eq 0 ]
	@for level in nassa_tile:$(TILE_OUT) nassa_dsl:$(TOP_OUT); do \
	  name=$${level%%:*}; out=$${level#*:}; \
	  for kind in odb def; do \
	    cmp -s $$out/final/$$name.$$kind $$out/orfs/results/asap7/$$name/base/6_final.$$kind || \
	      { echo "handoff: $$out/final/$$name.$$kind is not the flow's 6_final.$$kind;" \
	        "run the final stage again" >&2; exit 1; }; \
	  done; \
	done
	@[ ! $(TILE_FINAL)/nassa_tile.gds -nt $(TOP_FINAL)/nassa_dsl.gds ] || \
	  { echo "handoff: the tile's GDS is newer than the top's; the top must be routed on the current tile" >&2; exit 1; }
	@echo "handoff: routed databases of nassa_tile and nassa_dsl present"

handoff-views:
	$(MAKE) --no-print-directory views-tile views-top $(HANDOFF_KEEP) NUM_CORES=$(HANDOFF_THREADS)

# ------------------------------------------------------------------------------
# Files of each level
# ------------------------------------------------------------------------------
# $(call handoff_copy,LEVEL,FINAL): GDS, LEF, Liberty, netlist and SPEF.
# ASAP7 has one set of extraction rules, so the SPEF of SS and of FF is one
# extraction, written once for each corner.
define handoff_copy
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_REPORTS)
	cp $(2)/$(1).gds $(2)/$(1).lef $(2)/$(1).v $(HANDOFF_DIR)/$(1)/
	$(PYTHON) flow/handoff_liberty.py --design $(1) --lef $(2)/$(1).lef --lib $(2)/$(1)_slow.lib \
	  --out $(HANDOFF_DIR)/$(1)/$(1)_SS.lib
	$(PYTHON) flow/handoff_liberty.py --design $(1) --lef $(2)/$(1).lef --lib $(2)/$(1)_fast.lib \
	  --out $(HANDOFF_DIR)/$(1)/$(1)_FF.lib
	cp $(call orfs_results,$(1))/6_final.spef $(HANDOFF_DIR)/$(1)/$(1)_SS.spef
	cp $(call orfs_results,$(1))/6_final.spef $(HANDOFF_DIR)/$(1)/$(1)_FF.spef
endef

# $(call handoff_manifest,LEVEL,FINAL,SOURCE)
handoff_manifest = $(PYTHON) flow/handoff_manifest.py --design $(1) --run $(HANDOFF_RUN) \
  --out $(HANDOFF_DIR)/$(1)/manifest.csv \
  --entry $(HANDOFF_DIR)/$(1)/$(1).gds,gds,-,$(2)/$(1).gds \
  --entry $(HANDOFF_DIR)/$(1)/$(1).lef,lef,-,$(2)/$(1).lef \
  --entry '$(HANDOFF_DIR)/$(1)/$(1)_SS.lib,liberty,SS,$(2)/$(1)_slow.lib $(2)/$(1).lef' \
  --entry '$(HANDOFF_DIR)/$(1)/$(1)_FF.lib,liberty,FF,$(2)/$(1)_fast.lib $(2)/$(1).lef' \
  --entry $(HANDOFF_DIR)/$(1)/$(1).v,netlist,-,$(2)/$(1).v \
  --entry $(HANDOFF_DIR)/$(1)/$(1)_SS.spef,spef,SS,$(call orfs_results,$(1))/6_final.spef \
  --entry $(HANDOFF_DIR)/$(1)/$(1)_FF.spef,spef,FF,$(call orfs_results,$(1))/6_final.spef \
  $(foreach mode,func shift,$(foreach corner,SS FF, \
    --entry '$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc,sdc,$(mode) $(corner),$(2)/$(1).def $(3)_$(mode).sdc'))

# $(call handoff_check,LEVEL): the integrator's check of one level, with the
# options that differ between levels after it
handoff_check = $(PYTHON) flow/check_handoff.py --design $(1) --lef $(HANDOFF_DIR)/$(1)/$(1).lef \
  --lib SS=$(HANDOFF_DIR)/$(1)/$(1)_SS.lib --lib FF=$(HANDOFF_DIR)/$(1)/$(1)_FF.lib \
  --netlist $(HANDOFF_DIR)/$(1)/$(1).v --config signoff/$(1).toml --gds $(HANDOFF_DIR)/$(1)/$(1).gds \
  --folder $(HANDOFF_DIR)/$(1) --report $(HANDOFF_REPORTS)/$(1)_check.txt

# Both checks of a level run, whatever the first gives, and the manifest is
# written only when both pass.
handoff-tile: $(TILE_SDC) $(TILE_SHIFT_SDC)
	$(call handoff_copy,nassa_tile,$(TILE_FINAL))
	@status=0; \
	$(handoff_sdc_tile) --mode func=$(TILE_SDC) --mode shift=$(TILE_SHIFT_SDC) \
	  --source func=constraints/nassa_tile_func.sdc --source shift=constraints/nassa_tile_shift.sdc \
	  --out-dir $(HANDOFF_DIR)/nassa_tile --report $(HANDOFF_REPORTS)/nassa_tile_sdc.txt > /dev/null || status=1; \
	grep -h "^reference pin\|^worst difference\|^FAIL\|^pair\|^verdict" \
	  $(HANDOFF_REPORTS)/nassa_tile_sdc.txt || status=1; \
	$(call handoff_check,nassa_tile) --floorplan $(TILE_OUT)/flow/floorplan.json --blocked $(HANDOFF_TILE_BLOCKED) \
	  > /dev/null || status=1; \
	grep -h "^FAIL\|^note\|^[SF][SF]: area\|^verdict" $(HANDOFF_REPORTS)/nassa_tile_check.txt || status=1; \
	[ $$status -eq 0 ] || { echo "handoff-tile: nassa_tile failed its checks, so it gets no manifest" >&2; exit 1; }
	$(call handoff_manifest,nassa_tile,$(TILE_FINAL),constraints/nassa_tile)

handoff-top: $(TOP_SDC) $(TOP_SHIFT_SDC)
	$(call handoff_copy,nassa_dsl,$(TOP_FINAL))
	@status=0; \
	$(handoff_sdc_top) --mode func=$(TOP_SDC) --mode shift=$(TOP_SHIFT_SDC) \
	  --source func=constraints/nassa_dsl_func.sdc --source shift=constraints/nassa_dsl_shift.sdc \
	  --out-dir $(HANDOFF_DIR)/nassa_dsl --report $(HANDOFF_REPORTS)/nassa_dsl_sdc.txt > /dev/null || status=1; \
	grep -h "^reference pin\|^worst difference\|^FAIL\|^pair\|^verdict" \
	  $(HANDOFF_REPORTS)/nassa_dsl_sdc.txt || status=1; \
	$(call handoff_check,nassa_dsl) --floorplan $(TOP_OUT)/flow/floorplan.json --blocked $(HANDOFF_TOP_BLOCKED) \
	  --gds-cell nassa_tile --tile-lef $(HANDOFF_DIR)/nassa_tile/nassa_tile.lef > /dev/null || status=1; \
	grep -h "^FAIL\|^note\|^[SF][SF]: area\|^verdict" $(HANDOFF_REPORTS)/nassa_dsl_check.txt || status=1; \
	[ $$status -eq 0 ] || { echo "handoff-top: nassa_dsl failed its checks, so it gets no manifest" >&2; exit 1; }
	$(call handoff_manifest,nassa_dsl,$(TOP_FINAL),constraints/nassa_dsl)

# ------------------------------------------------------------------------------
# Fault cases
# ------------------------------------------------------------------------------
# The top's SS file of mode func with its clock arrivals removed, and the same
# file read at FF, must each fail the timing comparison. Copies of the views
# with a moved pin, an open routing layer, a lost arc, slow delays in the fast
# view, the cell area, an obstruction, pin or drawing beyond the outline, or
# a folder with a stale SDC must each fail the integrator's check. The
# outline cases take the tile, since the top's own views reach beyond its
# outline until its rows are pulled in.
HANDOFF_FAULTS := $(HANDOFF_DIR)/faults

handoff-sdc-fault: $(TOP_SDC)
	@rm -rf $(HANDOFF_FAULTS)/sdc_faults $(HANDOFF_FAULTS)/sdc_faults.txt && mkdir -p $(HANDOFF_FAULTS)
	sed -E 's/ [+-] \$$[a-z_]+_(early|late)\}/}/' $(HANDOFF_DIR)/nassa_dsl/nassa_dsl_func_SS.sdc \
	  > $(HANDOFF_FAULTS)/nassa_dsl_func_SS_no_arrival.sdc
	@! grep -q '_early}\|_late}' $(HANDOFF_FAULTS)/nassa_dsl_func_SS_no_arrival.sdc
	@if $(handoff_sdc_top) --mode func=$(TOP_SDC) \
	    --check func:SS=$(HANDOFF_FAULTS)/nassa_dsl_func_SS_no_arrival.sdc \
	    --check func:FF=$(HANDOFF_DIR)/nassa_dsl/nassa_dsl_func_SS.sdc \
	    --out-dir $(HANDOFF_FAULTS) --report $(HANDOFF_FAULTS)/sdc_faults.txt > /dev/null 2>&1; then \
	  echo "handoff-sdc-fault: FAIL the comparison passed a faulty SDC"; exit 1; fi
	@grep -q "^pair func SS: FAIL.*timing" $(HANDOFF_FAULTS)/sdc_faults.txt || \
	  { echo "handoff-sdc-fault: FAIL the SDC without clock arrivals did not fail on timing"; exit 1; }
	@grep -q "^pair func FF: FAIL.*timing" $(HANDOFF_FAULTS)/sdc_faults.txt || \
	  { echo "handoff-sdc-fault: FAIL the SS file read at FF did not fail on timing"; exit 1; }
	@grep -h "^worst difference" $(HANDOFF_FAULTS)/sdc_faults.txt
	@echo "handoff-sdc-fault: the SDC without clock arrivals and the SS file read at FF fail the comparison, as they must"

handoff-check-fault:
	@rm -rf $(HANDOFF_FAULTS)/nassa_dsl $(HANDOFF_FAULTS)/nassa_tile
	@status=0; \
	$(PYTHON) tests/faults/check_handoff_faults.py --handoff $(HANDOFF_DIR)/nassa_dsl --design nassa_dsl \
	  --floorplan $(TOP_OUT)/flow/floorplan.json --blocked $(HANDOFF_TOP_BLOCKED) --config signoff/nassa_dsl.toml \
	  --raw-lib SS=$(TOP_FINAL)/nassa_dsl_slow.lib --raw-lib FF=$(TOP_FINAL)/nassa_dsl_fast.lib \
	  $(addprefix --fault ,moved_pin open_layer lost_arc slow_fast_view cell_area) \
	  --out $(HANDOFF_FAULTS)/nassa_dsl || status=1; \
	$(PYTHON) tests/faults/check_handoff_faults.py --handoff $(HANDOFF_DIR)/nassa_tile --design nassa_tile \
	  --floorplan $(TILE_OUT)/flow/floorplan.json --blocked $(HANDOFF_TILE_BLOCKED) --config signoff/nassa_tile.toml \
	  --raw-lib SS=$(TILE_FINAL)/nassa_tile_slow.lib --raw-lib FF=$(TILE_FINAL)/nassa_tile_fast.lib \
	  $(addprefix --fault ,cell_area obs_overhang pin_overhang gds_overhang stale_sdc) \
	  --out $(HANDOFF_FAULTS)/nassa_tile || status=1; \
	exit $$status
