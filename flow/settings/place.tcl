# ============================================================================
# place.tcl    placement settings
# ============================================================================

set PLACE_DENSITY        0.55
set PLACE_SEED           1
set CELL_PAD_LEFT        0
set CELL_PAD_RIGHT       0

# ----------------------------------------------------------------------------
# East corner
# ----------------------------------------------------------------------------

# The corner between the retry buffer and the east pins held the router's tightest area, at 104
# to 110 % of what detailed routing fills. The receiver's gates by the sf_rx_symbol pins sat there
# at the placement density, the buffer and its halo closing the area to the north and west, and
# 70 % of the wire there belonged to nets with a pin in it. A density cap from CORNER_REACH west
# of the buffer's east edge to the core edge, and CORNER_REACH below and above its south edge,
# keeps these gates out. With the cap alone the tightest area moved beside it or further west and
# stayed at 96 to 106 %, so placement also swells the cells wherever its route estimate passes
# ROUTE_TARGET. Swollen cells pack to 0.60, the placer's limit without the routability mode, not
# to its own 0.99.
set CORNER_REACH         60.0
set CORNER_DENSITY       30
set ROUTE_TARGET         0.8
set ROUTE_MAX_DENSITY    0.60

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------

# Root gates, the top level's clock gate cells, stand this far inside the core from their pins.
set ROOT_GATES           {u_gate_*.u_cell}
set ROOT_GATE_INSET      15.0
