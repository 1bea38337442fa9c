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
  -o $(TOP_OUT)/route/nassa_dsl.odb -o $(TOP_OUT)/stamps/final

# $(call handoff_inputs,LEVEL,OUT): routed database, netlist, GDS, SPEF, floorplan
handoff_inputs = $(addprefix $(2)/final/$(1).,odb gds v) \
  $(call orfs_results,$(1))/6_final.odb $(call orfs_results,$(1))/6_final.spef $(2)/flow/floorplan.json

handoff_sdc = $(PYTHON) flow/handoff_sdc.py --exe $(PNR_EXE) --threads $(HANDOFF_THREADS)
handoff_sdc_top = $(handoff_sdc) --design nassa_dsl --odb $(TOP_FINAL)/nassa_dsl.odb \
  --spef $(call orfs_results,nassa_dsl)/6_final.spef --vts $(TOP_VTS) \
  --macro-lib slow=$(TOP_TILE_VIEWS)/nassa_tile_slow.lib --macro-lib fast=$(TOP_TILE_VIEWS)/nassa_tile_fast.lib

.PHONY: handoff handoff-inputs handoff-views handoff-tile handoff-top handoff-sdc-fault handoff-check-fault

handoff:
	@start=$$SECONDS; \
	$(MAKE) --no-print-directory handoff-inputs && \
	$(MAKE) --no-print-directory handoff-views && \
	$(MAKE) --no-print-directory handoff-tile handoff-top && \
	$(MAKE) --no-print-directory handoff-sdc-fault handoff-check-fault && \
	echo "handoff: $(HANDOFF_RUN) in $(HANDOFF_DIR), $$((SECONDS - start)) s"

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
	[ $$missing -eq 0 ]
	@for level in nassa_tile:$(TILE_OUT) nassa_dsl:$(TOP_OUT); do \
	  name=$${level%%:*}; out=$${level#*:}; \
	  cmp -s $$out/final/$$name.odb $$out/orfs/results/asap7/$$name/base/6_final.odb || \
	    { echo "handoff: $$out/final/$$name.odb is not the flow's 6_final.odb; run the final stage again" >&2; exit 1; }; \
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
	cp $(2)/$(1)_slow.lib $(HANDOFF_DIR)/$(1)/$(1)_SS.lib
	cp $(2)/$(1)_fast.lib $(HANDOFF_DIR)/$(1)/$(1)_FF.lib
	cp $(call orfs_results,$(1))/6_final.spef $(HANDOFF_DIR)/$(1)/$(1)_SS.spef
	cp $(call orfs_results,$(1))/6_final.spef $(HANDOFF_DIR)/$(1)/$(1)_FF.spef
endef

# $(call handoff_manifest,LEVEL,FINAL,SOURCE)
handoff_manifest = $(PYTHON) flow/handoff_manifest.py --design $(1) --run $(HANDOFF_RUN) \
  --out $(HANDOFF_DIR)/$(1)/manifest.csv \
  --entry $(HANDOFF_DIR)/$(1)/$(1).gds,gds,-,$(2)/$(1).gds \
  --entry $(HANDOFF_DIR)/$(1)/$(1).lef,lef,-,$(2)/$(1).lef \
  --entry $(HANDOFF_DIR)/$(1)/$(1)_SS.lib,liberty,SS,$(2)/$(1)_slow.lib \
  --entry $(HANDOFF_DIR)/$(1)/$(1)_FF.lib,liberty,FF,$(2)/$(1)_fast.lib \
  --entry $(HANDOFF_DIR)/$(1)/$(1).v,netlist,-,$(2)/$(1).v \
  --entry $(HANDOFF_DIR)/$(1)/$(1)_SS.spef,spef,SS,$(call orfs_results,$(1))/6_final.spef \
  --entry $(HANDOFF_DIR)/$(1)/$(1)_FF.spef,spef,FF,$(call orfs_results,$(1))/6_final.spef \
  --entry '$(HANDOFF_DIR)/$(1)/$(1)_func.sdc,sdc,func,$(2)/$(1).odb $(3)_func.sdc' \
  --entry '$(HANDOFF_DIR)/$(1)/$(1)_shift.sdc,sdc,shift,$(2)/$(1).odb $(3)_shift.sdc'

handoff-tile: $(TILE_SDC) $(TILE_SHIFT_SDC)
	$(call handoff_copy,nassa_tile,$(TILE_FINAL))
	$(handoff_sdc) --design nassa_tile --odb $(TILE_FINAL)/nassa_tile.odb \
	  --spef $(call orfs_results,nassa_tile)/6_final.spef --vts $(TILE_VTS) \
	  --mode func=$(TILE_SDC) --mode shift=$(TILE_SHIFT_SDC) \
	  --source func=constraints/nassa_tile_func.sdc --source shift=constraints/nassa_tile_shift.sdc \
	  --out-dir $(HANDOFF_DIR)/nassa_tile --report $(HANDOFF_REPORTS)/nassa_tile_sdc.txt > /dev/null || \
	  { cat $(HANDOFF_REPORTS)/nassa_tile_sdc.txt; exit 1; }
	@grep -h "^reference pin\|^verdict" $(HANDOFF_REPORTS)/nassa_tile_sdc.txt | awk '!seen[$$0]++'
	$(PYTHON) flow/check_handoff.py --design nassa_tile --lef $(HANDOFF_DIR)/nassa_tile/nassa_tile.lef \
	  --lib SS=$(HANDOFF_DIR)/nassa_tile/nassa_tile_SS.lib --lib FF=$(HANDOFF_DIR)/nassa_tile/nassa_tile_FF.lib \
	  --floorplan $(TILE_OUT)/flow/floorplan.json --blocked $(HANDOFF_TILE_BLOCKED) \
	  --netlist $(HANDOFF_DIR)/nassa_tile/nassa_tile.v --config signoff/nassa_tile.toml \
	  --gds $(HANDOFF_DIR)/nassa_tile/nassa_tile.gds \
	  --report $(HANDOFF_REPORTS)/nassa_tile_check.txt > /dev/null || \
	  { cat $(HANDOFF_REPORTS)/nassa_tile_check.txt; exit 1; }
	@grep -h "^FAIL\|^note\|^verdict" $(HANDOFF_REPORTS)/nassa_tile_check.txt
	$(call handoff_manifest,nassa_tile,$(TILE_FINAL),constraints/nassa_tile)

handoff-top: $(TOP_SDC) $(TOP_SHIFT_SDC)
	$(call handoff_copy,nassa_dsl,$(TOP_FINAL))
	$(handoff_sdc_top) --mode func=$(TOP_SDC) --mode shift=$(TOP_SHIFT_SDC) \
	  --source func=constraints/nassa_dsl_func.sdc --source shift=constraints/nassa_dsl_shift.sdc \
	  --out-dir $(HANDOFF_DIR)/nassa_dsl --report $(HANDOFF_REPORTS)/nassa_dsl_sdc.txt > /dev/null || \
	  { cat $(HANDOFF_REPORTS)/nassa_dsl_sdc.txt; exit 1; }
	@grep -h "^reference pin\|^verdict" $(HANDOFF_REPORTS)/nassa_dsl_sdc.txt | awk '!seen[$$0]++'
	$(PYTHON) flow/check_handoff.py --design nassa_dsl --lef $(HANDOFF_DIR)/nassa_dsl/nassa_dsl.lef \
	  --lib SS=$(HANDOFF_DIR)/nassa_dsl/nassa_dsl_SS.lib --lib FF=$(HANDOFF_DIR)/nassa_dsl/nassa_dsl_FF.lib \
	  --floorplan $(TOP_OUT)/flow/floorplan.json --blocked $(HANDOFF_TOP_BLOCKED) \
	  --netlist $(HANDOFF_DIR)/nassa_dsl/nassa_dsl.v --config signoff/nassa_dsl.toml \
	  --gds $(HANDOFF_DIR)/nassa_dsl/nassa_dsl.gds --gds-cell nassa_tile \
	  --tile-lef $(HANDOFF_DIR)/nassa_tile/nassa_tile.lef \
	  --report $(HANDOFF_REPORTS)/nassa_dsl_check.txt > /dev/null || \
	  { cat $(HANDOFF_REPORTS)/nassa_dsl_check.txt; exit 1; }
	@grep -h "^FAIL\|^note\|^verdict" $(HANDOFF_REPORTS)/nassa_dsl_check.txt
	$(call handoff_manifest,nassa_dsl,$(TOP_FINAL),constraints/nassa_dsl)

# ------------------------------------------------------------------------------
# Fault cases
# ------------------------------------------------------------------------------
# A hand-off SDC of the top that lost its reference pins must fail the timing
# comparison, and copies of the top's LEF and Liberty with a moved pin, an
# open routing layer, a lost arc or slow delays in the fast view must each
# fail the integrator's check.
HANDOFF_FAULTS := $(HANDOFF_DIR)/faults

handoff-sdc-fault: $(TOP_SDC)
	@mkdir -p $(HANDOFF_FAULTS)
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_DIR)/nassa_dsl/nassa_dsl_func.sdc \
	  > $(HANDOFF_FAULTS)/nassa_dsl_func_no_reference.sdc
	@! grep -q reference_pin $(HANDOFF_FAULTS)/nassa_dsl_func_no_reference.sdc
	@if $(handoff_sdc_top) --mode func=$(TOP_SDC) --check func=$(HANDOFF_FAULTS)/nassa_dsl_func_no_reference.sdc \
	    --out-dir $(HANDOFF_FAULTS) --report $(HANDOFF_FAULTS)/sdc_no_reference.txt > /dev/null 2>&1; then \
	  echo "handoff-sdc-fault: an SDC without reference pins passed"; exit 1; fi
	@grep -q "^verdict FAIL.*timing" $(HANDOFF_FAULTS)/sdc_no_reference.txt || \
	  { echo "handoff-sdc-fault: the comparison did not fail on timing"; exit 1; }
	@echo "handoff-sdc-fault: an SDC without reference pins fails the timing comparison, as it must"

handoff-check-fault:
	$(PYTHON) tests/faults/check_handoff_faults.py --handoff $(HANDOFF_DIR)/nassa_dsl \
	  --floorplan $(TOP_OUT)/flow/floorplan.json --blocked $(HANDOFF_TOP_BLOCKED) \
	  --config signoff/nassa_dsl.toml --out $(HANDOFF_FAULTS)
