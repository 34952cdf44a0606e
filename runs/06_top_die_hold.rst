Hold at the top's die-PHY inputs
================================

The routed top at commit a82e5e6 was run through sign-off's slack, clocks
and electrical groups. Clocks and electrical passed; slack failed on hold:

::

   FAIL  slack        36 of 42 items passed
     fail hold/func/SS: -0.11866 ns, dp_dq_samples[446] to g_port[3].u_port/dp_dq_samples[62]; 1153 of 6556 endpoints miss
   figures: setup_slack_ns=0.080537 hold_slack_ns=-0.11866 clock_skew_ns=0.0559 port_skew_ns=0.0160 clock_slew_ps=31.5

TT read -99 ps and FF -88 ps, and shift mode the same.

Cause: sign-off times the top through the partition's Liberty view. At the
top no register of the top's own is on a port clock, so the die-PHY input
budget counts from the clock at the pin, while the view's hold requirement
includes the partition's own clock insertion of about 180 ps at SS. The
flow had turned off hold repair on these inputs, so it never saw the miss.

Fix: the top flow repairs the same hold check, with the delay placed at
the strip buffers. The run after the fix is recorded in the run table.
