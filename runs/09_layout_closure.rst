Layout closure at both levels
=============================

Three targets missed after runs 04 to 07, each rebuilt from the flow at
commit 92cadba.

Partition utilization. The trial outline took the synthesized cell area
times 1.15 and ended at 55.5%, because the routed cell area was 1.253 times
the synthesized one. With a growth allowance of 1.25 the core became
64.80 x 129.60 um (was 62.64 x 125.28) and the final layout 51.8%. The
clock tree's slew aim then had to come down from 48 to 40 ps, since one
branch of the larger ``dp_clk`` tree read 72.0 ps at SS after the tree; the
final layout reads 39.8 ps.

Host and APB pins. 95 of 295 pins lay outside the middle half of the south
edge. At a 0.192 um pitch on M5 and M7, with slots that skip the power
straps, all 295 lie between 124.7 and 181.6 um.

Hold at the top's die-PHY inputs (run 06). The flow's own constraints had
exempted these inputs from hold repair. With the exemption removed and a
chain of eight buffers behind the strip buffer of each of the 1,152 sample
inputs, placed in the strip:

.. list-table::
   :header-rows: 1

   * - corner
     - hold before (ps)
     - hold after (ps)
     - setup after (ps)
   * - SS
     - -118.7
     - +80.7
     - +772
   * - TT
     - -99.1
     - +46.5
     - +879
   * - FF
     - -87.7
     - +19.7
     - +934

The chains add 9,216 cells to the top. The top's worst setup moved from
+80.5 to +74.4 ps (``scan_in[32]`` into ``g_port[7]``). The trunk's buffers
and nets had shared names, which lost parts of their parasitics in
sign-off's timing (1,001 warnings); after renaming, the mean ``core_clk``
arrival at the top's registers reads 341 ps at SS instead of 307 ps.
