Partition signed off at the frozen outline
==========================================

``signoff run signoff/fbc_port.toml --record`` in full, on the partition
rebuilt at the frozen outline (growth 1.25) with the RTL of commit 86c473d
and the testbench of commit 8a62f5b. It took about 10 minutes at 8
threads, and wrote runs/signoff.csv.

::

   PASS  slack        42 of 42 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  drc          3 of 3 items passed, 424 s
   PASS  ir           2 of 2 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 570 s
   SIGNOFF PASS fbc_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - this run
   * - utilization
     - 55.5%
     - 51.8%
   * - setup / hold slack
     - +189 / +14 ps
     - +188 / +16 ps
   * - lines / branches covered
     - 75.5% / 63.3%
     - 98.9% / 97.1%
   * - mutants caught, all / control
     - 5 of 30 / 6 of 20
     - 29 of 30 / 19 of 20
   * - static IR drop
     - 1.03%
     - 1.25% (8.8 mV), limit 1.5%
   * - power
     - 28.0 mW
     - 28.2 mW, of it 22.8 mW in the SRAMs by their stated figures
   * - worst clock-pin slew, typical
     - 32.1 ps
     - 26.7 ps

Between the runs the crossings were listed, the four unused write-data bits
allowed, every bench run given to the partition, the surviving mutants
answered with directed checks, and the outline grown. Nothing was waived.
The SRAM paths and the power of the SRAMs rest on typical-only views and
the stated macro powers, so they are estimates.
