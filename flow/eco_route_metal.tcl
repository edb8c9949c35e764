# ============================================================================
# eco_route_metal.tcl    touched nets routed on a few metal layers
# ============================================================================

source flow/settings/route.tcl
source flow/common.tcl

set folder  $::env(RESULTS_DIR)/route
set reports $::env(RESULTS_DIR)/reports
set prefix  $::env(ECO_PREFIX)
set layers  $::env(ECO_LAYERS)
lassign [split $layers -] bottom top
file mkdir $reports

# Every untouched net is special in this DEF, with its wiring as special shapes, so that the
# router takes it as fixed. The change is made in the DEF text because made on the database it
# crashes the router, and on regular nets FIXED wiring and dont_touch do not stop it moving them.
read_physical_views
read_def $folder/held.def

set block [ord::get_db_block]
set cells [llength [$block getInsts]]
set routed {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend routed [$net getName]
    }
}
puts "eco route: [llength $routed] touched nets on $layers"

# ----------------------------------------------------------------------------
# Global and detailed route of the touched nets
# ----------------------------------------------------------------------------

set_routing_layers -signal $layers -clock $layers
# No repair_antennas here: on this DEF it counts the held nets as well (334 violations where
# check_antennas finds none), and only metal may cure a touched net.
global_route -guide_file $folder/guides.txt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter $ROUTE_ITERATIONS \
    -bridge_antennas -output_drc $reports/${prefix}_metal_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {[llength [$block getInsts]] != $cells} {
    error "eco route: the route changed the cell count from $cells to [llength [$block getInsts]]"
}

detailed_route -check_only -output_drc $reports/${prefix}_metal_drc_check.rpt
set markers 0
set handle [open $reports/${prefix}_metal_drc_check.rpt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
        incr markers
    }
}
close $handle

# Metal alone cures antennas here: a net still in violation stops the ECO by name.
set antennas [check_antennas -report_file $reports/${prefix}_metal_antennas.rpt]
set failing {}
foreach name $routed {
    if {[check_antennas -net $name] > 0} {
        lappend failing $name
    }
}
puts "eco route: $markers rule markers, $antennas antenna violations"
if {[llength $failing]} {
    error "eco route: antenna violations that bridges on $layers do not cure, on nets: [join $failing {, }]"
}
if {$markers > 0} {
    error "eco route: $markers rule markers, in $reports/${prefix}_metal_drc_check.rpt"
}

write_def $folder/scratch.def
