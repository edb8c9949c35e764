# ============================================================================
# clock_paths.tcl    stage-by-stage clock paths of the latest and earliest sinks
# ============================================================================

# For each clock named in CLOCK_PATHS_CLOCKS, the rising clock edge's path from the pin to the
# latest and to the earliest register or macro is split into its stages: the cell that drives
# each stage, its fanout and load, the wire's length on each layer, the distance from the driver
# to the next cell on the path, the arrival at that cell's clock input and the delay of the stage.
# A summary counts the levels and clock gates on the path of every sink and where the sinks lie.
# CLOCK_PATHS_SINKS may name more sinks by pattern. This is a report and judges nothing; the
# clock tree check judges the limits.

set corner   $::env(CLOCK_PATHS_CORNER)
set database $::env(CLOCK_PATHS_DB)
set report   $::env(CLOCK_PATHS_REPORT)
set clocks   $::env(CLOCK_PATHS_CLOCKS)
set library  [dict get {ss SLOW_LIB tt TYPICAL_LIB ff FAST_LIB} $corner]
set rules    [dict get {ss max tt nom ff min} $corner]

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
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef [file rootname $report].spef
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
    read_spef $spef
    set parasitics "extracted ($rules RC)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Clock input of a cell on a clock path
proc clock_input {inst} {
    foreach name {CLK GATE_CLK A A_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "no clock input on [$inst getName] ([[$inst getMaster] getName])"
}

# Driver of a net: an output pin of a cell, or the block's port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    error "net [$net getName] has no driver"
}

# Wire length of a net on each routing layer (um)
proc layer_lengths {net} {
    set wire [$net getWire]
    set lengths [dict create]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        dict incr lengths $layer [expr {int($length)}]
    }
    set text {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend text [format "%s %.0f" $layer [um [dict get $lengths $layer]]]
    }
    return [join $text ", "]
}

# Routed length of a net (um), or its half perimeter before routing
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [um [$wire getLength]]
    }
    set box [$net getTermBBox]
    return [um [expr {[$box dx] + [$box dy]}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {name edge} {
    set value [get_property [get_pins $name] arrival_max_$edge]
    if {$value eq "" || abs($value) > 1e9} {
        error "no arrival at $name"
    }
    return $value
}

proc slew {name edge} {
    return [get_property [get_pins $name] slew_max_$edge]
}

proc is_inverting {master} {
    return [regexp {__(clkinv|inv)_} $master]
}

proc is_gate {master} {
    return [regexp {__(sdlclkp|dlclkp)_} $master]
}

# Stages of the path to a sink, from the pin to the sink, each as a dict
proc path_stages {sink_iterm} {
    set stages {}
    set load $sink_iterm
    set edge rise
    while 1 {
        set net [$load getNet]
        set driver [net_driver $net]
        set load_name [pin_name $load]
        lassign [[$load getInst] getLocation] lx ly
        set stage [dict create net [$net getName] load $load_name load_edge $edge \
            load_arrival [arrival $load_name $edge] load_slew [slew $load_name $edge] \
            fanout [expr {[llength [$net getITerms]] - 1}] \
            cap [get_property [get_nets [$net getName]] capacitance] \
            length [wire_length $net] layers [layer_lengths $net]]
        if {[$driver getTypeName] eq "dbBTerm"} {
            set box [$driver getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2}]
            dict set stage driver [$driver getName]
            dict set stage master port
            dict set stage distance [um [expr {abs($dx - $lx) + abs($dy - $ly)}]]
            dict set stage at [list [um $dx] [um $dy]]
            set stages [linsert $stages 0 $stage]
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lassign [$inst getLocation] dx dy
        dict set stage driver [$inst getName]
        dict set stage master $master
        dict set stage distance [um [expr {abs($dx - $lx) + abs($dy - $ly)}]]
        dict set stage at [list [um $dx] [um $dy]]
        set stages [linsert $stages 0 $stage]
        if {[is_inverting $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        set load [clock_input $inst]
    }
    return $stages
}

proc print_path {out title sink_iterm} {
    set stages [path_stages $sink_iterm]
    puts $out $title
    puts $out [format "  %-44s %-24s %5s %6s %6s %6s %6s %8s %8s  %s" driver cell fanout load wire dist slew arrival stage "layers (um)"]
    puts $out [format "  %-44s %-24s %5s %6s %6s %6s %6s %8s %8s" "" "" "" (pF) (um) (um) (ns) (ns) (ns)]
    set previous 0.0
    set levels 0
    set gates 0
    foreach stage $stages {
        set master [dict get $stage master]
        regsub {^sky130_fd_sc_hd__} $master {} short
        set delay [expr {[dict get $stage load_arrival] - $previous}]
        puts $out [format "  %-44s %-24s %5d %6.3f %6.0f %6.0f %6.3f %8.3f %8.3f  %s" \
            [string range [dict get $stage driver] end-43 end] $short [dict get $stage fanout] \
            [dict get $stage cap] [dict get $stage length] [dict get $stage distance] \
            [dict get $stage load_slew] [dict get $stage load_arrival] $delay [dict get $stage layers]]
        set previous [dict get $stage load_arrival]
        if {$master ne "port"} {
            incr levels
            if {[is_gate $master]} {
                incr gates
            }
        }
    }
    puts $out [format "  sink %s, %d cells on the path, %d of them clock gates" [dict get [lindex $stages end] load] \
        $levels $gates]
    return [list $levels $gates]
}

set handle [open $report w]
puts $handle "clock paths at $corner ([file rootname [file tail $::env($library)]]), parasitics $parasitics"
puts $handle "database $database"
puts $handle "Each row is one stage: the cell that drives it, the net's fanout, load and routed length, the"
puts $handle "distance from that cell to the next cell on the path, and the slew and arrival at the next"
puts $handle "cell's clock input. 'stage' is the arrival's increase over the row before, cell and wire."

foreach name $clocks {
    set clock [get_clocks $name]
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend sinks [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    set sinks [lsort -real -index 0 $sinks]
    puts $handle ""
    puts $handle "=== $name: [llength $sinks] sinks"
    set chosen [list latest [lindex $sinks end] earliest [lindex $sinks 0]]
    foreach entry $sinks {
        foreach pattern [expr {[info exists ::env(CLOCK_PATHS_SINKS)] ? $::env(CLOCK_PATHS_SINKS) : ""}] {
            if {[string match $pattern [lindex $entry 1]]} {
                lappend chosen named $entry
            }
        }
    }
    foreach {title entry} $chosen {
        lassign $entry value pin_name
        regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm
        set iterm [[$block findInst $inst_name] findITerm $mterm]
        puts $handle ""
        print_path $handle [format "%s %s sink %s at %.3f ns" $name $title $pin_name $value] $iterm
    }

    # Levels and gates of every sink, and its arrival
    set by_levels [dict create]
    set by_gates [dict create]
    foreach entry $sinks {
        lassign $entry value pin_name
        regexp {^(.*)/([^/]+)$} $pin_name -> inst_name mterm
        set iterm [[$block findInst $inst_name] findITerm $mterm]
        set levels 0
        set gates 0
        set load $iterm
        while 1 {
            set driver [net_driver [$load getNet]]
            if {[$driver getTypeName] eq "dbBTerm"} break
            set inst [$driver getInst]
            incr levels
            if {[is_gate [[$inst getMaster] getName]]} {
                incr gates
            }
            set load [clock_input $inst]
        }
        dict lappend by_levels $levels $value
        dict lappend by_gates $gates $value
    }
    puts $handle ""
    puts $handle "  cells on the path   sinks   earliest   latest (ns)"
    foreach levels [lsort -integer [dict keys $by_levels]] {
        set values [lsort -real [dict get $by_levels $levels]]
        puts $handle [format "  %17d %7d %10.3f %8.3f" $levels [llength $values] [lindex $values 0] [lindex $values end]]
    }
    puts $handle "  clock gates         sinks   earliest   latest (ns)"
    foreach gates [lsort -integer [dict keys $by_gates]] {
        set values [lsort -real [dict get $by_gates $gates]]
        puts $handle [format "  %17d %7d %10.3f %8.3f" $gates [llength $values] [lindex $values 0] [lindex $values end]]
    }
    # The latest hundredth of the sinks, up to twenty
    set tail [lrange $sinks [expr {int(0.99 * [llength $sinks])}] end]
    puts $handle "  latest 1 % of the sinks:"
    foreach entry [lrange [lreverse $tail] 0 19] {
        puts $handle [format "    %.3f  %s" {*}$entry]
    }
}
close $handle
puts "clock paths written to $report"
