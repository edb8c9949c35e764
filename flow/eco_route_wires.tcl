# ============================================================================
# eco_route_wires.tcl    spliced wiring of the touched nets into the database
# ============================================================================

source flow/common.tcl

set folder  $::env(RESULTS_DIR)/route
set reports $::env(RESULTS_DIR)/reports
set prefix  $::env(ECO_PREFIX)
file mkdir $reports

open_checkpoint edit 0

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set cells [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# New wires of the touched nets
# ----------------------------------------------------------------------------

# Each line of the file is a net, whose old wire is removed, or one DEF path of its new wire.
set encoder [odb::new_dbWireEncoder]
set wired 0
set handle [open $folder/wires.txt]
foreach line [split [read $handle] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        net {
            if {$wired} {
                $encoder end
            }
            set net [$block findNet [lindex $words 1]]
            if {$net eq "NULL"} {
                error "eco route: no net [lindex $words 1] in the database"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $encoder begin [odb::dbWire_create $net]
            incr wired
        }
        path {
            $encoder newPath [$tech findLayer [lindex $words 1]] ROUTED
            set x {}
            set y {}
            for {set i 2} {$i < [llength $words]} {incr i} {
                set word [lindex $words $i]
                if {$word eq "("} {
                    set end [lsearch -start $i $words ")"]
                    lassign [lrange $words [expr {$i + 1}] [expr {$end - 1}]] px py extension
                    if {$px ne "*"} { set x $px }
                    if {$py ne "*"} { set y $py }
                    if {$extension eq ""} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $extension
                    }
                    set i $end
                } elseif {$word eq "RECT"} {
                    $encoder addRect {*}[lrange $words [expr {$i + 2}] [expr {$i + 5}]]
                    set i [expr {$i + 6}]
                } elseif {[$tech findVia $word] ne "NULL"} {
                    $encoder addTechVia [$tech findVia $word]
                } elseif {[$block findVia $word] ne "NULL"} {
                    $encoder addVia [$block findVia $word]
                } else {
                    error "eco route: unknown word $word in a path of [$net getName]"
                }
            }
        }
        "" {}
        default {
            error "eco route: unknown line in $folder/wires.txt: $line"
        }
    }
}
close $handle
if {$wired} {
    $encoder end
}
odb::delete_dbWireEncoder $encoder
puts "eco route: $wired nets wired from $folder/wires.txt"

# ----------------------------------------------------------------------------
# Checks on the whole layout
# ----------------------------------------------------------------------------

if {[llength [$block getInsts]] != $cells} {
    error "eco route: the cell count changed from $cells to [llength [$block getInsts]]"
}
set antennas [check_antennas -report_file $reports/${prefix}_route_antennas.rpt]
drt::check_drc -output_file $reports/${prefix}_route_drc.rpt
set markers 0
set handle [open $reports/${prefix}_route_drc.rpt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*violation type:} $line]} {
        incr markers
    }
}
close $handle
puts "eco route: $markers rule markers, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
    error "eco route: $markers rule markers and $antennas antenna violations in the spliced layout"
}

save_checkpoint route
