Partition placed on the trial floorplan
=======================================

The partition went from RTL through floorplan, power grid, scan swap,
global placement, scan stitch and detailed placement at commit c019ffd, at
8 threads, in 9 s.

The outline came from the synthesized cell area times 1.15 plus the macros,
over 0.52, at 2:1: core 125.28 x 62.64 um, die 127.44 x 66.96 um. The three
SRAMs stand along the south edge of the spine zone with the read FIFO next
to the spine, the histogram against the north edge, and no macro in the
outer zone. Four chains of 1,024, 1,023, 682 and 681 flops were stitched by
location.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization
     - 53.2%
   * - WNS ``core_clk`` / ``dp_clk``
     - +209 / +159 ps
   * - SRAM read to ``sp_rd_data``
     - +668 ps
   * - ``dp_`` input pin to register / register to output pin
     - +925 / +736 ps
   * - SLVT cells
     - 0 (244 LVT of 17,272)

The growth allowance of 1.15 was nearly spent before the clock tree: cells
were 1.17 times the synthesized area after scan and port buffers. Run 04
shows where it ends.
