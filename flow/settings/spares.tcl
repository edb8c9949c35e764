# ============================================================================
# spares.tcl    spare gate groups and spare flops
# ============================================================================

# ----------------------------------------------------------------------------
# Gate groups
# ----------------------------------------------------------------------------

# Members of every group, left to right, by name and cell. The one ECO so far needed an OR2, so
# each group holds two. One tie cell per group holds every input low.
set SPARE_GROUP          {or2a sky130_fd_sc_hd__or2_2 or2b sky130_fd_sc_hd__or2_2 and2 sky130_fd_sc_hd__and2_2
                          nand2 sky130_fd_sc_hd__nand2_2 nor2 sky130_fd_sc_hd__nor2_2 inva sky130_fd_sc_hd__inv_2
                          invb sky130_fd_sc_hd__inv_2 mux2 sky130_fd_sc_hd__mux2_2 buf sky130_fd_sc_hd__buf_2}
set SPARE_TIE_CELL       sky130_fd_sc_hd__conb_1

# One group in every tile of the grid that has free rows. A tile whose centre lies under a macro,
# its halo or a channel keep-out takes the nearest free spot inside the tile, searched in steps.
# Strips narrower than SPARE_EDGE_STRIP between a keep-out and the core edge take no group.
set SPARE_GRID_PITCH     400.0
set SPARE_SEARCH_STEP    10.0
set SPARE_KEEPOUT_MARGIN 5.0
set SPARE_EDGE_STRIP     60.0
set SPARE_INSET          20.0

# Units that have changed, by the hierarchy of their cells, each instance with one more group for
# every SPARE_UNIT_CELLS of its placed cells, and at least one
set SPARE_UNITS          {u_sf_tx *u_scheduler *u_lookup *u_handshake}
set SPARE_UNIT_CELLS     150

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# Spare flops of each domain, by its clock port, among that domain's registers
set SPARE_FLOP_CELL      sky130_fd_sc_hd__sdfrtp_1
set SPARE_FLOPS          {clk_core 8 clk_sftx 4 clk_sfrx 2 clk_spw 4 hclk 2}
set SPARE_DOMAIN_NAMES   {clk_core core clk_sftx sftx clk_sfrx sfrx clk_spw spw hclk hclk}
