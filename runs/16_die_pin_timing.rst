Die-PHY budgets from the pin
============================

Both levels were rebuilt from synthesis at commit 5c8ee76, with the
functional ``dp_`` budgets counted from the ``dp_clk`` pin, the sample hold
made up inside the partition, one buffer per ``dp_`` port in the top's
strips, the spine acknowledge gate kept in its station, the spine outputs
held 25 ps past the mean, and ``scan_en`` free in shift. The sign-off
command then ran in full on ``fbc_port`` and ``fbc_core`` with
``--record``, and on the ECO configurations with the groups that give
their recorded figures.

::

   SIGNOFF PASS fbc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fbc_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Cause
-----

The die PHY forwards ``dp_clk`` and launches the samples at its edge as it
leaves the PHY. Counted from the mean register arrival, the partition's
hold check on the 144 sample inputs was optimistic by the whole
``dp_clk`` insertion, 176 ps at SS and 103 ps at FF. The top, which counts
from its own pin, had made that up with eight BUFx2 behind each of its
1,152 sample inputs. With the budgets counted from the pin, the placed
partition read these hold slacks before any delay was added::

   dp_dq_samples[5]  slow  -107.1 ps   (clock at the sample register 202.4 ps after the pin)
   dp_dq_samples[5]  fast   -77.6 ps

Fix
---

The clock tree stage puts HB4xp67 cells behind each sample port's buffer,
at its location, one round at a time until every sample pin keeps 30 ps
of hold at both corners, and repair follows as before. Four rounds were
needed, 576 cells::

   sample pin hold: 576 delay cells in 4 rounds, worst hold slack 45.3 ps

The first try named each new net after its cell, and sign-off's
parasitics check then found 478 nets without parasitics, since the reader
takes such a net's nodes for the cell's pins. The nets now take a suffix.

Measured on the routed layouts, the sample inputs agree at every level:

.. list-table::
   :header-rows: 1

   * - sample inputs, worst
     - hold FF
     - hold SS
     - setup SS
   * - partition alone, pin budget
     - +60.0 ps
     - +161.8 ps
     - +620.2 ps
   * - top through the partition's views
     - +59.7 ps
     - +161.1 ps
     - +611.4 ps
   * - top timed flat
     - +58.1 ps
     - +157.9 ps
     - +613.9 ps
   * - top with the die PHY views attached (``make phy-timing``)
     - +60.0 ps
     - +162.3 ps
     - +611.0 ps

The stations' need at the spine pins was measured with
``scripts/spine_budget.tcl``. ``sp_reg_ack`` needed 701 ps outside on
port 7, because synthesis merges it with the core reset into one gate and
the top placed that gate in the south region. With the gate given to the
station whose loads it drives, the path fell from 1003.0 to 637.6 ps and
the worst need is 252 ps on an input and 250 ps on an output. The
stations capture up to 20.7 ps after the mean at FF, so the partition's
outputs now hold 25 ps past the mean, which cost 18 hold buffers.

Before and after
----------------

Run 15 against this run, from the sign-off reports:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fbc_port`` before
     - after
     - ``fbc_core`` before
     - after
   * - placed cells
     - 17,673
     - 18,108
     - 23,807
     - 12,885
   * - cell area
     - 2,579 um2
     - 2,628 um2
     - 2,521 um2
     - 1,760 um2
   * - utilization
     - 51.8%
     - 52.4%
     - 
     - 
   * - power, workload at TT
     - 28.18 mW
     - 28.22 mW
     - 229.38 mW
     - 229.25 mW
   * - ``dp_clk`` insertion SS / FF
     - 176 / 103 ps
     - 176 / 103 ps
     - 
     - 
   * - ``core_clk`` insertion SS / FF
     - 138 / 78 ps
     - 138 / 78 ps
     - 345 / 190 ps
     - 347 / 191 ps
   * - static drop, VDD / VSS
     - 1.25 / 1.22%
     - 1.25 / 1.22%
     - 1.25 / 1.42%
     - 1.26 / 1.42%
   * - setup at SS / hold at FF
     - +188 / +16 ps
     - +188 / +15 ps
     - +122 / +17 ps
     - +126 / +16 ps
   * - wire length
     - 86,108 um
     - 86,483 um
     - 157,796 um
     - 144,711 um

At eight ports the placed design falls from 165,191 to 157,749 cells. The
top's VSS drop stays at 1.42% of its 1.5% share, at the same point inside
``g_port[2]`` as in run 15.

Shift mode now times ``scan_en``, so the recorded endpoint and exception
counts moved (``fbc_port`` 14,556 to 17,968 timed endpoints, ``fbc_core``
14,644 to 16,838), and ``runs/signoff.csv`` was written again for all four
configurations.

Unchecked here
--------------

The ECO configurations were run only with the groups that record figures
(``fbc_core-eco`` without power and IR, which read the partition ECO's
whole run); their whole runs are part of ``make signoff``.
