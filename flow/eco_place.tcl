# ============================================================================
# eco_place.tcl    new cells into gaps of the fill, start cells kept
# ============================================================================

source flow/settings/route.tcl
source flow/common.tcl
source flow/eco_common.tcl

open_checkpoint edit 0

set block  [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set folder $::env(RESULTS_DIR)/place
file mkdir $folder

set new_cells {}
foreach inst [$block getInsts] {
    if {[string match "${prefix}_*" [$inst getName]]} {
        lappend new_cells $inst
    }
}

set removed [place_into_fill $new_cells $FILL_CELLS]
file delete $folder/removed_fill.txt
append_lines $folder/removed_fill.txt [lsort $removed]

filler_placement -prefix ${prefix}_FILL_ $FILL_CELLS
global_connect
check_placement -verbose

save_checkpoint place
