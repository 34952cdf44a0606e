Partition routed to GDS
=======================

Clock trees, global and detailed routing, fill, the final database, GDS and
the views, at commit 5951011, 8 threads.

The trees for ``core_clk`` and ``dp_clk`` use LVT buffers, 54 and 90 of
them, with 154 to 160 ps and 208 to 212 ps of insertion at the slow corner.
The SRAM clock pins were taken off before the tree was built and hung on
the register tree after it, each by its own buffer, so the macros are not
clocked ahead of the flops.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - setup FF (ps)
     - hold FF (ps)
   * - clock tree
     - +129.7
     - +54.4
     - +277.3
     - +19.4
   * - global route
     - +188.2
     - +44.4
     - +277.9
     - +20.0
   * - detailed route, extracted
     - +189.7
     - +39.5
     - +280.1
     - +13.8

Global routing had 699 tracks of overflow in its first passes and none at
the end; the detailed router ended with no violation. The worst clock-pin
slew read by the own check was 49.8 ps at SS, 35.3 at TT and 28.2 at FF,
against 60 ps. About 1,700 hold buffers went in, mostly on scan inputs at
the fast corner.

Utilization ended at 55%, over the 52% target, because the tree and hold
repair added more than the 15% allowed at the floorplan. The outline is
therefore grown for the RTL freeze.
