# ============================================================================
# stitch.tcl    scan chains by location after global placement
# ============================================================================

source flow/settings/scan.tcl
source flow/common.tcl

# Lockup latches are added, so the constraints are read once they stand.
open_checkpoint spares 0

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree of each scan flop
# ----------------------------------------------------------------------------

# The tree of a flop is the clock port at its root, through clock gates and buffers, and
# its edge. A chain that passes from one tree to another gets a lockup latch.
proc clock_root {net} {
    global root_of_net
    if {[info exists root_of_net($net)]} {
        return $root_of_net($net)
    }
    set root unknown
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq "unknown"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match sky130_fd_sc_hd__sdlclkp_* $master]} {
                set root [clock_root [[$driver findITerm CLK] getNet]]
            } elseif {[regexp {__(clk)?(buf|inv|clkbuf|clkinv)} $master]} {
                set root [clock_root [[$driver findITerm A] getNet]]
            } else {
                set root "logic:[$driver getName]"
            }
        }
    }
    set root_of_net($net) $root
    return $root
}

set trees [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[$inst findITerm CLK] ne "NULL"} {
        set tree "[clock_root [[$inst findITerm CLK] getNet]] rise"
    } else {
        set tree "[clock_root [[$inst findITerm CLK_N] getNet]] fall"
    }
    dict lappend trees $tree $inst
}

# ----------------------------------------------------------------------------
# Order by tree, then in a serpentine over the die
# ----------------------------------------------------------------------------

# Falling-edge trees go first, since a rising-edge flop ahead of them would shift twice.
proc tree_rank {tree} {
    list [expr {[lindex $tree 1] eq "fall" ? 0 : 1}] [lindex $tree 0]
}
set tree_names [lsort -command {apply {{a b} {string compare [tree_rank $a] [tree_rank $b]}}} [dict keys $trees]]

set bin [dbu $SCAN_BIN_HEIGHT]
set order {}
foreach tree $tree_names {
    set keyed {}
    foreach inst [dict get $trees $tree] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $bin}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
    }
    puts [format "stitch: tree %-24s %6d flops" $tree [llength [dict get $trees $tree]]]
}

# ----------------------------------------------------------------------------
# Cut into chains of equal length
# ----------------------------------------------------------------------------

proc tree_of {inst} {
    global tree_by_inst
    return $tree_by_inst($inst)
}
dict for {tree insts} $trees {
    foreach inst $insts {
        set tree_by_inst($inst) $tree
    }
}

set total [llength $order]
set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
    set first [expr {$chain * $total / $SCAN_CHAINS}]
    set last [expr {($chain + 1) * $total / $SCAN_CHAINS - 1}]
    lappend chains [lrange $order $first $last]
}

# No chain may end on the first stage of a synchronizer, whose output must feed its second
# stage alone: such an end trades places with the flop before it.
proc is_first_stage {inst} {
    global SYNC_FIRST_STAGE
    foreach pattern $SYNC_FIRST_STAGE {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
set ordered_chains {}
foreach members $chains {
    set place [expr {[llength $members] - 1}]
    while {$place > 0 && [is_first_stage [lindex $members $place]]} {
        incr place -1
    }
    set tail [lindex $members $place]
    lappend ordered_chains [concat [lreplace $members $place $place] [list $tail]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "stitch: port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $net
    }
    return $net
}

proc clock_net {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    return [$pin getNet]
}

set lockup_master [$db findMaster $LOCKUP_CELL]
set chain_report [open $::env(RESULTS_DIR)/stitch/chains.txt w]
set lockups 0
set chain 0
foreach members $ordered_chains {
    set previous ""
    set chain_lockups 0
    foreach inst $members {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        if {$previous eq ""} {
            $scan_input connect [port_net "$SCAN_IN_PORT\[$chain\]"]
        } elseif {[tree_of $previous] ne [tree_of $inst] && [lindex [tree_of $previous] 1] eq "rise"} {
            # Lockup latch on the launching tree, open while its clock is low
            set name "scan_lockup_${chain}_$chain_lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            [$latch findITerm D] connect [output_net $previous]
            [$latch findITerm GATE_N] connect [clock_net $previous]
            set latch_output [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $latch_output
            $scan_input connect $latch_output
            lassign [$previous getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $chain_report "  lockup $name"
            incr chain_lockups
        } else {
            $scan_input connect [output_net $previous]
        }
        puts $chain_report "  [$inst getName]"
        set previous $inst
    }

    # The scan output leaves its tie cell for the last flop of the chain.
    set out_port [[ord::get_db_block] findBTerm "$SCAN_OUT_PORT\[$chain\]"]
    set tied [$out_port getNet]
    if {$tied ne "NULL"} {
        $out_port disconnect
        set readers [expr {[llength [$tied getITerms]] + [llength [$tied getBTerms]]}]
        if {$readers <= 1} {
            foreach iterm [$tied getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                if {[string match sky130_fd_sc_hd__conb_* [[$tie getMaster] getName]]} {
                    set used 0
                    foreach other [$tie getITerms] {
                        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                            set used 1
                        }
                    }
                    if {!$used} {
                        odb::dbInst_destroy $tie
                    }
                }
            }
            odb::dbNet_destroy $tied
        }
    }
    $out_port connect [output_net $previous]

    puts $chain_report [format "chain %d: %d flops, %d lockup latches, ends at %s" $chain [llength $members] \
        $chain_lockups [$previous getName]]
    puts [format "stitch: chain %d  %6d flops  %2d lockups  ends at %s" $chain [llength $members] $chain_lockups \
        [$previous getName]]
    incr lockups $chain_lockups
    incr chain
}
close $chain_report
puts "stitch: $total flops in $SCAN_CHAINS chains, $lockups lockup latches"

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

global_connect
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -group_path_count 1 -format end
save_checkpoint stitch
