Trim ECO
========

The trim ECO of commit 7f97419 (its top configuration as of b2f9f45) made on
the frozen routed partition of run 12, with the top reassembled, then
``signoff run --record`` on ``signoff/fbc_port_eco.toml`` and
``signoff/fbc_core_eco.toml`` at 12 threads (16 and 23 minutes).

The cone comparison of the frozen and the patched netlist found ten changed
end points, the D pins of ``loop_code[5:0]`` and ``step[3:0]``. Of 2,380 end
points whose cones synthesis had rebuilt, 2,370 compute the same function
and were left alone. ``step_valid`` has no place in the patched RTL and was
taken out, with its scan link bridged.

::

   cone comparison of build/fbc_port/1_synth.v and build/eco/fbc_port/1_synth.v
   changed end points: 10, of 10 registers and ports
   copied cells: 67, 11 of them spares
   eco: 56 cells added, 11 spares used, 37 cells removed
   eco: 150 nets to route again
   timing 10_route slow: setup WNS 189.6 TNS 0.0, hold WNS 33.5 TNS 0.0
   timing 10_route fast: setup WNS 281.3 TNS 0.0, hold WNS 16.4 TNS 0.0

   PASS  frozen       7 of 7 items passed, 72 s
   PASS  gatesim      24 of 24 items passed, 852 s
   SIGNOFF PASS fbc_port-eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record
   PASS  frozen       4 of 4 items passed, 44 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS fbc_core-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The detailed router left 10, 4, 2 and then 0 violations in its passes.
The partition's frozen check found its ports, pins, pin order, outline,
placement and clock tree unchanged, with the 37 removed cells listed.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen ``fbc_port``
     - ECO ``fbc_port``
     - ECO ``fbc_core``
   * - setup at SS / hold at FF
     - +188 / +16 ps
     - +188 / +16 ps
     - +122 / +17 ps
   * - cells synthesized / placed
     - 14,681 / 17,673
     - 14,713 / 17,692
     - 6,656 / 23,807
   * - cells added, removed, moved
     - 
     - 56, 37, 0
     - 0, 0, 0
   * - nets rerouted
     - 
     - 193
     - 0
   * - static drop
     - 1.25%
     - 1.25%
     - 1.42%
   * - coverage, lines / branches
     - 98.9% / 97.1%
     - 98.8% / 97.1%
     - 98.5% / 96.8%
   * - mutants, all / control
     - 29 / 19
     - 29 / 19
     - 27 / 19
   * - gate-level runs, both netlists
     - 22
     - 24, ``trim_mid_burst`` included
     - 24

The first run of the partition's configuration failed only its record
check, since ``runs/signoff.csv`` had no row for it yet. The first run of
the top's configuration stopped on its frozen check: its DEF is the frozen
top's byte for byte, and the command does not take that as a start. The
top's configuration now freezes its netlist, and ``make
eco-top-unchanged`` compares the two DEFs. The ECO's own scan shift passed
on 4 chains of 3,409 flops and on the top's 34 chains of 29,462, its
layout targets passed, and flat timing gave the frozen design's figures
(setup +30.7 ps on ``core_clk`` at SS, hold +15.5 ps at FF).
