Top mutants against exact spacing and every phase
=================================================

``signoff run signoff/fbc_core.toml --only bench,mutants`` at 12 threads on
the frozen RTL with the new testbench, and the same with coverage on
``fbc_port``. The top took 9 minutes and the partition 6.

::

   PASS  bench        23 of 23 items passed, 246 s
   FAIL  mutants      2 of 3 items passed, 509 s
     fail pending/all: nothing fails under the pending row fbc_core:mutants:all: remove the row
   figures: bench_host_word_cycles=1.6672

The failure is the pending row, which the result made stale, and the row
was removed. The draw is the one of run 12, since the RTL did not change.

.. list-table::
   :header-rows: 1

   * - draw
     - run 12
     - this run
     - bar
   * - ``fbc_core``, all modules
     - 23 of 30
     - 27 of 30
     - 26
   * - ``fbc_core``, control logic
     - 19 of 20
     - 20 of 20
     - 14
   * - ``fbc_port``, all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - ``fbc_port``, control logic
     - 19 of 20
     - 19 of 20
     - 14

Caught now, each by one run: 1 (an edge counted twice at one phase boundary
of port 3 lane 3) and 30 (phase bit 1 dropped on port 2 lane 6) in
``deskew``, 2 (``target_change`` of port 7 inverted) in ``duty_loop``, and 29
(one port clock added to an even ``t_ca`` on port 0) in ``odd_bursts``.
The survivors 4, 25 and 28 change the reset of FIFO places that are always
written before they are read. Coverage of ``fbc_port`` stayed at 98.9% of
lines and 97.1% of branches. The top's coverage was not run again.
