Release 1.2
===========

``make signoff RELEASE=1 SIGNOFF_THREADS=12``, then ``make signoff-p4
RELEASE=1 SIGNOFF_THREADS=12`` and ``make signoff-metal RELEASE=1
SIGNOFF_THREADS=12`` ran one after the other in a clean clone of commit
9909296, with ``build/`` linked to an empty folder. The first rebuilt
release 1.0's two levels and its trim ECO from the RTL, the second the
four-port top of release 1.1, and the third made the metal ECO on that
build's partition after the trim ECO and reassembled both tops on it.
Each target signed off its configurations with the release bars, ran
their own checks and wrote and read back their hand-off folders.

::

   SIGNOFF PASS fbc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fbc_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core-eco: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff exit 0 in 7481 s
   SIGNOFF PASS fbc_core-p4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff-p4 exit 0 in 1753 s
   SIGNOFF PASS fbc_port-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core-metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS fbc_core-p4-metal: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff-metal exit 0 in 3974 s

Each report holds ``"release": true``, and the record check passed at all
eight configurations against ``runs/signoff.csv``.

Metal testbench build
---------------------

Before this run the metal ECO's testbench took about 24 minutes to build
for the sign-off's two-state simulation, because every run was inlined
into the one process that chose it, 199,021 lines of C++ in one function.
Commit 87b7529 starts each run as a process of its own, which the run list
triggers and waits for. The largest function is now
``prbs_count_training`` at 72,582 lines, and the sign-off's bench check of
``fbc_port-metal`` took 110 s on an idle machine. Every run ends at the
same simulated time with the same number of checks as before, at eight
ports:

::

   14413.000 ns run workload: 38085 checks, 0 mismatches
   116020.000 ns run deskew,prbs_count_training: 250255 checks, 0 mismatches
   14300.000 ns run trim_mid_burst: 31437 checks, 0 mismatches

The landing checks now run the bench group of ``fbc_core-metal`` (24
items, 107 s).

Releases 1.0 and 1.1 unchanged
------------------------------

The five configurations of releases 1.0 and 1.1 gave run 22's figures:
setup +187.7 / +79.3 / +187.7 / +79.3 / +207.1 ps at SS and hold +15.1 /
+18.4 / +15.1 / +18.4 / +10.8 ps at FF (``fbc_port``, ``fbc_core``,
``fbc_port-eco``, ``fbc_core-eco``, ``fbc_core-p4``), IR drop 1.251% /
1.419% / 1.251% / 1.419% / 1.426%, mutants 29, 27, 29, 27 and 26 of 30.
Their hand-off folders were compared with run 22's manifest through the
hashes without dates: 72 of 72 files equal, none missing. Their GDS and
SPEF carry this commit's date (2026-12-26 13:15:11 UTC), so 43 of the
72 files are also equal with dates.

Metal ECO
---------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fbc_port-metal``
     - ``fbc_core-metal``
     - ``fbc_core-p4-metal``
   * - setup at SS / hold at FF (ps)
     - +187.7 / +15.1
     - +79.3 / +18.4
     - +207.1 / +10.8
   * - IR drop, power
     - 1.251%, 28.22 mW
     - 1.419%, 229.24 mW
     - 1.426%, 115.33 mW
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 4
     - 0, 0, 0 (netlist start)
     - 0, 0, 0 (netlist start)
   * - line and branch coverage
     - 98.8%, 97.1%
     - 98.5%, 96.8%
     - 98.5%, 96.8%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 19 of 20
   * - RTL simulation of the twelve runs
     - 21.1 s
     - 22.8 s
     - 5.8 s

The metal ECO's layouts equal run 23's: the partition's DEF, netlist and
LEF and both tops' DEFs are the same files byte for byte, and the change
list (``runs/23_metal_change_list.txt``) is the same text. Its own checks
passed on this build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence, edited netlist to the patched RTL
     - EQUIVALENT, with ``scan_en`` at 0
   * - top DEFs, partition LEF
     - both DEFs and the LEF equal the released files
   * - masks, partition and both tops
     - V1, M2, V2 and M3 changed; V3 to M6 held (partition), V3 to M9
       held (tops)
   * - flat timing, both levels, SS and FF, both modes
     - setup +79.3 ps and hold +15.1 ps (eight ports), setup +207.1 ps and
       hold +15.1 ps (four ports)
   * - PHY timing with the PHY views
     - every PHY path positive at both tops; die PHY setup +611.1 ps at
       SS, sample hold +60.0 ps at FF
   * - scan shift, every chain
     - 34 chains, 29,462 flops (eight ports); 18 chains, 15,102 flops
       (four ports); 0 failures
   * - clock-pin slew at SS
     - 39.7 ps (partition), 47.3 ps (eight ports), 45.8 ps (four ports)
   * - directed test on the edited routed netlist
     - passes at eight and four ports
   * - directed test on the released RTL and routed netlist
     - fails at eight and four ports (``MISMATCH DSK_ERR``), as it must
   * - held-mask case (one M5 shape moved)
     - fails, as it must

``make handoff-metal`` wrote ``fbc_port_metal``, ``fbc_core_metal`` and
``fbc_core_p4_metal`` beside the five released folders. The partition's
LEF in ``fbc_port_metal`` equals ``fbc_port_eco``'s, every folder read back
at SS, TT and FF in ``func`` and at SS in ``shift`` with no failure, and
the manifest covers 120 files in eight folders, each with its
configuration's verdict. It is committed as ``runs/24_release_manifest.tsv``.

Not run
-------

The landing checks did not run beside this run. The ``tool:`` row
``eco_top_frozen_start`` was tried again on the main build with signoff
1.6d and ``fbc_core-metal``'s released DEF as the ``[frozen]`` start, with
``placement``, ``pins``, ``pin_order`` and ``outline`` kept, and the command
still refused it ("frozen.start is the final layout itself").
