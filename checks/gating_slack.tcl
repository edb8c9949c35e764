# ============================================================================
# gating_slack.tcl    worst clock gating setup and hold slack
# ============================================================================

set corner   $::env(GATING_SLACK_CORNER)
set database $::env(GATING_SLACK_DB)
set report   $::env(GATING_SLACK_REPORT)
set library  [dict get {ss SLOW_LIB tt TYPICAL_LIB ff FAST_LIB} $corner]
set rules    [dict get {ss max tt nom ff min} $corner]
set limit    0.0
if {[info exists ::env(GATING_SLACK_LIMIT)] && $::env(GATING_SLACK_LIMIT) ne ""} {
    set limit $::env(GATING_SLACK_LIMIT)
}

# ----------------------------------------------------------------------------
# Views and wires of one corner, then the constraints
# ----------------------------------------------------------------------------

read_liberty $::env($library)
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_db $database
# Routed databases are extracted with the corner's rules; others are estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    set spef [file rootname $report].spef
    write_spef $spef
    read_spef $spef
    set parasitics "wires extracted ($rules RC)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "wires estimated from placement"
}

# The port budgets count from the register nearest the mean clock arrival, which is measured
# while the constraints are read, so they are read on this corner's wires, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Enable pins of every clock gate
# ----------------------------------------------------------------------------

set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" *]
set pins  [get_pins -of_objects $gates -filter "name == GATE"]
if {[llength $pins] == 0} {
    error "gating_slack: no clock gate found"
}

set file [open $report w]
puts $file "clock gating checks at $corner, $parasitics, [llength $pins] gates"
set failures {}
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        close $file
        error "gating_slack: no $kind path to a gate enable"
    }
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    set slack [expr {[$worst slack] * 1e9}]
    puts $file [format "%-6s worst slack %8.3f ns at %s" $kind $slack [get_full_name [$worst pin]]]
    if {$slack < $limit} {
        lappend failures [format "%s %.3f ns" $kind $slack]
    }
}

if {[llength $failures] == 0} {
    puts $file [format "gating slack PASS at %s, every slack at least %.3f ns" $corner $limit]
    close $file
} else {
    puts $file [format "GATING SLACK FAIL at %s: %s below %.3f ns" $corner [join $failures ", "] $limit]
    close $file
    error [format "gating_slack: %s below %.3f ns at %s" [join $failures ", "] $limit $corner]
}
