# ============================================================================
# eco.mk    settings of ECO 2
# ============================================================================

# Routing layers of the rerouted nets, from the trial route of the mapped fix
ECO_LAYERS := met1-met2

# A mask that the GDS comparison holds: the new met1 wires' L1M1 vias put li1 shapes into the DEF
# inside the cells' own li1 pins, so sign-off's frozen check cannot hold li1, and the merged li1
# mask is compared instead
ECO_HELD_MASKS := li1.drawing
