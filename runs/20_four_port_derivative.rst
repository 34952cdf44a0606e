Four-port derivative
====================

The four-port top was built for the first time in the main build, on the
partition after the trim ECO, with the stage scripts of the eight-port top
and ``FBC_NUM_PORTS`` = 4 as the only new input (commits 49880aa to
477dda0). The partition and its ECO were built again first, since the
synthesis script had changed, and ``fbc_port-eco`` was signed off on that
build (SIGNOFF PASS, 30 passed) so that the top's levels check could read
it. The derivative went from synthesis to GDS in one pass at eight layout
threads. Sign-off ran three times on the same layout: the first two
stopped on the testbench, which still assumed eight ports (R29 in the
design review), and the third, with the bench at four ports, gave the
record::

   SIGNOFF PASS fbc_core-p4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Floorplan and placement
-----------------------

The floorplan took its outline from the partition's abstract by the same
formulas as at eight ports::

   outline: 4 partitions of 131.76 x 69.12 um, die 281.502 x 164.700 um, strips 3.996,
            spine 9.990, stacked channels 4.032, south region 20.160 um
   die PHY buffers: 856

The first global placement stopped in the station chain rebuild, whose
loop read the pins A to D of a four-input gate. With two stations the
script matched two-input gates, which have no pin C. It now walks the
gate's input pins and takes as many as there are stations. At two stations
synthesis folds the OR of the stations into the gate in front of each E3
register, so the rebuild finds nothing to do::

   station chains: 0 gates built again as chains

The floorplan was judged at placement by the stage timing (``core_clk``
+138.5 ps at SS with ideal clocks, port clocks +217 ps) and by the E2 to E3
paths of the stage report (station 1 +597 ps). The placed picture was drawn
after the run had been routed, with ``make p4-placed-picture``, and shows
the two stations in the spine channel beside their pairs and the south
region's cells around the spine. Global routing ended with no overflow (4.8%
of the tracks used, the tightest gcell at 115% of what detailed routing can
fill), and detailed routing with 0 violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - four ports (this run)
     - eight ports (run 19)
   * - setup at SS, sign-off
     - +207.1 ps
     - +79.3 ps
   * - hold at FF, sign-off
     - +10.8 ps (``scan_in[14]`` to a partition's chain input)
     - +18.4 ps
   * - flat timing, both levels, SS and FF, both modes
     - setup +207.1 ps, hold +15.1 ps
     - setup +79.3 ps, hold +15.1 ps
   * - IR drop, VDD and VSS
     - 1.216% and 1.426%, over port 2
     - 1.256% and 1.419%
   * - power
     - 115.3 mW
     - 229.2 mW
   * - clock-pin slew at SS
     - 45.8 ps
     - 47.3 ps
   * - ``scan_en`` in shift, top
     - 4.243 ns arrival (0.955 ns after the pin), setup +5.903 ns, hold
       +65 ps
     - 5.178 ns (1.811 ns after the pin), +5.03 ns, +65 ps
   * - die PHY timing with the PHY views
     - sample hold +60.0 ps at FF, setup +611.1 ps at SS
     - the same
   * - cells placed, top and partitions
     - 80,314 (7,806 + 4 x 18,127)
     - 158,001
   * - mutants, coverage
     - 26/30 and 19/20, 98.5% and 96.8%
     - 27/30 and 20/20, 98.5% and 96.8%

The own checks (``make p4-own-checks``) passed: scan shift through 18
chains and 15,102 flops with 0 failures, the four-state check after reset at
four ports, read latency 4 cycles from each of the four ports, layout
targets with 0 missed, flat timing, PHY timing at SS and FF, ``scan_en``
timing, clock slew at every corner and mode, and the feed-point list equal
to the one written from the layout. ``make handoff-p4`` wrote the
``fbc_core_p4`` folder into a scratch copy of an older hand-off and read it
back at SS, TT and FF in functional mode and SS in shift mode.

The host PHY's black-box view has the ready and ready/busy inputs of eight
ports. The PHY timing first failed on them ("host PHY pin host_ca_ready
(input, 8 bits) faces no top port"), and now leaves the inputs of missing
ports open, as the die ties them off.

Not checked in this run: the derivative was not built from a clean
checkout here (the release run does that), and the testbench at six ports
fails from its first entries, which was not diagnosed, since six ports is
not a built configuration.
