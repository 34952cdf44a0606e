View accuracy and the hand-off
==============================

The views of both levels now write the arcs of latency-free bounds from
ideal clocks (commit e2f8022). The partition's layout is unchanged, but the
top's flow reads the partition's slow view, so the top and the trim ECO's
reassembled top were built again at 17a8fd5 from the top's floorplan, at
eight threads, and signed off in full with ``--record``. The partition's and
the partition ECO's sign-off runs of run 17 stand, since their layouts are
the same files. The own checks were run on the new top, and ``make
handoff`` on the first build.

::

   SIGNOFF PASS fbc_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS fbc_core-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Cause
-----

A path bounded by ``set_max_delay -ignore_clock_latency`` is bounded
without the capture clock's insertion, but the timing model takes the
insertion inside the level off every setup arc. The top applies the same
bound without latency, so it read the partition's reset and ready/busy
inputs optimistic by the partition's insertion. Compared with flat timing
on run 17's layout, worst over the eight partitions::

   core_rst_n  to core_clk   SS +114.6 ps   FF +67.3 ps
   core_rst_n  to dp_clk[p]  SS +154.3 ps   FF +91.7 ps
   dp_rst_n    to dp_clk[p]  SS +149.9 ps   FF +90.3 ps

The worst ``core_clk`` path through the views was another one, at
+126.0 ps, so the error showed only as a 53 ps gap between the view-based
and the flat worst slack. The top's own hand-off view read its
asynchronous inputs 14 to 297 ps optimistic.

Fix
---

After each view is written, ``flow/latency_free_arcs.tcl`` finds the port
and clock pairs whose paths end on such a bound, writes a second view with
ideal clocks at the capture registers' mean clock slew, and puts those
pins' timing groups into the first view. Only those pins change (4 of 465
in the partition, 27 of 2,093 in the top). Plain ideal clocks, at zero
slew, put the recovery arcs about 9 ps off, which the slew setting
removes.

.. list-table::
   :header-rows: 1

   * - top, ``core_clk`` at SS
     - through the views
     - flat
   * - run 17 layout, folded arcs
     - +126.0 ps
     - +72.9 ps
   * - run 17 layout, corrected arcs
     - +73.9 ps
     - +72.9 ps
   * - top placed again (this run)
     - +79.3 ps
     - +79.3 ps

With the corrected arcs the top's placement sees the reset paths as they
are. The worst setup is now a path inside the top
(``u_host_fe.ca_die_q[2]`` to ``u_host_fe.places[1][4]``), and
``core_rst_n`` has +131.9 ps. The top has 13,137 placed cells, 252 more
than in run 17.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 18
   * - top setup, sign-off SS
     - +126 ps
     - +79 ps
   * - top hold, sign-off FF
     - +15.6 ps
     - +18.4 ps
   * - flat timing, setup / hold
     - +72.9 / +15.1 ps
     - +79.3 / +15.1 ps
   * - top placed cells
     - 12,885
     - 13,137
   * - top wire length
     - 144,711 um
     - 143,093 um
   * - top power
     - 229.25 mW
     - 229.25 mW
   * - spine need, input / output max
     - 252 / 250 ps (run 16)
     - 235 / 301 ps
   * - spine need, input / output min
     - 33.2 / -20.7 ps (run 16)
     - 34.5 / -17.2 ps
   * - ``scan_en`` at the top, worst arrival after the pin
     - 0.77 ns
     - 1.81 ns (setup +5.03 ns, hold +65 ps)
   * - clock-pin slew at SS, top
     - 48.1 ps
     - 47.3 ps

In ``make phy-timing`` the die PHY's launch and capture paths are
unchanged (sample inputs +60.0 ps hold at FF, +611.1 ps setup at SS) and
the host PHY's moved by under 6 ps. The die PHY's asynchronous pins, under
their 500 ps bound, fell from +337.5 to +225.3 ps at SS and from +432.8 to
+366.5 ps at FF, since the view now counts the partition's insertion on
them. Layout targets pass with the same channels and pins.

The ``scan_en`` tree of the top is slower than in run 17: the capture
flops of station 3, at the far end of the spine, see the enable 1.81 ns
after the pin. The flow leaves ``scan_en`` free with ten core cycles for
its paths, so it does not buffer it for speed. The shift mode still has
5.03 ns of setup margin in the 10 ns test cycle, so it is left as it is.

Hand-off
--------

``make handoff`` at 4a1e5b7 on run 17's build wrote the four folders,
and its read-back check passed in every one, giving the sign-off's slacks
(partition +187.6 ps setup at SS and +15.1 ps hold at FF, top +126.0 and
+15.6 ps). Run on the
partially rebuilt top of this run without new sign-off parasitics, it
failed as it must: 606 drivers of the new netlist had no parasitics in the
old SPEF.

Not run: the four-state simulator on the ECO testbench; the flat
``scan_en`` arrival through both levels.
