Sign-off from a clean checkout, with the trim ECO
=================================================

``make signoff SIGNOFF_THREADS=12`` in a fresh clone of commit b384d8f,
with ``build/`` linked to an empty folder. The target rebuilt both frozen
levels to GDS, made the trim ECO on the new partition database and
reassembled the top, ran the sign-off command in full on all four
configurations, then the own checks of the frozen levels and of the ECO,
the ECO's equivalence proof, the clock slew and the hand-off views.
It took 122 minutes and exited 0.

::

   SIGNOFF PASS fbc_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fbc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fbc_port-eco: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS fbc_core-eco: 31 passed; not applicable: antenna, rebuilt, faults
   fbc_port scan shift: 4 chains, 3410 flops, 0 failures: PASS
   fbc_core scan shift: 34 chains, 29470 flops, 0 failures: PASS
   reset X check: 0 unknown samples on control outputs: PASS
   read latency: 0 of 8 ports failed: PASS
   flat timing, slack in ps (limit 0): 0 clock and corner pairs negative: PASS
   fbc_port scan shift: 4 chains, 3409 flops, 0 failures: PASS         (ECO)
   fbc_core scan shift: 34 chains, 29462 flops, 0 failures: PASS       (ECO)
   flat timing, slack in ps (limit 0): 0 clock and corner pairs negative: PASS   (ECO)
   reassembled top: DEF equal to the frozen top's: PASS
   Verdict: EQUIVALENT (exit 0)                                         (ECO partition netlist against the patched RTL)
   pass  clock slew func SS: worst 39.8 ps at u_wr_stage.u_write_data_gate.u_icg/GCLK, 0 of 3841 pins over the limit of 60 ps
   pass  clock slew func SS: worst 48.9 ps at u_apb_regs.bc_reg_wdata[24]$_SDFFE_PP0P_/CLK, 0 of 2580 pins over the limit of 60 ps

The layouts and their figures are those of runs 12 and 14. The top's
mutants, the one item that run 12 left open, now pass in the whole run at
27 of 30 and 20 of 20, with the testbench of commit f604966.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fbc_port``
     - ``fbc_core``
     - ``fbc_port-eco``
     - ``fbc_core-eco``
   * - setup at SS / hold at FF
     - +188 / +16 ps
     - +122 / +17 ps
     - +188 / +16 ps
     - +122 / +17 ps
   * - mutants, all / control
     - 29 / 19
     - 27 / 20
     - 29 / 19
     - 27 / 19
   * - static drop
     - 1.25%
     - 1.42%
     - 1.25%
     - 1.42%
   * - flat timing, setup at SS / hold at FF
     - 
     - +30.7 / +15.5 ps
     - 
     - +30.7 / +15.5 ps

Layout targets passed at both levels, frozen and ECO. The top's worst
clock-pin slew is 48.9 ps at SS on this layout; the 47.8 ps quoted before
came from an earlier top layout.
