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
# The kit characterizes the SRAMs' fast corner at -55 C, the cells' at -40 C
export FAST_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(FAST_CORNER).lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export RC_SCRIPT     := $(PLATFORM_DIR)/setRC.tcl
export RC_RULES      := $(PLATFORM_DIR)/rcx_patterns.rules
# Capacitance of the extraction at each corner, as sign-off scales it: the rules' maximum and minimum
export CAPACITANCE_SCALE := slow 1.12 fast 0.88
# Cut resistance in ohms as the kit gives it; the platform's RC script sets a tenth of it
export VIA_RESISTANCE := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export DONT_USE_CELLS := sg13g2_dl* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold \
                         sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core at 52% of (981,294 um2 of macros + 530,313 um2 of placed cells) and 1.4:1, on the row grid: 4,201 sites
# of 0.48 um by 381 rows of 3.78 um
export CORE_WIDTH        := 2016.48
export CORE_HEIGHT       := 1440.18
export CORE_MARGIN       := 10.08

export CHANNEL_S1        := 200.0
export CHANNEL_S2        := 200.0
export CHANNEL_S3        := 130.0
export ROW_GAP           := 10.0
export CORRIDOR_WIDTH    := 60.0
export CORRIDOR_JOIN     := 20.0
export CORRIDOR_MOUTH    := 20.0
export MACRO_HALO        := 5.0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER := Metal2
export MAX_ROUTING_LAYER := Metal5
export PIN_LAYER_H       := Metal3
export PIN_LAYER_V       := Metal2

# Share of each layer's tracks that global routing leaves to detailed routing. The corridor and the channel
# mouths need more than shares of 0.65, 0.50 and 0.15 leave them. Metal2's share holds only where cells stand.
# The grid's via stacks under each TopMetal1 stripe already take a share of Metal3 and Metal5 in the channels.
export ROUTE_ADJUST_METAL2 := 0.35
export ROUTE_ADJUST_METAL3 := 0.15
export ROUTE_ADJUST_UPPER  := 0.00
export ROUTE_ITERATIONS    := 100

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY     := 0.60
export ANCHOR_WIDTH      := 190.0
export PLACE_SEED        := 1
export UTILIZATION_MIN   := 45
export UTILIZATION_MAX   := 60
# Least share of free sites in each region, for the production revision's added and resized cells
export ECO_FREE_MIN      := 15

# Loads of one tie cell, and the height of the bands in which neighbouring loads are grouped
export TIE_FANOUT        := 8
export TIE_BAND          := 20.0

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Farthest distance in um, in x plus y, from any logic cell to a spare register and mux: a spare NOR2 of the
# weakest drive stays within 80% of the 0.8 ns production transition limit at the slow corner over that wire
export SPARE_DISTANCE    := 200

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAINS       := 8
export SCAN_BALANCE      := 10

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE   := 8
# Sign-off holds clock pins to 150 ps at the typical corner, about 0.26 ns at the slow corner that the tree is
# built at; leaves of scattered registers reached 0.32 ns with a target of 0.40
export CTS_MAX_SLEW       := 0.22
export CTS_MAX_SKEW       := 0.40
# Setup slack kept in hand at repair: the routes through the corridor come out longer than estimated, and
# 0.05 ns left the OAM read path 0.21 ns short after extraction
export SETUP_SLACK_MARGIN := 0.30
# Setup slack kept in hand at repair on the routed wires, which are read as sign-off reads them
export ROUTED_SETUP_MARGIN := 0.15
# Rounds of repair and routing after the first detailed route, at most
export ROUTED_REPAIR_ROUNDS := 4
# Hold into the SRAMs needs this margin to stand after routing
export HOLD_SLACK_MARGIN  := 0.10
# Percent of the slew and load limits kept in hand on global routes; without it 11 pins ended over 1.2 ns
export SLEW_MARGIN        := 20

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Plain fill only: the decap cells break rule M1.b
export FILL_CELLS     := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ANTENNA_CELL   := sg13g2_antennanp
export ANTENNA_MARGIN := 10
export CELL_GDS       := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export MACRO_GDS      := $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
                         $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
export LAYER_MAP      := $(PLATFORM_DIR)/sg13g2.map
export KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
