# ---------------------------------------------------------------------------
# config.mk : design, kit and library settings for the flow
# ---------------------------------------------------------------------------

# ---- design ---------------------------------------------------------------

export DESIGN_TOP      := oruro_pgo
export RTL_FILES       ?= $(sort $(wildcard rtl/*.v))
export FUNC_SDC        := constraints/func.sdc
export SHIFT_SDC       := constraints/shift.sdc
export FLOW_THREADS    := 8

# ---- kit ------------------------------------------------------------------

export PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
export TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS       := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS      := $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

# ---- libraries, SS corner -------------------------------------------------

LIB_DIR                := $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS            := INVBUF_%_SS_nldm_220122.lib.gz AO_%_SS_nldm_211120.lib.gz \
                          OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                          SEQ_%_SS_nldm_220123.lib

# Synthesis maps to RVT and LVT. Layout repair may also take SLVT cells on
# the paths that need them, within the 32% share of the specification.
export SYNTH_LIB_FILES := $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,RVT,$(CELL_GROUPS)) $(subst %,LVT,$(CELL_GROUPS)))
export LIB_FILES       := $(SYNTH_LIB_FILES) $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,SLVT,$(CELL_GROUPS)))
export MACRO_LIB_FILES := $(LIB_DIR)/fakeram_256x128.lib \
                          $(LIB_DIR)/fakeram_256x64.lib \
                          $(LIB_DIR)/fakeram7_256x32.lib

# ---- libraries, FF corner -------------------------------------------------

# Hold is repaired and judged at the FF corner. The SRAMs have one view, which
# serves both corners.
export FAST_LIB_FILES  := $(subst _SS_,_FF_,$(LIB_FILES))

# ---- cell use -------------------------------------------------------------

# Scan flops come in by swap after the floorplan, and DFFHQx4 has no scan twin.
export DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*
export TAP_CELL        := TAPCELL_ASAP7_75t_R
export FILL_CELLS      := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
