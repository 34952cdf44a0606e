Release 1.1
===========

``make signoff RELEASE=1 SIGNOFF_THREADS=12`` and then ``make signoff-p4
RELEASE=1 SIGNOFF_THREADS=12`` ran in a clean clone of commit 614368f,
with ``build/`` linked to an empty folder. The first rebuilt release 1.0's
two levels and its trim ECO from the RTL, ran the sign-off command with the
release bars on its four configurations, the own checks, the clock
insertion and spine measurements, and wrote and read back the hand-off.
The second built the four-port top from a clean folder on that build's
partition after the trim ECO, signed it off with the release bars, ran its
own checks and wrote its hand-off folder. The landing checks ran beside the
first for 29 minutes, from its ``fbc_core`` sign-off to its own checks.

::

   SIGNOFF PASS fbc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fbc_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS fbc_core-p4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff exit 0 in 7333 s
   make signoff-p4 exit 0 in 1705 s

Each report holds ``"release": true``, and the record check passed at all
five configurations against ``runs/signoff.csv``.

Release 1.0 unchanged
---------------------

The four configurations of release 1.0 gave run 19's figures. Their DEF,
netlist, SPEF, LEF and Liberty files equal run 19's byte for byte, and
their GDS files equal run 19's with the dates set aside. The only moved
figure is one control mutant of ``fbc_core-eco`` more caught (20 of 20
against 19 of 20), from the testbench's new checks.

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
   * - IR drop, worst rail
     - 1.251%
     - 1.419%
     - 1.251%
     - 1.419%
   * - power (mW)
     - 28.22
     - 229.25
     - 28.22
     - 229.24
   * - mutants, all and control
     - 96.7%, 95%
     - 90%, 100%
     - 96.7%, 95%
     - 90%, 100%
   * - ``host_word_cycles``
     - 1.6672
     - 1.6672
     - 1.6672
     - 1.6672

Four-port derivative
--------------------

The four-port top built from the clean folder is run 20's layout: its DEF,
netlist and SPEF equal run 20's byte for byte and its GDS with the dates
set aside. Its sign-off figures are run 20's:
setup +207.1 ps at SS, hold +10.8 ps at FF, IR drop 1.216% on VDD and
1.426% on VSS over port 2, power 115.3 mW, ``host_word_cycles`` 1.6672,
coverage 98.5% of lines and 96.8% of branches, mutants 26 of 30 and 19 of
20.

The own checks on it passed: scan shift through 18 chains (15,102 flops,
0 failures), the four-state check after reset and read latency at four
ports (4 cycles from each port), layout targets (0 missed), flat timing
across both levels at SS and FF in both modes, PHY timing at SS and FF,
``scan_en`` timing, clock slew at every corner and mode, the feed points
equal to the layout's, and the clock insertion.

Hand-off by hash
----------------

``make signoff`` wrote the hand-off of release 1.0 with the GDS and SPEF
dates set to the commit's date (2026-12-26 04:07:13 UTC for 614368f). Run
19's hand-off folders, written from a build of feffbc4 before the dates were
fixed, were copied and given the same date by ``scripts/fixed_dates.py``,
and every file was compared by SHA-256 with this run's:

::

   files equal by SHA-256: 58, differing: 1, in one only: 0
   differs: fbc_port_eco/trim_idle_tb.patch

The one file that differs is the ECO's testbench patch, which this release
wrote again for the testbench at four ports. Every layout, view, parasitics
and constraint file of the two builds is the same, so the hashes without
dates in ``manifest.tsv`` are the same too.

The derivative's folder was also written from a second build, the main
build of run 20, with the same date (``make handoff-p4`` into a scratch
folder). Its 13 files equal this run's by SHA-256, 13 of 13.
``runs/22_release_manifest.tsv`` is this run's manifest, copied from
``build/handoff/manifest.tsv``.
