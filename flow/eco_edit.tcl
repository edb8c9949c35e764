# ============================================================================
# eco_edit.tcl    new cones in the routed release database
# ============================================================================

source flow/common.tcl

open_checkpoint start 0

set block [ord::get_db_block]
set before [llength [$block getInsts]]

# The edit names every cell and net by its database name and stops on one that is missing.
source $::env(ECO_EDIT)

set after [llength [$block getInsts]]
puts "eco edit: [expr {$after - $before}] instances net change, [llength [$block getInsts]] in all"

save_checkpoint edit
