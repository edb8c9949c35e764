# ============================================================================
# spares.tcl    spare gates and flops for metal-only fixes
# ============================================================================

source flow/settings/spares.tcl
source flow/settings/scan.tcl
source flow/common.tcl
source flow/clock_top.tcl

# Cells are added, so the constraints are read once they stand.
open_checkpoint place 0

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc master {name} {
    set found [[ord::get_db] findMaster $name]
    if {$found eq "NULL"} {
        error "spares: no cell $name"
    }
    return $found
}

# ----------------------------------------------------------------------------
# Spreading points over a set of cells
# ----------------------------------------------------------------------------

# The point nearest the centre of a set
proc medoid {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set cx [expr {$sx / [llength $points]}]
    set cy [expr {$sy / [llength $points]}]
    set best ""
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance {*}[lrange $point 0 1]]
        }
    }
    return [lrange $best 1 2]
}

# Split a set into the given number of parts across the longer side of its box, in proportion,
# and give the medoid of each part.
proc spread {points count} {
    set count [expr {min($count, [llength $points])}]
    if {$count <= 1} {
        return [list [medoid $points]]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {round(double([llength $sorted]) * $first / $count)}]
    return [concat [spread [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [spread [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# ----------------------------------------------------------------------------
# Free spots for a group
# ----------------------------------------------------------------------------

# A group stands in one row, its tie cell first with a site free on either side.
set group_width [expr {[[master $SPARE_TIE_CELL] getWidth] + 2 * $site_width}]
foreach {name cell} $SPARE_GROUP {
    incr group_width [[master $cell] getWidth]
}

# Macros, halos and channel keep-outs, widened by the margin. A keep-out that leaves a strip
# narrower than SPARE_EDGE_STRIP to a core edge reaches that edge, because such a strip (50 um
# between the retry buffer and the east pins) carries the wiring from the pins.
set margin [dbu $SPARE_KEEPOUT_MARGIN]
set strip  [dbu $SPARE_EDGE_STRIP]
set boxes {}
foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend boxes [$inst getBBox]
    }
}
set keepouts {}
foreach box $boxes {
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    if {$x1 - [$core xMin] < $strip} { set x1 [$core xMin] }
    if {$y1 - [$core yMin] < $strip} { set y1 [$core yMin] }
    if {[$core xMax] - $x2 < $strip} { set x2 [$core xMax] }
    if {[$core yMax] - $y2 < $strip} { set y2 [$core yMax] }
    lappend keepouts [list $x1 $y1 $x2 $y2]
}

set inset [dbu $SPARE_INSET]
proc is_free {x y} {
    global core inset group_width row_height keepouts
    set x2 [expr {$x + $group_width}]
    set y2 [expr {$y + $row_height}]
    if {$x < [$core xMin] + $inset || $y < [$core yMin] + $inset ||
        $x2 > [$core xMax] - $inset || $y2 > [$core yMax] - $inset} {
        return 0
    }
    foreach box $keepouts {
        lassign $box bx1 by1 bx2 by2
        if {$x < $bx2 && $bx1 < $x2 && $y < $by2 && $by1 < $y2} {
            return 0
        }
    }
    return 1
}

# The free spot nearest a point within a window, or nothing
proc free_spot {cx cy x1 y1 x2 y2} {
    set step [dbu $::SPARE_SEARCH_STEP]
    set best ""
    for {set x $x1} {$x <= $x2} {incr x $step} {
        for {set y $y1} {$y <= $y2} {incr y $step} {
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best ne "" && $distance >= [lindex $best 0]} continue
            if {[is_free $x $y]} {
                set best [list $distance $x $y]
            }
        }
    }
    return [lrange $best 1 2]
}

# ----------------------------------------------------------------------------
# Spots of the gate groups
# ----------------------------------------------------------------------------

# Base grid over the core
set width  [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round(double($width) / [dbu $SPARE_GRID_PITCH]))}]
set rows    [expr {max(1, round(double($height) / [dbu $SPARE_GRID_PITCH]))}]
set tile_width  [expr {$width / $columns}]
set tile_height [expr {$height / $rows}]
set spots {}
set grid_spots 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x1 [expr {[$core xMin] + $column * $tile_width}]
        set y1 [expr {[$core yMin] + $row * $tile_height}]
        set x2 [expr {$x1 + $tile_width - $group_width}]
        set y2 [expr {$y1 + $tile_height - $row_height}]
        set cx [expr {$x1 + ($tile_width - $group_width) / 2}]
        set cy [expr {$y1 + ($tile_height - $row_height) / 2}]
        set spot [free_spot $cx $cy $x1 $y1 $x2 $y2]
        if {[llength $spot]} {
            lappend spots [list {*}$spot grid]
            incr grid_spots
        }
    }
}
puts [format "spares: grid of %d x %d tiles of %.1f x %.1f um, %d with free rows" $columns $rows \
    [microns $tile_width] [microns $tile_height] $grid_spots]

# Changed units, each instance named by the first part of its cells' hierarchy that matches
set units [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set parts [split [$inst getName] .]
    for {set depth 1} {$depth < [llength $parts]} {incr depth} {
        set prefix [join [lrange $parts 0 [expr {$depth - 1}]] .]
        set matched 0
        foreach pattern $SPARE_UNITS {
            if {[string match $pattern $prefix]} {
                set matched 1
            }
        }
        if {$matched} {
            set box [$inst getBBox]
            dict lappend units $prefix [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
}
set unit_spots 0
set search [expr {[dbu $SPARE_GRID_PITCH] / 4}]
foreach unit [lsort [dict keys $units]] {
    set cells [dict get $units $unit]
    set count [expr {max(1, round(double([llength $cells]) / $SPARE_UNIT_CELLS))}]
    set placed 0
    foreach point [spread $cells $count] {
        lassign $point cx cy
        set spot [free_spot $cx $cy [expr {$cx - $search}] [expr {$cy - $search}] \
            [expr {$cx + $search}] [expr {$cy + $search}]]
        if {[llength $spot]} {
            lappend spots [list {*}$spot $unit]
            incr placed
        }
    }
    incr unit_spots $placed
    puts [format "spares: unit %-56s %5d cells, %2d groups" $unit [llength $cells] $placed]
}

# ----------------------------------------------------------------------------
# Gate groups
# ----------------------------------------------------------------------------

set tie_master [master $SPARE_TIE_CELL]
set spare_cells {}
set tie_nets {}

# Snap a point to a site and row, with the row's orientation
proc snap {x y} {
    global core site_width row_height
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set row [expr {($y - [$core yMin]) / $row_height}]
    set y [expr {[$core yMin] + $row * $row_height}]
    return [list $x $y [expr {$row % 2 ? "MX" : "R0"}]]
}

proc place_cell {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set digits [string length [llength $spots]]
set index 0
foreach spot $spots {
    incr index
    lassign [snap {*}[lrange $spot 0 1]] x y orient
    set prefix [format "spare_g%0${digits}d" $index]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_lo]
    [$tie findITerm LO] connect $low
    incr x $site_width
    place_cell $tie $x $y $orient
    incr x [expr {[$tie_master getWidth] + $site_width}]
    lappend spare_cells $tie
    lappend tie_nets $low

    foreach {name cell} $SPARE_GROUP {
        set inst [odb::dbInst_create $block [master $cell] ${prefix}_$name]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                $iterm connect $low
            }
        }
        place_cell $inst $x $y $orient
        incr x [[$inst getMaster] getWidth]
        lappend spare_cells $inst
    }
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------

# Each spare flop hangs on the net that its domain's tree is built on, behind the root gate
# where there is one, so the tree takes it as a sink. It stands at the medoid of one part of
# the domain's registers, inside the span that the tree already covers.
set enable_net [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
set flop_master [master $SPARE_FLOP_CELL]
set flops {}
dict for {clock count} $SPARE_FLOPS {
    set net [tree_net $clock]
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        foreach end [end_sinks $iterm] {
            set inst [$end getInst]
            if {[$inst findITerm SCD] eq "NULL"} continue
            set box [$inst getBBox]
            lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {![llength $registers]} {
        error "spares: no registers behind the $clock tree net [$net getName]"
    }
    set number 0
    foreach point [spread $registers $count] {
        incr number
        set name "spare_[dict get $SPARE_DOMAIN_NAMES $clock]_ff$number"
        set flop [odb::dbInst_create $block $flop_master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set low [odb::dbNet_create $block ${name}_lo]
        set high [odb::dbNet_create $block ${name}_hi]
        set output [odb::dbNet_create $block ${name}_q]
        [$tie findITerm LO] connect $low
        [$tie findITerm HI] connect $high
        [$flop findITerm D] connect $low
        [$flop findITerm RESET_B] connect $high
        [$flop findITerm CLK] connect $net
        [$flop findITerm SCE] connect $enable_net
        [$flop findITerm Q] connect $output
        [$flop findITerm SCD] connect $output

        lassign [snap {*}$point] x y orient
        place_cell $flop $x $y $orient
        place_cell $tie [expr {$x - [$tie_master getWidth] - $site_width}] $y $orient
        lappend spare_cells $tie
        lappend tie_nets $low $high
        lappend flops $flop
    }
    puts [format "spares: %-8s %d flops on %s among %d registers" $clock $count [$net getName] \
        [llength $registers]]
}

# ----------------------------------------------------------------------------
# Kept from repair
# ----------------------------------------------------------------------------

# Repair would take the unloaded gates and buffers out. The flops stay free, because the tree
# builder must reconnect their clock pins.
global_connect
foreach inst $spare_cells {
    set_dont_touch [$inst getName]
}
foreach net $tie_nets {
    set_dont_touch [get_nets [$net getName]]
}
puts [format "spares: %d groups (%d on the grid, %d at changed units), %d flops" [llength $spots] \
    $grid_spots $unit_spots [llength $flops]]

# ----------------------------------------------------------------------------
# Report, checks and checkpoint
# ----------------------------------------------------------------------------

read_sdc $::env(SDC_FILE)
report_spares $::env(RESULTS_DIR)/reports/spares.rpt

set check_grid 0
source flow/checks.tcl

report_checks -path_delay max -group_path_count 1 -format end
save_checkpoint spares
