# ============================================================================
# place.tcl    global placement
# ============================================================================

source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/common.tcl

open_checkpoint scan
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------------------
# East corner
# ----------------------------------------------------------------------------

# Density cap from CORNER_REACH west of the retry buffer's east edge to the core edge, and
# CORNER_REACH below and above the buffer's south edge
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $RETRY_PATTERN [$inst getName]]} {
        set retry [$inst getBBox]
    }
}
set corner [list [expr {[microns [$retry xMax]] - $CORNER_REACH}] [expr {[microns [$retry yMin]] - $CORNER_REACH}] \
    [microns [$core xMax]] [expr {[microns [$retry yMin]] + $CORNER_REACH}]]
set corner_blockage [create_blockage -region $corner -max_density $CORNER_DENSITY]
puts [format "place: density cap %d %% in %.2f %.2f %.2f %.2f" $CORNER_DENSITY {*}$corner]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $PLACE_DENSITY -random_seed $PLACE_SEED \
    -pad_left $CELL_PAD_LEFT -pad_right $CELL_PAD_RIGHT \
    -routability_driven -routability_target_rc_metric $ROUTE_TARGET -routability_max_density $ROUTE_MAX_DENSITY

# Taps stand under the cap, and the placement check refuses fixed cells under a blockage that is
# not soft. The cap therefore becomes a plain soft blockage, as the floorplan's channel keep-outs,
# which legalization may use and the spare groups keep out of. DEF allows no blockage that is
# both soft and partial, so its density goes.
$corner_blockage setMaxDensity 0.0
$corner_blockage setSoft

# ----------------------------------------------------------------------------
# Root gates at their clock pins
# ----------------------------------------------------------------------------

# The root gates are the top level's clock gates, each clocked straight from its port. The placer
# pulls a root gate toward the registers that it drives, and the root ahead of it then needed two
# buffers and 0.8 ns at ss (clk_sfrx). It stands beside its pin instead, and the tree builder
# starts at its output.
foreach inst [$block getInsts] {
    if {![string match $ROOT_GATES [$inst getName]]} continue
    set bterms [[[$inst findITerm CLK] getNet] getBTerms]
    if {[llength $bterms] != 1} {
        error "place: root gate [$inst getName] is not clocked straight from a port"
    }
    set pin [[lindex $bterms 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set inset [dbu $ROOT_GATE_INSET]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $inst setLocation $x $y
    puts [format "root gate: %-20s beside %-10s at %8.1f %8.1f" [$inst getName] \
        [[lindex $bterms 0] getName] [microns $x] [microns $y]]
}

# ----------------------------------------------------------------------------
# Constraint and supply checks
# ----------------------------------------------------------------------------

set check_grid 0
source flow/checks.tcl

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 1 -format end
save_checkpoint place
