# ==============================================================================
# dsl16.mk : nassa_dsl16, the derivative with sixteen tiles
# ==============================================================================
# Specification, section 15. flow/dsl16_derive.py writes the derivative as a
# project of its own in DSL16_PROJ: the top's files with the top bench's
# saturation tests, the derivative's patches (dsl16/) and the top level
# renamed nassa_dsl16.
# The copy builds with its own Makefile into DSL16_BUILD, where the tile is a
# link to this project's tile, built here and never from the copy, whose
# old-file options keep every tile stage as it is.

DSL16_DIR      := $(BUILD)/dsl16
DSL16_PROJ     := $(DSL16_DIR)/proj
DSL16_BUILD    := $(DSL16_DIR)/build
DSL16_DESIGN   := $(DSL16_DIR)/design.json
DSL16_PATCHES  := eco/eco1_tb.patch $(sort $(wildcard dsl16/*.patch))
DSL16_OUT      := $(DSL16_BUILD)/nassa_dsl16
DSL16_FINAL    := $(DSL16_OUT)/final
DSL16_COPIED   := $(shell git ls-files Makefile design.json designs rtl tb tests model constraints flow tools \
  signoff/nassa_tile.toml signoff/nassa_dsl16.toml 2> /dev/null)

# Tile files that the copy reads and must never remake
DSL16_TILE_KEEP = $(addprefix -o build/,nassa_tile/final/nassa_tile.gds nassa_tile/final/nassa_tile.lef \
  nassa_tile/final/nassa_tile_slow.lib nassa_tile/final/nassa_tile_fast.lib nassa_tile/final/nassa_tile.v \
  nassa_tile/final/nassa_tile.def nassa_tile/final/nassa_tile.odb nassa_tile/final/nassa_tile.spef \
  nassa_tile/stamps/final nassa_tile/stamps/views nassa_tile/route/nassa_tile.odb nassa_tile/synth/nassa_tile.v \
  nassa_tile/place/nassa_tile.odb)

# $(call dsl16_make,TARGETS): make in the copy. The copy lies outside the
# checkout, so the hand-off manifest takes the commit and state from this
# project's repository.
dsl16_make = GIT_DIR=$(abspath .git) GIT_WORK_TREE=$(abspath .) \
  $(MAKE) --no-print-directory -C $(DSL16_PROJ) $(DSL16_TILE_KEEP) THREADS=$(THREADS) $(1)

.PHONY: dsl16-src dsl16-synth dsl16-place dsl16 dsl16-checks dsl16-report front-dsl16 early-dsl16

dsl16-src: $(DSL16_DESIGN)

$(DSL16_DIR)/src.sha256: FORCE
	$(call content_stamp,$@,$(DSL16_PATCHES) $(DSL16_COPIED) $(FLOW_DIR)/dsl16_derive.py,)

$(DSL16_DESIGN): $(DSL16_DIR)/src.sha256
	$(PYTHON) $(FLOW_DIR)/dsl16_derive.py $(DSL16_PROJ) --design $@ $(addprefix --patch ,$(DSL16_PATCHES)) \
	  --bench tb/top_tb.sv
	mkdir -p $(DSL16_BUILD)
	ln -sfn $(abspath $(DSL16_BUILD)) $(DSL16_PROJ)/build
	rm -rf $(DSL16_BUILD)/nassa_tile
	ln -sfn $(abspath $(TILE_OUT)) $(DSL16_BUILD)/nassa_tile

dsl16-synth: $(DSL16_DESIGN)
	$(call dsl16_make,synth-top)

dsl16-place: $(DSL16_DESIGN) $(TILE_FINAL)/nassa_tile.lef
	$(call dsl16_make,place-top)

# GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of the derivative
dsl16: $(DSL16_DESIGN) $(TILE_FINAL)/nassa_tile.lef
	$(call dsl16_make,final-top views-top)

# The project's own checks on the derivative, each with its fault case
DSL16_CHECKS := check-floorplan check-floorplan-faults vt-share vt-share-fault gate-share \
  scan-shift-top scan-shift-top-fault reset-x flat-timing flat-timing-fault clock-skew clock-skew-fault \
  gate-arrivals gate-arrivals-fault handoff spare-report spare-report-fault region-use power-split \
  reset-step reset-step-fault cdc-order cdc-order-fault port-margins port-margins-fault

dsl16-checks: $(DSL16_DESIGN) $(TILE_FINAL)/nassa_tile.lef
	$(call dsl16_make,-k $(DSL16_CHECKS) POWER_RUN=$(abspath $(BUILD)/signoff/nassa_dsl16))

# Sign-off's front end and early checks of the derivative
front-dsl16: $(DSL16_DESIGN)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/nassa_dsl16.toml --only lock,design,bench,mutants

early-dsl16: $(DSL16_DESIGN)
	$(call dsl16_make,synth-top)
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/nassa_dsl16.toml --early $(DSL16_OUT)/synth/nassa_dsl16.v

# The power sources of the derivative's sign-off: the bumps over its M9
# straps, written into its configuration
.PHONY: bumps-dsl16
bumps-dsl16: $(DSL16_DESIGN) $(TILE_FINAL)/nassa_tile.lef
	$(call dsl16_make,place-top)
	$(PYTHON) $(FLOW_DIR)/top_bumps.py $(DSL16_OUT)/place/nassa_dsl16.def signoff/nassa_dsl16.toml

# Layout picture of the derivative
.PHONY: pictures-dsl16
pictures-dsl16: $(FLOW_DIR)/gds_picture.py
	mkdir -p $(IMAGE_DIR)
	$(PYTHON) $(FLOW_DIR)/gds_picture.py $(DSL16_FINAL)/nassa_dsl16.gds $(IMAGE_DIR)/nassa_dsl16_routed.png \
	  --width 1600 --top-metal M7
