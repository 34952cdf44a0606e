Metal testbench: half-frame burst ends
======================================

With the testbench of release 1.2, the four-port top's mutant draw at the
metal ECO's level left five survivors (26 of 30, at the bar), the same
five as release 1.1's four-port top. One of them holds the half-frame
edge mask of port 3's deskew at a full frame, so phase training also
counts edges in UIs 2 and 3 of a burst's last port clock when the burst
ends in its first half. Those UIs are not returned data. The die model
drove them low, so the only edge that could fall there was at the lane's
busiest boundary, and the phase pick never moved.

The die model now rings on those UIs, on the lanes that no other burst
fills, with its edges at boundary 0 and the bus low at the end. After its
three rounds the ``deskew`` run trains every port once more from a
10-byte PRBS phase burst on new skews, with a single PRBS one on each
lane, and reads 512 bytes. The sign-off's mutant run of that survivor
now fails in ``deskew,prbs_count_training`` on the port it sits in::

   41590.000 ns MISMATCH port 3 register 2: expected 0x44fa, seen 0xaaaa

The change is in ``eco/prbs_training_tb.patch`` alone (commit 32e6a8e), so
releases 1.0 and 1.1 and their testbench are unchanged.

Results
-------

The groups that the testbench feeds first ran with ``signoff run ...
--only`` on the main build, whose metal layouts are release 1.2's, and,
for the two tops' mutant, coverage and bench groups, in a second checkout
of the same sources with its own build folder. Every run passes at eight
and four ports. The three configurations then ran whole with the release
bars on the main build at commit 7f9fbcd (the four-port top first, its
levels check reading the partition's run 23 report, then the partition,
then the eight-port top)::

   SIGNOFF PASS fbc_core-p4-metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS fbc_port-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core-metal: 31 passed; not applicable: antenna, rebuilt, faults

They took 587, 580 and 892 s at 12 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fbc_port-metal``
     - ``fbc_core-metal``
     - ``fbc_core-p4-metal``
   * - bench, gatesim
     - PASS, PASS (24 of 24)
     - PASS, PASS (24 of 24)
     - PASS, PASS (24 of 24)
   * - mutants, all and control (release 1.2)
     - 29 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 26 of 30, 19 of 20
   * - mutants, all and control (this run)
     - 29 of 30, 19 of 20
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - line and branch coverage
     - 98.8%, 97.1%
     - 98.5%, 96.8%
     - 98.5%, 96.8%
   * - RTL simulation of the twelve runs
     - 23.9 s
     - 20.4 s
     - 7.9 s

The simulation times were taken on a loaded machine. ``deskew,prbs_count_training``
now makes 261,911 checks at eight ports and 194,039 at four (250,255 and
186,987 before); every other run's count is unchanged. ``make
metal-bench-rtl`` passes at both port counts, ``make metal-bench-netlist``
passes on the edited routed netlist, and ``make
metal-bench-released-case`` still fails on the released RTL and routed
netlist.

The four survivors left at four ports are described in the verification
chapter (section Metal ECO, Results). One, port 0's core reset
synchronizer held released, changes only ``host_rb_n`` in the 3 core
cycles after a core reset, which the Interface chapter does not state.

Not run
-------

These runs are on the main build, not from a clean checkout, so release
1.2 (run 24) stays the released state. The landing checks ran in a clean
clone with these sources (10 passed, 1,728 s).
