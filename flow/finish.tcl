# ============================================================================
# finish.tcl    final checks, reports and the routed design
# ============================================================================

source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/common.tcl
source flow/scenes.tcl

set ::clock_tree_built 1
open_scenes eco

set reports $::env(RESULTS_DIR)/reports
set folder  $::env(RESULTS_DIR)/finish
file mkdir $reports $folder

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

check_placement -verbose
foreach net [list $POWER_NET $GROUND_NET] {
    check_power_grid -net $net
}
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
drt::check_drc -output_file $reports/final_drc.rpt
set markers 0
set handle [open $reports/final_drc.rpt]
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

# The constraints are read again on the extracted wires, since the register that the port
# budgets count from was picked when the checkpoint opened, before any wire was known. Hold at
# the fast corner is reported after this stage, by a run of each mode with that corner alone.
extract_scenes $folder
read_constraints
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count 1 -format end > $reports/final_setup_$scene.rpt
}
foreach scene {func_slow shift_slow} {
    report_checks -scenes $scene -path_delay min -group_path_count 1 -format end > $reports/final_hold_$scene.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/final_paths.rpt
report_checks -scenes {func_slow shift_slow} -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > $reports/final_hold_paths.rpt
with_free_ports {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
        [sta::max_fanout_violation_count]}]
}
puts "finish: $electrical slew, load and fanout violations"

# ----------------------------------------------------------------------------
# Area and hold buffers
# ----------------------------------------------------------------------------

# The hold repair names the buffers that it inserts hold1, hold2 and so on.
set hold_buffers 0
set hold_area    0.0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set master [$inst getMaster]
        incr hold_buffers
        set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
report_design_area > $reports/final_area.rpt
set handle [open $reports/final_area.rpt a]
puts $handle [format "Hold buffers %d cells, %.1f um^2" $hold_buffers $hold_area]
close $handle
puts [format "finish: %d hold buffers, %.1f um2" $hold_buffers $hold_area]

report_spares $reports/spares_finish.rpt $FILL_CELLS
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

save_checkpoint finish
if {$markers > 0 || $antennas > 0 || $electrical > 0} {
    error "finish: $markers rule markers, $antennas antenna and $electrical electrical violations"
}
