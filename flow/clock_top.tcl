# ============================================================================
# clock_top.tcl    designed clock trees by recursive bisection of the sinks
# ============================================================================

# A designed tree replaces the tree builder on the net that feeds a clock's sinks: the pin's
# net, or the output of the root gate at the pin. Before any tree is built, every clock gate on
# that net gets the gate cell of the settings, and the builder is told to leave these nets
# alone.
#
# Each gate moves to the centre of its registers, and drives them through an inverter beside it
# and an inverter at the centre of each cluster of them, so that its output drives one cell and
# keeps an even count of inverting stages. A gate whose registers are more than GATE_GROUP or lie
# wider apart than GATE_GROUP_SPAN is split first: each group of them gets a copy of the gate, with
# the same enable and test enable. Every gated register thus passes a gate and two inverters.
#
# The sinks on the tree net (registers, latches, macro clock pins and clock gates) are split in
# two, again and again, each time across the longer side of their bounding box and at the
# median, so that both halves hold the same number of sinks. At the split depths that the
# settings name, each group gets one inverter that drives the inverters of its sub-groups,
# placed at the sink nearest the group's centre, which always lies in the rows. At the last
# level a group's gates and its other sinks get one inverter each, so that the sinks without a
# gate, which come about one gate delay sooner, hang from a cell of their own. Below it, each
# kind forms leaf clusters of at most LEAF_SINKS sinks and LEAF_SPAN across, each driven by a
# leaf inverter sized by its load and span, and each macro clock pin gets a leaf of its own. The
# level inverters are then sized to their load, the lowest level first. The root stands beside
# the source: one inverter, or two where the levels below would otherwise invert the clock.
#
# Every sink thus passes the same count of inverters, and every gate sees the true clock. What
# the structure leaves uneven is balanced by measurement, on wires estimated from placement and
# without the derates: chains of delay cells in front of level cells first, from the root down,
# so that one chain serves every leaf below it, then in front of leaves. The gated tree is brought
# to within BALANCE_SKEW of its latest register, and the sinks beside a root gate, which have
# leaves of their own behind one buffer at the pin and launch resets into the gated tree, up to
# the latest register itself.

# Kind of a sink: gate for the clock input of a clock gate, else sink
proc sink_kind {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {__(sdlclkp|dlclkp)_} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        return gate
    }
    return sink
}

# Sinks of a net: {iterm x y kind}
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $iterm $x $y [sink_kind $iterm]]
    }
    return $sinks
}

# Two halves of equal count, across the longer side of the bounding box
proc split_sinks {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Groups after a number of splits
proc split_groups {sinks splits} {
    if {$splits == 0 || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set groups {}
    foreach half [split_sinks $sinks] {
        lappend groups {*}[split_groups $half [expr {$splits - 1}]]
    }
    return $groups
}

# Half perimeter of the sinks' bounding box, in database units
proc sink_span {sinks} {
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Clusters of at most a given size and span (um, half perimeter)
proc leaf_clusters {sinks size span} {
    if {[llength $sinks] < 2 || ([llength $sinks] <= $size && [sink_span $sinks] <= [dbu $span])} {
        return [list $sinks]
    }
    set clusters {}
    foreach half [split_sinks $sinks] {
        lappend clusters {*}[leaf_clusters $half $size $span]
    }
    return $clusters
}

# The sink nearest the centre of a group, in database units
proc group_place {sinks} {
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
        set sx [expr {$sx + [lindex $sink 1]}]
        set sy [expr {$sy + [lindex $sink 2]}]
    }
    set cx [expr {$sx / [llength $sinks]}]
    set cy [expr {$sy / [llength $sinks]}]
    set best ""
    foreach sink $sinks {
        set distance [expr {abs([lindex $sink 1] - $cx) + abs([lindex $sink 2] - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [lindex $sink 1] [lindex $sink 2]]
        }
    }
    return [lrange $best 1 2]
}

# One cell in front of the given loads, which all lie on one net; returns the cell's input as
# a sink. The cell's output drives a new net, named after the cell with _clk added.
proc tree_cell {loads cell place name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
        error "designed tree: no cell $cell"
    }
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_clk] ne "NULL"} {
        error "designed tree: name $name is taken"
    }
    set source [[lindex $loads 0 0] getNet]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach sink $loads {
        set iterm [lindex $sink 0]
        if {[$iterm getNet] ne $source} {
            error "designed tree: loads of $name lie on more than one net"
        }
        $iterm disconnect
        $iterm connect $net
    }
    set output ""
    foreach mterm [$master getMTerms] {
        set iterm [$inst getITerm $mterm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $source
            set input $iterm
        } else {
            $iterm connect $net
        }
    }
    lassign $place x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::tree_cells $inst
    return [list $input $x $y sink]
}

# Leaf cell by the number of sinks it drives
proc leaf_cell {sinks} {
    # A macro clock pin loads a leaf as several register pins do.
    set load 0
    foreach sink $sinks {
        set master [[[lindex $sink 0] getInst] getMaster]
        incr load [expr {[$master getType] eq "BLOCK" ? $::LEAF_MACRO_LOAD : 1}]
    }
    set span [sink_span $sinks]
    foreach {limit reach cell} $::LEAF_CELLS {
        if {$load <= $limit && $span <= [dbu $reach]} {
            return $cell
        }
    }
    return [lindex $::LEAF_CELLS end]
}

# The levels below a group of sinks; returns the inputs that the level above drives
proc build_levels {sinks depths depth prefix} {
    set inputs {}
    if {![llength $depths]} {
        foreach kind {gate sink} {
            set members {}
            foreach sink $sinks {
                if {[lindex $sink 3] eq $kind} {
                    lappend members $sink
                }
            }
            set index 0
            # Each macro clock pin gets a leaf of its own, since its pin load and wire would
            # slow the edge at the registers of a shared leaf.
            set clusters {}
            set plain {}
            foreach sink $members {
                if {[[[[lindex $sink 0] getInst] getMaster] getType] eq "BLOCK"} {
                    lappend clusters [list $sink]
                } else {
                    lappend plain $sink
                }
            }
            foreach cluster [concat $clusters [leaf_clusters $plain $::LEAF_SINKS $::LEAF_SPAN]] {
                if {![llength $cluster]} continue
                set input [tree_cell $cluster [leaf_cell $cluster] [group_place $cluster] \
                    ${prefix}_${kind}_$index]
                lappend ::tree_leaves [[lindex $input 0] getInst]
                lappend inputs $input
                incr index
            }
        }
        return $inputs
    }
    set next [lindex $depths 0]
    set index 0
    foreach group [split_groups $sinks [expr {$next - $depth}]] {
        # At the last level the gates and the other sinks of a group get a level cell each, so
        # that the sinks without a gate can be delayed by one chain in front of their own cell.
        if {[llength $depths] == 1} {
            foreach kind {gate sink} cell [list $::LEVEL_CELL $::PLAIN_LEVEL_CELL] suffix {"" _plain} {
                set members {}
                foreach sink $group {
                    if {[lindex $sink 3] eq $kind} {
                        lappend members $sink
                    }
                }
                if {![llength $members]} continue
                set below [build_levels $members {} $next ${prefix}_$index]
                set input [tree_cell $below $cell [group_place $members] ${prefix}_$index$suffix]
                dict lappend ::tree_levels $next [[lindex $input 0] getInst]
                lappend inputs $input
            }
            incr index
            continue
        }
        set below [build_levels $group [lrange $depths 1 end] $next ${prefix}_$index]
        set input [tree_cell $below $::LEVEL_CELL [group_place $group] ${prefix}_$index]
        dict lappend ::tree_levels $next [[lindex $input 0] getInst]
        lappend inputs $input
        incr index
    }
    return $inputs
}

# The root gate of a clock: a clock gate on the pin's net whose output feeds the domain
proc root_gate {clock} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set gate ""
    set most 0
    set total 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set count [llength [end_sinks $iterm]]
        incr total $count
        if {[sink_kind $iterm] eq "gate" && $count > $most} {
            set most $count
            set gate [$iterm getInst]
        }
    }
    # A gate is the root only if more registers lie behind it than beside it on the pin's net,
    # counted through the gates below it, since the free-running registers at the pin can
    # outnumber the root gate's own loads.
    if {$gate ne "" && $most > $total - $most} {
        return $gate
    }
    return ""
}

# Net that feeds the clock's sinks: the root gate's output, or the pin's net
proc tree_net {clock} {
    set gate [root_gate $clock]
    if {$gate ne ""} {
        return [[$gate findITerm GCLK] getNet]
    }
    return [[[ord::get_db_block] findBTerm $clock] getNet]
}

# Registers, latches and macro pins behind a clock pin, through the tree's cells and gates
proc end_sinks {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    if {[regexp {__(sdlclkp|dlclkp)_} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
    } elseif {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+)_} $master]} {
        foreach candidate [$inst getITerms] {
            if {[$candidate isOutputSignal]} {
                set output $candidate
            }
        }
    }
    if {$output eq ""} {
        return [list $iterm]
    }
    set ends {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        lappend ends {*}[end_sinks $load]
    }
    return $ends
}

proc pin_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set value [get_property [get_pins $name] arrival_max_rise]
    if {$value eq "" || abs($value) > 1e9} {
        error "designed tree: no arrival at $name"
    }
    return $value
}

# Latest arrival behind a leaf, and the pin where it falls
proc leaf_latest {leaf} {
    set input [$leaf findITerm A]
    set latest ""
    foreach end [end_sinks $input] {
        set arrival [pin_arrival $end]
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival "[[$end getInst] getName]/[[$end getMTerm] getName]"]
        }
    }
    return $latest
}

# Worst slew (ns) at the loads of a tree cell, on wires estimated from placement
proc output_slew {inst} {
    set output [$inst findITerm Y]
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

# Level cells sized to their load: each takes the smallest of LEVEL_SIZES whose slew at its loads
# stays within LEVEL_SLEW. The lowest level goes first, because a level's cells are the load of
# the level above.
proc size_levels {clock levels} {
    set sizes $::LEVEL_SIZES
    set slew $::LEVEL_SLEW
    set last [expr {[llength $sizes] - 1}]
    foreach depth [lsort -integer -decreasing [dict keys $levels]] {
        set cells [dict get $levels $depth]
        set choice [dict create]
        foreach inst $cells {
            dict set choice $inst 0
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes 0]]
        }
        for {set round 0} {$round < $last} {incr round} {
            estimate_parasitics -placement
            set grown 0
            foreach inst $cells {
                set size [dict get $choice $inst]
                if {$size < $last && [output_slew $inst] > $slew} {
                    dict set choice $inst [incr size]
                    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
                    incr grown
                }
            }
            if {!$grown} break
        }
        set counts {}
        foreach size [lsort -integer -unique [dict values $choice]] {
            lappend counts "[llength [lsearch -all [dict values $choice] $size]] [lindex $sizes $size]"
        }
        puts "designed tree $clock: level $depth sized, [join $counts {, }]"
    }
}

# Chain of balance cells in front of a tree cell's input, placed at the cell. Each cell is
# named after the tree cell with _b and a running number.
proc add_chain {inst cells} {
    set head [$inst findITerm A]
    lassign [$inst getLocation] x y
    foreach cell_name $cells {
        dict incr ::chain_counts [$inst getName]
        set name [$inst getName]_b[expr {[dict get $::chain_counts [$inst getName]] - 1}]
        set head [lindex [tree_cell [list [list $head $x $y sink]] $cell_name [list $x $y] $name] 0]
    }
    return [llength $cells]
}

# Chain in front of a leaf. A leaf as large as a level cell takes the level chain cell next to it,
# as level cells do, because a weak balance cell cannot drive its input within the slew limit.
proc leaf_chain {inst gap room} {
    if {[[$inst getMaster] getName] ne $::LEVEL_CELL} {
        return [balance_chain $gap $room]
    }
    if {$gap <= $::LEVEL_CHAIN_DELAY / 2} {
        return {}
    }
    concat [list $::LEVEL_CHAIN_CELL] \
        [balance_chain [expr {$gap - $::LEVEL_CHAIN_DELAY}] [expr {$room - $::LEVEL_CHAIN_DELAY}]]
}

# Take the outermost cell off a tree cell's chain: its loads go back to the net that fed it.
proc remove_chain_cell {inst} {
    set block [ord::get_db_block]
    set count [dict get $::chain_counts [$inst getName]]
    set cell [$block findInst [$inst getName]_b[expr {$count - 1}]]
    set source [[$cell findITerm A] getNet]
    set net [[$cell findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $source
    }
    set index [lsearch -exact $::tree_cells $cell]
    set ::tree_cells [lreplace $::tree_cells $index $index]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    dict set ::chain_counts [$inst getName] [expr {$count - 1}]
}

# Latest register arrival behind every cell of a list, on wires estimated from placement
proc cells_latest {insts} {
    estimate_parasitics -placement
    set latest [dict create]
    foreach inst $insts {
        dict set latest $inst [lindex [leaf_latest $inst] 0]
    }
    return $latest
}

# Balance cells in front of the tree cells whose sinks come early. The arrivals are read without
# the constraints' derates. The target is the latest register of the unbalanced tree. The gated
# tree is brought to within BALANCE_SKEW of it, a level at a time from the root down, so that a
# chain in front of a level cell serves every leaf below it; the leaves then take what is left, in
# rounds. The free-running sinks' leaves are brought up to the target itself, since they launch
# resets and controls into the gated registers.
proc balance_tree {clock levels leaves pin_leaves gated} {
    foreach mode {shift func} {
        set_mode $mode
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
    }
    set_mode func
    set first [cells_latest [concat $leaves $pin_leaves]]
    set target [tcl::mathfunc::max {*}[dict values $first]]
    set aim [expr {$target - $::BALANCE_SKEW}]
    set order [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap {inst value} $first {list $inst $value}]]]
    puts [format "designed tree %s: target %.3f ns, latest leaves %s" $clock $target \
        [join [lmap {inst value} [lrange $order 0 5] {format "%s %.3f" [$inst getName] $value}] ", "]]
    set total 0
    foreach depth [lsort -integer [dict keys $levels]] {
        set cells [dict get $levels $depth]
        set added 0
        set grown {}
        dict for {inst value} [cells_latest $cells] {
            # The cell next to a level cell drives its large input, so it is a stronger one.
            set gap [expr {$aim - $value - $::LEVEL_RESERVE - $::LEVEL_CHAIN_DELAY}]
            set chain {}
            if {$gap > -$::LEVEL_CHAIN_DELAY / 2} {
                set chain [concat [list $::LEVEL_CHAIN_CELL] \
                    [balance_chain $gap [expr {$target - $value - $::LEVEL_RESERVE - $::LEVEL_CHAIN_DELAY}]]]
            }
            set count [add_chain $inst $chain]
            if {$count} {
                lappend grown $inst
            }
            incr added $count
        }
        # A chain that drives a large level cell is slower than its cells' delay with one load, so a
        # cell whose sinks now come after the target loses chain cells until they do not.
        for {set trim 0} {$trim < 3 && [llength $grown]} {incr trim} {
            set over {}
            dict for {inst value} [cells_latest $grown] {
                if {$value > $target && [dict get $::chain_counts [$inst getName]] > 0} {
                    remove_chain_cell $inst
                    incr added -1
                    lappend over $inst
                }
            }
            set grown $over
        }
        incr total $added
        puts [format "designed tree %s: level %d, %d cells, %d balance cells added" $clock $depth [llength $cells] $added]
    }
    for {set round 0} {$round < $::BALANCE_ROUNDS} {incr round} {
        set added 0
        set latest [cells_latest [concat $leaves $pin_leaves]]
        dict for {inst value} $latest {
            set goal [expr {$inst in $pin_leaves ? $target : $aim}]
            incr added [add_chain $inst [leaf_chain $inst [expr {$goal - $value}] [expr {$target - $value}]]]
        }
        incr total $added
        set values [dict values $latest]
        puts [format "designed tree %s: balance round %d, target %.3f ns, aim %.3f ns, leaves %.3f to %.3f ns, %d cells added" \
            $clock $round $target $aim [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $added]
        if {!$added} break
    }
    # Behind the gates, the inverters of each cluster of registers that come early take chains
    # too. They toggle only while their gate is open, so these cost little.
    for {set round 0} {$round < $::BALANCE_ROUNDS} {incr round} {
        set added 0
        set latest [cells_latest $gated]
        dict for {inst value} $latest {
            incr added [add_chain $inst [leaf_chain $inst [expr {$aim - $value}] [expr {$target - $value}]]]
        }
        incr total $added
        puts [format "designed tree %s: gated round %d, %d cells added" $clock $round $added]
        if {!$added} break
    }
    return $total
}

# Clock gates on a clock's tree net, the root gate first if there is one
proc tree_gates {clock} {
    set gates {}
    set root [root_gate $clock]
    if {$root ne ""} {
        lappend gates $root
    }
    foreach iterm [[tree_net $clock] getITerms] {
        if {![$iterm isOutputSignal] && [sink_kind $iterm] eq "gate"} {
            lappend gates [$iterm getInst]
        }
    }
    return $gates
}

# Before any tree is built: the gates of a designed tree get the gate cell of the settings, and
# the nets that the builder must leave alone are returned: the pin's net, the tree net and the
# output of every gate on it.
proc prepare_designed_tree {clock} {
    set master [[ord::get_db] findMaster $::GATE_CELL]
    set nets [list [[[ord::get_db_block] findBTerm $clock] getNet] [tree_net $clock]]
    set resized 0
    foreach gate [tree_gates $clock] {
        if {[[$gate getMaster] getName] ne $::GATE_CELL} {
            if {![$gate swapMaster $master]} {
                error "designed tree $clock: gate [$gate getName] cannot take $::GATE_CELL"
            }
            incr resized
        }
        lappend nets [[$gate findITerm GCLK] getNet]
    }
    puts [format "designed tree %s: %d gates, %d of them resized to %s" $clock [llength [tree_gates $clock]] \
        $resized $::GATE_CELL]
    set names {}
    foreach net $nets {
        lappend names [$net getName]
    }
    return [lsort -unique $names]
}

# Chain of balance cells for a gap (ns): coarse cells first, then fine ones
proc balance_chain {gap {room ""}} {
    if {$room eq ""} {
        set room $gap
    }
    set cells {}
    set last [expr {[llength $::BALANCE_CELLS] - 1}]
    set index 0
    foreach {cell step} [concat {*}$::BALANCE_CELLS] {
        if {$index < $last} {
            set count [expr {int(floor($gap / $step))}]
        } elseif {ceil($gap / $step) * $step <= $room} {
            set count [expr {int(ceil($gap / $step))}]
        } else {
            set count [expr {int(floor($gap / $step + 0.5 - $::BALANCE_BIAS))}]
        }
        for {set n 0} {$n < $count} {incr n} {
            lappend cells $cell
        }
        set gap [expr {$gap - max($count, 0) * $step}]
        set room [expr {$room - max($count, 0) * $step}]
        incr index
    }
    return $cells
}

# Copy of a clock gate that drives the given sinks, placed at their centre
proc clone_gate {gate loads name} {
    set block [ord::get_db_block]
    if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_clk] ne "NULL"} {
        error "designed tree: name $name is taken"
    }
    set master [$gate getMaster]
    set copy [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
        set source [[$gate findITerm $pin] getNet]
        if {$source eq "NULL"} {
            error "designed tree: gate [$gate getName] has no net on $pin"
        }
        [$copy findITerm $pin] connect $source
    }
    [$copy findITerm GCLK] connect $net
    foreach sink $loads {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    lassign [group_place $loads] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend ::tree_cells $copy
    return $copy
}

# Designed tree of one clock; depths are the split depths at which a level of cells stands
proc designed_tree {clock depths} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set ::tree_cells {}
    set ::tree_leaves {}
    set ::tree_levels [dict create]
    set ::chain_counts [dict create]
    set ::gated_cells {}
    set gate [root_gate $clock]
    set net [tree_net $clock]
    set pin_net [[$block findBTerm $clock] getNet]

    # Every gate drives its registers through two inverters, one beside the gate and one at the
    # centre of each cluster of registers, which toggle only while the gate is open. A gate with
    # more registers than GATE_GROUP, or with registers wider apart than GATE_GROUP_SPAN, is first
    # copied once for each group of them, with the same enable and test enable.
    set counts [dict create gate 0 sink 0]
    set copies 0
    set stages 0
    set firsts {}
    foreach sink [tree_sinks $net] {
        if {[lindex $sink 3] ne "gate"} continue
        set split [[lindex $sink 0] getInst]
        set groups [leaf_clusters [tree_sinks [[$split findITerm GCLK] getNet]] $::GATE_GROUP $::GATE_GROUP_SPAN]
        lassign [group_place [lindex $groups 0]] x y
        $split setLocation $x $y
        set owners [list $split]
        foreach group [lrange $groups 1 end] {
            lappend owners [clone_gate $split $group ${clock}_gate_[incr copies]]
        }
        foreach owner $owners {
            set inputs {}
            set index 0
            incr stages
            foreach cluster [leaf_clusters [tree_sinks [[$owner findITerm GCLK] getNet]] $::GATE_STAGE_SINKS $::GATE_STAGE_SPAN] {
                if {![llength $cluster]} continue
                set input [tree_cell $cluster [leaf_cell $cluster] [group_place $cluster] ${clock}_gated_${stages}_[incr index]]
                lappend ::gated_cells [[lindex $input 0] getInst]
                lappend inputs $input
            }
            set first [tree_cell $inputs $::GATE_STAGE_CELL [lrange [$owner getLocation] 0 1] ${clock}_gated_$stages]
            lappend firsts [[lindex $first 0] getInst]
        }
    }
    set sinks [tree_sinks $net]
    foreach sink $sinks {
        dict incr counts [lindex $sink 3]
    }

    # The root stands beside the source, inside the rows.
    if {$gate ne ""} {
        lassign [$gate getLocation] x y
        set source "root gate [$gate getName]"
    } else {
        set box [[$block findBTerm $clock] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set source "pin $clock"
    }
    set inset [dbu $::ROOT_INSET]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]

    set inputs [build_levels $sinks $depths 0 ${clock}_tree]
    # Levels and leaf are inverters: the root makes the count even.
    set inversions [expr {[llength $depths] + 1}]
    set root_cells [expr {$inversions % 2 ? [list $::ROOT_CELL] : [list $::ROOT_DRIVER_CELL $::ROOT_CELL]}]
    set index 0
    foreach cell [lreverse $root_cells] {
        set inputs [list [tree_cell $inputs $cell [list $x $y] ${clock}_root_$index]]
        incr index
    }

    if {[llength $firsts]} {
        size_levels $clock [dict create 0 $firsts]
    }
    size_levels $clock $::tree_levels

    # Sinks beside the root gate on the pin's net get leaves of their own.
    set leaves $::tree_leaves
    set pin_leaves {}
    if {$gate ne ""} {
        set beside {}
        foreach sink [tree_sinks $pin_net] {
            if {[[lindex $sink 0] getInst] ne $gate} {
                lappend beside $sink
            }
        }
        set index 0
        set inputs {}
        foreach cluster [leaf_clusters $beside $::LEAF_SINKS $::LEAF_SPAN] {
            if {![llength $cluster]} continue
            set input [tree_cell $cluster $::PIN_LEAF_CELL [group_place $cluster] ${clock}_pin_leaf_$index]
            lappend pin_leaves [[lindex $input 0] getInst]
            lappend inputs $input
            incr index
        }
        # One buffer at the pin drives these leaves, so that the pin's net stays short.
        if {[llength $inputs]} {
            tree_cell $inputs $::PIN_BUFFER_CELL [list $x $y] ${clock}_pin_buffer
        }
    }

    set built [llength $::tree_cells]
    if {$::BALANCE_ROUNDS} {
        balance_tree $clock $::tree_levels $leaves $pin_leaves $::gated_cells
    }
    puts [format "designed tree %s: %d sinks (%d gates, %d of them copies), root beside %s, levels at splits %s, %d leaves, %d cells, %d of them balance" \
        $clock [llength $sinks] [dict get $counts gate] $copies $source $depths [expr {[llength $leaves] + [llength $pin_leaves]}] \
        [llength $::tree_cells] [expr {[llength $::tree_cells] - $built}]]
    return $::tree_cells
}
