=========================================
Run 14: SRAM input slew held to 0.15 ns
=========================================

1. Cause
========

The kit's views of both SRAM macros are characterized for input slews up to 0.04 ns, and their
timing tables end there. The constraints held the macro pins only to the design's limit of
0.75 ns, so the routed design of commit 3c35b47 drove them far outside the tables. The SRAM slew
report of the flow checks (``make sram-slew``) read that design as follows, and failed at both
corners against a trial limit of 0.20 ns.

.. code-block:: text

   SRAM input slew at ss, wires extracted (max RC)
   u_core.g_channel[3].u_chan_buffer.u_sram.u_macro din0[15]     0.485      0.200
   u_sf_tx.u_retry_buffer.u_macro           addr1[4]             0.440      0.200
   SRAM SLEW FAIL ss: 9 of 9 macros over 0.20 ns
   SRAM SLEW FAIL ff: 1 of 9 macros over 0.20 ns

2. Fix
======

``constraints/common/macros.sdc`` now gives the SRAM input limit, 0.15 ns at every corner, with
its reason. SDC has no limit on a single pin, so the flow's run-time copy of each SRAM view
replaces the view's 0.04 ns with this value on every data, address, mask and select input, and
the repair steps then place drivers at the macro pins. The clock pins are left to the clock
tree. Sign-off still reads the kit's views, in which these pins are listed with their reason.

3. Results
==========

The table gives the worst input slew of each macro, from ``make sram-slew`` on the routed design
before (commit 3c35b47) and after (commit 9f2d6ce), wires extracted at each corner.

================================  ==============  ==============  ==============  ==============
Macro                             ss before (ns)  ss after (ns)   ff before (ns)  ff after (ns)
================================  ==============  ==============  ==============  ==============
channel buffer 0                  0.390           0.115           0.167           0.050
channel buffer 1                  0.454           0.118           0.178           0.051
channel buffer 2                  0.420           0.118           0.171           0.052
channel buffer 3                  0.485           0.116           0.206           0.050
channel buffer 4                  0.395           0.116           0.170           0.051
channel buffer 5                  0.348           0.102           0.146           0.047
APID table, half 0                0.384           0.103           0.166           0.048
APID table, half 1                0.375           0.121           0.152           0.050
retry buffer                      0.440           0.114           0.198           0.051
================================  ==============  ==============  ==============  ==============

The fix added 1,181 cells and 3,434 um2 of standard-cell area (32,700 to 33,881 cells without
taps and fill). The flow's own timing of the finished layout read a worst setup slack of +2.60 ns,
where it read +3.44 ns before. The worst output is now ``rp_data[18]`` at +2.68 ns in the
functional mode at ss, whose hold buffers take 2.2 ns, and no path into a macro is among the
worst. Hold stayed at
+0.11 ns. The slews at ss remain about three times the views' last table point, so setup, hold
and clock-to-output through the macros remain estimates, as the SRAM views are typical only.

4. Not checked
==============

Sign-off was not run on this layout. The SRAM timing at ss and ff was not compared with the
typical view beyond the slews above.
