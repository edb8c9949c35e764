# ============================================================================
# floorplan.tcl    outline, macro rows, pins and power grid
# ============================================================================

source flow/settings/floorplan.tcl
source flow/common.tcl

read_physical_views
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design spb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $PLACE_SITE]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# The outline is fixed; the starting utilization is only reported.
set site_count  [expr {int(round($CORE_WIDTH / $site_width))}]
set row_count   [expr {int(round($CORE_HEIGHT / $row_height))}]
if {abs($site_count * $site_width - $CORE_WIDTH) > 0.001 || abs($row_count * $row_height - $CORE_HEIGHT) > 0.001} {
    error "floorplan: core $CORE_WIDTH x $CORE_HEIGHT um is off the site and row grid"
}

# Core corners on the site and row grid, die from the origin
set margin_x [expr {ceil($CORE_MARGIN / $site_width) * $site_width}]
set margin_y [expr {ceil($CORE_MARGIN / $row_height) * $row_height}]
set core_width  [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
initialize_floorplan -site $PLACE_SITE \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
make_tracks

set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
puts [format "outline: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------

set table_macros  {}
set buffer_macros {}
set retry_macros  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $TABLE_MASTER} {
        lappend table_macros $name
    } elseif {$master eq $BUFFER_MASTER && [string match $RETRY_PATTERN $name]} {
        lappend retry_macros $name
    } elseif {$master eq $BUFFER_MASTER} {
        lappend buffer_macros $name
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        error "floorplan: macro $name of $master has no place in the rows"
    }
}
set table_macros  [lsort -dictionary $table_macros]
set buffer_macros [lsort -dictionary $buffer_macros]
if {[llength $table_macros] != 2 || [llength $retry_macros] != 1 || [llength $buffer_macros] < 4} {
    error "floorplan: found [llength $table_macros] table, [llength $buffer_macros] channel and [llength $retry_macros] retry macros"
}

# Lower row with one APID macro and the first half of the channel buffers, upper row the rest
set lower_count [expr {([llength $buffer_macros] + 1) / 2}]
set lower_row [concat [lindex $table_macros 0] [lrange $buffer_macros 0 $lower_count-1]]
set upper_row [concat [lindex $table_macros 1] [lrange $buffer_macros $lower_count end]]

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Snap x outwards to the met2 pitch, and the macro top to MACRO_ROW_OFFSET above a multiple of
# MACRO_ROW_GRID, so that no channel comes out narrower than set.
proc snap_right {x} {
    expr {ceil($x / 0.46 - 1e-6) * 0.46}
}
proc snap_left {x} {
    expr {floor($x / 0.46 + 1e-6) * 0.46}
}
proc snap_top_down {top} {
    global MACRO_ROW_GRID MACRO_ROW_OFFSET
    expr {floor(($top - $MACRO_ROW_OFFSET) / $MACRO_ROW_GRID) * $MACRO_ROW_GRID + $MACRO_ROW_OFFSET}
}
proc snap_top_up {top} {
    global MACRO_ROW_GRID MACRO_ROW_OFFSET
    expr {ceil(($top - $MACRO_ROW_OFFSET) / $MACRO_ROW_GRID) * $MACRO_ROW_GRID + $MACRO_ROW_OFFSET}
}

# Every second channel buffer is also mirrored about the vertical axis, so that each channel
# between two buffers carries the same port of both.
proc place_row {names base_orient align edge} {
    global core_left core_right MACRO_CHANNEL
    set x [expr {$core_left + $MACRO_CHANNEL}]
    set position 0
    foreach name $names {
        lassign [macro_size $name] width height
        set orient $base_orient
        if {$position % 2 == 0 && $position > 0} {
            set orient [dict get {R0 MY MX R180} $base_orient]
        }
        set y [expr {$align eq "bottom" ? $edge : $edge - $height}]
        set x [snap_right $x]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        set x [expr {$x + $width + $MACRO_CHANNEL}]
        incr position
    }
    if {$x > $core_right + 0.001} {
        error "floorplan: row of [llength $names] macros needs [format %.1f [expr {$x - $core_left}]] um"
    }
}

lassign [macro_size [lindex $buffer_macros 0]] buffer_width buffer_height
set lower_top [snap_top_up [expr {$core_bottom + $MACRO_BAND + $buffer_height}]]
set lower_base [expr {$lower_top - $buffer_height}]
set upper_top [snap_top_down [expr {$core_top - $MACRO_BAND}]]
place_row $lower_row $LOWER_ROW_ORIENT bottom $lower_base
place_row $upper_row $UPPER_ROW_ORIENT top $upper_top

# Retry buffer at the east end of the central channel, beside the transmitter
set retry [lindex $retry_macros 0]
lassign [macro_size $retry] retry_width retry_height
set middle [expr {($lower_top + $upper_top - [lindex [macro_size [lindex $upper_row 0]] 1]) / 2.0}]
set retry_top [snap_top_up [expr {$middle + $retry_height / 2.0}]]
place_macro -macro_name $retry -orientation R0 -exact \
    -location [list [snap_left [expr {$core_right - $MACRO_CHANNEL - $retry_width}]] [expr {$retry_top - $retry_height}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-60s %-5s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# A hard halo round each macro keeps its pins reachable. A soft blockage keeps global
# placement out of the channels between macros of a row, which the wires into the macro pins
# need. Legalization may still use them, since their taps lie there.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set halo [dbu $MACRO_HALO]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

proc row_channels {names} {
    set boxes {}
    foreach name $names {
        lappend boxes [[[ord::get_db_block] findInst $name] getBBox]
    }
    set channels {}
    foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
        lappend channels [list [$left xMax] [expr {max([$left yMin], [$right yMin])}] \
            [$right xMin] [expr {min([$left yMax], [$right yMax])}]]
    }
    return $channels
}
foreach channel [concat [row_channels $lower_row] [row_channels $upper_row]] {
    lassign $channel x1 y1 x2 y2
    set halo [dbu $MACRO_HALO]
    set blockage [odb::dbBlockage_create $block [expr {$x1 + $halo}] $y1 [expr {$x2 - $halo}] $y2]
    $blockage setSoft
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL_NAME \
    -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net $POWER_NET  -pin_pattern {^VPWR$} -power
add_global_connection -net $POWER_NET  -pin_pattern {^VPB$}
add_global_connection -net $POWER_NET  -pin_pattern {^vccd1$}
add_global_connection -net $GROUND_NET -pin_pattern {^VGND$} -ground
add_global_connection -net $GROUND_NET -pin_pattern {^VNB$}
add_global_connection -net $GROUND_NET -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# met5 straps run east to west across the whole die and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer met4 -width $STRAP_MET4_WIDTH -pitch $STRAP_MET4_PITCH -offset $STRAP_MET4_OFFSET
add_pdn_stripe -grid core -layer met5 -width $STRAP_MET5_WIDTH -pitch $STRAP_MET5_PITCH -offset $STRAP_MET5_OFFSET \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The SRAM rings on met4 join the met5 straps that cross them.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo $MACRO_HALO -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------

proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# SpaceWire and SerDes pins face the central channel, AHB and test pins the middle of the south edge.
set lower_macro_top [expr {$lower_top + $MACRO_HALO}]
set upper_macro_bottom [expr {$upper_top - [lindex [macro_size [lindex $upper_row 0]] 1] - $MACRO_HALO}]
set channel_span [format "%.2f-%.2f" $lower_macro_top $upper_macro_bottom]
set south_span [format "%.2f-%.2f" [expr {$core_left + 0.25 * ($core_right - $core_left)}] \
    [expr {$core_left + 0.75 * ($core_right - $core_left)}]]

# Channel mouth of the lower row nearest the middle of the macro array, on a met2 track
set array_left  [expr {$core_right}]
set array_right [expr {$core_left}]
foreach name [concat $lower_row $upper_row] {
    set box [[$block findInst $name] getBBox]
    set array_left  [expr {min($array_left, [microns [$box xMin]])}]
    set array_right [expr {max($array_right, [microns [$box xMax]])}]
}
set array_middle [expr {($array_left + $array_right) / 2.0}]
set mouth_x ""
foreach channel [row_channels $lower_row] {
    set x [expr {([microns [lindex $channel 0]] + [microns [lindex $channel 2]]) / 2.0}]
    if {$mouth_x eq "" || abs($x - $array_middle) < abs($mouth_x - $array_middle)} {
        set mouth_x $x
    }
}
set track [[$block findTrackGrid [[ord::get_db_tech] findLayer $PIN_VER_LAYER]] getGridX]
set pitch [microns [expr {[lindex $track 1] - [lindex $track 0]}]]
set first [microns [lindex $track 0]]
set mouth_x [expr {$first + round(($mouth_x - $first) / $pitch) * $pitch}]
set pin_width [microns [[[ord::get_db_tech] findLayer $PIN_VER_LAYER] getWidth]]
foreach name [ports_of $CHANNEL_MOUTH_PINS] {
    place_pin -pin_name $name -layer $PIN_VER_LAYER -location [list $mouth_x 0] \
        -pin_size [list $pin_width [expr {2 * $pin_width + 0.2}]] -force_to_die_boundary
    puts [format "pin: %s at the channel mouth, x %.2f um, array middle %.2f um" $name $mouth_x $array_middle]
}
set south_pins {}
foreach name [ports_of $PINS_SOUTH] {
    if {$name ni [ports_of $CHANNEL_MOUTH_PINS]} {
        lappend south_pins $name
    }
}

set_io_pin_constraint -pin_names [ports_of $PINS_WEST] -region left:$channel_span
set_io_pin_constraint -pin_names [ports_of $PINS_EAST] -region right:$channel_span
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_span
if {[llength $PINS_NORTH]} {
    set_io_pin_constraint -pin_names [ports_of $PINS_NORTH] -region top:*
}
place_pins -hor_layers $PIN_HOR_LAYER -ver_layers $PIN_VER_LAYER \
    -min_distance $PIN_SPACING_TRACKS -min_distance_in_tracks

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# ----------------------------------------------------------------------------
# Checks and checkpoint
# ----------------------------------------------------------------------------

# Clock gate test enables are tied to scan_en only by the scan step.
set check_scan 0
source flow/checks.tcl
report_checks -path_delay max -group_path_count 5 -format end
save_checkpoint floorplan
