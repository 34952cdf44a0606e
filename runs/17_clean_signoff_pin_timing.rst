Sign-off from a clean checkout, die-PHY budgets from the pin
============================================================

``make signoff SIGNOFF_THREADS=12`` in a fresh clone of commit 14d2612,
with ``build/`` linked to an empty folder. The target rebuilt both levels
to GDS, made the trim ECO on the new partition database with the same
patch and cone-copy script, reassembled the top, ran the sign-off command
in full on all four configurations, then the own checks of the frozen
levels and of the ECO, the ECO's equivalence proof, the clock slew and the
hand-off views. It took 111 minutes and exited 0.

::

   SIGNOFF PASS fbc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fbc_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core-eco: 31 passed; not applicable: antenna, rebuilt, faults
   fbc_port scan shift: 4 chains, 3410 flops, 0 failures: PASS
   fbc_core scan shift: 34 chains, 29470 flops, 0 failures: PASS
   reset X check: 0 unknown samples on control outputs: PASS
   read latency: 0 of 8 ports failed: PASS
   flat timing, slack in ps (limit 0): 0 clock and corner pairs negative: PASS
   phy timing SS: pass
   phy timing FF: pass
   PASS: fbc_port, scan_en in shift
   PASS: fbc_core, scan_en in shift
   fbc_port scan shift: 4 chains, 3409 flops, 0 failures: PASS         (ECO)
   fbc_core scan shift: 34 chains, 29462 flops, 0 failures: PASS       (ECO)
   flat timing, slack in ps (limit 0): 0 clock and corner pairs negative: PASS   (ECO)
   reassembled top: DEF equal to the frozen top's: PASS
   Verdict: EQUIVALENT (exit 0)                                         (ECO partition netlist against the patched RTL)
   pass  clock slew func SS: worst 39.7 ps at clkbuf_0__03640_/A, 0 of 3841 pins over the limit of 60 ps
   pass  clock slew func SS: worst 48.1 ps at u_apb_regs.bc_reg_wdata[16]$_SDFFE_PP0P_/CLK, 0 of 2584 pins over the limit of 60 ps

The sign-off figures equal those of run 16 at every configuration, and the
recorded figures of ``runs/signoff.csv`` held. The ECO added 56 cells,
used 11 spares and removed 37, as on the earlier partition database.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fbc_port``
     - ``fbc_core``
     - ``fbc_port-eco``
     - ``fbc_core-eco``
   * - setup at SS / hold at FF
     - +188 / +15 ps
     - +126 / +16 ps
     - +188 / +15 ps
     - +126 / +16 ps
   * - placed cells
     - 18,108
     - 12,885
     - 18,127
     - 12,885
   * - mutants, all / control
     - 29 / 19
     - 27 / 20
     - 29 / 19
     - 27 / 19
   * - static drop, VDD / VSS
     - 1.25 / 1.22%
     - 1.26 / 1.42%
     - 1.25 / 1.22%
     - 1.26 / 1.42%
   * - flat timing, setup at SS / hold at FF
     - 
     - +72.9 / +15.1 ps
     - 
     - passes

``make phy-timing`` gave the same slacks as in run 16 (die PHY launch
hold +60.0 ps at FF, +162.3 ps at SS). ``make scan-enable-timing`` read,
at SS in shift with routed parasitics:

.. list-table::
   :header-rows: 1

   * - level
     - SE pins
     - worst arrival (from the clock pin, with the 3 ns budget)
     - setup slack
     - hold slack
   * - ``fbc_port``
     - 3,412
     - 3.45 ns, 0.26 ns after the ``scan_en`` pin
     - 6.52 ns
     - 0.035 ns
   * - ``fbc_core``, own flops
     - 2,194
     - 4.14 ns, 0.77 ns after the pin
     - 6.09 ns
     - 0.086 ns
   * - ``fbc_core``, partition pins
     - 8
     - 4.05 ns, 0.68 ns after the pin
     - no check
     - no check

Not run here: the release bars (``signoff run --release``), and the
four-state simulator on the ECO testbench.
