# ============================================================================
# clock_power_stage.tcl    clock power of a stage's trees on workload activity
# ============================================================================

source flow/settings/place.tcl
source flow/common.tcl

set clocks   {clk_core clk_sftx clk_sfrx clk_spw hclk}
set database $::env(CLOCK_POWER_DB)
set activity $::env(CLOCK_POWER_ACTIVITY)
set report   $::env(CLOCK_POWER_REPORT)

# ----------------------------------------------------------------------------
# Typical corner, wires estimated from placement
# ----------------------------------------------------------------------------

read_liberty $::env(TYPICAL_LIB)
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# Routed databases are extracted with the typical rules; others are estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
file mkdir [file dirname $report]
if {$routed} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    set spef [file rootname $report].spef
    write_spef $spef
    read_spef $spef
    set parasitics "wires extracted (nominal RC)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "wires estimated from placement"
}

# The workload's toggle rates of a routed layout, by pin name, per second. Only the settings are
# read from the file, not its closing loop over every pin, which takes minutes here: the clock
# cells need the rates of their own pins alone. Cells that the tree stage adds or copies take the
# rate of the clock that they pass on.
namespace eval ::so {}
set handle [open $activity]
set text [read $handle]
close $handle
set end [string first "\nforeach " $text]
if {$end < 0} {
    error "clock power: no closing loop in $activity"
}
eval [string range $text 0 $end]
puts "clock power: [array size ::so::activity] pin rates in $activity"

proc set_pin_rate {pin rate} {
    lassign $rate density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}

# ----------------------------------------------------------------------------
# Clock networks, from each pin down
# ----------------------------------------------------------------------------

proc is_clock_gate {master} {
    return [regexp {__(sdlclkp|dlclkp)_} $master]
}

proc is_clock_buffer {master} {
    return [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+)_} $master]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_of {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc rate_key {iterm} {
    return "[string map {\\ {}} [[$iterm getInst] getName]].[[$iterm getMTerm] getName]"
}

# Rate of the signal on a net: from a pin of the net that the workload annotates, or else from the
# input of the buffer or inverter that drives it
proc net_rate {net} {
    set driver NULL
    foreach iterm [$net getITerms] {
        set key [rate_key $iterm]
        if {[info exists ::so::activity($key)]} {
            return $::so::activity($key)
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[info exists ::so::activity([$bterm getName])]} {
            return $::so::activity([$bterm getName])
        }
    }
    if {$driver ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            return [net_rate [$input getNet]]
        }
    }
    error "clock power: no rate for net [$net getName]"
}

# A gated clock toggles in the cycles that its enable holds: the clock's edges times the
# enable's share of high time, high for half of those cycles.
proc gated_rate {clock_rate enable_rate} {
    lassign $clock_rate density
    lassign $enable_rate - duty
    return [list [expr {$density * $duty}] [expr {$duty / 2.0}]]
}

set block [ord::get_db_block]
set classes {root tree gated balance copy gate other}
set power [dict create]
set counts [dict create]
set carried 0
set members {}
foreach clock $clocks {
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_clock_gate $master] && $pin eq "CLK"} {
                set output [$inst findITerm GCLK]
            } elseif {[is_clock_buffer $master] && $pin eq "A"} {
                set output [output_of $inst]
            } else {
                continue
            }
            # Every clock cell's pins get the rate of the clock that they pass on.
            set rate [net_rate $net]
            set_pin_rate [pin_of $iterm] $rate
            if {[is_clock_gate $master]} {
                set enable [net_rate [[$inst findITerm GATE] getNet]]
                set_pin_rate [pin_of [$inst findITerm GATE]] $enable
                set key [rate_key $output]
                if {![info exists ::so::activity($key)] || [regexp {_gate_[0-9]+$} $name]} {
                    set ::so::activity($key) [gated_rate $rate $enable]
                    incr carried
                }
                set_pin_rate [pin_of $output] $::so::activity($key)
            } else {
                set key [rate_key $output]
                if {![info exists ::so::activity($key)] || [regexp {^(clk_core|clk_sftx|clk_sfrx|clk_spw)_} $name]} {
                    set ::so::activity($key) $rate
                    incr carried
                }
                set_pin_rate [pin_of $output] $::so::activity($key)
            }
            if {[string match $ROOT_GATES $name]} {
                set class root
            } elseif {[regexp {_b[0-9]+$} $name]} {
                set class balance
            } elseif {[regexp {_gated_[0-9]+(_[0-9]+)?$} $name]} {
                set class gated
            } elseif {[regexp {_gate_[0-9]+$} $name] && [is_clock_gate $master]} {
                set class copy
            } elseif {[is_clock_gate $master]} {
                set class gate
            } elseif {[regexp {^(clk_core|clk_sftx|clk_sfrx|clk_spw)_(root|tree|pin)} $name] || [is_clock_buffer $master]} {
                set class tree
            } else {
                set class other
            }
            lappend members [list $clock $class $name]
            if {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}

# Power only once every rate is set, since each new rate makes the timer propagate them again
set rows [open [file rootname $report].cells.tsv w]
puts $rows [join {domain class instance cell internal_w switching_w leakage_w total_w} \t]
foreach member $members {
    lassign $member clock class name
    set values [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]]
    set total [lindex $values 3]
    puts $rows [join [list $clock $class $name [get_property [get_cells $name] ref_name] {*}$values] \t]
    if {![dict exists $power $clock $class]} {
        dict set power $clock $class 0.0
        dict set counts $clock $class 0
    }
    dict set power $clock $class [expr {[dict get $power $clock $class] + $total}]
    dict set counts $clock $class [expr {[dict get $counts $clock $class] + 1}]
}

close $rows

# ----------------------------------------------------------------------------
# Report, mW
# ----------------------------------------------------------------------------

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "# clock cells of $database at tt, $parasitics, activity $activity, mW (cells)"
puts $handle [join [concat class $clocks all] \t]
set grand 0.0
foreach class [concat $classes total] {
    set row [list $class]
    set sum 0.0
    set count 0
    foreach clock $clocks {
        if {$class eq "total"} {
            set value 0.0
            set number 0
            foreach each $classes {
                if {[dict exists $power $clock $each]} {
                    set value [expr {$value + [dict get $power $clock $each]}]
                    incr number [dict get $counts $clock $each]
                }
            }
        } elseif {[dict exists $power $clock $class]} {
            set value [dict get $power $clock $class]
            set number [dict get $counts $clock $class]
        } else {
            set value 0.0
            set number 0
        }
        set sum [expr {$sum + $value}]
        incr count $number
        lappend row [format "%.3f (%d)" [expr {$value * 1e3}] $number]
    }
    lappend row [format "%.3f (%d)" [expr {$sum * 1e3}] $count]
    puts $handle [join $row \t]
    puts "clock power: [join $row {  }]"
}
close $handle
puts "clock power: $carried outputs took their clock's rate"
