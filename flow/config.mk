# ============================================================================
# config.mk : flow settings of hdlc_mapper by stage
# ============================================================================

# ============================================================================
# Design and run
# ============================================================================
export DESIGN      ?= hdlc_mapper
export DESIGN_JSON ?= design.json
export BUILD       ?= build/base
export THREADS     ?= 8

# ============================================================================
# Platform views, used where they lie
# ============================================================================
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
export LEF_DIR      = $(PLATFORM_DIR)/lef

export TECH_LEF     = $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS    = $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACROS       = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export MACRO_LEFS   = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export MACRO_LIBS   = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# LVT first: it gives the flops, ties and clock buffers
export VT_TAGS      = LVT SLVT
export SLVT_LIMIT_PCT = 32
cell_libs = $(foreach vt,$(VT_TAGS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SS_LIBS      = $(call cell_libs,SS)
export TT_LIBS      = $(call cell_libs,TT)
export FF_LIBS      = $(call cell_libs,FF)

export SETRC_TCL    = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL   = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Flops without a scan twin, the weak cells and the largest buffer stay out
# of mapping and repair; BUFx24 took 93 um2 on long nets that BUFx16f serves
export DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* BUFx24_ASAP7*

# ============================================================================
# Synthesis
# ============================================================================
export SYNTH_TOP_PARAMS  ?=
export ABC_SCRIPT         = $(FLOW_HOME)/scripts/abc_area.script
export LCU_MAP            = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export ABC_DRIVER         = BUFx2_ASAP7_75t_L
export ABC_LOAD_FF        = 3.898
export TIE_HIGH           = TIEHIx1_ASAP7_75t_L H
export TIE_LOW            = TIELOx1_ASAP7_75t_L L

# ============================================================================
# Floorplan
# ============================================================================
export ASPECT_RATIO       = 1.5
export UTILISATION_PCT    = 44
export UTILISATION_TOL    = 0.5
# Cells, taps and macros over the core, on the routed database of either revision
export UTILISATION_LIMIT_PCT = 48
# Frozen outline as "width height" of the core in um, fixed at RTL freeze
# from the base netlist placed at 44%, and kept by the final revision
export CORE_SIZE         ?= 171.072 114.480
export CORE_MARGIN        = 2.16
export MACRO_HALO         = 2.0

# Zones: the port strip west of the ingress store, the least cell width of
# each shared pin channel, and the least width east of the elastic store
export PORT_STRIP         = 6.48
export RAM_CHANNEL        = 10.8
export REGFILE_CHANNEL    = 12.96
export EAST_MINIMUM       = 14.04
export CHANNEL_DENSITY    = 0.55

# M7 tracks kept for the chip's line-side buses
export M7_BANDS           = 6
export M7_RESERVED        = 0.3334

export TAP_CELL           = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE       = 25

# Pins
export PIN_LAYER_SIDES    = M4
export PIN_LAYER_NORTH    = M5

# Power grid
export PDN_STRAP_PITCH    = 5.4
export M7_POWER_PAIRS     = 3

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY      = 0.62
export PLACE_PAD          = 1
export ROUTING_LAYERS     = M2-M7
export CLOCK_WIRE_LAYER   = M5
export SETUP_MARGIN       = 15
export REPAIR_UTILISATION = 60
