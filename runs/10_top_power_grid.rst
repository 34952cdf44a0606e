Top power grid
==============

The top's first full sign-off run at commit 92cadba fed the grid over its
14 supply pin shapes at the die edge and read 2.5% on VDD and 2.8% on VSS.
With the feeds as the plan has them, bumps 40 um apart in both axes on the
M9 straps, each taken as nine points along 16 um of strap, it read:

::

   FAIL  ir
     fail drop/VDD: 3.8834 % (at most 1.5), 27.2 mV at g_port[6].u_port (69.876, 272.373)
     fail drop/VSS: 3.6717 % (at most 1.5), 25.7 mV at g_port[5].u_port (211.626, 198.837)

Each partition draws 40 mA, taken in at the centre of its twelve M6 pins.
Reading the voltage and current maps along the worst path gave about
12 mV in M8, carrying current sideways from an unfed M9 strap to the fed
columns, 8 to 10 mV along the partition's M6 pin to the nearest M7 strap,
3 to 4 mV in M7 and about 3 mV in M9.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - VDD
     - VSS
   * - 0
     - M7 every 10.8 um, M8 and M9 1.6 um every 20 um
     - 3.88%
     - 3.67%
   * - 1
     - M7 every 5.4 um, M8 2.0 um every 10 um, M9 3.6 um
     - 1.67%
     - 1.67%
   * - 2
     - M8 1.9 um every 6 um
     - 1.25% (8.8 mV)
     - 1.42% (9.9 mV)

After attempt 2 the slack, routing and grid checks passed; the router's
flow reports setup +98.4 ps at SS and hold +15.2 ps at FF. VSS keeps only
0.6 mV of margin, mostly along the M6 pin to the VSS M7 strap at 72.2 um.
The denser M7 halves the free M7 tracks over the partitions, outside the
spine band. The drop treats each partition as a load at the centre of its
pins and the SRAM powers as stated, so it is an estimate.
