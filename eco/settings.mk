# ==============================================================================
# settings.mk  Margins and limits of the production ECO
# ==============================================================================

# ------------------------------------------------------------------------------
# Repair margins
# ------------------------------------------------------------------------------

# Share of the 0.8 ns transition limit that the repair keeps in hand, in percent, for the rerouted wires
export ECO_SLEW_MARGIN  := 10
# Hold slack aimed for at the production uncertainty of 60 ps
export ECO_HOLD_MARGIN  := 0.02
# Setup slack below which the ECO repairs setup before routing
export ECO_SETUP_MARGIN := 0.05
# Rounds of repair and routing on the extracted wires, at most
export ECO_ROUNDS       := 3
# Tile for the free-site share that the reports give beside each miss
export ECO_FREE_TILE    := 40
