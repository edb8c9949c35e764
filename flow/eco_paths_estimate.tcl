# ============================================================================
# eco_paths_estimate.tcl    mapped paths timed before routing
# ============================================================================

source flow/common.tcl
source flow/scenes.tcl
source flow/eco_paths.tcl

set ::clock_tree_built 1
open_scenes edit
source $::env(PLATFORM_DIR)/setRC.tcl

# Every wire is estimated from placement here, the release's as well as the new ones.
estimate_parasitics -placement
lassign [report_eco_paths $::env(RESULTS_DIR)/reports/$::env(ECO_PREFIX)_paths_estimate.rpt] setup hold
if {$hold < 0} {
    error [format "eco paths: hold %.3f ns on a mapped path before routing" $hold]
}
