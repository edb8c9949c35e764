# ============================================================================
# grt.tcl    global route, antenna repair and repair on routed wires
# ============================================================================

source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/common.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
open_scenes cts
set_dont_use [concat $::env(DONT_USE_CELLS) $BACKEND_DONT_USE]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block   [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# SRAM input antennas
# ----------------------------------------------------------------------------

# The SRAM LEFs state no gate area, so the nets into them would pass the antenna check while
# the metal can still charge the gates behind the pins. Each input that has none gets one here.
set protected 0
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] ne "BLOCK"} continue
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm hasDefaultAntennaModel] && [llength [[$mterm getDefaultAntennaModel] getGateArea]]} continue
            set model [expr {[$mterm hasDefaultAntennaModel] ? [$mterm getDefaultAntennaModel] : [$mterm createDefaultAntennaModel]}]
            $model addGateAreaEntry $SRAM_GATE_AREA
            incr protected
        }
    }
}
puts "antenna: gate area given to $protected SRAM input pins"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer adjustment} $ROUTE_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keep the router's report in the log, and return the total overflow of its final
# congestion table.
proc route_globally {args} {
    with_output_to_variable text { global_route {*}$args }
    puts $text
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
        error "global route: no final congestion table"
    }
    return $overflow
}

set overflow [route_globally -congestion_iterations $CONGESTION_ROUNDS \
    -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose]
puts "global route: overflow $overflow after the first route"

# ----------------------------------------------------------------------------
# Antennas and repair on routed wires
# ----------------------------------------------------------------------------

repair_antennas $DIODE_CELL -ratio_margin $ANTENNA_MARGIN
check_antennas -report_file $reports/grt_antennas.rpt

global_route -start_incremental
estimate_parasitics -global_routing
with_free_ports {
    repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
}
repair_timing -setup -setup_margin $SETUP_MARGIN -max_utilization $REPAIR_UTILIZATION
repair_timing -hold -hold_margin $HOLD_MARGIN -max_utilization $REPAIR_UTILIZATION
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Final route, with crowded clusters spread
# ----------------------------------------------------------------------------

# Boxes of the congested gcells in the router's report, in microns
proc congested_boxes {report} {
    set boxes {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    close $handle
    return $boxes
}

# Repair buffers and diodes can crowd a cluster of adders past what its gcells hold. The cells
# around each overflowing gcell then get free sites on each side and are legalized again,
# which spreads the cluster into the free rows beside it.
set round 0
while {1} {
    set overflow [route_globally -congestion_iterations $CONGESTION_ROUNDS \
        -congestion_report_file $reports/grt_congestion.rpt -allow_congestion -verbose]
    puts "global route: overflow $overflow after repair, spreading round $round"
    if {$overflow == 0 || $round == $SPREAD_ROUNDS} break
    incr round

    set crowded {}
    set reach [dbu $SPREAD_MARGIN]
    foreach box [congested_boxes $reports/grt_congestion.rpt] {
        lassign [lmap value $box {dbu $value}] x1 y1 x2 y2
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} continue
            lassign [$inst getLocation] x y
            if {$x >= $x1 - $reach && $x <= $x2 + $reach && $y >= $y1 - $reach && $y <= $y2 + $reach} {
                lappend crowded [$inst getName]
            }
        }
    }
    set crowded [lsort -unique $crowded]
    puts "global route: spreading [llength $crowded] cells"
    set_placement_padding -instances $crowded -left $SPREAD_SITES -right $SPREAD_SITES
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
}

# Detailed routing would not close on overflow, so the stage stops here.
if {$overflow > 0} {
    error "global route: $overflow tracks of overflow remain, see $reports/grt_congestion.rpt"
}

check_placement -verbose

# ----------------------------------------------------------------------------
# Routing demand by gcell
# ----------------------------------------------------------------------------

# Capacity and usage of each gcell on each signal layer, in tracks, one line a layer and row
proc write_gcells {path} {
    global MIN_ROUTING_LAYER MAX_ROUTING_LAYER
    set block [ord::get_db_block]
    set grid  [$block getGCellGrid]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set low   [[$tech findLayer $MIN_ROUTING_LAYER] getRoutingLevel]
    set high  [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
    set xs    [$grid getGridX]
    set ys    [$grid getGridY]
    set handle [open $path w]
    puts $handle "units [$block getDbUnitsPerMicron]"
    puts $handle "x [join $xs] [$die xMax]"
    puts $handle "y [join $ys] [$die yMax]"
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $low || $level > $high} continue
        for {set y 0} {$y < [llength $ys]} {incr y} {
            set values {}
            for {set x 0} {$x < [llength $xs]} {incr x} {
                lappend values [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]
            }
            puts $handle "[$layer getName] $y [join $values]"
        }
    }
    close $handle
}
write_gcells $::env(RESULTS_DIR)/grt/gcells.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end > $reports/grt_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end > $reports/grt_hold_$scene.rpt
}
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/grt_paths.rpt
with_free_ports {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.rpt
}
report_design_area > $reports/grt_area.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

save_checkpoint grt

# ----------------------------------------------------------------------------
# East corner
# ----------------------------------------------------------------------------

# A route without nets leaves in each gcell only the tracks that blockages and the layer
# adjustments take. It runs once the checkpoint is saved, since it drops the routes.
with_output_to_variable empty_route { global_route -skip_large_fanout_nets 0 -allow_congestion }
write_gcells $::env(RESULTS_DIR)/grt/gcells_empty.txt

# The corner box reaches from the retry buffer's east edge to the die edge, and one channel
# below and above the buffer's south edge. The map shows the east end beside the buffer.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $RETRY_PATTERN [$inst getName]]} {
        set box [$inst getBBox]
    }
}
set die [$block getDieArea]
set corner [list [microns [$box xMax]] [expr {[microns [$box yMin]] - $MACRO_CHANNEL}] \
    [microns [$die xMax]] [expr {[microns [$box yMin]] + $MACRO_CHANNEL}]]
set view [list [expr {[microns [$die xMax]] - $MAP_WIDTH}] [expr {[microns [$box yMin]] - $MAP_MARGIN}] \
    [microns [$die xMax]] [expr {[microns [$box yMax]] + $MAP_MARGIN}]]
puts [exec python3 flow/congestion_map.py --routed $::env(RESULTS_DIR)/grt/gcells.txt \
    --empty $::env(RESULTS_DIR)/grt/gcells_empty.txt --share $FILL_SHARE --box {*}$corner --view {*}$view \
    --report $reports/grt_corner.rpt --gcells $reports/grt_corner_gcells.rpt --picture $reports/grt_corner.png]
