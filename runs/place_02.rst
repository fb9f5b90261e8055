place_02: scan replacement widened the crossing bounds
======================================================

The first complete placement reported no timing for any functional clock.
From the run's summary::

   setup_wns_ps vclk none
   setup_wns_ps aclk none
   setup_wns_ps lclk none
   setup_wns_ps scan_clk 1459.3

Cause: the scan replacement hook deletes each flop and creates its scan twin.
The SDC's crossing ``set_max_delay`` commands name the synchronizer flops,
and with those objects gone OpenSTA silently widened each bound to every path
from its clock, so every vclk, aclk and lclk path fell under an exception and
out of the path groups.

Fix: ``flow/scan_replace.tcl`` saves the SDC before the swap, reads it back
afterwards and stops with FLW-913 if the constraints differ. With the
restore removed the check was seen to fail once. The next run reported every
clock.
