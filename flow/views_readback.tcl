# ============================================================================
# views_readback.tcl    hand-off views read back at one corner
# ============================================================================

set corner  $::env(VIEW_CORNER)
set name    [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
set folder  $::env(READBACK_DIR)
set library $::env([string toupper $corner]_LIB)
set failures {}

# ----------------------------------------------------------------------------
# Kit views and the routed netlist
# ----------------------------------------------------------------------------

# Fill and tap cells have no timing view, and the count below replaces the warning for each
# master: it fails on any instance with signal pins and no timing view.
suppress_message ORD 2011

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(READBACK_LEFS) {
    read_lef $lef
}
read_liberty $library
foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
}
read_verilog $folder/spb.v
link_design spb

set block [ord::get_db_block]
set missing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[get_lib_cells -quiet */[$master getName]] ne ""} {
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr missing
            break
        }
    }
}
puts "readback $corner: spb linked, [llength [$block getInsts]] instances,\
    [llength [$block getBTerms]] ports, $missing instances without a timing view"
if {$missing} {
    lappend failures "$missing instances without a timing view"
}

# ----------------------------------------------------------------------------
# Block abstract and timing model against the netlist's ports
# ----------------------------------------------------------------------------

set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}

read_lef $folder/spb.lef
set abstract {}
foreach mterm [[[ord::get_db] findMaster spb] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
    }
}

read_liberty $folder/spb_$name.lib
set model {}
foreach pin [get_lib_pins spb_$name/spb/*] {
    dict set model [get_name $pin] [get_property $pin direction]
}

foreach {view pins} [list LEF $abstract Liberty $model] {
    set unmatched {}
    foreach port [lsort -unique [concat [dict keys $ports] [dict keys $pins]]] {
        if {![dict exists $ports $port] || ![dict exists $pins $port] || [dict get $ports $port] ne [dict get $pins $port]} {
            lappend unmatched $port
        }
    }
    puts "readback $corner: $view view has [dict size $pins] signal pins, [llength $unmatched] unmatched by name or direction"
    if {[llength $unmatched]} {
        lappend failures "$view pins unmatched: [lrange $unmatched 0 9]"
    }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

foreach mode {func shift} {
    read_sdc -mode $mode $folder/spb_$mode.sdc
}
foreach mode {func shift} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $library $::env(READBACK_LIBS)]
}
read_spef $folder/spb_$name.spef

# A driver whose pin has no net, or a net without loads, has nothing to annotate (spare outputs
# of tie cells, adders and SRAMs). Every other driver must have parasitics.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} $text \
        -> unannotated listed partial partly]} {
    lappend failures "parasitic annotation report not read"
    set unannotated -1
    set listed {}
    set partial -1
}
set unloaded 0
set loaded {}
foreach name $listed {
    set pin [get_pins -quiet $name]
    if {$pin in {"" NULL}} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if {$net ni {"" NULL}} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
puts "readback $corner: $unannotated drivers without parasitics, $unloaded of them without loads;\
    $partial drivers partly annotated"
if {[llength $loaded] || $partial != 0 || $unloaded != $unannotated} {
    lappend failures "drivers of loaded nets without parasitics: [llength $loaded] ([lrange $loaded 0 9]),\
        $partial partly annotated"
}

# ----------------------------------------------------------------------------
# Timing of each mode
# ----------------------------------------------------------------------------

# check_setup must report what it reported on the source constraints, which the SDC header gives.
set report [file rootname $::env(READBACK_LOG)]
foreach mode {func shift} {
    set_mode $mode
    set handle [open $folder/spb_$mode.sdc]
    set expected [lmap {line item} [regexp -all -inline -line {^# check_setup: (.*)$} [read $handle]] {set item}]
    close $handle
    check_setup -verbose > ${report}_$mode.setup
    set handle [open ${report}_$mode.setup]
    set found [lmap line [split [string trim [read $handle]] \n] {string trim $line}]
    close $handle
    if {$found eq {}} {
        set found clean
    }
    if {$expected eq {} || $found ne $expected} {
        lappend failures "$mode: check_setup gave [llength $found] lines, the source [llength $expected]; see ${report}_$mode.setup"
    }
    puts "readback $corner $mode: check_setup [lindex $found 0][expr {[llength $found] > 1 ? " ..." : ""}]\
        ([llength $found] lines, [expr {$found eq $expected ? "as" : "unlike"}] on the source)"

    foreach side {max min} {
        set ends [find_timing_paths -scenes ${mode}_$corner -path_delay $side -sort_by_slack -group_path_count 1]
        if {![llength $ends]} {
            lappend failures "$mode: no $side path"
            continue
        }
        set end [lindex $ends 0]
        puts [format "readback %s %s: worst %s slack %+.3f ns, %s to %s" $corner $mode \
            [dict get {max setup min hold} $side] [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "READBACK FAIL $corner: $failure"
    }
    error "views readback failed at $corner"
}
puts "READBACK PASS $corner"
