First full sign-off of the partition
====================================

``signoff run signoff/fbc_port.toml`` in full on the routed partition of
run 04, with the testbench at commit 2b6f0be. It took about 11 minutes at 8
threads.

Passed: lock, placement, size, grid, design, parasitics, electrical, slack,
corners, lvs, equiv, routing, bench, gatesim, macros, power, ir, clocks,
constrained, exceptions, sdc, rtl and drc. Some lines:

::

   PASS  drc          3 of 3 items passed, 457 s
           note: 16093 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 388 s
   figures: bench_host_word_cycles=1.6672 synth_cells=14721 die_area_um2=8533.4 core_area_um2=7847.5
            power_mw=27.989 setup_slack_ns=0.18882 hold_slack_ns=0.014318

Failed, with the cause and what followed:

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - cause and fix
   * - structure
     - ``sp_reg_wdata[31:28]`` unread
     - no port register has a field there; listed under ``[[allow]]``
       with that reason
   * - crossings
     - 5,673 crossings with no entry
     - every scheme of the partition is now listed with its reason
   * - coverage
     - 75.5% of lines, 63.3% of branches
     - the partition's bench named only the workload run; it now runs all
       eleven
   * - mutants
     - 5 of 30 and 6 of 20 caught
     - the same single run; rerun with all eleven
   * - record
     - no row in ``runs/signoff.csv``
     - recorded once the figures settle
