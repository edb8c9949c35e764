# ============================================================================
# cts.tcl    clock trees, clk_core trunk and post-tree repair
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
# Trees of the gated domains
# ----------------------------------------------------------------------------

# Each of these runs from its pin through its root gate, and the builder balances the few
# free-running registers at the pin against the gated branch.
set_cts_config -skip_nets $TRUNK_CLOCK
clock_tree_synthesis -max_skew $CTS_MAX_SKEW -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER -apply_ndr none -buf_list $CTS_BUFFERS

# ----------------------------------------------------------------------------
# clk_core trunk
# ----------------------------------------------------------------------------

# The trunk runs from the pin through the nearest channel of the lower macro row to the middle
# of the macro array, and the tree builder takes the leaves from there.
set macro_left   [$core xMax]
set macro_right  [$core xMin]
set macro_bottom [$core yMax]
set macro_top    [$core yMin]
set lower_row    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set macro_left   [expr {min($macro_left, [$box xMin])}]
    set macro_right  [expr {max($macro_right, [$box xMax])}]
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
    set macro_top    [expr {max($macro_top, [$box yMax])}]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set middle_x [expr {($macro_left + $macro_right) / 2}]
set middle_y [expr {($macro_bottom + $macro_top) / 2}]

# Macros that stand on the lowest macro edge form the lower row.
foreach box $macro_boxes {
    if {[lindex $box 1] == $macro_bottom} {
        lappend lower_row $box
    }
}
set lower_row [lsort -integer -index 0 $lower_row]

set port_box [[$block findBTerm $TRUNK_CLOCK] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {[$core yMin] + [dbu $TRUNK_INSET]}]

set channel_x ""
foreach left [lrange $lower_row 0 end-1] right [lrange $lower_row 1 end] {
    set x [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
    if {$channel_x eq "" || abs($x - $port_x) < abs($channel_x - $port_x)} {
        set channel_x $x
    }
}

set corners [list [list $port_x $start_y] [list $channel_x $start_y] [list $channel_x $middle_y] \
    [list $middle_x $middle_y]]
set length 0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set stages [expr {int(ceil($length / double([dbu $TRUNK_STEP])))}]

# Point at a distance along the trunk
proc trunk_point {corners distance} {
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x1 y1
        lassign $to x2 y2
        set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$distance <= $span} {
            set share [expr {$span == 0 ? 0.0 : double($distance) / $span}]
            return [list [expr {round($x1 + $share * ($x2 - $x1))}] [expr {round($y1 + $share * ($y2 - $y1))}]]
        }
        set distance [expr {$distance - $span}]
    }
    return [lindex $corners end]
}

set trunk_net [[$block findBTerm $TRUNK_CLOCK] getNet]
set trunk_cells {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    lassign [trunk_point $corners [expr {$stage * $length / $stages}]] x y
    set buffer [insert_buffer -net [$trunk_net getName] -buffer_cell $TRUNK_CELL \
        -location [list [microns $x] [microns $y]] -buffer_name clock_trunk_$stage -net_name clock_trunk_$stage]
    set trunk_cell [$block findInst [get_full_name $buffer]]
    set trunk_net [[$trunk_cell findITerm X] getNet]
    lappend trunk_cells $trunk_cell
    puts [format "trunk: %-20s at %8.1f %8.1f" [$trunk_cell getName] [microns $x] [microns $y]]
}
puts [format "trunk: %.0f um in %d buffers, tap net %s with %d loads" [microns $length] [llength $trunk_cells] \
    [$trunk_net getName] [expr {[llength [$trunk_net getITerms]] - 1}]]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach cell $trunk_cells {
    $cell setPlacementStatus FIRM
    set_dont_touch [$cell getName]
}

clock_tree_synthesis -clk_nets [$trunk_net getName] -max_skew $CTS_MAX_SKEW \
    -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER -apply_ndr none \
    -buf_list $CTS_BUFFERS
report_cts

# ----------------------------------------------------------------------------
# hclk against the other roots in shift mode
# ----------------------------------------------------------------------------

# While shifting, one test clock drives every root, and the port registers of all domains must
# lie within 1.5 ns of their mean arrival. The hclk tree is the shortest by far (1.38 ns against
# a mean of 3.16 ns at ss), so a delay cell at its pin brings it nearer the others.
set balance_net [[$block findBTerm $SHIFT_BALANCE_CLOCK] getNet]
set pin_box [[$block findBTerm $SHIFT_BALANCE_CLOCK] getBBox]
set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + [dbu $TRUNK_INSET]), [$core xMax] - [dbu $TRUNK_INSET])}]
set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + [dbu $TRUNK_INSET]), [$core yMax] - [dbu $TRUNK_INSET])}]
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
