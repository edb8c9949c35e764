# ============================================================================
# rectify.txt    ECO 2 edit of release 1.4's routed netlist
# ============================================================================

# Read data: the register read multiplexer takes each limit register's next state, the limit
# that the credit check takes at the same edge.
next-state  u_core.u_scheduler.limit[*]  cone  u_core_regs.rdata_q[*]

# Selects: each channel's select in the read multiplexer is gated by the credit check's own
# flag (FCT seen, its fence count that of the transmitter's UP, link up, each of the next edge).
# The decoder and the first inverter of every select stand about 450 um west of the flags, so
# the gate goes in at the last stage of the select, beside the multiplexer: at the input of its
# last buffer or inverter where it has one there, and at the multiplexer's own pins for channels
# 0 and 1, where an AND drives the eight pins (a NOR2 there broke the slew limit of 0.75 ns in
# the first route, at 1.12 ns). Channels 1 and 5 take the link-up flag through one spare buffer
# beside its driver, which with two far loads of its own reached 0.78 ns. Flag nets of release
# 1.4, each proven by the edit check:
#   channel 0  _10087_ the flag inverted
#   channel 1  _10154_ fence match, _10069_ seen, _10086_ link up
#   channel 2  _10163_ the flag inverted
#   channel 3  _10225_ the flag
#   channel 4  _10234_ the flag
#   channel 5  _10303_ fence match, _10073_ seen, _10086_ link up
net    link_up         =  buf(_10086_)
loads  net4383         =  net4383 & ~_10087_
loads  net4387         =  net4387 & (_10154_ & _10069_ & link_up)
pin    rebuffer9221/A  =  net4389 & ~_10163_
pin    rebuffer9218/A  =  net4385 & _10225_
pin    rebuffer7795/A  =  net7794 | ~_10234_
pin    rebuffer9592/A  =  net4404 & (_10303_ & _10073_ & link_up)
