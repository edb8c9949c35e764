# ============================================================================
# macros.sdc    slew limits of the design and the SRAM pins
# ============================================================================

set_max_transition 0.750 [current_design]

# SRAM inputs
# The SRAM views are characterized for input slews up to 0.04 ns, which no cell drives at ss,
# so setup, hold and clock-to-output beyond that rest on extrapolation. The data, address,
# mask and select pins are held to 0.15 ns at every corner, which a driver placed at the macro
# pin meets at ss. SDC sets no limit on a single pin: the flow's run-time copy of the SRAM
# views carries this value, and the SRAM slew report of the flow checks it.
set sram_input_max_transition 0.15
