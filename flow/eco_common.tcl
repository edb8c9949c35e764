# ============================================================================
# eco_common.tcl    placing ECO cells into gaps of the fill
# ============================================================================

# Each cell goes to the nearest run of abutting fill cells that holds it, within twenty rows of
# where it was put. Only the fill cells that it covers are removed, and their names returned;
# filler_placement then fills what is left of the gaps, so that no other cell moves.
proc place_into_fill {cells fill_masters} {
    set block [ord::get_db_block]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] [list [$row getOrient] [[$row getSite] getWidth]]
    }
    set row_edges [lsort -integer [dict keys $rows]]
    set height [expr {[lindex $row_edges 1] - [lindex $row_edges 0]}]

    set fill_in_row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $fill_masters} {
            lassign [$inst getLocation] x y
            dict lappend fill_in_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
        }
    }
    foreach y [dict keys $fill_in_row] {
        dict set fill_in_row $y [lsort -integer -index 0 [dict get $fill_in_row $y]]
    }

    set removed {}
    set distance 0
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] want_x want_y
        set best {}
        set best_cost {}
        foreach y $row_edges {
            set rise [expr {abs($y - $want_y)}]
            if {$rise > 20 * $height || ![dict exists $fill_in_row $y]} continue
            lassign [dict get $rows $y] orient site
            foreach run [fill_runs [dict get $fill_in_row $y]] {
                lassign $run start end
                if {$end - $start < $width} continue
                set x [expr {min(max($want_x, $start), $end - $width)}]
                set x [expr {$start + (($x - $start) / $site) * $site}]
                set cost [expr {abs($x - $want_x) + $rise}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $x $y $orient]
                }
            }
        }
        if {$best eq ""} {
            error "eco: no run of fill holds [$inst getName]"
        }
        lassign $best x y orient
        set kept {}
        foreach cell [dict get $fill_in_row $y] {
            lassign $cell start end fill
            if {$end > $x && $start < $x + $width} {
                lappend removed [$fill getName]
                odb::dbInst_destroy $fill
            } else {
                lappend kept $cell
            }
        }
        dict set fill_in_row $y $kept
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set distance [expr {$distance + $best_cost}]
    }
    puts "eco: [llength $cells] cells placed into fill, [llength $removed] fill cells removed,\
        [format %.1f [microns $distance]] um from their targets in all"
    return $removed
}

# Runs of abutting fill cells in one row, as {x_start x_end}
proc fill_runs {cells} {
    set runs {}
    set run {}
    foreach cell $cells {
        lassign $cell start end
        if {[llength $run] && [lindex $run 1] == $start} {
            lset run 1 $end
        } else {
            if {[llength $run]} { lappend runs $run }
            set run [list $start $end]
        }
    }
    if {[llength $run]} { lappend runs $run }
    return $runs
}

proc append_lines {path lines} {
    set handle [open $path a]
    foreach line $lines {
        puts $handle $line
    }
    close $handle
}
