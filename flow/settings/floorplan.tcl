# ============================================================================
# floorplan.tcl    outline, macro rows, pins and grid settings
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Frozen at RTL freeze from 48 % starting utilization of that netlist, 3:2, long sides north
# and south. Later netlists keep this outline, so the straps and the sign-off feed points stay.
set CORE_WIDTH           2898.0
set CORE_HEIGHT          1931.2
set CORE_UTILIZATION     48
set CORE_ASPECT_RATIO    1.5
# Ring between core and die, rounded up to whole sites and rows
set CORE_MARGIN          10.0

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

set TABLE_MASTER         sky130_sram_1kbyte_1rw1r_8x1024_8
set BUFFER_MASTER        sky130_sram_2kbyte_1rw1r_32x512_8
# The retry buffer is the one 512x32 macro in the transmitter.
set RETRY_PATTERN        {*sf_tx*}
set MACRO_CHANNEL        60.0
# Bands between the macro rows and the north and south core edges
set MACRO_BAND           150.0
set MACRO_HALO           10.0
# Macro tops sit this far above a multiple of the routing grid of 6.9 um.
set MACRO_ROW_GRID       6.9
set MACRO_ROW_OFFSET     0.8
set LOWER_ROW_ORIENT     R0
set UPPER_ROW_ORIENT     MX

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set PIN_HOR_LAYER        met3
set PIN_VER_LAYER        met2
set PIN_SPACING_TRACKS   4
set PINS_WEST            {spw*_data* spw*_valid spw*_ready clk_spw rst_spw_n}
set PINS_EAST            {sf_tx_symbol* sf_rx_symbol* rp_* clk_sftx clk_sfrx rst_sftx_n rst_sfrx_n}
set PINS_SOUTH           {ahb_* hclk hresetn clk_core rst_core_n pm_stop_req* pm_stop_ack* test_mode scan_en scan_in* scan_out*}
set PINS_NORTH           {}
# The clk_core pin stands at the mouth of the lower row's channel nearest the middle of the
# macro array, where its trunk enters the array.
set CHANNEL_MOUTH_PINS   {clk_core}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set PLACE_SITE           unithd
set MIN_ROUTING_LAYER    met1
set MAX_ROUTING_LAYER    met4
# Clock nets above the leaves take met3 and met4, whose wires have about a fifth of the resistance
# of met1 and met2. Routed on any layer, 128 of the 208 mm of clock wire lay on met1 and met2, and
# clk_core reached 3.63 ns at ss against the 2.88 ns that the tree stage had estimated.
set MIN_CLOCK_LAYER      met3

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

set TAP_CELL_NAME        sky130_fd_sc_hd__tapvpwrvgnd_1
set TAP_DISTANCE         14
set RAIL_WIDTH           0.48
set STRAP_MET4_WIDTH     1.6
set STRAP_MET4_PITCH     100.0
set STRAP_MET4_OFFSET    20.0
set STRAP_MET5_WIDTH     3.2
set STRAP_MET5_PITCH     60.0
set STRAP_MET5_OFFSET    15.0
set POWER_NET            VPWR
set GROUND_NET           VGND
