Release 1.0
===========

``make signoff RELEASE=1 SIGNOFF_THREADS=12`` and then ``make handoff``
ran in a clean clone of commit feffbc4, with ``build/`` linked to an empty
folder. The first rebuilt both levels from the RTL, made the trim ECO,
ran the sign-off command with the release bars on all four
configurations, the own checks, the clock insertion and spine
measurements, the hand-off and its checks with their bad cases. The second
wrote the hand-off again from that build.

::

   SIGNOFF PASS fbc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fbc_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core-eco: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff exit 0 in 6756 s
   make handoff exit 0 in 261 s

Each report holds ``"release": true``. The record check compared every
figure with ``runs/signoff.csv`` and passed at all four (16 of 16 each).

.. list-table::
   :header-rows: 1

   * - part of ``make signoff``
     - ended
     - minutes
   * - both levels and the ECO to GDS and views, ``fbc_port`` sign-off
     - 20:13:49
     - 14.6
   * - ``fbc_core`` sign-off
     - 20:32:16
     - 18.5
   * - ``fbc_port-eco`` sign-off
     - 20:46:34
     - 14.3
   * - ``fbc_core-eco`` sign-off
     - 21:07:02
     - 20.5
   * - own checks, clock insertion, spine budget, ECO equivalence and own
       checks, clock slew, hand-off and its bad cases
     - 21:51:51
     - 44.8

Reproduction
------------

The layouts are those of the staged builds, file for file: the partition's
and the partition ECO's DEF and LEF equal those of run 17, and the top's
DEF equals that of run 18. The sign-off figures equal the recorded ones.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fbc_port``
     - ``fbc_core``
     - ``fbc_port-eco``
     - ``fbc_core-eco``
   * - setup, SS (ps)
     - +187.7
     - +79.3
     - +187.7
     - +79.3
   * - hold, FF (ps)
     - +15.1
     - +18.4
     - +15.1
     - +18.4
   * - IR drop VDD / VSS
     - 1.251 / 1.224%
     - 1.256 / 1.419%
     - 1.251 / 1.224%
     - 1.256 / 1.419%
   * - power (mW)
     - 28.22
     - 229.25
     - 28.22
     - 229.24
   * - mutants, all / control
     - 29/30, 19/20
     - 27/30, 20/20
     - 29/30, 19/20
     - 27/30, 19/20
   * - lines / branches covered
     - 98.9 / 97.1%
     - 98.5 / 96.8%
     - 98.8 / 97.1%
     - 98.5 / 96.8%

Own checks, all passing: scan shift through 4 and 34 chains on the frozen
layouts (3,410 and 29,470 flops) and on the ECO layouts (3,409 and 29,462),
the four-state X check after reset, read latency on every port, layout
targets at both levels (partition utilization 52.4%, SLVT 0%, channels
9.99 and 4.00 um, 295 host and APB pins on the south edge), flat timing
(+79.3 ps setup, +15.1 ps hold, the same on the ECO), PHY timing (sample
inputs +60.0 ps hold at FF), ``scan_en`` timing (+6.52 / +5.03 ns setup,
+35 / +65 ps hold), ECO equivalence (EQUIVALENT, exit 0), the
reassembled top's DEF equal to the frozen one, and clock-pin slew
(39.7 ps partition, 47.3 ps top, at SS).

Hand-off
--------

``make handoff`` wrote 59 files in four folders (1.1 GB), read every
folder back at SS, TT and FF in ``func`` and at SS in ``shift`` (16 of 16
passed) and wrote the manifest. ``runs/19_release_manifest.tsv`` is a copy
of that manifest, as ``scripts/handoff_manifest.py`` wrote it. The bad
cases of the hand-off checks failed as they must::

   handoff_spef_missing_net: fails as expected (drivers with loads have no parasitics)
   eco_change_list_cut_line: fails as expected (COMPONENTS statement not understood)
   pin_map_off_edge: fails as expected (pin dp_ca_ale touches no edge)
   pin_map_bad_line: fails as expected (cannot parse 'RECT  131.69 19.584 131.76 ;')

The ECO's change list: 56 cells added, 37 removed, none resized or moved,
11 spares used, 192 nets rerouted, one scan link bridged.

Open
----

- ``eco_top_frozen_start`` stays in ``signoff/pending``: the command still
  refuses the frozen top's DEF as the frozen start of ``fbc_core-eco``
  (tried again on run 17's build, "frozen.start is the final layout
  itself"). The configuration freezes the top's netlist, and ``make
  eco-top-unchanged`` passed.
- The top's ``scan_en`` tree reaches its farthest flop 1.81 ns after the
  pin (5.03 ns of setup left in the 10 ns test cycle).
- Not run in this run: the four-state simulator on the ECO testbench. It
  was run afterwards on this build's patched sources (``make
  eco-bench-four-state``, all twelve runs pass; Verification, section on
  the ECO).

The landing checks (``.ci/run``) ran on a clean clone of 6a3a92d, the
commit that records this run, with only ``PATH`` in the environment, an
empty ``HOME`` and ``build/`` linked to an empty folder: 8 passed, 0
failed, exit 0 in 919 s.
