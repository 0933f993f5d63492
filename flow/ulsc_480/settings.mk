# ==============================================================================
# settings.mk  Settings of the 480-user derivative over the base's
# ==============================================================================

# Read after flow/settings.mk, so every value not set here is the base's

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

export WIDE_MACRO        := RM_IHPSG13_1P_512x64_c2_bm_bist
export NARROW_MACRO      := RM_IHPSG13_1P_512x32_c2_bm_bist
export MACRO_LEFS        := $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                            $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export SLOW_LIBS         := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(SLOW_CORNER).lib \
                            $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(SLOW_CORNER).lib \
                            $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(SLOW_CORNER).lib
export FAST_LIBS         := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(FAST_CORNER).lib \
                            $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                            $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export MACRO_GDS         := $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                            $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core at 52% of (1,580,744 um2 of macros + 563,400 um2 of cells placed in trial layout T5 of run r35) and 1.4:1,
# on the row grid: 5,005 sites of 0.48 um by 454 rows of 3.78 um
export CORE_WIDTH        := 2402.40
export CORE_HEIGHT       := 1716.12
export CORE_MARGIN       := 10.08

# Rows R1 to R4 as the base's with taller banks. S3 takes what is left between R5 and the log bank.
export CHANNEL_S1        := 200.0
export CHANNEL_S2        := 200.0
# Least height of S3, which the floorplan check holds
export CHANNEL_S3        := 130.0
export ROW_GAP           := 10.0
export CORRIDOR_WIDTH    := 60.0
export CORRIDOR_JOIN     := 20.0
export CORRIDOR_MOUTH    := 20.0
export MACRO_HALO        := 5.0
# Lane of the west column along the banks' west ends kept free of cells for the wires between the channels, since
# global routing overflowed on Metal2 at the west corners of the bank rows where cells stood
export COLUMN_LANE       := 20.0
# Rows under and over each west bank's west end kept free of cells as far as 20 um past the bank's edge, as at the
# corridor's mouths. With cells there, wires from S2's west end ran north up R3's halo, in a gcell column that the
# bank partly covers, and Metal2 overflowed by 2 tracks at R3's south-west corner.
export COLUMN_LANE_MOUTH := 20.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The slices crowded the west ends of S1 and S2, where global routing overflowed on Metal2 at the corners of the bank
# rows, while the channels' east halves stood empty. A lower density spreads them towards the east banks.
export PLACE_DENSITY     := 0.50
export ANCHOR_WIDTH      := 190.0
export ANCHOR_LANE       := 30.0
export CHANNEL_ANCHOR_WIDTH := 200.0
export UTILIZATION_MIN   := 45
export UTILIZATION_MAX   := 60

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The derivative alone is judged by the kit's density rules. With plain fill cells its Activ reached 31.30% of the
# die against 35% (run r37), and the Activ filler that flow/fill.py draws outside the cells adds only 1.86 points,
# since the rows run full. Decap cells carry more Activ than fill cells of their width (decap_8 6.36 um2 in
# 3.36 um, fill_8 5.33 um2 in 3.84 um) and go in ahead of the detailed router like the fill cells, so that it
# routes round their Metal1; fill cells take the gaps under four sites.
export FILL_CELLS        := sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Regions of the floorplan check, the narrowest west column it takes, and the outline check's starting utilization
export FLOORPLAN_STYLE   := u480
export COLUMN_MIN        := 700.0
export START_UTILIZATION := 52
export START_CELL_AREA   := 563400

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup repair and the flow's setup figures hold scan_en and test_mode at 0, as sign-off's functional mode does
export SCAN_HELD_FOR_SETUP := 1

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------

# Trial T5 needed no round after its first extraction and ended at +0.015 ns of hold at the fast corner on sign-off's
# extraction, where a small change in fill or wiring turns into a miss. The rounds go on until hold keeps 30 ps in
# hand, which a repair round then lifts to the repair margin of 0.10 ns.
export ROUTED_HOLD_MIN   := 0.03
# T5's worst core net read 0.775 ns at sign-off against the limit of 0.8 ns. The rounds hold core nets to 0.72 ns,
# 10% below the limit, as the production ECO's repair does.
export ROUTED_SLEW_MAX   := 0.72

# ------------------------------------------------------------------------------
# Routing ECO
# ------------------------------------------------------------------------------

# The layout needs none: GDS and DEF are written from the routed stage. flow/ulsc_480/reroute.tcl, which routes named
# nets afresh round kept-free boxes (REROUTE_NETS, REROUTE_BLOCKS, FINAL_STAGE = rerouted), stays outside the build.
export FINAL_STAGE       := routed
