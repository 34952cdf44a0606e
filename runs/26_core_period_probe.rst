Core period probe: the metal testbench at 1.2 GHz
=================================================

The next speed grade runs the core clock at 1.2 GHz (0.833 ns) with the
host bus, the die ports and the APB clock as they are. Every run of the
metal ECO's testbench was simulated on the RTL of release 1.2 (the frozen
RTL with the trim and error-counter patches, ``make metal-src``) at eight
and at four ports with ``+period_ns=0.8333``. The runs were outside the
sign-off, in the two-state simulator built with the sign-off's bench
options, with seed 1, from the repository root. The half period rounds to
0.417 ns at the 1 ps precision, so the core clock ran at 0.834 ns.

The testbench of release 1.2 failed six of its twelve runs at both port
counts (``workload``, ``read_paths``, ``write_pages``, ``registers``,
``reset_core`` and ``reset_port``). Every failure came from the testbench,
none from the RTL. At 1.0 ns every run passed with it.

Causes and fixes
----------------

The host's pops were paced at 3 in 5 core cycles, which at 0.834 ns is
0.72 words per ns against the host bus's 0.6. A turn started at 49 words
of credit then ran dry near its end, and the pops were strict because the
port had shown ready::

   780.207 ns MISMATCH host read of port 0 popped in cycle 926: credit in a turn within the limit: expected word, seen host_rd_err

The pops now take the first three core cycles that begin in each 5 ns of
time, which is the old pattern at 1.0 GHz and 0.6 words per ns at every
period. A sliding window of 3 pops in any 5 ns would fall below the bus
rate wherever 5 ns is not a whole number of cycles (0.556 words per ns at
0.9 ns). With the new pacing ``workload`` on the frozen RTL at eight
ports gives 1.6666 ns per word at ``+period_ns=0.9`` and 0.75 as well. At
1.1 ns, a core clock slower than the design's, it gives 1.6825 ns and
fails. Periods above 1.0 ns are not a target and were not examined
further.

The ``host_irq`` check judged the output 40 core cycles behind the model.
The model takes a register write when its APB access has ended, and that
lag is APB time. At 0.834 ns it reached 49 cycles (40.9 ns)::

   2092.923 ns MISMATCH host_irq in cycle 2469, STATUS 0x000004: expected 0x0, seen 0x1

The window is now 50 ns behind and 100 ns steady.

The throughput check held ``host_word_cycles`` to 1.67 core cycles, so
``workload`` failed at 1.9999 cycles (1.668 ns), although the host bus was
full. It now holds ``FIGURE host_word_ns`` to 1.67 ns and prints both
figures. The testbench computes with the period that the clock really has
(0.834 ns), and it sets the times of its credit window field by field,
because the simulator cut ``$realtime`` to whole ns in a pattern
assignment. The other waits that stand for a time are in ns (Verification
chapter, section Core period).

Results
-------

.. list-table:: every run at ``+period_ns=0.8333``: result and checks, or mismatches of checks
   :header-rows: 1

   * - run
     - release 1.2 bench, 8 ports
     - this bench, 8 ports
     - release 1.2 bench, 4 ports
     - this bench, 4 ports
   * - ``workload``
     - FAIL, 634 of 44,511, ``host_word_cycles`` 1.9999
     - pass, 43,956, ``host_word_ns`` 1.6672
     - FAIL, 634 of 43,815, ``host_word_cycles`` 1.9999
     - pass, 43,260, ``host_word_ns`` 1.6672
   * - ``read_paths``
     - FAIL, 200 of 80,571
     - pass, 81,526
     - FAIL, 202 of 79,898
     - pass, 80,802
   * - ``write_pages``
     - FAIL, 9 of 91,428
     - pass, 91,268
     - FAIL, 9 of 62,645
     - pass, 62,485
   * - ``odd_bursts``
     - pass, 82,259
     - pass, 83,226
     - pass, 61,946
     - pass, 62,386
   * - ``deskew,prbs_count_training``
     - pass, 284,693
     - pass, 289,048
     - pass, 214,148
     - pass, 216,233
   * - ``duty_loop``
     - pass, 156,271
     - pass, 158,534
     - pass, 81,866
     - pass, 83,404
   * - ``registers``
     - FAIL, 13 of 196,324
     - pass, 196,786
     - FAIL, 13 of 165,711
     - pass, 166,076
   * - ``reset_core``
     - FAIL, 7 of 31,476
     - pass, 31,573
     - FAIL, 7 of 25,795
     - pass, 25,908
   * - ``reset_port``
     - FAIL, 16 of 16,807
     - pass, 16,633
     - FAIL, 16 of 16,111
     - pass, 15,937
   * - ``reset_sweep``
     - pass, 120,496
     - pass, 139,950
     - pass, 118,196
     - pass, 137,702
   * - ``zq``
     - pass, 9,821
     - pass, 10,533
     - pass, 9,089
     - pass, 9,801
   * - ``trim_mid_burst``
     - pass, 34,698
     - pass, 35,202
     - pass, 17,882
     - pass, 18,167

``workload`` gives ``FIGURE host_word_ns 1.6672`` (``host_word_cycles``
1.9991) at both port counts, against 1.6672 ns (1.6672 cycles) at
``+period_ns=1.0``. The trim ECO's testbench on its own RTL and the frozen
testbench on the frozen RTL also pass every run at 0.8333 ns at both port
counts.

``make bench-throughput-case`` runs ``workload`` with
``+workload_ports=1`` (port 0 alone) in the four-state simulator at
``+period_ns=1.0`` and 0.8333. Both fail with one mismatch::

   27898.000 ns MISMATCH host_word_ns within 1.67: expected true, seen 3.3327
   27886.458 ns MISMATCH host_word_ns within 1.67: expected true, seen 3.3327

At 1.0 GHz
----------

The benches of the frozen and trim ECO configurations ran again through
``signoff run signoff/NAME.toml --only bench -j 4`` at the designs' 1.0 ns
(``fbc_core``, ``fbc_port``, ``fbc_core-eco``, ``fbc_port-eco`` and
``fbc_core-p4``), and so did the three metal configurations. Each passed,
and every run ended at the same simulated time as with the release 1.2
testbench. The frozen testbench at four ports, which has no configuration,
ran outside the sign-off in the same way as the probe and passed every
run. The check counts fall only by the ``host_irq`` checks that the wider
window leaves out, by the same number in all three testbenches.

.. list-table:: checks fewer at 1.0 GHz than with the release 1.2 testbench
   :header-rows: 1

   * - run
     - 8 ports
     - 4 ports
   * - ``workload``
     - 20
     - 20
   * - ``read_paths``
     - 60
     - 60
   * - ``write_pages``
     - 80
     - 80
   * - ``odd_bursts``
     - 40
     - 40
   * - ``deskew``
     - 40
     - 40
   * - ``deskew,prbs_count_training``
     - 60
     - 60
   * - ``duty_loop``
     - 20
     - 20
   * - ``registers``
     - 40
     - 40
   * - ``reset_core``
     - 100
     - 100
   * - ``reset_port``
     - 60
     - 60
   * - ``reset_sweep``
     - 2,040
     - 2,035
   * - ``zq``
     - 40
     - 40
   * - ``trim_mid_burst``
     - 20
     - 20

With the window at 40 ns the frozen testbench gave exactly the release
1.2 counts at 1.0 GHz at both port counts. Each bench check took 56 to 95 s
at four threads, the build included.

The mutants and coverage with this testbench came out as before.
``signoff run signoff/fbc_core_p4_metal.toml --only mutants -j 4`` gives
27 of 30 and 19 of 20 with the four survivors of run 25, and ``signoff run
signoff/fbc_core.toml --only lock,design,coverage,mutants -j 4`` gives 27
of 30 and 20 of 20 with its three survivors, and 98.5% of lines and 96.8%
of branches. ``signoff run signoff/fbc_port.toml --only mutants -j 4``
gives 29 of 30 and 19 of 20 with its two survivors. In the four-state simulator at 1.0 ns the trim ECO's twelve
runs (``make eco-bench-four-state``) and the metal ECO's directed test at
both port counts (``make metal-bench-rtl``) pass.

RTL findings for the speed grade
--------------------------------

No run failed on the RTL. Two figures of the RTL count core cycles for
what is a time, and they lose margin at 1.2 GHz.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL
     - at 1.0 GHz
     - at 1.2 GHz
   * - ``RD_TURN_GAP`` reset value, 64 core cycles, which must cover the
       restart delay D of a stopped port (plan, section Read turns)
     - ``rtl/core/fbc_apb_regs.sv`` line 217, used in
       ``rtl/core/fbc_host_fe.sv`` line 397
     - D = 53 cycles, 11 cycles of margin
     - D = 14 core cycles and 23 port clocks, about 51 ns or 61 cycles, 3
       cycles of margin. Below about 0.80 ns D exceeds 64 cycles
   * - ZQ settle and period, ``ZQ_CTRL.settle`` x 16 and
       ``ZQ_CTRL.period`` x 65,536 core cycles (Interface chapter, section
       ZQ interface)
     - ``rtl/core/fbc_apb_regs.sv`` lines 220 and 221,
       ``rtl/core/fbc_zq.sv`` lines 71 to 77, 117 and 126
     - settle 64 ns at the reset value
     - settle 53.3 ns, the calibration interval 17% shorter. The
       specification should give the time that the PHY's comparator needs

``RD_READY_WORDS`` and ``RD_TURN_MAX`` count words and hold at 1.2 GHz
once the pops follow the host bus rate, and the ``rd_return`` bounds of the
Interface chapter, section Read turns, are conservative there, since each
latency cycle is shorter.

Not run
-------

Gate-level runs, the sign-off command at 0.8333 ns, seeds other than 1,
mutants and coverage at 0.8333 ns, and the mutants and coverage of the
trim ECO's configurations with this testbench were not run. The plan's derivation of
the read-turn figures is still in core cycles at 1.0 GHz.
