# ============================================================================
# tools.mk : synthesis and layout tool commands
# ============================================================================

THREADS ?= 6

# ---------------------------------------------------------------------------
# Synthesis: gatesyn
# ---------------------------------------------------------------------------

SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# One module alone, and logic mapped onto the layout's spare cells, for ECOs
SYNTH_MODULE_RUN = $(SYNTH) tools/synth_module.tcl
ECO_MAP_RUN      = $(SYNTH) tools/eco_map.tcl

# ---------------------------------------------------------------------------
# Place and route: laypnr
# ---------------------------------------------------------------------------

PNR           := laypnr
PNR_VERSION   := $(shell $(PNR) -version 2>/dev/null | head -n 1)
PNR_RUN        = $(PNR) -threads $(THREADS) -no_splash -exit

# The layout tool's own settings, which each layout stage sources after its
# constraints (flow/settings.tcl, tool_settings)
export PNR_SETTINGS := tools/pnr_settings.tcl

# Extraction of a layout that still has router violations
export EXTRACT_ARGS := -allow_connection_faults

# ---------------------------------------------------------------------------
# Equivalence: eqcheck
# ---------------------------------------------------------------------------

EQUIV_RUN     := tools/eqcheck.sh

# ---------------------------------------------------------------------------
# Simulation: Poppy
# ---------------------------------------------------------------------------

SIM_RUN       := tools/sim.sh
