# ============================================================================
# eco_repair.tcl    timing of the ECO layout, and repairs in place
# ============================================================================

source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/common.tcl
source flow/scenes.tcl
source flow/eco_common.tcl

set ::clock_tree_built 1
open_scenes route
set_dont_use [concat $::env(DONT_USE_CELLS) $BACKEND_DONT_USE]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

set block   [ord::get_db_block]
set prefix  $::env(ECO_PREFIX)
set folder  $::env(RESULTS_DIR)/repair
set reports $::env(RESULTS_DIR)/reports
file mkdir $folder $reports
file delete $folder/removed_fill.txt
close [open $folder/removed_fill.txt w]

proc failing {} {
    with_free_ports {
        set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
            [sta::max_fanout_violation_count]}]
    }
    list [worst_slack -max] [worst_slack -min] $electrical
}

proc report_scenes {label} {
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set setup [worst_slack -max -scene $scene]
        set hold  [worst_slack -min -scene $scene]
        puts [format "eco repair: %s %-10s setup %7.3f ns  hold %7.3f ns" $label $scene $setup $hold]
    }
}

# ----------------------------------------------------------------------------
# Rounds: extract, time, repair what fails
# ----------------------------------------------------------------------------

# Repairs may only add cells: a resized start cell would have to move. New cells go into gaps
# of the fill like the edit's, and their nets are routed again with the rest kept.
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
    extract_scenes $folder
    lassign [failing] setup hold electrical
    report_scenes "round $round"
    puts [format "eco repair: round %d, setup %.3f ns, hold %.3f ns, %d electrical violations" \
        $round $setup $hold $electrical]
    if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
        break
    }

    # A metal-only ECO keeps the base layers, so a repair that needs a cell stops the ECO here.
    if {[info exists ::env(ECO_METAL_ONLY)] && $::env(ECO_METAL_ONLY)} {
        error [format "eco repair: setup %.3f ns, hold %.3f ns, %d electrical violations; the base layers are kept, so no cell is added" \
            $setup $hold $electrical]
    }
    if {$round == $rounds} {
        puts "eco repair: violations are left after $rounds rounds"
        break
    }

    set standing {}
    foreach inst [$block getInsts] {
        dict set standing [$inst getName] [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    if {$electrical > 0} {
        with_free_ports {
            repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN
        }
    }
    if {$hold < 0} {
        repair_timing -hold -hold_margin $HOLD_MARGIN -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_cell_moves
    }
    if {$setup < 0} {
        repair_timing -setup -setup_margin $SETUP_MARGIN -sequence "buffer"
    }

    set added {}
    set resized {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $standing $name]} {
            lappend added $inst
        } elseif {[dict get $standing $name] ne [[$inst getMaster] getName]} {
            lappend resized $name
        }
    }
    if {[llength $resized]} {
        error "eco repair: repair resized [llength $resized] cells ([lrange $resized 0 4]), which would move them"
    }
    set removed [place_into_fill $added $FILL_CELLS]
    append_lines $folder/removed_fill.txt $removed
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    filler_placement -prefix ${prefix}_FILL_${round}_ $FILL_CELLS
    global_connect

    # The nets of the new cells lose their wires and are routed again.
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
    }
    puts "eco repair: round $round added [llength $added] cells"
    global_route -end_incremental
    detailed_route -droute_end_iter $ROUTE_ITERATIONS -bridge_antennas -output_drc $reports/${prefix}_repair_drc.rpt -verbose 1
    check_placement -verbose
}

save_checkpoint repair
