Release 1.3
===========

``make signoff RELEASE=1 SIGNOFF_THREADS=12``, then ``make signoff-p4
RELEASE=1 SIGNOFF_THREADS=12`` and ``make signoff-metal RELEASE=1
SIGNOFF_THREADS=12`` ran one after the other in a clean clone of commit
f735f5b, with ``build/`` linked to an empty folder. The three targets
rebuilt every layout of releases 1.0 to 1.2 from the RTL and the ECO
scripts, signed off the eight configurations with the release bars and the
testbench of this release, ran their own checks and wrote and read back
their hand-off folders.

::

   SIGNOFF PASS fbc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fbc_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core-eco: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff exit 0 in 5329 s
   SIGNOFF PASS fbc_core-p4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff-p4 exit 0 in 1371 s
   SIGNOFF PASS fbc_port-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core-metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS fbc_core-p4-metal: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff-metal exit 0 in 4304 s

Each report holds ``"release": true``, and the record check passed at all
eight configurations against ``runs/signoff.csv``, which holds
``bench_host_word_ns`` since commit a9dea65.

First attempt
-------------

A first clean run of commit 524922a was stopped 15 minutes in. Its
``fbc_port`` run had failed gatesim in the four reset runs, on the
synthesized and the routed netlist, from every start::

   1095.000 ns MISMATCH host_rb_n from edge 1095 of a core reset (R 1090), the dies four edges earlier: expected true, seen ffff against 9114

The dies were all ready and ``host_rb_n`` was right. The reset monitor's
record of the dies' ready/busy pins had no initial value, and the die
model drives those pins from time 0 without an edge, so in the gate-level
runs, which fill every uninitialized testbench variable, the monitor
compared the output with the fill. The same commit also still cut a
74-bit comparison of the read answer to 64 bits. Commit f735f5b gives the
monitor's records initial values and takes the pins' level at power-on.
Before this run, ``signoff run --only gatesim`` on the main build then
passed 22 of 22 on ``fbc_port`` and ``fbc_core`` and 24 of 24 on
``fbc_core-p4-metal``.

Testbench figures
-----------------

.. list-table::
   :header-rows: 1

   * - configuration
     - checks passed
     - line and branch coverage
     - mutants, all and control
   * - ``fbc_port``
     - 29, PASS
     - 98.9%, 97.1%
     - 29 of 30, 19 of 20
   * - ``fbc_core``
     - 30, PASS
     - 98.5%, 96.8%
     - 27 of 30, 20 of 20
   * - ``fbc_port-eco``
     - 30, PASS
     - 98.8%, 97.1%
     - 29 of 30, 19 of 20
   * - ``fbc_core-eco``
     - 31, PASS
     - 98.5%, 96.8%
     - 27 of 30, 20 of 20
   * - ``fbc_core-p4``
     - 30, PASS
     - 98.5%, 96.8%
     - 27 of 30, 19 of 20
   * - ``fbc_port-metal``
     - 30, PASS
     - 98.8%, 97.1%
     - 29 of 30, 19 of 20
   * - ``fbc_core-metal``
     - 31, PASS
     - 98.5%, 96.8%
     - 27 of 30, 20 of 20
   * - ``fbc_core-p4-metal``
     - 31, PASS
     - 98.5%, 96.8%
     - 28 of 30, 19 of 20

The reset monitor catches the four-port survivor of release 1.2 that held
port 0's core reset synchronizer released, so ``fbc_core-p4`` rises from
26 to 27 of 30 and ``fbc_core-p4-metal`` from 27 to 28. The survivors
left are those of release 1.2's draw: at the partition a constant write
into the command FIFO's storage and the slip burst's edge counts, at the
eight-port top two constant bits of the read FIFO's mask storage and a lost
reset of a command FIFO place, and at the four-port tops the two
mask-storage bits and the duty loop's set-aside term during the clear
(with the half-frame edge mask of port 3 at ``fbc_core-p4``, which only the
metal ECO's testbench catches). The Verification chapter gives the reasons
(sections Metal ECO and Outputs in reset).

The timing, power and IR figures equal run 24's at every configuration,
as do the own checks of the layouts.

Hand-off
--------

``make handoff``, ``make handoff-p4`` and ``make handoff-metal`` wrote the
eight folders and read each back at SS, TT and FF in ``func`` and at SS
in ``shift`` with no failure. ``make handoff-compare`` then compared the
manifest, 120 files, with release 1.2's (``runs/24_release_manifest.tsv``)
by the hashes without dates::

   differs by design: fbc_port_eco/trim_idle_tb.patch
   differs by design: fbc_port_metal/prbs_training_tb.patch
   differs by design: fbc_port_metal/trim_idle_tb.patch
   117 files equal by their hashes without dates, 3 differ by design, 0 differ otherwise

Its case, a released manifest with another GDS hash, failed as it must.
The three patches are the testbench patches rebased on this release's
testbench, named in the manifest's notes. The manifest is committed as
``runs/27_release_manifest.tsv``. The metal layouts equal the released
ones (both top DEFs and the partition LEF compared byte for byte), and the
directed test passes on the edited routed netlist and fails on the
released RTL and netlist.

Not run
-------

The landing checks ran once beside this run, in a clean clone of commit
f735f5b with only ``PATH`` set and an empty ``HOME``, at a lower
scheduling priority than the release run: 10 passed, 0 failed, exit 0 in
979 s. The sources steps of ``fbc_port``, ``fbc_core``, ``fbc_core-p4``
and the metal ECO took 185, 329, 211 and 97 s. They were not timed on an
idle machine. The ``tool:`` row ``eco_top_frozen_start`` was tried again on
the main build with signoff 1.6d and ``fbc_core-eco``'s released DEF as the
``[frozen]`` start, and the command still refused it ("frozen.start is the
final layout itself").
