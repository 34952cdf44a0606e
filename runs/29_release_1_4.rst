Release 1.4
===========

``make signoff RELEASE=1 SIGNOFF_THREADS=12``, then ``make signoff-p4
RELEASE=1 SIGNOFF_THREADS=12`` and ``make signoff-metal RELEASE=1
SIGNOFF_THREADS=12`` ran one after the other in a clean clone of commit
12af8ea, with ``build/`` linked to an empty folder. The commit holds the
RTL of the base revision with the write stage's fill counts (600dd24), the
short write turns of the testbench (8e53325) and the sign-off record of its
layouts (12af8ea). The three targets laid out both levels and both tops,
made the trim ECO and the metal ECO, signed off the eight configurations
with the release bars, ran their own checks and wrote and read back their
hand-off folders.

::

   SIGNOFF PASS fbc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fbc_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core-eco: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff exit 0 in 5312 s
   SIGNOFF PASS fbc_core-p4: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff-p4 exit 0 in 1155 s
   SIGNOFF PASS fbc_port-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core-metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS fbc_core-p4-metal: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff-metal exit 0 in 3981 s
   make own-check-cases exit 0 in 62 s

Each report holds ``"release": true``, and the record check passed at all
eight configurations against ``runs/signoff.csv`` as recorded in 12af8ea.

The run's first start was stopped 20 seconds in, during the partition's
first stages, and started again on the same commit. One stage of the first
start went on after the stop: it wrote seven lines into the head of the new
log of ``make signoff`` and then failed to write its clock tree database
into the removed build folder. The run's DEFs of the partition, the top and the
trim ECO's partition equal those of the main build at the same commit byte
for byte, so the stray stage left nothing in the run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 28 (e4db80d)
     - run 29 (release 1.4)
   * - setup slack at SS, partition / top / four-port top
     - +187 / +126 / not run
     - +163 / +25 / +176 ps
   * - hold slack, partition / top / four-port top
     - +17 / +18 / not run
     - +16 / +18 / +17 ps
   * - static IR drop, partition / top / four-port top
     - 1.25% / 1.42% / not run
     - 1.25% / 1.42% / 1.43%
   * - power, partition / top / four-port top
     - 28.18 / 229.00 mW / not run
     - 28.23 / 229.36 / 115.38 mW
   * - cells placed, partition / top / four-port top
     - 17,914 / 13,340 / not run
     - 18,077 / 13,232 / 8,002
   * - cells synthesized, partition / top
     - 14,509 / 6,722
     - 14,621 / 6,722
   * - line and branch coverage, partition
     - 98.9% / 97.2%
     - 98.9% / 97.2%
   * - line and branch coverage, top
     - 98.6% / 96.9%
     - 98.6% / 96.9%
   * - mutants caught, partition (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - mutants caught, top
     - 27 of 30, 19 of 20
     - 27 of 30, 20 of 20
   * - mutants caught, four-port top
     - not run
     - 27 of 30, 19 of 20
   * - clock pin slew at SS, partition / top (own check)
     - 57.6 / 47.2 ps
     - 43.3 / 48.1 ps

The fill counts add 112 cells to the partition's netlist. Its layout moved
with them, and so did every top that places it. The top's worst setup path
is now the scan output of partition 4 to the pin ``scan_out[21]`` in the
functional mode, with 25 ps of slack. Its wire from the partition's pin to
the top's pin takes 519 ps through 19 buffers along the spine. On run 28's
layout the worst such path (partition 5 to ``scan_out[24]``) took 385 ps
and kept 126 ps, equal to that run's worst path, from the core reset
synchronizer to a station. The flat timing of both levels reads 24.7 ps
for the path, 0.4 ps less than the top's timing through the partition's
views.

At the partition the draw leaves the port reset synchronizer's second
stage, a command FIFO place, the sequencer's ``exit_open`` clear and, in
control logic, the slip burst's edge counts. At the eight-port top it
leaves the three FIFO places, and at the four-port top a half-frame edge
mask, two mask-store places and, in control logic, the duty loop's
set-aside. The Verification chapter gives each (sections Metal ECO and
Survivors of the present RTL). Run 28's top survivor in control logic, the
write drain held on bank 1, is caught by ``write_pages``.

Own checks and hand-off
-----------------------

Every own check of the three targets passed, and ``make own-check-cases``
then saw every case fail as it must. Among the figures:

- ``make phy-timing``: every PHY path positive, the die sample inputs
  with +612.7 ps of setup at SS and +60.6 ps of hold at FF.
- ``make flat-timing``: no clock and corner negative in either mode, the
  worst +24.7 ps of setup (``core_clk``, SS) and +15.8 ps of hold
  (``dp_clk``, FF).
- ``make scan-enable-timing``: setup +6.456 ns (partition) and +5.490 ns
  (top), hold +41 and +84 ps.
- ``make read-latency``: 4 core cycles from every port, at eight and four
  ports.
- ``make eco-equiv`` and ``make metal-equiv``: equivalent. The trim ECO
  adds 54 cells and removes 39, which the ``[frozen]`` exceptions list, and
  the reassembled top's DEF equals the frozen top's.
- ``make metal``: the edit takes ``spare_5_11``, V1 to M4 change within
  11.5 x 10.3 um of the partition, V4 and above are held, the partition's
  LEF and both tops' DEFs equal those of the trim ECO configurations, and
  ``prbs_count_training`` passes on the routed netlist at eight and four
  ports.

``make handoff-compare`` compared every hand-off file with release 1.3's
manifest::

   9 files equal by their hashes without dates, 111 differ by design, 0 differ otherwise

The equal files are the eight abstracts and the metal ECO's RTL patch.
The others differ because every layout was made again, as the manifest's
notes say. ``runs/29_release_manifest.tsv`` is the manifest of this run.

Landing checks
--------------

The landing checks ran in a clean clone of 12af8ea with only ``PATH`` set
and an empty ``HOME``, at the lowest scheduling priority beside this run:
11 passed, 0 failed, in 2,014 s. They ran again after the release, in a
clean clone of 703afd1 (hand-off comparison against release 1.4) at normal
priority beside one simulation job of up to three threads: 11 passed, 0
failed, in 1,138 s. With the reset split check added to them, they ran in
a clean clone of 61caa7e on an otherwise idle machine: 11 passed, 0
failed, in 1,146 s.

Limits of the run
-----------------

The own checks ``reset-x``, ``read-latency`` and ``scan-shift`` of this
run read the cell models under ``FLOW_HOME`` from the environment, where
the shell had set it to the Makefile's default. Commit 61caa7e makes them
read the ``PLATFORM_DIR`` that the Makefile exports, so that they also run
with ``PATH`` alone.

The four-state simulator ran the testbench on the RTL of this commit at
eight ports only (Verification, Results). The trim ECO's and the metal
ECO's testbenches ran in the four-state simulator only in the targets'
own checks.
