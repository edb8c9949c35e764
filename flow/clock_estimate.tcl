# ============================================================================
# clock_estimate.tcl    tree skew and insertion delay with or without balance
# ============================================================================

source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/common.tcl
source flow/scenes.tcl

set balance $::env(CLOCK_ESTIMATE_BALANCE)
set report  $::env(CLOCK_ESTIMATE_REPORT)
set clocks  {clk_core clk_sftx clk_sfrx clk_spw hclk}

# ----------------------------------------------------------------------------
# Trees on the detailed placement, as the clock tree stage builds them
# ----------------------------------------------------------------------------

open_scenes dplace
set_dont_use [concat $::env(DONT_USE_CELLS) $BACKEND_DONT_USE]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# With no balance rounds the tree script measures nothing and adds no chain, so every leaf drives
# its sinks as it stands.
source flow/clock_top.tcl
if {!$balance} {
    set BALANCE_ROUNDS 0
}
set skip_nets {}
foreach clock [dict keys $DESIGNED_TREES] {
    lappend skip_nets {*}[prepare_designed_tree $clock]
}
set_cts_config -skip_nets [lsort -unique $skip_nets]
clock_tree_synthesis -max_skew $CTS_MAX_SKEW -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER -apply_ndr none -buf_list $CTS_BUFFERS

set balance_cells [dict create]
dict for {clock depths} $DESIGNED_TREES {
    set count 0
    foreach cell [designed_tree $clock $depths] {
        if {[regexp {_b[0-9]+$} [$cell getName]]} {
            incr count
        }
    }
    dict set balance_cells $clock $count
}

# ----------------------------------------------------------------------------
# Arrivals at the sinks, func mode at ss
# ----------------------------------------------------------------------------

# The cells stand where the tree script put them, before legalization, since its balance is set
# there. An arrival read from a pin is the latest over every scene, so the derates come off in
# both modes, as in the clock tree check.
estimate_parasitics -placement
foreach mode {shift func} {
    set_mode $mode
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
}

set lines {}
foreach name $clocks {
    set earliest ""
    set latest ""
    set sinks 0
    foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e9} {
            error "clock estimate: no arrival at [get_full_name $pin]"
        }
        incr sinks
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    if {!$sinks} {
        error "clock estimate: no sinks on $name"
    }
    set count [expr {[dict exists $balance_cells $name] ? [dict get $balance_cells $name] : "-"}]
    lappend lines [join [list $name $sinks $count [format %.3f $earliest] [format %.3f $latest] \
        [format %.3f [expr {$latest - $earliest}]]] \t]
}
# Same figures, rounded, for the log
report_clock_latency -scenes func_slow

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "# [expr {$balance ? "balance cells as built" : "balance cells left out"}],\
    $::env(RESULTS_DIR)/dplace/spb.odb, wires estimated from placement, func at ss, no derate"
puts $handle [join {domain sinks balance_cells earliest_ns latest_ns skew_ns} \t]
foreach line $lines {
    puts $handle $line
    puts "clock estimate: $line"
}
close $handle
