# ============================================================================
# eco_finish.tcl    final checks and reports of the ECO layout
# ============================================================================

source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/common.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
open_scenes repair

set reports $::env(RESULTS_DIR)/reports
set prefix  $::env(ECO_PREFIX)
set folder  $::env(RESULTS_DIR)/finish
file mkdir $reports $folder

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

check_placement -verbose
foreach net [list $POWER_NET $GROUND_NET] {
    check_power_grid -net $net
}
set antennas [check_antennas -report_file $reports/${prefix}_final_antennas.rpt]
drt::check_drc -output_file $reports/${prefix}_final_drc.rpt
set markers 0
set handle [open $reports/${prefix}_final_drc.rpt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
        incr markers
    }
}
close $handle
puts "finish: $markers rule markers, $antennas antenna violations"

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# As in the finish stage, the constraints are read again on the extracted wires, and hold at the
# fast corner is reported after this script by a run of each mode with that corner alone.
extract_scenes $folder
read_constraints
if {$::env(ECO_METAL_ONLY)} {
    source flow/eco_paths.tcl
    report_eco_paths $reports/${prefix}_final_eco_paths.rpt
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end > $reports/${prefix}_final_setup_$scene.rpt
}
foreach scene {func_slow shift_slow} {
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end > $reports/${prefix}_final_hold_$scene.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/${prefix}_final_paths.rpt
report_checks -scenes {func_slow shift_slow} -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $reports/${prefix}_final_hold_paths.rpt
with_free_ports {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}_final_electrical.rpt
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
        [sta::max_fanout_violation_count]}]
}
puts "finish: $electrical slew, load and fanout violations"

report_design_area > $reports/${prefix}_final_area.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

save_checkpoint finish
if {$markers > 0 || $antennas > 0 || $electrical > 0} {
    error "finish: $markers rule markers, $antennas antenna and $electrical electrical violations"
}
