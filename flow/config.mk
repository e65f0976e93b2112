# =============================================================================
# config.mk : ORFS settings for synthesis of prudhoe_map
# =============================================================================

export DESIGN_NAME     = prudhoe_map
export DESIGN_NICKNAME = prudhoe_map
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

PROJECT_DIR           ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR               ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES   = $(sort $(wildcard $(RTL_DIR)/*.v))
export SDC_FILE        = $(PROJECT_DIR)/constraints/o1.sdc

# ABC maps for the clk_a period, since O1 is the tighter mode.
export ABC_CLOCK_PERIOD_IN_PS = 941

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

MACROS                 = fakeregfile_64x64 fakeram_256x128 fakeram7_2048x39 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The clock mux instantiates RVT cells by name. Their views are read, and RVT
# is barred from mapping below.
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS += $(subst PLACEHOLDER,R,$(WC_NLDM_LIB_FILES_T))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc

# The stock map builds adders from FAx1 and HAxp5, which are slow at SS.
export ADDER_MAP_FILE          =

# DFFHQx4 and DFFLQx4 have no scan twins, so every flop maps to DFFHQN or
# DFFLQN. RVT is left to the cells that the RTL names. The platform
# overwrites this list, so the Makefile passes it on make's command line.
export DONT_USE_CELLS          = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
