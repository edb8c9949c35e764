# ============================================================================
# clock_power.tcl    clock cells and clock pins of each domain
# ============================================================================

source flow/settings/place.tcl
source flow/common.tcl

set clocks   {clk_core clk_sftx clk_sfrx clk_spw hclk}
set database $::env(CLOCK_POWER_DB)
set spef     $::env(CLOCK_POWER_SPEF)
set table    $::env(CLOCK_POWER_CELLS)

# ----------------------------------------------------------------------------
# Typical corner, as the workload's power
# ----------------------------------------------------------------------------

read_liberty $::env(TYPICAL_LIB)
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Clock network of each pin
# ----------------------------------------------------------------------------

proc is_clock_gate {master} {
    return [regexp {__(sdlclkp|dlclkp)_} $master]
}

proc is_clock_buffer {master} {
    return [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]+|dlymetal6s[0-9]+)_} $master]
}

# Output of a clock cell entered at the given pin, or NULL where the pin is a sink
proc clock_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_clock_gate $master]} {
        return [expr {$pin eq "CLK" ? [$inst findITerm GCLK] : "NULL"}]
    }
    if {[is_clock_buffer $master] && $pin eq "A"} {
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal]} {
                return $candidate
            }
        }
    }
    return NULL
}

proc driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return "port"
}

proc pin_slew {name edge} {
    set value [get_property [get_pins $name] slew_max_$edge]
    if {$value eq "" || abs($value) > 1e9} {
        error "clock power: no slew at $name"
    }
    return $value
}

set block [ord::get_db_block]
set rows {}
set seen [dict create]
foreach clock $clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL"} {
        error "clock power: no pin $clock"
    }
    set nets [list [$bterm getNet]]
    set cells 0
    set sinks 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver [driver_name $net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output [clock_output $iterm]
            if {$output ne "NULL"} {
                if {[dict exists $seen [$inst getName]]} {
                    error "clock power: [$inst getName] lies in two clock networks"
                }
                dict set seen [$inst getName] $clock
                set root [expr {[string match $ROOT_GATES [$inst getName]] ? "root" : "-"}]
                lappend rows [join [list cell $clock [$inst getName] $master $driver $root] \t]
                incr cells
                # A clock cell may drive nothing, such as a clock gate whose registers all
                # went away; it is counted and its output is not followed.
                if {[$output getNet] eq "NULL"} {
                    puts "clock power: [$inst getName] ($master) drives no net"
                    continue
                }
                lappend nets [$output getNet]
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend rows [join [list sink $clock [$inst getName] $master $driver [[$iterm getMTerm] getName] \
                [pin_slew $name rise] [pin_slew $name fall]] \t]
            incr sinks
        }
    }
    puts [format "clock power: %-9s %5d cells %6d sinks" $clock $cells $sinks]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

file mkdir [file dirname $table]
set handle [open $table w]
puts $handle "# clock cells and sinks of $database, slews (ns) at tt with $spef"
puts $handle [join {row domain instance cell driver pin_or_role slew_rise slew_fall} \t]
foreach row $rows {
    puts $handle $row
}
close $handle
puts "clock power: [llength $rows] rows written to $table"
