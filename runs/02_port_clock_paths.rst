Port-clock paths of the deskew and duty loop
============================================

``fbc_port_dp`` synthesized alone at the slow corner with the port clock at
1,667 ps and 50 ps of setup uncertainty showed three paths short of the
target.

.. list-table::
   :header-rows: 1

   * - group
     - path
     - before (ps)
     - after (ps)
   * - deskew
     - phase-pick delay line, edge mask, popcount, 12-bit saturating add
       into ``edge_counter``
     - -93
     - +154 (next worst is ``error_count``)
   * - register file
     - ``reg_addr`` decode into ``dsk_slip``
     - -134
     - +270
   * - duty loop
     - ``loop_target`` through the trim muxes into ``bin_sum``
     - -70
     - -21 (``error_sample`` to ``bin_sum``)

Cause: each long path did a count and a saturating add, or a decode and a
write, in one port clock. Fix: the per-boundary edge totals are registered
before the add, the register address and write flag are registered on
arrival, and the histogram takes the driven code from the trim pin
register. The remaining duty-loop figure is synthesis trading slack for
area; the same path had +144 ps with a tighter synthesis aim, and the
placed partition meets the port clock with +141 ps (run 03). Cells went
from 7,979 to 8,204.
