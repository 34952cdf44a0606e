First synthesis at full size
============================

Both levels were synthesized at the slow corner (SS, RVT and LVT) with every
register kept as written, at commit 36d4031.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (um2)
     - planned cells
   * - ``fbc_port``
     - 14,725
     - 3,418
     - 3,744 (1,680 of macros)
     - 24,000
   * - ``fbc_core``, partitions as black boxes
     - 6,664
     - 2,198
     - 1,033
     - 12,000

At eight ports the design holds 8 x 14,725 + 6,664 = 124,464 cells against the
planned 204,000. ``NUM_PORTS`` accepts 4 to 8 in pairs, and 8 is the value
nearest the plan, so it stays at 8. The shortfall is logic that the
function does not need: the deskew, loop and sequencer came out at 8,200
cells and the core side at 5,600, each with every register that the
specification names. No logic was added to reach a size. The routed
partition of run 04 holds 17,643 cells besides fill and taps, 20% more than
its synthesis, mostly hold and port buffers.

The locked sign-off limits give a planned size of 48,000 cells for the
partition and 24,000 for the top, twice the specification's estimates.
The size check passes under either figure, and the item is listed as
pending because the limit misstates the specification.
