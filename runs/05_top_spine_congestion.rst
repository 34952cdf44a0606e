Top spine congestion
====================

The first global route of the top, at commit a82e5e6, overflowed 23,022
gcells, all along the 10 um spine channel.

Cause: synthesis had merged the four stations' OR of the read words into
one AND4 per bit in the south region, so every station sent its own copy of
the 72-bit read bus down the spine. The placer also kept cells that belong
to no fence out of the station fences, so 1,412 south-side cells landed in
the stacked channels and looped back through the spine.

Fix: the flow rebuilds the 106 merged gates as one two-input gate per
station after global placement, cells fed by one station join that
station's fence and the rest join the south fence, and the global-route
layer adjustments are zero, since the spine is the only way past the
partitions and M7 the only layer above them.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - overflowing gcells
     - 23,022
     - 0
   * - signals crossing pair 0
     - 755
     - about 500
   * - far station E2 to E3, SS
     - 
     - +223 ps routed
