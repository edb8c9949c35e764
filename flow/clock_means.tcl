# ============================================================================
# clock_means.tcl    mean clock arrival per domain and clock pin slew
# ============================================================================

set corner   $::env(CLOCK_MEANS_CORNER)
set database $::env(CLOCK_MEANS_DB)
set report   $::env(CLOCK_MEANS_REPORT)
set library  [dict get {ss SLOW_LIB tt TYPICAL_LIB ff FAST_LIB} $corner]
set rules    [dict get {ss max tt nom ff min} $corner]
set clocks   {clk_core clk_sftx clk_sfrx clk_spw hclk}

# ----------------------------------------------------------------------------
# Views of one corner, no derate
# ----------------------------------------------------------------------------

read_liberty $::env($library)
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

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

# ----------------------------------------------------------------------------
# Arrivals and slews at every register and macro clock pin
# ----------------------------------------------------------------------------

# In shift mode one test clock drives every root, and the port budgets count from the mean over
# all registers, so each domain's mean is given against that.
set rows {}
set sum 0.0
set count 0
set worst 0.0
set worst_pin ""
set over 0
foreach clock $clocks {
    set domain_sum 0.0
    set domain_count 0
    set earliest ""
    set latest ""
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e9} {
            error "clock means: no arrival at [get_full_name $pin]"
        }
        set domain_sum [expr {$domain_sum + $arrival}]
        incr domain_count
        set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
        set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > 0.150} {
            incr over
        }
    }
    if {!$domain_count} {
        error "clock means: no registers on $clock"
    }
    lappend rows [list $clock $domain_count [expr {$domain_sum / $domain_count}] $earliest $latest]
    set sum [expr {$sum + $domain_sum}]
    incr count $domain_count
}
set mean [expr {$sum / $count}]

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "clock arrivals at $corner, $parasitics, no derate, $database"
puts $handle [format "%-9s %6s %9s %9s %9s %9s" domain pins "mean" "against" "earliest" "latest"]
puts $handle [format "%-9s %6s %9s %9s %9s %9s" "" "" "(ns)" "all (ns)" "(ns)" "(ns)"]
foreach row $rows {
    lassign $row clock pins domain_mean earliest latest
    puts $handle [format "%-9s %6d %9.3f %+9.3f %+9.3f %+9.3f" $clock $pins $domain_mean \
        [expr {$domain_mean - $mean}] [expr {$earliest - $mean}] [expr {$latest - $mean}]]
}
puts $handle [format "%-9s %6d %9.3f" all $count $mean]
puts $handle [format "clock pin slew at %s: worst %.3f ns at %s, %d pins over 0.150 ns" $corner $worst $worst_pin $over]
close $handle
