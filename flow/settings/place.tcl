# ============================================================================
# place.tcl    placement settings
# ============================================================================

set PLACE_DENSITY        0.55
set PLACE_SEED           1
set CELL_PAD_LEFT        0
set CELL_PAD_RIGHT       0
# Root gates, the top level's clock gate cells, stand this far inside the core from their pins.
set ROOT_GATES           {u_gate_*.u_cell}
set ROOT_GATE_INSET      15.0
