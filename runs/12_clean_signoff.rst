Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_THREADS=8`` in a fresh clone of commit 84cf409,
with ``build/`` linked to an empty folder. The target rebuilt both levels
from the RTL to GDS, the partition first and the top on its routed views,
ran the sign-off command in full on each, then the own checks, the clock
slew at every tree pin and the hand-off views. It took 68 minutes and
exited 0.

::

   SIGNOFF PASS fbc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN fbc_core (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
   OPEN  mutants      1 of 2 items passed, 1829 s
     fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 2 set aside)
   fbc_port scan shift: 4 chains, 3410 flops, 0 failures: PASS
   fbc_core scan shift: 34 chains, 29470 flops, 0 failures: PASS
   reset X check: 0 unknown samples on control outputs: PASS
   flat timing, slack in ps (limit 0): 0 clock and corner pairs negative: PASS

Every figure of the layouts came out as in runs 08 and 11, which were
built stage by stage in the working build folder: the flow repeats
exactly from committed files.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fbc_port``
     - ``fbc_core``
   * - setup, worst at SS
     - +188 ps
     - +122 ps
   * - hold, worst at FF
     - +16 ps
     - +17 ps
   * - cells placed
     - 17,673
     - 23,807
   * - static drop
     - 1.25%
     - 1.42%
   * - coverage, lines / branches
     - 98.9% / 97.1%
     - 98.5% / 96.8%
   * - mutants, all / control
     - 29 / 19 of 30 / 20
     - 23 / 19 of 30 / 20
   * - power
     - 28.2 mW
     - 229.4 mW

Flat timing across both levels, from each level's final netlist and SPEF,
reads less setup margin than the top's own timing through the partition
views, most on the far ports: at SS, +31 ps against +184 ps for
``dp_clk6`` and ``dp_clk7``, and +31 ps against +122 ps for ``core_clk``.
Flat hold at FF is +15.5 ps. Every pair stays positive. The worst flat
path of ``core_clk`` runs from ``core_rst_n`` into the reset synchronizer of
port 6, which is timed by a maximum delay alone. This is the gap of about
150 ps that run 11 left unexplained. The partition's slow view gives
``core_rst_n`` a setup arc of about -53 ps against ``core_clk``: the path
inside (two buffers, 56 ps, and the flop's 32 ps recovery) less the
partition's clock insertion of about 140 ps. A maximum delay that ignores
clock latency measures the path at the flop in flat timing, where the
insertion does not count, so the view is optimistic on these paths by
about the partition's insertion, and the flat figure (+31 ps) is the one to
trust. The worst paths of the far ports' clocks were not read.

The top's mutants were the only open item. The testbench that followed this
run catches 27 of 30 (run 13).
