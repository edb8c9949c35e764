# ============================================================================
# views.tcl    hand-off views of one corner
# ============================================================================

# Each corner is written in a session of its own: with several corners loaded, a view takes
# the slow corner's clock-to-output and hides hold at the top level.
set corner  $::env(VIEW_CORNER)
set name    [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
set rules   [dict get {slow max typical nom fast min} $corner]
set folder  $::env(VIEW_DIR)
file mkdir $folder

read_liberty $::env([string toupper $corner]_LIB)
foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/finish/spb.odb

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------

# The timing model would count a port's driving cell into every arc from it, and the top level
# adds its own driver, so set_driving_cell is skipped while the constraints are read.
rename set_driving_cell constraint_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename constraint_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $folder/spb_$name.spef
read_spef $folder/spb_$name.spef
write_timing_model -library_name spb_$name -cell_name spb $folder/spb_$name.lib
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Port arcs that rest on the SRAM view
# ----------------------------------------------------------------------------

set macros {}
foreach port [all_inputs -no_clocks] {
    foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
        if {[string match sky130_sram_* [get_property $cell ref_name]]} {
            lappend macros [get_full_name $port]
        }
    }
}
foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
        if {[string match sky130_sram_* [get_property $cell ref_name]]} {
            lappend macros [get_full_name $port]
        }
    }
}
set macros [lsort -unique -dictionary $macros]
puts "views: [llength $macros] ports with arcs through an SRAM: $macros"

# The SRAMs have a typical view only, so arcs through them are estimates at ss and ff; a
# comment ahead of the library group says so.
set handle [open $folder/spb_$name.lib]
set model [read $handle]
close $handle
set handle [open $folder/spb_$name.lib w]
puts $handle "/* spb_$name.lib: timing model of spb at $name, from the routed design and its"
puts $handle " * extracted parasitics. The SRAM macros have a typical view only, read at every corner"
puts $handle " * with a derate of 0.90 early and 1.10 late."
if {[llength $macros]} {
    puts $handle " * Arcs of these ports pass an SRAM and are estimates at ss and ff: [join $macros {, }]."
} else {
    puts $handle " * No port arc passes an SRAM."
}
puts $handle " */"
puts -nonewline $handle $model
close $handle

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------

if {$corner eq "typical"} {
    write_abstract_lef $folder/spb.lef
    write_verilog $folder/spb.v
}
