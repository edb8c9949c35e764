# ============================================================================
# eco.mk    settings of ECO 2
# ============================================================================

# Routing layers of the rerouted nets, from the trial route of the mapped fix
ECO_LAYERS := met1-met2
