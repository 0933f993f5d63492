# ==============================================================================
# settings.mk  Kit views and sizes for each flow stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

export PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SLOW_CORNER   := slow_1p08V_125C
export FAST_CORNER   := fast_1p32V_m40C

export TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
# SRAM views from the kit's memory folder: the platform's 256x64 Liberty gives DOUT a limit of 6.4e-14 pF
export MACRO_LEFS    := $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                        $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export SLOW_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(SLOW_CORNER).lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(SLOW_CORNER).lib
export RC_SCRIPT     := $(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export DONT_USE_CELLS := sg13g2_dl* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold \
                         sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core from the plan's section 7: (981,294 + 525,000) / 0.52 um2 at 1.4:1
export CORE_WIDTH        := 2014.0
export CORE_HEIGHT       := 1438.0
export CORE_MARGIN       := 10.08

export CHANNEL_S1        := 200.0
export CHANNEL_S2        := 200.0
export CHANNEL_S3        := 130.0
export ROW_GAP           := 10.0
export CORRIDOR_WIDTH    := 60.0
export MACRO_HALO        := 5.0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export PIN_LAYER_H       := Metal3
export PIN_LAYER_V       := Metal2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY     := 0.60
export PLACE_SEED        := 1
export UTILIZATION_MIN   := 45
export UTILIZATION_MAX   := 60

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS       := 8
export SCAN_BALANCE      := 10
