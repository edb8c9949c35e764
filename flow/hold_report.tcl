# ============================================================================
# hold_report.tcl    hold of one mode at one corner, in a run of its own
# ============================================================================

source flow/common.tcl

set mode    $::env(HOLD_MODE)
set corner  $::env(HOLD_CORNER)
set folder  $::env(RESULTS_DIR)/finish
set reports $::env(RESULTS_DIR)/reports
set report  $reports/final_hold_${mode}_$corner.rpt
set sdc     [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
set listed  20
file mkdir $reports

# ----------------------------------------------------------------------------
# One corner, the finish stage's extraction, then the constraints
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival, which is measured
# while the constraints are read. They are read last, on the routed wires and with this corner
# alone, as sign-off reads them; in a run of several corners the register is a compromise.
read_liberty $::env([string toupper $corner]_LIB)
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_db $folder/spb.odb
read_spef $folder/spb_$corner.spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port reference of each clock
# ----------------------------------------------------------------------------

set handle [open $report w]
puts $handle "hold, mode $mode, $corner corner alone, wires of $folder/spb_$corner.spef"
puts $handle ""
puts $handle [format "%-12s %10s  %s" clock "mean (ns)" "port reference"]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set reference [lindex [at_mean_arrival $clock] 3]
    puts $handle [format "%-12s %10.4f  %s" $clock [mean_clock_arrival $clock] [get_full_name $reference]]
}

# ----------------------------------------------------------------------------
# Worst endpoints
# ----------------------------------------------------------------------------

set ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [list [expr {[$path slack] * 1e9}] [get_full_name [$path pin]] \
        [get_full_name [get_property $path startpoint]]]
}
set ends [lsort -real -index 0 $ends]
set failing 0
foreach end $ends {
    if {[lindex $end 0] < 0} {
        incr failing
    }
}
puts $handle ""
puts $handle "[llength $ends] endpoints, $failing below 0, the worst $listed:"
puts $handle ""
puts $handle [format "%4s %10s  %-70s %s" rank "slack (ns)" endpoint startpoint]
set rank 0
foreach end [lrange $ends 0 [expr {$listed - 1}]] {
    lassign $end slack endpoint startpoint
    puts $handle [format "%4d %10.4f  %-70s %s" [incr rank] $slack $endpoint $startpoint]
}
puts $handle ""
close $handle
puts [format "hold_report: %s at %s, worst %.4f ns, %d endpoints below 0" $mode $corner \
    [lindex $ends 0 0] $failing]

report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 4 >> $report
