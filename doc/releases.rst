Releases
========

Releases 1.0 to 1.3 are built from the RTL frozen at commit 86c473d.
Release 1.4, the base revision, is built from the RTL of commit 600dd24,
which mends five faults of the frozen RTL. A later RTL change needs a
reason from a report, a review or a failing test. The trim ECO and the
metal ECO change the RTL only by their patches in ``eco/``, which the build
applies to a copy.

A release is a commit whose build inputs one release run built from a
clean checkout and signed off with the release bars. Releases 1.1 to 1.3
kept the earlier ones as they were, and each run rebuilt their layouts and
views file for file. Release 1.4 lays out every configuration again, with
the partition's pins and outline and both tops' abstracts unchanged. The
configurations are these:

.. list-table::
   :header-rows: 1

   * - configuration
     - sign-off file
     - design
     - release
   * - ``fbc_port``, ``fbc_core``
     - ``signoff/fbc_port.toml``, ``signoff/fbc_core.toml``
     - both levels of the eight-port product as frozen
     - 1.0
   * - ``fbc_port-eco``, ``fbc_core-eco``
     - ``signoff/fbc_port_eco.toml``, ``signoff/fbc_core_eco.toml``
     - both levels after the trim ECO
     - 1.0
   * - ``fbc_core-p4``
     - ``signoff/fbc_core_p4.toml``
     - the four-port derivative
     - 1.1
   * - ``fbc_port-metal``, ``fbc_core-metal``, ``fbc_core-p4-metal``
     - ``signoff/fbc_port_metal.toml``, ``signoff/fbc_core_metal.toml``,
       ``signoff/fbc_core_p4_metal.toml``
     - the partition after the metal ECO, and each top on it
     - 1.2

Release 1.0
-----------

Release 1.0 is commit c176b4a. Its build inputs are those of commit
feffbc4, which run 19 built and signed off from a clean checkout with
``make signoff RELEASE=1``. That run rebuilt both levels from the RTL of
the freeze and made the trim ECO on them. The commits from feffbc4 to
c176b4a change only the README, the documents and the run records, and
add ``make eco-bench-four-state``, which runs the ECO's testbench in the
four-state simulator (all twelve runs pass) and which ``make signoff``
does not run. Both levels are signed off, as frozen and after the trim
ECO. With the release bars, ``signoff run`` ends in SIGNOFF PASS on
``fbc_port``, ``fbc_core``, ``fbc_port-eco`` and ``fbc_core-eco``, and the
own checks pass. ``make handoff`` writes the views of both levels, frozen
and after the ECO, into ``build/handoff`` and reads every folder back. The
Integration chapter (section Hand-off) lists the files, and
``runs/19_release_manifest.tsv`` is the manifest of run 19. The run record
Release 1.0 gives the run.

The README's table of targets and results gives run 19's figures, which
runs 22 and 24 repeated.

.. image:: images/fbc_port.png
   :width: 400
   :alt: routed fbc_port

The routed partition, the same layout in runs 17 and 19, drawn by
``flow/picture.tcl``.

Closed in this release: the hand-off views of both levels at SS, TT and
FF, the top's views written again for the ECO, constraints that read
without the sign-off command's helper, the partition's budget constraints,
the ECO's database, patches and change list beside the frozen database,
and timing views whose reset and ready/busy arcs agree with flat timing
within 3 ps (they read up to 154 ps optimistic before).

Still open:

- The sign-off command refuses the frozen top's DEF as the frozen start of
  the top's ECO configuration, since the reassembled top's DEF equals it.
  ``signoff/pending`` lists this as a fault of the command. The
  configuration freezes the top's netlist, and ``make eco-top-unchanged``
  compares the two DEFs for outline, pins and placement.
- The top's VSS drop keeps 0.08 points of margin to its 1.5% share.
- The design misses the specification's cell estimate by 22.5%. The Plan
  chapter's section Sizing gives each unit's size and why its function is
  complete, and the plan now takes the measured size, unit by unit.
- The top's own ``scan_en`` tree reaches its farthest flop 1.81 ns after
  the pin, with 5.03 ns of setup margin left in the 10 ns test cycle. The
  arrival from the top's pin to the farthest SE pin inside a partition
  (about 1.95 ns) is the sum of the two levels' figures, not a flat
  measurement.
- The kit has one extraction rule set, so the hand-off's SPEF of SS, TT
  and FF are one extraction.

Release 1.1
-----------

Release 1.1 adds the four-port derivative and keeps release 1.0 as it is.
It is commit a2d5726. Its build inputs are those of commit 614368f, which
run 22 built and signed off from a clean checkout with ``make signoff
RELEASE=1`` and then ``make signoff-p4 RELEASE=1``. The commits after it
change only the README, the documents and the run records. With the
release bars, ``signoff run`` ends in SIGNOFF PASS on the five
configurations ``fbc_port``, ``fbc_core``, ``fbc_port-eco``,
``fbc_core-eco`` and ``fbc_core-p4``, and the own checks of both products
pass. Release 1.0's layouts, views and sign-off figures are run 19's. The
hand-off holds a folder for each configuration, ``fbc_core_p4`` for the
derivative, and its 1.0 files equal run 19's by SHA-256 once their GDS and
SPEF carry the same date, the ECO's rewritten testbench patch aside. The
run record Release 1.1 gives the run.

Four-port derivative
~~~~~~~~~~~~~~~~~~~~

The four-port top for the smaller package (eight dies behind four die
ports, same host bus, clocks and budgets) is ``fbc_core`` at
``NUM_PORTS`` = 4 on the partition after the trim ECO, used unchanged as a
hard macro. Only the top is built again, from the same RTL, constraints
and layout scripts, with the port count as the one new input. It is signed
off as ``fbc_core-p4``, which includes the top's limits unchanged.

``make p4-final`` takes the four-port top to routed GDS on the partition
after the trim ECO, and ``make p4-own-checks`` runs its own checks. After
``make signoff``, ``make signoff-p4`` builds the four-port top from a
clean folder, runs ``signoff`` on ``fbc_core-p4`` (``RELEASE=1`` with the
release bars) and its own checks, and writes its hand-off folder
(``make handoff-p4``).

.. image:: images/fbc_core_p4.png
   :width: 400
   :alt: routed four-port fbc_core with its four partitions

The routed four-port top of run 20, drawn by ``flow/fbc_core/picture.tcl``.

The figures come from ``make signoff-p4 RELEASE=1`` after ``make signoff
RELEASE=1`` in a clean checkout of commit 614368f (run 22), with the
release bars. The layout is the same file as run 20's, and run 24
(release 1.2) rebuilt it with the same figures.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - from
   * - core clock at SS
     - 1.0 GHz
     - setup +207 ps (top)
     - sign-off slack
   * - hold, all corners and modes
     - 0 ps
     - +10.8 ps (top)
     - sign-off slack
   * - die PHY budgets from the ``dp_clk`` pin
     - 0 ps
     - with the PHY views attached, every PHY path positive; sample
       inputs hold +60.0 ps at FF, setup +611.1 ps at SS
     - ``make p4-check-phy-timing``
   * - flat timing across both levels, SS and FF, both modes
     - 0 ps
     - setup +207.1 ps, hold +15.1 ps at worst
     - ``make p4-check-flat-timing``
   * - ``scan_en`` in the capture cycle after shift
     - 10 ns test cycle
     - setup +5.90 ns, hold +65 ps (top)
     - ``make p4-check-scan-enable-timing``
   * - host throughput, two streaming ports
     - 1.67 core cycles per word
     - 1.6672
     - ``FIGURE host_word_cycles``, sign-off bench at four ports
   * - FIFO read to host-PHY pins
     - 6 core cycles
     - 4 from each of the four ports
     - ``make p4-check-read-latency``
   * - SLVT share
     - 32% of cells
     - 0%
     - ``make p4-check-layout-targets``
   * - top channels
     - 10 um
     - 9.99 um at widest (the spine), 4.00 um to the die edge
     - ``make p4-check-layout-targets``
   * - host and APB pins
     - south end of the spine
     - 275 pins between x = 124.7 and 178.7 um on the south edge of a
       281.5 x 164.7 um die
     - ``make p4-check-layout-targets``
   * - static IR drop per rail at the top
     - 1.5%
     - 1.216% (VDD), 1.426% (VSS), over port 2
     - sign-off ir, 28 bumps a rail
   * - clock-pin slew at SS
     - 60 ps
     - 45.8 ps
     - ``make p4-clock-slew``
   * - cells at ``NUM_PORTS`` = 4
     - about 108,000, the specification's estimate (4 x 24,000 + 12,000)
     - missed: 80,314 placed (4 x 18,127 + 7,806), 25.6% below the
       estimate; 63,392 synthesized
     - sign-off placement and size
   * - RTL coverage at four ports
     - 90% of lines and branches
     - 98.5% and 96.8%
     - sign-off coverage
   * - mutants caught at four ports
     - 26 of 30 and 14 of 20
     - 26 and 19
     - sign-off mutants
   * - scan shift, every chain
     - all flops shift
     - 18 chains, 15,102 flops, 0 failures
     - ``make p4-check-scan-shift``

Closed in this release: the four-port derivative, signed off on the
released partition after the trim ECO, with its own checks and hand-off
folder; the testbench at four ports, with the accesses to missing ports
and three cases from the derivative's review (R29 to R33 in the Design
review chapter); hand-off GDS and SPEF with the commit's date and a second
checksum without dates, so that a rebuild gives the same manifest; the
feed-point list of the die grid generated from the layout.

Still open, besides release 1.0's items:

- The four-port top's VSS drop keeps 0.07 points of margin to its 1.5%
  share, over port 2, the partition farthest from the bumps.
- The four-port design is 25.6% below the specification's estimate for
  four ports (80,314 placed cells against about 108,000).
- The read-latency case of the testbench passes up to ``rd_return`` = 11
  at ``CTRL.rd_latency`` 15, four port clocks beyond the stated bound of
  7, since the bench runs one phase of the clocks. It cannot show that the
  bound is tight.
- The landing checks took 1,741 s (29 minutes) with the four-port sources,
  beside the release run's sign-off, against the aim of 20 minutes. They
  were not timed on an idle machine. Before the four-port sources they
  took 922 s.
- At six ports the trim ECO's testbench patch keeps three records in
  arrays of P, so its ``duty_loop`` and ``trim_mid_burst`` do not run
  there. Six ports is not a built configuration.

Release 1.2
-----------

Release 1.2 adds the metal ECO of the error counters to both products and
keeps releases 1.0 and 1.1 as they are. It is commit b67ff4f. Its build
inputs are those of commit 9909296, which run 24 built and signed off from
a clean checkout with ``make signoff RELEASE=1``, ``make signoff-p4
RELEASE=1`` and ``make signoff-metal RELEASE=1``, one after the other
(exit 0 in 7,481 s, 1,753 s and 3,974 s). The commits between them change
only documents. With the release bars, ``signoff run`` ends in SIGNOFF
PASS on all eight configurations: ``fbc_port``, ``fbc_core``,
``fbc_port-eco``, ``fbc_core-eco``, ``fbc_core-p4``, ``fbc_port-metal``,
``fbc_core-metal`` and ``fbc_core-p4-metal``. The own checks of every
configuration pass. The hand-off files of releases 1.0 and 1.1 equal run
22's by their hashes without dates (72 of 72), and the manifest of the
eight folders is ``runs/24_release_manifest.tsv``. The run record Release
1.2 gives the run.

Metal ECO of the error counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``DSK_CTRL.prbs_check`` set, the released partition counted the
mismatches of both training bursts as link errors. The metal ECO changes
that on the released partition after the trim ECO, in both products. A
spare majority cell gates the lanes' check enable with the burst's
training flag, and only V1, M2, V2 and M3 change. Its configurations are
``fbc_port-metal``, ``fbc_core-metal`` (eight ports) and
``fbc_core-p4-metal`` (four ports), each top on its released layout with
the new partition's views and GDS.

``make metal`` makes the metal ECO on the released partition after the
trim ECO, writes its views and puts both tops on it. ``make
metal-own-checks`` runs scan shift, flat timing, PHY timing, clock slew,
the comparison of the tops and of the abstract, and the masks.
``make signoff-metal`` builds the released layouts as ``make signoff`` and
``make signoff-p4`` build them, makes the metal ECO, runs ``signoff`` on
its three configurations (``RELEASE=1`` with the release bars) and its own
checks and cases, and writes the change list and its hand-off folders
(``make handoff-metal``).

.. image:: images/fbc_port_metal.png
   :width: 400
   :alt: the edited area of the partition, with the spare and the nets that have new wires

The edited area of the partition after the ECO, with the four nets that
have new wires in colour and the spare marked, drawn by
``flow/metal/picture.tcl`` (``make metal-picture``) from the layout of
run 23.

The figures come from run 24, the release 1.2 run from a clean checkout of
commit 9909296, whose metal layouts equal run 23's byte for byte. All three
configurations end in SIGNOFF PASS there with the release bars.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - from
   * - training bursts in the error counters
     - add nothing; every other burst counts as before
     - ``prbs_count_training`` fails on the released RTL and routed
       netlist and passes on the patched RTL and the edited routed
       netlist, at eight and four ports
     - sign-off bench and gatesim, ``make metal-bench-released-case
       metal-bench-netlist``
   * - cells
     - none added, removed, moved or resized, fill included
     - 0, 0, 0, 0; fill unchanged (118,251 cells)
     - sign-off frozen (base layers); change list
   * - spares
     - spare combinational cells only
     - one: ``spare_4_11`` (MAJx2, cluster 4, 4.1 um from the gate it
       feeds)
     - change list
   * - nets rerouted
     - as few as the fix needs
     - 4, all new wires on M2 and M3
     - sign-off frozen
   * - masks changed, partition and both tops
     - V4, M5, V5 and M6 held, as few lower masks as possible
     - V1, M2, V2 and M3; every base layer, V0, M1, V3 and above held
     - ``make metal-masks``
   * - partition pins, outline, clock tree; LEF
     - unchanged
     - unchanged; LEF equal to the released one byte for byte
     - sign-off frozen, ``make metal-tops-unchanged``
   * - top layouts
     - unchanged
     - both DEFs equal the released ones
     - ``make metal-tops-unchanged``
   * - changed path, SS and FF
     - 0 ps
     - setup +855 ps SS, +1,251 ps FF; hold +281 ps SS, +128 ps FF
     - edit stage's report
   * - setup at SS, hold
     - 0 ps
     - setup +187.7 ps (partition), +79.3 ps (eight-port top), +207.1 ps
       (four-port top); hold +15.1, +18.4 and +10.8 ps, as released
     - sign-off slack
   * - static IR drop
     - 1.5% in each level
     - 1.251% (partition); 1.419% (eight-port top, VSS), 1.426% (four-port
       top, VSS), as released
     - sign-off ir
   * - flat timing, both levels, SS and FF, both modes
     - 0 ps
     - setup +79.3 ps and hold +15.1 ps (eight ports), setup +207.1 ps and
       hold +15.1 ps (four ports), as released
     - ``make metal-own-checks``
   * - PHY timing with the PHY views
     - 0 ps
     - every PHY path positive at both tops; sample inputs hold +60.0 ps at
       FF, die PHY setup +611.1 ps at SS
     - ``make metal-own-checks``
   * - scan shift, every chain
     - all flops shift
     - 34 chains, 29,462 flops (eight ports); 18 chains, 15,102 flops
       (four ports); 0 failures
     - ``make metal-own-checks``
   * - clock-pin slew at SS
     - 60 ps
     - 39.7 ps (partition), 47.3 ps (eight-port top), 45.8 ps (four-port
       top)
     - ``make metal-clock-slew``
   * - RTL coverage
     - 90% of lines and branches
     - 98.8% and 97.1% (partition); 98.5% and 96.8% (eight-port and
       four-port tops)
     - sign-off coverage
   * - mutants caught
     - 26 of 30 and 14 of 20
     - 29 and 19 (partition), 27 and 20 (eight-port top), 26 and 19
       (four-port top)
     - sign-off mutants
   * - sign-off with the release bars
     - SIGNOFF PASS
     - ``fbc_port-metal`` (30 passed), ``fbc_core-metal`` (31),
       ``fbc_core-p4-metal`` (31)
     - ``make signoff-metal RELEASE=1``, run 24
   * - hand-off
     - views of the three configurations in folders of their own,
       read back
     - ``fbc_port_metal``, ``fbc_core_metal``, ``fbc_core_p4_metal``; the
       partition's LEF equal to the released one; every folder read back
       at SS, TT and FF; manifest over 120 files
     - ``make handoff-metal``, ``runs/24_release_manifest.tsv``

Closed in this release: the interface's rule for training bursts in the
error counters, with its edges; the metal-only edit as a scripted stage,
with one spare, four nets with new wires and four masks; the directed
test at eight and four ports, failing on the released design and passing
on the new netlist; the three sign-off configurations with the release
bars; the own checks on both tops; the change list with the mask lists
of the partition and both tops (``runs/23_metal_change_list.txt``, equal
in run 24); the metal ECO's hand-off folders. The metal testbench runs
each test as a process of its own, so it builds in about two minutes
instead of 24, and the landing checks run its sign-off bench group.

After the release, commit 32e6a8e changes only the metal ECO's testbench
patch. The die model rings on the undriven UIs after a burst that ends in
the first half of a port clock, and the ``deskew`` run trains every port
once more from a 10-byte phase burst. It catches one more four-port mutant
(27 of 30). In run 25 the three metal configurations end in SIGNOFF PASS
with the release bars and this testbench, on the main build rather than
from a clean checkout, so the released state stays release 1.2's.

Still open, besides the items of releases 1.1 and 1.0:

- At four ports the metal ECO's mutant draw leaves four survivors after
  run 25 (27 of 30 caught, five survivors in release 1.2): the second
  stage of port 0's core reset synchronizer stuck at 1, two constant bits
  of writes into the read FIFO's mask storage and a term of the duty
  loop's set-aside state. Read from the RTL, the last three change no
  output under any input sequence. The first changes only ``host_rb_n`` in
  the 3 core cycles after a core reset, which the Interface chapter does
  not state, so no test is written for it until the specification says
  what ``host_rb_n`` shows then. The partition keeps its two survivors,
  which change only a FIFO place's reset and edge counts that no output
  reads.
- The testbench's model decides a burst's kind when the host port takes
  the read entry. That equals the interface's rule while each ``DSK_CTRL``
  write completes before the next read entry, and the directed cases near
  the kind clock take the kind from the pins.
- In the four-state simulator only the directed test runs on routed
  netlists, since the gate-level netlist gives the other runs unknown data
  from an unknown start. The sign-off's two-state gate simulation runs all
  twelve runs there.
- The sign-off command still refuses a reassembled top's DEF as its
  ``[frozen]`` start (``signoff/pending``, tried again with version 1.6d
  on ``fbc_core-metal``), so ``make metal-tops-unchanged`` compares the two
  tops' DEFs with the released ones.
- The landing checks took 1,728 s (29 minutes) on an otherwise idle
  machine, in a clean clone with the build inputs of commit 32e6a8e,
  against the aim of 20 minutes: 10 passed, 0 failed. The sources of
  ``fbc_port``, ``fbc_core`` and ``fbc_core-p4`` take 394, 547 and 482 s,
  mostly in building the released testbench, which still holds every run
  in one process. The metal ECO's step takes 121 s.

Release 1.3
-----------

Release 1.3 changes the testbench alone. Every layout, constraint and
hand-off view is release 1.2's, and the RTL is frozen as before. Its build
inputs are those of commit f735f5b, which run 27 built and signed off from
a clean checkout with ``make signoff RELEASE=1``, ``make signoff-p4
RELEASE=1`` and ``make signoff-metal RELEASE=1``, one after the other
(exit 0 in 5,329 s, 1,371 s and 4,304 s). The commits between them change
only documents. With the release bars, ``signoff run`` ends in SIGNOFF
PASS on all eight configurations, and the own checks of every
configuration pass. ``make handoff-compare`` finds every hand-off file
equal to release 1.2's by its hash without dates, apart from the two
testbench patches, which differ by design and are named in the manifest's
notes. The run record Release 1.3 gives the run.

The testbench changes are these:

- Each run is a process of its own, started from the run list of
  ``+test``, as the metal ECO's testbench already was. The frozen
  testbench builds for the sign-off's two-state simulation in 50 s in
  place of 239 s, and the trim and metal patches apply to it.
- The testbench follows the core period (Verification, Core period). The
  throughput check holds ``FIGURE host_word_ns`` to the host bus's 1.67 ns,
  the host pops at the host bus rate in time, and every wait, margin and
  sweep that stands for a time is in ns. At 1.0 GHz every run ends at the
  same time as before. The run record Core period probe (run 26) gives
  every run at 1.2 GHz, all passing, and ``make bench-throughput-case``
  shows the throughput check failing with one port streaming at both
  periods.
- The Interface chapter states the host, APB and ZQ outputs in every cycle
  of each reset alone (Resets, Outputs in reset), and a monitor checks
  them in every run (Verification, Outputs in reset). It catches the
  four-port survivor of release 1.2 that held port 0's core reset
  synchronizer released.

In run 27 the mutant draws catch 29 of 30 and 19 of 20 at the partition,
27 of 30 and 20 of 20 at the eight-port top, 27 of 30 and 19 of 20 at the
four-port top after the trim ECO and 28 of 30 and 19 of 20 at the four-port top after the
metal ECO. Coverage stays at 98.9% and 97.1% (partition) and 98.5% and
96.8% (tops).

Still open, besides the items of releases 1.2, 1.1 and 1.0:

- The released RTL differs from the specified outputs in reset in three
  places (Verification, Findings for the next base revision): ``host_rb_n``
  shows every die ready during a core reset (F1), a port's ready outputs
  keep their rules for three cycles after its reset is asserted (F2), and
  a core reset returns the ZQ codes to 32 (F3). The RTL stays frozen, and
  the monitor checks the released values there.
- For the 1.2 GHz speed grade, ``RD_TURN_GAP``'s reset value of 64 core
  cycles covers the restart delay by 3 to 4 cycles (Plan, At another core
  period), and the ZQ settle and period count core cycles (run record Core
  period probe). No run fails on either.
- The reset monitor does not judge a reset whose pin changes on a clock
  edge that it counts. That leaves 119 of the 120 port resets of
  ``reset_sweep`` and the APB side of 11 core resets unjudged. Entries at
  A to A + 3 of a port reset, an entry at A - 1 of a core reset, a write
  held across an APB reset and the ZQ outputs in a port or APB reset are
  stated but not exercised, and the checks that each case's reset was
  judged have not been seen to fail.
- At four ports the metal ECO's draw leaves three survivors, and the
  partition two, which the sign-off's proof did not decide (Verification,
  Metal ECO).
- The landing checks took 979 s, 10 passed, in a clean clone of commit
  f735f5b with only ``PATH`` set and an empty ``HOME``, beside the release
  run at a lower priority. They were not timed on an idle machine.

Release 1.4
-----------

Release 1.4 is the next base revision. It mends five faults of the frozen
RTL at the ports and in the resets, lays every configuration out again from
the mended RTL, and makes the trim ECO and the metal ECO again on the new
databases. The partition's pins and outline and both tops' abstracts are
those of the earlier releases. Its build inputs are those of commit
12af8ea, which run 29 built and signed off from a clean checkout with
``make signoff RELEASE=1``, ``make signoff-p4 RELEASE=1`` and ``make
signoff-metal RELEASE=1``, one after the other (exit 0 in 5,312 s, 1,155 s
and 3,981 s). With the release bars, ``signoff run`` ends in SIGNOFF
PASS on all eight configurations, and the own checks of every
configuration pass. The run records Next base revision (run 28) and
Release 1.4 (run 29) give the faults, the tests, the layouts and the runs.

The faults mended are these:

- A reset synchronizer's output, which falls at any time in the period,
  reached through logic registers that the same reset does not clear, so
  that after a core reset a port could stop taking entries for good and a
  register access could go unanswered. Such logic now takes the reset from
  one register of its own clock (Plan, Resets), and ``make
  reset-crossings`` fails where the rule is broken. The APB answer to an
  access held at B of a core reset now comes at B + 1, and the APB side
  runs again from Q + 2 (Interface, Outputs in reset).
- A write burst shorter than its bank held the port while the rest of the
  bank drained. The rest is now dropped without being sent, and the bank
  is free again at once, unless it already holds a later fill (Interface,
  Write turns).
- ``host_rb_n`` is 0 for every die from A to R + 4 of a core reset.
- A port's ready outputs are 0 from edge A of its reset, and every entry
  and first write word for it sampled from A on is refused.
- The ZQ codes are kept across a core reset alone, and return to 32 only
  while the core and the APB resets are both asserted.

The testbench has a case for each of the last four faults, each failing on
release 1.3's RTL, and cuts write bursts short from either bank and in
short turns.

The metal edit on the rebuilt partition changes six masks, V1 to M4, where
release 1.2's changed four, because the router takes the edit's nets up to
M4 there (Plan, Metal ECO of the error counters). V4 and every
mask above it are held, and the tops keep their layouts.

``make handoff-compare`` finds the eight abstracts and the metal ECO's RTL
patch equal to release 1.3's by their hashes, and the other 111 files
different by design, as the manifest's notes say. The manifest of run 29
is ``runs/29_release_manifest.tsv``.

In run 29 the mutant draws catch 27 of 30 and 19 of 20 at the partition,
27 of 30 and 20 of 20 at the eight-port top and 27 of 30 and 19 of 20 at
the four-port top. Coverage is 98.9% and 97.2% (partition) and 98.6% and
96.9% (top).

Still open, besides the items of releases 1.3, 1.2, 1.1 and 1.0 that the
base revision did not close:

- The top's worst setup path is a scan output of a partition in the
  functional mode, with 25 ps of slack at SS.
- Fault 1 has no simulation case, since a zero-delay simulation never
  splits a cone. ``make reset-crossings`` stands for it, reads structure
  only and sees the partition as a black box at the top.
- The mutant survivors of run 29 have no proof (Verification, Survivors
  of the present RTL).
