# ============================================================================
# port_reference.tcl    port reference registers of one mode and corner
# ============================================================================

set mode    $::env(REFERENCE_MODE)
set corner  $::env(REFERENCE_CORNER)
set folder  $::env(VIEW_DIR)
set report  $::env(REFERENCE_REPORT)
set name    [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
set library [dict get {ss SLOW_LIB tt TYPICAL_LIB ff FAST_LIB} $corner]
set source  [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]

# ----------------------------------------------------------------------------
# Registers of the hand-off SDC, one for each clock
# ----------------------------------------------------------------------------

set handle [open $folder/spb_$mode.sdc]
set text [read $handle]
close $handle
set handoff [dict create]
foreach {line clock pin} [regexp -all -inline -line -- \
        {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict lappend handoff $clock $pin
}
if {[dict size $handoff] == 0} {
    error "port_reference: $folder/spb_$mode.sdc names no reference pin"
}

# ----------------------------------------------------------------------------
# One corner on the hand-off wires, then the source constraints
# ----------------------------------------------------------------------------

read_liberty $::env($library)
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/finish/spb.odb
read_spef $folder/spb_$name.spef
set ::clock_tree_built 1
read_sdc $source
set_propagated_clock [all_clocks]

# Rising-edge arrival at a clock pin, midway between early and late, in ns
proc mid_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "port_reference: no rising $clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# ----------------------------------------------------------------------------
# Register of this corner alone against the hand-off register
# ----------------------------------------------------------------------------

set handle [open $report w]
puts $handle "port references, mode $mode, $corner alone, wires of $folder/spb_$name.spef"
puts $handle ""
puts $handle [format "%-11s %9s %10s %10s %10s  %-60s %s" clock "mean (ns)" "own (ns)" "hand-off" "diff (ps)" \
    "own register" "hand-off register"]
foreach clock [lsort [dict keys $handoff]] {
    set pins [lsort -unique [dict get $handoff $clock]]
    if {[llength $pins] != 1} {
        error "port_reference: $clock has [llength $pins] reference pins in spb_$mode.sdc"
    }
    set other [lindex $pins 0]
    set own   [get_full_name [lindex [at_mean_arrival $clock] 3]]
    set at_own   [mid_arrival $clock $own]
    set at_other [mid_arrival $clock $other]
    puts $handle [format "%-11s %9.4f %10.4f %10.4f %+10.1f  %-60s %s" $clock [mean_clock_arrival $clock] \
        $at_own $at_other [expr {($at_other - $at_own) * 1000}] $own $other]
}
close $handle
puts "port_reference: $mode at $corner, $report"
