# ============================================================================
# eco_route.tcl    changed nets routed again, the rest kept
# ============================================================================

source flow/settings/floorplan.tcl
source flow/settings/route.tcl
source flow/common.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
open_scenes place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER

set block   [ord::get_db_block]
set prefix  $::env(ECO_PREFIX)
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Nets touched by the edit
# ----------------------------------------------------------------------------

# A net is touched when it joins a new cell or has lost a pin to a removed cell or a rewired
# register.
# Each pin of such a net is taken off and put back inside the incremental session, so that the
# global router takes the net as changed.
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set changed 0
    foreach iterm [$net getITerms] {
        if {[string match "${prefix}_cell_*" [[$iterm getInst] getName]]} {
            set changed 1
            break
        }
    }
    if {$changed} {
        lappend touched $net
    }
}
foreach name [split [string trim [read [open $::env(ECO_REWIRED)]]] "\n"] {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ni $touched} {
        lappend touched $net
    }
}
puts "eco route: [llength $touched] nets touched"

foreach {layer adjustment} $ROUTE_ADJUSTMENTS {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Spares and their tie nets carry dont_touch, which also bars taking their pins off; it is lifted
# while the nets are marked and set again after.
set held {}
foreach net $touched {
    if {[$net isDoNotTouch]} {
        lappend held $net
        $net setDoNotTouch 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
}

global_route -start_incremental
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental
foreach object $held {
    $object setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Detailed route and checks
# ----------------------------------------------------------------------------

# Antennas are cured by metal alone, so that the edit adds no diodes or repeaters.
detailed_route -droute_end_iter $ROUTE_ITERATIONS -bridge_antennas -output_drc $reports/${prefix}_route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $reports/${prefix}_route_drc_check.rpt
set antennas [check_antennas -report_file $reports/${prefix}_route_antennas.rpt]
puts "eco route: $antennas antenna violations"

set handle [open $::env(RESULTS_DIR)/route/touched_nets.txt w]
foreach net $touched {
    puts $handle [$net getName]
}
close $handle

save_checkpoint route
