# ============================================================================
# sram_slew.tcl    worst input slew at each SRAM macro
# ============================================================================

set corner   $::env(SRAM_SLEW_CORNER)
set database $::env(SRAM_SLEW_DB)
set report   $::env(SRAM_SLEW_REPORT)
set library  [dict get {ss SLOW_LIB tt TYPICAL_LIB ff FAST_LIB} $corner]
set rules    [dict get {ss max tt nom ff min} $corner]

# The limit is the one that the constraints give for these pins.
set limit ""
foreach line [split [read [open constraints/common/macros.sdc]] "\n"] {
    regexp {^set\s+sram_input_max_transition\s+([0-9.]+)\s*$} $line -> limit
}
if {$limit eq ""} {
    error "sram_slew: constraints/common/macros.sdc sets no sram_input_max_transition"
}

# ----------------------------------------------------------------------------
# Views of one corner, routed wires extracted
# ----------------------------------------------------------------------------

read_liberty $::env($library)
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set spef [file rootname $report].spef
write_spef $spef
read_spef $spef

# ----------------------------------------------------------------------------
# Worst slew over the data, address, mask and select pins of each macro
# ----------------------------------------------------------------------------

set lines [list [format "%-40s %-22s %10s %10s" macro "worst pin" "slew (ns)" "limit (ns)"]]
set over 0
set macros 0
foreach inst [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" *] {
    incr macros
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set name [get_property $pin name]
        if {[string match clk* $name]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "sram_slew: no slew at [get_full_name $pin]"
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    if {$worst > $limit} {
        incr over
    }
    lappend lines [format "%-40s %-22s %10.3f %10.3f" [get_full_name $inst] $worst_pin $worst $limit]
}

set file [open $report w]
puts $file "SRAM input slew at $corner, wires extracted ($rules RC)"
foreach line $lines {
    puts $file $line
}
if {$macros != 9} {
    puts $file "SRAM SLEW FAIL $corner: $macros macros found, 9 expected"
    close $file
    exit 1
}
if {$over} {
    puts $file "SRAM SLEW FAIL $corner: $over of $macros macros over $limit ns"
    close $file
    exit 1
}
puts $file "SRAM SLEW PASS $corner: $macros macros within $limit ns"
close $file
