# ============================================================================
# route.tcl    fill, detailed route, antenna and rule checks
# ============================================================================

source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/common.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
open_scenes grt
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# The checkpoint keeps cells and nets, and the guides are made again with the same settings.
foreach {layer adjustment} $ROUTE_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $CONGESTION_ROUNDS

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap and fill go in before detailed routing, so the router sees their metal.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -droute_end_iter $ROUTE_ITERATIONS -output_drc $reports/route_drc.rpt -verbose 1

detailed_route -check_only -output_drc $reports/route_drc_check.rpt
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antennas antenna violations"

foreach net [list $POWER_NET $GROUND_NET] {
    check_power_grid -net $net
}

save_checkpoint route
