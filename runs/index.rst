Runs
====

One row for each run that reached a stage worth recording. Slack is the
worst at the slow corner (SS) for setup and at the fast corner (FF) for
hold, in ps, from the flow's own timing unless the row names sign-off.
Area is the placed standard-cell and macro area of the level.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - `first synthesis <01_first_synthesis.rst>`__
     - 36d4031
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 3,744 / 1,033
   * - `port-clock paths <02_port_clock_paths.rst>`__
     - 36d4031
     - ``fbc_port_dp``
     - synthesis
     - -93 to +154
     - 
     - 
     - 
     - 
     - 1,063
   * - `partition placed <03_partition_placed.rst>`__
     - c019ffd
     - ``fbc_port``
     - detailed placement
     - +159
     - 0
     - 
     - 
     - 
     - 4,172
   * - `partition routed <04_partition_routed.rst>`__
     - 5951011
     - ``fbc_port``
     - GDS
     - +190
     - 0
     - +14
     - 0
     - 0
     - 4,355
   * - `top spine congestion <05_top_spine_congestion.rst>`__
     - a82e5e6
     - ``fbc_core``
     - global route
     - +101
     - 0
     - +19
     - 23,022 to 0
     - 
     - 70,275
   * - `top die-PHY hold <06_top_die_hold.rst>`__
     - a82e5e6
     - ``fbc_core``
     - GDS, sign-off timing
     - +81 (sign-off)
     - 0
     - -119 (sign-off, SS)
     - 0
     - 0
     - 70,275
   * - `partition sign-off <07_partition_signoff.rst>`__
     - 2b6f0be
     - ``fbc_port``
     - full sign-off
     - +189 (sign-off)
     - 0
     - +14 (sign-off)
     - 0
     - 0
     - 4,355
   * - `partition signed off <08_partition_signoff_pass.rst>`__
     - 8a62f5b
     - ``fbc_port``
     - SIGNOFF PASS
     - +188 (sign-off)
     - 0
     - +16 (sign-off)
     - 0
     - 0
     - 4,306
   * - `layout closure <09_layout_closure.rst>`__
     - 92cadba
     - both
     - GDS, sign-off timing
     - +74 (top, sign-off)
     - 0
     - +17 (top, sign-off)
     - 0
     - 0
     - 
   * - `top power grid <10_top_power_grid.rst>`__
     - ba02f0c
     - ``fbc_core``
     - GDS, sign-off drop
     - +98 (flow)
     - 0
     - +15 (flow)
     - 0
     - 0
     - 
   * - `top sign-off <11_top_signoff.rst>`__
     - ba02f0c
     - ``fbc_core``
     - full sign-off, mutants open
     - +122 (sign-off)
     - 0
     - +17 (sign-off)
     - 0
     - 0
     - 2,521 of cells
   * - `clean-checkout sign-off <12_clean_signoff.rst>`__
     - 84cf409
     - both
     - ``make signoff`` from a clean checkout: ``fbc_port`` PASS, ``fbc_core`` OPEN (mutants)
     - +188 / +122 (sign-off)
     - 0
     - +16 / +17 (sign-off)
     - 0
     - 0
     - 2,579 / 2,521 of cells
   * - `top mutants <13_top_mutants.rst>`__
     - f604966
     - both
     - bench and mutants, 27 of 30 at the top
     - 
     - 
     - 
     - 
     - 
     - 
   * - `trim ECO <14_trim_eco.rst>`__
     - 7f97419
     - both
     - ECO to GDS, ``fbc_port-eco`` and ``fbc_core-eco`` PASS
     - +188 / +122 (sign-off)
     - 0
     - +16 / +17 (sign-off)
     - 0
     - 0
     - 2,581 / 2,521 of cells
   * - `clean-checkout sign-off with the ECO <15_clean_signoff_eco.rst>`__
     - b384d8f
     - both and ECO
     - ``make signoff`` from a clean checkout: SIGNOFF PASS at all four configurations
     - +188 / +122 (sign-off)
     - 0
     - +16 / +17 (sign-off)
     - 0
     - 0
     - 2,579 / 2,521 of cells
   * - `die-PHY budgets from the pin <16_die_pin_timing.rst>`__
     - 5c8ee76
     - both
     - GDS, ``fbc_port`` and ``fbc_core`` PASS
     - +188 / +126 (sign-off)
     - 0
     - +15 / +16 (sign-off)
     - 0
     - 0
     - 2,628 / 1,760 of cells
   * - `clean-checkout sign-off, die-PHY budgets from the pin <17_clean_signoff_pin_timing.rst>`__
     - 14d2612
     - both and ECO
     - ``make signoff`` from a clean checkout: SIGNOFF PASS at all four configurations
     - +188 / +126 (sign-off)
     - 0
     - +15 / +16 (sign-off)
     - 0
     - 0
     - 2,628 / 1,760 of cells
   * - `view accuracy and the hand-off <18_view_accuracy.rst>`__
     - 17a8fd5
     - top and top ECO
     - GDS, ``fbc_core`` and ``fbc_core-eco`` PASS
     - +188 / +79 (sign-off)
     - 0
     - +15 / +18 (sign-off)
     - 0
     - 0
     - 2,628 / 1,723 of cells
   * - `release 1.0 <19_release_1_0.rst>`__
     - feffbc4
     - both and ECO
     - ``make signoff RELEASE=1`` and ``make handoff`` from a clean checkout: SIGNOFF PASS at all four configurations with the release bars
     - +188 / +79 (sign-off)
     - 0
     - +15 / +18 (sign-off)
     - 0
     - 0
     - 2,628 / 1,723 of cells
   * - `four-port derivative <20_four_port_derivative.rst>`__
     - 0805f16
     - four-port top
     - GDS, ``fbc_core-p4`` PASS
     - +207 (sign-off)
     - 0
     - +11 (sign-off)
     - 0
     - 0
     - 1,070 of cells
   * - `release 1.0 rebuilt after the four-port changes <21_release_1_0_rebuilt.rst>`__
     - ff0cd6c
     - both and ECO
     - GDS and views, equal to run 19 file for file
     - 
     - 
     - 
     - 
     - 
     - 2,628 / 1,723 of cells
   * - `release 1.1 <22_release_1_1.rst>`__
     - 614368f
     - both, ECO and four-port top
     - ``make signoff RELEASE=1`` and ``make signoff-p4 RELEASE=1`` from a clean checkout: SIGNOFF PASS at all five configurations with the release bars
     - +188 / +79 / +207 (sign-off)
     - 0
     - +15 / +18 / +11 (sign-off)
     - 0
     - 0
     - 2,628 / 1,723 / 1,070 of cells
   * - `metal ECO of the error counters <23_metal_eco.rst>`__
     - ec7efd7
     - partition after the trim ECO and both tops
     - metal-only edit, 4 nets on M2 and M3, masks V1, M2, V2 and M3; ``fbc_port-metal`` PASS with the release bars; tops with the release bars not ended
     - +188 / +79 / +207 (sign-off)
     - 0
     - +15 / +18 / +11 (sign-off)
     - 0
     - 0
     - 2,628 / 1,723 / 1,070 of cells
   * - `release 1.2 <24_release_1_2.rst>`__
     - 9909296
     - both, trim ECO, four-port top and metal ECO
     - ``make signoff``, ``make signoff-p4`` and ``make signoff-metal``, each with ``RELEASE=1``, from a clean checkout: SIGNOFF PASS at all eight configurations with the release bars
     - +188 / +79 / +207 (sign-off)
     - 0
     - +15 / +18 / +11 (sign-off)
     - 0
     - 0
     - 2,629 / 1,723 / 1,070 of cells
   * - `metal testbench: half-frame burst ends <25_metal_bench_half_frame.rst>`__
     - 32e6a8e
     - metal ECO testbench, both tops
     - three metal configurations SIGNOFF PASS with the release bars on the main build; four-port mutants 27 of 30
     - 
     - 
     - 
     - 
     - 
     - 
   * - `core period probe: the metal testbench at 1.2 GHz <26_core_period_probe.rst>`__
     - ac95660
     - testbench on the release 1.2 RTL, both tops
     - every run at ``+period_ns=0.8333`` at eight and four ports passes (six failed with release 1.2's testbench, all from the testbench); bench PASS of the frozen, trim ECO and metal configurations at 1.0 ns
     - 
     - 
     - 
     - 
     - 
     - 
   * - `release 1.3 <27_release_1_3.rst>`__
     - f735f5b
     - both, trim ECO, four-port top and metal ECO, testbench of release 1.3
     - ``make signoff``, ``make signoff-p4`` and ``make signoff-metal``, each with ``RELEASE=1``, from a clean checkout: SIGNOFF PASS at all eight configurations with the release bars; four-port mutants 27 and 28 of 30
     - +188 / +79 / +207 (sign-off)
     - 0
     - +15 / +18 / +11 (sign-off)
     - 0
     - 0
     - 2,629 / 1,723 / 1,070 of cells
   * - `next base revision <28_base_revision.rst>`__
     - e4db80d
     - both levels laid out again from the mended RTL, trim ECO, metal ECO and four-port top
     - ``make signoff RELEASE=1`` from a clean checkout: SIGNOFF PASS at the frozen and trim ECO configurations of both levels; ``make signoff-metal``: SIGNOFF PASS at the three metal ECO configurations; not released, since the design review then found a fault in the write stage (mended in 600dd24, not signed off)
     - +187 / +126 (sign-off)
     - 0
     - +17 / +18 (sign-off)
     - 0
     - 0
     - 2,636 / 1,754 of cells
   * - `release 1.4 <29_release_1_4.rst>`__
     - 12af8ea
     - both levels, trim ECO, four-port top and metal ECO, laid out again from the base revision's RTL
     - ``make signoff``, ``make signoff-p4`` and ``make signoff-metal``, each with ``RELEASE=1``, from a clean checkout: SIGNOFF PASS at all eight configurations with the release bars
     - +163 / +25 / +176 (sign-off)
     - 0
     - +16 / +18 / +17 (sign-off)
     - 0
     - 0
     - 2,651 / 1,748 / 1,095 of cells
