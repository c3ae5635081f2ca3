# ---------------------------------------------------------------------------
# tools.mk : tool commands for the make flow
# ---------------------------------------------------------------------------

# ---- synthesis ------------------------------------------------------------

SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# ---- place and route ------------------------------------------------------

PNR           := laypnr
PNR_RUN        = $(PNR) -exit -no_init -threads $(FLOW_THREADS)

# Steps that take options of the router's own; the layout scripts source it.
export PNR_HOOKS := tools/pnr_hooks.tcl

# ---- pictures -------------------------------------------------------------

# The router writes no picture, so the open viewer draws the placed DEF.
VIEW_RUN       = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS)

# ---- simulation and equivalence -------------------------------------------

SIM           := poppy
EQUIV         := eqcheck
EQUIV_SCRIPT  := tools/equiv.sh
EQUIV_RUN      = SYNTH=$(SYNTH) EQUIV=$(EQUIV) bash $(EQUIV_SCRIPT)
