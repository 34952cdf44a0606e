Metal ECO of the error counters
===============================

The metal ECO was made in the main build on the released partition after
the trim ECO, rebuilt from committed files as release 1.1 builds it (its
DEF, and the reassembled eight-port top's, equal release 1.1's). The
edit stage takes about five seconds, so each idea was judged on the edit's
own DEF against the released one and on the layer-by-layer comparison of
the GDS, before any sign-off run.

The gate-level change was found by reading the routed netlist: the eight
lanes' check enable is one AND2x4 (``_20531_``) of ``prbs_check`` and
``valid_2``, each through an inverter from its register's QN, and
``train_2``'s QN (``_03331_``) is the inverted flag that the new term needs.
The nearest unused majority spare, ``spare_4_11`` in cluster 4, with its
third input left on the tie-low net, makes the AND of ``prbs_check`` and
the inverted ``train_2``.

Edit trials
-----------

.. list-table::
   :header-rows: 1

   * - trial
     - what the router did
     - masks
   * - spare's input joined to the ``train_2`` net, new wires of the other
       nets on M2 and M3
     - kept the net's 49 segments and joined the new pin to its M5 segment
       at (90.252, 44.940) um, with a V4 via, an M4 stub and M3
     - V4 and M4 changed
   * - the ``train_2`` net held to M2 and M3 as well
     - routed the whole net again on M2 and M3, its M4, M5 and M6 wires
       removed
     - M4 to M6 changed
   * - ``spare_5_11`` in cluster 5 instead, 6 um from the net's M4 segment
     - a new M5 segment from (96.732, 40.284) to (96.732, 46.812) with two V4
       vias
     - V4 and M5 changed
   * - global routing of the incremental session held to M2 and M3
     - the detailed router still joined the pin to the M5 segment with a V4
       via
     - V4 changed
   * - the branch routed as a net of its own from the nearest load pin
       (``_20674_``/B), the net's wires held aside, then appended
     - one duplicate V1 cut where the branch and the held wires share the
       pin's access point ("Cut Short" on V1 at (90.144, 40.410) um), which
       ``finish_route`` removed: 0 markers, 0 wiring faults
     - V1, M2, V2 and M3 only

The last trial is ``flow/metal/edit.tcl``. The sign-off command's frozen
check agrees with the DEF comparison: 0 cells added, removed, resized or
moved, and 4 nets rerouted (``_09137_``, ``deskew_check_enable``,
``_03331_`` and ``spare_4_low``).

Testbench
---------

The first whole run of ``fbc_port-metal`` stopped in the design check,
since the sign-off command allows a bench twelve runs at most::

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)

The bench now takes a list of tests in one run, with every reset between
them, and the twelfth run is ``+test=deskew,prbs_count_training``. With the
twelve released runs alone, the first whole runs of the three
configurations (``--record``) wrote the rows of ``runs/signoff.csv``, and
failed in the gate simulation, on ``deskew`` from every start::

   FAIL  gatesim      22 of 24 items passed
           fail final/test=deskew: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 2270.000 ns
           MISMATCH port 0 register 1: expected 0x1, seen 0x3201

The patch's new list of lanes with planned bit errors was never set, so
it held the random values that the gate simulation gives uninitialized
testbench variables, the die flipped bits in the training bursts, and
training failed on lanes 1, 4 and 5. The RTL runs start it at 0. The list
is now cleared at power-on. The tops' first runs failed the same way, and
their levels check on the partition's failed run.

The design, bench, coverage and mutant groups also ran on copies of
``fbc_port-metal`` and ``fbc_core-p4-metal`` that read the same sources, to
judge the folded list and the cases of review rows R34 to R36: every run
passed at eight and four ports, in 27.0 s and 5.7 s of simulation, with
coverage 98.8 / 97.1% and 98.5 / 96.8% and mutants 29/30 and 19/20 (eight
ports) and 26/30 and 19/20 (four ports), five of them surviving there.

In the four-state simulator the gate-level netlist gives the other runs
unknown data (the ``workload`` run's expected words carry unknown bits), so
on netlists the project's own runs are of the directed test only, and the
sign-off's two-state gate simulation runs the whole list.

Sign-off
--------

With the test list folded and the planned-error list cleared, the
partition ran again with the release bars::

   SIGNOFF PASS fbc_port-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two tops then started side by side at seven threads each. Their
testbench builds ran for over 20 minutes, one compiler process on one file
each. The four-port run was stopped after 23 minutes to give the other its
cores, and the eight-port run was stopped after 38 minutes with 13 checks
passed and the gate simulation, coverage, mutants and DRC still to come,
so the tops have no run with the release bars and the fixed testbench. Their first whole runs
(with the unfixed testbench) gave::

   SIGNOFF FAIL fbc_core-metal (not signed off): 28 passed; failed: gatesim, levels
   SIGNOFF FAIL fbc_core-p4-metal (not signed off): 28 passed; failed: gatesim, levels

in both cases ``deskew`` in the gate simulation, as in the partition, and
the levels check on the partition's run of that fault. Timing, IR drop,
power, DRC, LVS, routing and the frozen check passed there on the layouts
that the release-bar runs read.

.. list-table::
   :header-rows: 1

   * - figure
     - released (run 22)
     - metal ECO (this run)
   * - partition setup at SS / hold at FF
     - +187.7 / +15.1 ps
     - +187.7 / +15.1 ps
   * - changed path (edit stage), setup SS / FF, hold SS / FF
     - 
     - +855 / +1,251 ps, +281 / +128 ps
   * - partition wire length, vias
     - 87,364.6 um, 164,082
     - 87,378.8 um, 164,093
   * - partition IR drop, power
     - 1.251%, 28.22 mW
     - 1.251%, 28.22 mW
   * - cells added, removed, resized, moved; nets rerouted
     - 
     - 0, 0, 0, 0; 4
   * - masks changed (partition and both tops)
     - 
     - V1, M2, V2, M3
   * - partition coverage, mutants
     - 98.8 / 97.1%, 29/30 and 19/20
     - 98.8 / 97.1%, 29/30 and 19/20
   * - eight-port top setup at SS / hold, IR drop (first whole run)
     - +79.3 / +18.4 ps, 1.419%
     - +79.3 / +18.4 ps, 1.419%
   * - four-port top setup at SS / hold, IR drop (first whole run)
     - +207.1 / +10.8 ps, 1.426%
     - +207.1 / +10.8 ps, 1.426%
   * - flat timing, setup SS / hold, eight and four ports
     - +79.3 / +15.1 ps, +207.1 / +15.1 ps
     - +79.3 / +15.1 ps, +207.1 / +15.1 ps
   * - PHY timing, sample hold FF / die PHY setup SS
     - +60.0 / +611.1 ps
     - +60.0 / +611.1 ps at both tops
   * - scan shift
     - 
     - 34 chains, 29,462 flops; 18 chains, 15,102 flops; 0 failures
   * - clock-pin slew at SS
     - 39.7 / 47.3 / 45.8 ps
     - 39.7 / 47.3 / 45.8 ps

The bench's RTL simulation takes 24.4 s of the 40 s that the command
allows, against 16.2 s before. Its build for the two-state simulator took
about 24 minutes in each run, against about 4 for the released bench, and
made each sign-off run of the metal ECO last about an hour beside the
other work. The landing checks took 1,837 s beside the two top runs, 10
passed, the metal step 11 s. The build's time goes into one function: the
two-state simulator puts every test task into one coroutine of the
bench's initial block, 199,021 lines of C++ in one file of 14.3 MB, where
the released bench's file has 7.6 MB.

Not run
-------

The clean-checkout run of ``make signoff``, ``make signoff-p4`` and ``make
signoff-metal`` that declares release 1.2 was not made; these runs are on
the main build, whose released layouts equal release 1.1's. ``make
signoff-metal`` itself was not run as one target: its steps ran one by one
(``make metal metal-synth``, the three sign-off runs, ``metal-equiv``, the
own checks, ``metal-bench-netlist``, ``metal-bench-released-case``,
``metal-masks-case`` and ``metal-change-list``); ``handoff-metal`` was not
run, since it needs the tops' release-bar runs. The change list of this run
is ``runs/23_metal_change_list.txt``, written by
``scripts/eco_change_list.py``.
