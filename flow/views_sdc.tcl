# ============================================================================
# views_sdc.tcl    plain constraints of one mode for the hand-off
# ============================================================================

set mode    $::env(VIEW_MODE)
set folder  $::env(VIEW_DIR)
set source  [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set plain   $folder/spb_$mode.sdc
set written $folder/spb_$mode.written.sdc

# ----------------------------------------------------------------------------
# Routed design at every corner
# ----------------------------------------------------------------------------

dict for {corner name} $corners {
    read_liberty $::env([string toupper $corner]_LIB)
}
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/finish/spb.odb

# The port budgets take as reference the register nearest the mean clock arrival at every
# corner of the session, so all three corners are loaded before the constraints are read.
set_mode $mode
dict for {corner name} $corners {
    read_spef -name $corner $folder/spb_$name.spef
    define_scene ${mode}_$corner -mode $mode -spef $corner \
        -liberty [concat $::env([string toupper $corner]_LIB) $::env(ADDITIONAL_LIBS)]
}

set ::clock_tree_built 1
read_sdc -mode $mode $source
set_propagated_clock [all_clocks]
write_sdc -mode $mode -digits 4 $written

# What check_setup finds on the source goes into the header, where the readback compares it.
check_setup -verbose > $written.setup
set handle [open $written.setup]
set setup [string trim [read $handle]]
close $handle
file delete $written.setup

# ----------------------------------------------------------------------------
# Plain SDC
# ----------------------------------------------------------------------------

# Library cells are named by cell alone, so that the file binds to whichever corner's library
# is read, as the source does. The global derate is split into cell and net delay, since some timers also apply
# a derate without type to timing checks, which the source constraints leave at 1.
set handle [open $written]
set text [read $handle]
close $handle
file delete $written

regsub -all {\[get_lib_cells \{[^/\}]+/([^\}]+)\}\]} $text {[get_lib_cells {*/\1}]} text
regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
regsub -all -line {^set_timing_derate (-early|-late) (\S+)$} $text \
    "set_timing_derate -cell_delay \\1 \\2\nset_timing_derate -net_delay \\1 \\2" text

# One line for each library read remains one line.
set lines {}
foreach line [split $text \n] {
    if {[regexp {^set_(disable_timing|timing_derate) } $line] && [info exists seen($line)]} {
        continue
    }
    set seen($line) 1
    lappend lines $line
}
set text [join $lines \n]

foreach pattern {{^\s*(source|proc)\s} at_mean_arrival mean_clock_arrival /opt/signoff -library} {
    if {[regexp -line -- $pattern $text]} {
        error "views_sdc: $plain would still hold '$pattern'"
    }
}
foreach {line cell} [regexp -all -inline -line {^set_driving_cell .*-lib_cell (\S+)} $text] {
    if {![string match sky130_fd_sc_hd__* $cell] || [get_lib_cells -quiet */$cell] eq ""} {
        error "views_sdc: driving cell $cell is not a sky130_fd_sc_hd cell"
    }
}

set handle [open $plain w]
puts $handle "# [string repeat = 76]"
puts $handle "# spb_$mode.sdc    $mode mode of spb, written from the routed design"
puts $handle "# [string repeat = 76]"
puts $handle "#"
puts $handle "# Written by flow/views_sdc.tcl from constraints/$mode/[file tail $source], which stays the"
puts $handle "# source, on the routed database. Every port, pin, cell and clock is named in full. Port"
puts $handle "# delays count from the register given by -reference_pin, the one nearest the mean clock"
puts $handle "# arrival over the ss, tt and ff corners."
puts $handle "#"
puts $handle "# Estimates: the SRAM macros have a typical view only. The SRAM derate below (0.90 early,"
puts $handle "# 1.10 late) stands in for the slow and fast corners, so every path that starts or ends at"
puts $handle "# an SRAM is an estimate at ss and ff."
puts $handle "#"
puts $handle "# check_setup on the source constraints in the routed design gave the following. The"
puts $handle "# outputs bounded by set_max_delay alone have no output delay, and unread inputs end nowhere."
if {$setup eq ""} {
    puts $handle "# check_setup: clean"
} else {
    foreach line [split $setup \n] {
        puts $handle "# check_setup: [string trim $line]"
    }
}
puts $handle "#"
puts -nonewline $handle $text
close $handle

set drivers [lsort -unique [dict values [regexp -all -inline -line {^set_driving_cell .*-lib_cell (\S+)} $text]]]
puts "views_sdc: $plain, [llength $lines] lines, driving cells $drivers"
