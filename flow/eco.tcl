# ============================================================================
# eco.tcl    last repairs on the routed database
# ============================================================================

source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/common.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
open_scenes route
set_dont_use [concat $::env(DONT_USE_CELLS) $BACKEND_DONT_USE]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block   [ord::get_db_block]
set folder  $::env(RESULTS_DIR)/eco
set reports $::env(RESULTS_DIR)/reports
file mkdir $folder $reports

# ----------------------------------------------------------------------------
# What fails on extracted wires
# ----------------------------------------------------------------------------

proc failing {} {
    with_free_ports {
        set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
            [sta::max_fanout_violation_count]}]
    }
    list [worst_slack -max] [worst_slack -min] $electrical
}

extract_scenes $folder
lassign [failing] setup hold electrical
puts [format "eco: before, setup %.3f ns, hold %.3f ns, %d electrical violations" $setup $hold $electrical]
if {[info exists ::env(ECO_FORCE)]} {
    puts "eco: a round is forced"
}

if {$setup < 0 || $hold < 0 || $electrical > 0 || [info exists ::env(ECO_FORCE)]} {

    # ------------------------------------------------------------------------
    # Repair, with every standing cell held in place
    # ------------------------------------------------------------------------

    # Only new and resized cells may move, so that the wires of the rest stay valid.
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $FILL_CELLS} {
            odb::dbInst_destroy $inst
        }
    }
    set standing {}
    set locked   {}
    foreach inst [$block getInsts] {
        dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # Each repair runs only for what fails, since a repair that finds nothing to mend still
    # resizes cells for area, and every changed cell costs wires.
    global_route -start_incremental
    if {$electrical > 0} {
        with_free_ports {
            repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
        }
    }
    if {$setup < 0} {
        repair_timing -setup -setup_margin $SETUP_MARGIN
    }
    if {$hold < 0 || [info exists ::env(ECO_FORCE)]} {
        repair_timing -hold -hold_margin $HOLD_MARGIN
    }
    detailed_placement

    # New, resized or moved cells lose the wires of their nets, which are routed again.
    set touched {}
    set changed 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $standing $name] &&
            [dict get $standing $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
        if {$changed <= 20} {
            puts "eco: changed [$inst getName] [[$inst getMaster] getName]"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $changed cells new, resized or moved, [dict size $touched] nets routed again"
    global_route -end_incremental

    detailed_route -droute_end_iter $ROUTE_ITERATIONS -output_drc $reports/eco_drc.rpt -verbose 1
    # Fill may abut the tie cells; their padding held only for the legalization above.
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $FILL_CELLS
    global_connect
    check_placement -verbose
    check_antennas -report_file $reports/eco_antennas.rpt

    extract_scenes $folder
    lassign [failing] setup hold electrical
    puts [format "eco: after, setup %.3f ns, hold %.3f ns, %d electrical violations" $setup $hold $electrical]
} else {
    puts "eco: nothing fails, the routed database is kept as it is"
}

save_checkpoint eco
