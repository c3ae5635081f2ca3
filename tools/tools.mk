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

# ---- pictures -------------------------------------------------------------

# The router writes no picture, so the open viewer draws the placed DEF.
VIEW_RUN       = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(FLOW_THREADS)

# ---- simulation and equivalence -------------------------------------------

SIM           := poppy
EQUIV         := eqcheck
