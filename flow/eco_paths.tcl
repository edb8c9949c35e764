# ============================================================================
# eco_paths.tcl    slack of the paths through an ECO's spare gates
# ============================================================================

# Used spares are the spare gates whose inputs have left their group's tie net. Each one's worst
# setup and hold path through its output is written for every scene, and the worst of all is
# returned as {setup hold}.
proc report_eco_paths {path} {
    set block [ord::get_db_block]
    set outputs {}
    foreach inst [$block getInsts] {
        if {![string match spare_g* [$inst getName]] || [string match *_tie [$inst getName]]} continue
        set used 0
        set output ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
            if {[$iterm isOutputSignal]} {
                set output [$inst getName]/[[$iterm getMTerm] getName]
            } elseif {![string match spare_g*_lo [$net getName]]} {
                set used 1
            }
        }
        if {$used && $output ne ""} {
            lappend outputs $output
        }
    }
    set handle [open $path w]
    puts $handle [format "%-28s %-12s %9s %9s" spare scene setup hold]
    set worst_setup 1e9
    set worst_hold 1e9
    foreach pin [lsort $outputs] {
        foreach scene {func_slow func_fast shift_slow shift_fast} {
            set slacks {}
            foreach delay {max min} {
                set paths [find_timing_paths -through [get_pins $pin] -path_delay $delay -scenes $scene]
                # The path's slack is in seconds.
                set slack [expr {[llength $paths] ? [[lindex $paths 0] slack] * 1e9 : "none"}]
                lappend slacks $slack
            }
            lassign $slacks setup hold
            puts $handle [format "%-28s %-12s %9s %9s" [lindex [split $pin /] 0] $scene \
                [expr {$setup eq "none" ? $setup : [format %.3f $setup]}] [expr {$hold eq "none" ? $hold : [format %.3f $hold]}]]
            if {$setup ne "none"} { set worst_setup [expr {min($worst_setup, $setup)}] }
            if {$hold ne "none"} { set worst_hold [expr {min($worst_hold, $hold)}] }
        }
    }
    close $handle
    puts [format "eco paths: %d spare gates, worst setup %.3f ns, worst hold %.3f ns, in %s" \
        [llength $outputs] $worst_setup $worst_hold $path]
    return [list $worst_setup $worst_hold]
}
