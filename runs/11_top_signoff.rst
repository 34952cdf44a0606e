Top sign-off
============

``signoff run signoff/fbc_core.toml --record`` on the top built at commit
ba02f0c, every group but mutants, with the partition's PASS of run 08
beside it for the levels check. It took 25 minutes at 8 threads. Mutants
ran in the landing checks of the same testbench.

::

   PASS  slack        42 of 42 items passed, 79 s
   PASS  crossings    7 of 7 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 874 s
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  drc          3 of 3 items passed, 1506 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=6656 power_mw=229.38 setup_slack_ns=0.12224 hold_slack_ns=0.017433
   SIGNOFF PARTIAL fbc_core (not signed off): 28 passed; not applicable: frozen, antenna, rebuilt, faults, record; not run: mutants

   OPEN  mutants      1 of 2 items passed, 662 s
     fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 2 set aside)

.. list-table::
   :header-rows: 1

   * - figure
     - first full run (92cadba)
     - this run
   * - setup / hold
     - +81 / -119 ps
     - +122 / +17 ps
   * - static drop VDD / VSS
     - 2.5% / 2.8% (edge pins), 3.9% / 3.7% (bumps)
     - 1.25% / 1.42%
   * - coverage lines / branches
     - not reached
     - 98.5% / 96.8%
   * - mutants, all / control
     - 15 of 30 / 15 of 20 (testbench of 8a62f5b)
     - 23 of 30 / 19 of 20
   * - DRC markers judged
     - 0
     - 0

The first full run also failed structure on ``apb_paddr[1:0]``, which the
word-addressed registers ignore and are now allowed, and crossings, now
listed. Five of the seven surviving mutants change a FIFO place's reset or
an even spacing that no port shows, and their equivalence proofs did not
finish at the top; the item stays open.
