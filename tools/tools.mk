# ==============================================================================
# tools.mk : tool commands and flow variables
# ==============================================================================

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------
SYNTH   ?= gatesyn
PNR     ?= laypnr
SIM     ?= poppy
EQUIV   ?= eqcheck
SIGNOFF ?= signoff
PYTHON  ?= python3

PNR_EXE = $(shell command -v $(PNR))

# Threads per run
THREADS ?= 4

# Versions, part of every stage's input hash
TOOL_VERSIONS = $(shell $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version; $(SIGNOFF) --version)

# ------------------------------------------------------------------------------
# Stock flow on the placer
# ------------------------------------------------------------------------------
# Netlists come from our own synthesis (SYNTH_NETLIST_FILES, set per level)
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr \
  NASSA_HOLD_ARGS=$(NASSA_HOLD_ARGS) NASSA_FIXED_ARGS=$(NASSA_FIXED_ARGS)

# Options of the placer's repair_timing that the flow's scripts append:
# -hold_missed_only keeps no hold slack in hand beyond the margin at ends
# that meet it (without it the repair pads them against crosstalk, which no
# limit of the specification asks for, and at the top that took some 1,500
# buffers on the tile outputs' port paths); -skip_cell_moves keeps cells
# where they stand, for the ECO on the routed database. Another placer that
# lacks them leaves these empty.
NASSA_HOLD_ARGS  ?= -hold_missed_only
NASSA_FIXED_ARGS ?= -skip_cell_moves

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Slow corner Liberty of the Vt flavours given
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_ss_libs = $(foreach vt,$(1),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Vt flavours by level, first one gives the flops
TILE_VTS ?= LVT RVT SLVT
TOP_VTS  ?= LVT RVT

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_TCL = tools/synth.tcl

# $(call synth_cmd,TOP,OUT_DIR,SDC,VTS,EXTRA,FILES)
synth_cmd = $(SYNTH) $(SYNTH_TCL) $(1) $(2) $(3) "$(4)" $(THREADS) $(5) $(6)
synth_blackbox = -blackbox $(1)

# At most 32% SLVT cells in the tile
TILE_SYNTH_OPTIONS = -max_slvt 32

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
EQUIV_SCRIPT = tools/eqcheck/check.sh
EQUIV_WALL  ?= 1200

# $(call equiv_cmd,WORK,TOP,NETLIST,STAGES,LIBS,CLOCKS,FILES)
equiv_cmd = $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4) "$(5)" "$(6)" $(THREADS) $(EQUIV_WALL) $(7)

# Inputs of the equivalence step
EQUIV_INPUTS = $(EQUIV_SCRIPT) tools/eqcheck/job.yaml.in tools/eqcheck/drop_ports.py tools/eqcheck/write_netlist.tcl

# $(call placed_netlist_cmd,ODB,NETLIST): Verilog of a placed database
placed_netlist_cmd = NETLIST_ODB=$(1) NETLIST_OUT=$(2) $(PNR_EXE) -no_init -exit tools/eqcheck/write_netlist.tcl

# ------------------------------------------------------------------------------
# Presence of the tools
# ------------------------------------------------------------------------------
REQUIRED_COMMANDS = $(SYNTH) $(PNR) $(EQUIV) $(SIGNOFF) $(PYTHON) make awk sha256sum

.PHONY: tools-present
tools-present:
	@missing=0; \
	for command in $(REQUIRED_COMMANDS); do \
	  command -v $$command > /dev/null || { echo "ci: $$command is not installed" >&2; missing=1; }; \
	done; \
	test -d "$(FLOW_HOME)/platforms/asap7" || { echo "ci: no ASAP7 platform under $(FLOW_HOME)" >&2; missing=1; }; \
	exit $$missing

# ------------------------------------------------------------------------------
# Four-state simulation
# ------------------------------------------------------------------------------
# Cell models without delays for netlists, from the slow-corner Liberty; the
# clock gate's model comes from the kit's RVT sequential cells.
ASAP7_CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ICG_MODEL = $(ASAP7_CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call cell_models_cmd,OUT,VTS)
cell_models_cmd = $(SYNTH) models $(addprefix --lib ,$(filter-out %FAKE.lib,$(call asap7_ss_libs,$(2)))) -o $(1)

# $(call sim4_cmd,TOP,FILES,MODELS,PLUSARGS): run in four states, print the log
sim4_cmd = $(SIM) sim $(2) $(addprefix -v ,$(3) $(ICG_MODEL)) --top $(1) $(4)

# ------------------------------------------------------------------------------
# Two-state simulation from a random state
# ------------------------------------------------------------------------------
# Every register of PART starts from a state drawn from SEED, and the bench
# draws a new one through STATE_REDRAW (tools/sim/state_redraw.svh). Redrawing
# needs the part's delays and specify blocks dropped.
SIM_INCLUDE = tools/sim

# $(call sim_random_cmd,TOP,FILES,PART,SEED,PLUSARGS)
sim_random_cmd = $(SIM) sim $(2) -v $(ICG_MODEL) +incdir+$(SIM_INCLUDE) --top $(1) --threads 1 \
  --seed $(4) --two-state=random:$(4) --two-state-module $(3) --two-state-untimed $(5)
