# ============================================================================
# route.tcl    global and detailed routing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity held back on each layer, so that detailed routing finds room near the pins
set ROUTE_ADJUSTMENTS    {met1 0.35 met2 0.30 met3 0.0 met4 0.10}
set CONGESTION_ROUNDS    100
# Rounds of spreading the cells round overflowing gcells, how far round them (um) and the
# free sites that each gets on either side
set SPREAD_ROUNDS        3
set SPREAD_MARGIN        30.0
set SPREAD_SITES         2

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set DIODE_CELL           sky130_fd_sc_hd__diode_2
# Ratio kept below the rule's limit, in percent
set ANTENNA_MARGIN       30
# Gate area given to each SRAM input, whose LEF states none (um2)
set SRAM_GATE_AREA       0.06

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

set ROUTE_ITERATIONS     64
set FILL_CELLS           {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                          sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2
                          sky130_fd_sc_hd__fill_1}

# ----------------------------------------------------------------------------
# Demand map
# ----------------------------------------------------------------------------

# Share of a gcell's free tracks that detailed routing fills. With it the map's worst area of
# 4 x 4 gcells read the router's own figure for the corner (104 %) in the build before the corner
# fix. The router names only its tightest area, and there the two figures differed by up to 10
# points in later builds.
set FILL_SHARE           0.72
# East end in the map, from the die edge, and above and below the retry buffer (um)
set MAP_WIDTH            450.0
set MAP_MARGIN           150.0
