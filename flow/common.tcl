# ============================================================================
# common.tcl    views and checkpoints shared by the stages
# ============================================================================

proc read_timing_views {} {
    read_liberty $::env(SLOW_LIB)
    foreach lib $::env(ADDITIONAL_LIBS) {
        read_liberty $lib
    }
}

proc read_physical_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

# Open the checkpoint of an earlier stage, with wire values, and with the constraints unless
# the stage replaces cells first.
proc open_checkpoint {stage {constraints 1}} {
    read_timing_views
    read_db $::env(RESULTS_DIR)/$stage/spb.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$constraints} {
        read_sdc $::env(SDC_FILE)
    }
}

proc save_checkpoint {stage} {
    set folder $::env(RESULTS_DIR)/$stage
    file mkdir $folder
    write_db $folder/spb.odb
    write_def $folder/spb.def
    write_verilog $folder/spb.v
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Standard cells with the spare cells apart, taps and the given fill cells left out; printed and
# written to a file
proc report_spares {path {fill {}}} {
    set block [ord::get_db_block]
    set counts [dict create spare 0 design 0]
    set areas  [dict create spare 0.0 design 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {BLOCK CORE_WELLTAP CORE_SPACER} || [$master getName] in $fill} continue
        set kind [expr {[string match spare_* [$inst getName]] ? "spare" : "design"}]
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
    set total [expr {[dict get $areas spare] + [dict get $areas design]}]
    set lines [list [format "%-16s %8s %14s" "" cells "area (um2)"]]
    foreach kind {design spare} {
        lappend lines [format "%-16s %8d %14.1f" $kind [dict get $counts $kind] [dict get $areas $kind]]
    }
    lappend lines [format "%-16s %8d %14.1f" all [expr {[dict get $counts spare] + [dict get $counts design]}] $total]
    lappend lines [format "spare share of the cell area %.2f %%, utilization added %.3f %% of a %.0f um2 core" \
        [expr {100.0 * [dict get $areas spare] / $total}] [expr {100.0 * [dict get $areas spare] / $core_area}] $core_area]
    file mkdir [file dirname $path]
    set handle [open $path w]
    foreach line $lines {
        puts $handle $line
        puts "spares: $line"
    }
    close $handle
}
