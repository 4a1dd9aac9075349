# ----------------------------------------------------------------------
# tools.mk: tool commands and options of the flow
# ----------------------------------------------------------------------

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_TOOL      = gatesyn
SYNTHESIZE      = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_REFERENCE = $(SYNTH_TOOL) ref --threads $(THREADS)

# ======================================================================
# Layout
# ======================================================================

LAYOUT_TOOL  = laypnr
LAYOUT_HOOKS = tools/layout_hooks.tcl
LAYOUT       = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# ======================================================================
# Equivalence
# ======================================================================

EQUIVALENCE_TOOL = eqcheck
EQUIVALENCE      = tclsh tools/equivalence.tcl

# ======================================================================
# Simulation
# ======================================================================

SIM_TOOL = poppy
