# ============================================================================
# edit.tcl    trial metal-only edit on spare group g41
# ============================================================================

# Both changes keep the logic: the buffer repeats _02865_ into _22126_/A, and the OR gate with
# B left on the tie net repeats _02863_ into _22130_/A.
set group spare_g41
set tie   [$block findNet ${group}_lo]

proc find {kind name} {
    set found [[ord::get_db_block] find$kind $name]
    if {$found eq "NULL"} {
        error "trial edit: no [string tolower $kind] $name"
    }
    return $found
}

# A spare's pin leaves the tie net for a design net. The spares and their tie nets are
# dont_touch, so the flags are lifted for the edit and set again after it.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held {}
    foreach object [list $inst $old] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    $iterm disconnect
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
}

set touched [list [$tie getName]]
set changes {
    _02865_ _22126_ A buf  A X trial_buf_out
    _02863_ _22130_ A or2a A X trial_or_out
}
foreach {source load pin spare input output new_name} $changes {
    set net   [find Net $source]
    set sink  [find Inst $load]
    set cell  [find Inst ${group}_$spare]
    set moved [odb::dbNet_create $block $new_name]
    $moved setSigType SIGNAL

    [$sink findITerm $pin] disconnect
    [$sink findITerm $pin] connect $moved
    rewire $cell $input $net
    rewire $cell $output $moved
    lappend touched $source $new_name
    puts "trial edit: $source -> ${group}_$spare -> $load/$pin on $new_name"
}

file mkdir $::env(RESULTS_DIR)/edit
set handle [open $::env(RESULTS_DIR)/edit/touched_nets.txt w]
puts $handle [join [lsort -unique $touched] "\n"]
close $handle
