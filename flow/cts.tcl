# ============================================================================
# cts.tcl    clock trees: designed trees, the builder's hclk tree, post-tree repair
# ============================================================================

source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/common.tcl
source flow/scenes.tcl

open_scenes dplace
set_dont_use [concat $::env(DONT_USE_CELLS) $BACKEND_DONT_USE]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# The builder's trees
# ----------------------------------------------------------------------------

# The clocks with designed trees are prepared first (their gates sized) and their nets kept
# from the builder. The builder builds the rest, hclk, from its pin through its root gate, and
# balances the few free-running registers at the pin against the gated branch.
source flow/clock_top.tcl
set skip_nets {}
foreach clock [dict keys $DESIGNED_TREES] {
    lappend skip_nets {*}[prepare_designed_tree $clock]
}
set_cts_config -skip_nets [lsort -unique $skip_nets]
clock_tree_synthesis -max_skew $CTS_MAX_SKEW -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER -apply_ndr none -buf_list $CTS_BUFFERS

# ----------------------------------------------------------------------------
# Designed trees
# ----------------------------------------------------------------------------

set designed_cells {}
dict for {clock depths} $DESIGNED_TREES {
    lappend designed_cells {*}[designed_tree $clock $depths]
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach cell $designed_cells {
    $cell setPlacementStatus FIRM
    set_dont_touch [$cell getName]
}
report_cts

# ----------------------------------------------------------------------------
# hclk against the other roots in shift mode
# ----------------------------------------------------------------------------

# While shifting, one test clock drives every root, and sign-off wants the port registers of
# all domains within 3 % of the 50 ns period (1.5 ns) of their mean arrival. The hclk tree is
# the shortest, so a delay cell at its pin brings it nearer the others (settings).
set balance_net [[$block findBTerm $SHIFT_BALANCE_CLOCK] getNet]
set pin_box [[$block findBTerm $SHIFT_BALANCE_CLOCK] getBBox]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + [dbu $ROOT_INSET]), [$core xMax] - [dbu $ROOT_INSET])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + [dbu $ROOT_INSET]), [$core yMax] - [dbu $ROOT_INSET])}]
set buffer [insert_buffer -net [$balance_net getName] -buffer_cell $SHIFT_BALANCE_CELL \
    -location [list [microns $x] [microns $y]] -buffer_name shift_balance -net_name shift_balance]
set balance_cell [$block findInst [get_full_name $buffer]]
detailed_placement
$balance_cell setPlacementStatus FIRM
set_dont_touch [$balance_cell getName]
puts [format "shift balance: %s ahead of the %s tree at %.1f %.1f" [$balance_cell getName] \
    $SHIFT_BALANCE_CLOCK [microns $x] [microns $y]]

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# The port delays count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

with_free_ports {
    repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
}
repair_timing -setup -setup_margin $SETUP_MARGIN -max_utilization $REPAIR_UTILIZATION
repair_timing -hold -hold_margin $HOLD_MARGIN -max_utilization $REPAIR_UTILIZATION

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach scene {func_slow func_fast} {
    report_clock_latency -scenes $scene > $reports/cts_latency_$scene.rpt
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end > $reports/cts_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end > $reports/cts_hold_$scene.rpt
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/cts_paths.rpt
with_free_ports {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
}
report_design_area > $reports/cts_area.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

save_checkpoint cts
