Integration
===========

The retiming core is delivered as a hard top ``fbc_core`` that contains
``NUM_PORTS`` placed instances of the hard partition ``fbc_port``. The die
PHYs abut the core on its west and east edges, and the host PHY, APB and ZQ
connect on its south edge. This chapter gives what the surrounding die must
provide and what the block delivers. Port names and behaviour are in the
Interface chapter.

PHY timing
----------

The die PHY forwards ``dp_clk[p]`` with the data. It launches the block's
``dp_`` inputs and captures its ``dp_`` outputs on the ``dp_clk`` edge as
that edge leaves the PHY, so the die-PHY budgets count from the clock at
the block's pin. The block's own clock insertion lies inside its share, and
the partition supplies the hold time that this insertion asks for at its
sample pins. The host PHY, APB and ZQ take their clocks from the chip's
balanced network, so their budgets count from the mean clock arrival at the
block's registers, which is where that network delivers the clock.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - reference
     - outside share, in and out
     - notes
   * - die PHY (``dp_``)
     - ``dp_clk[p]``
     - the ``dp_clk[p]`` pin
     - 35% of the port period (583 ps)
     - Abutted on the west and east edges. Each data port and each
       ``dp_clk[p]`` passes one top buffer in the 4 um strip.
   * - host PHY (``host_``)
     - ``core_clk``
     - mean register arrival
     - 400 ps
     - South edge. Every input and output is registered at the pins.
   * - APB (``apb_``)
     - ``apb_clk``
     - mean register arrival
     - 5 ns
     - South edge.
   * - ZQ (``zq_``)
     - ``core_clk``
     - mean register arrival
     - 500 ps on the codes
     - ``zq_comp`` is asynchronous and synchronized inside. The codes are
       held for the settle time of each step.

The minimum delays outside are zero, so the block meets hold against a PHY
that launches and captures on the edge of its reference.

PHY views
~~~~~~~~~

The black-box views of both PHYs are in ``views/phy``, for the block's own
timing until integration replaces them with the real PHYs. ``die_phy.v``
and ``host_phy.v`` hold each PHY's ports toward the block and no body. The
Liberty views ``die_phy.lib`` and ``host_phy.lib`` (ps and fF, scalar
tables, one view for every corner) are generated from the Verilog views by
``views/phy/liberty.tcl``. A die PHY serves one port and takes bits
``p*W`` to ``p*W+W-1`` of each ``dp_`` bus.

.. list-table::
   :header-rows: 1

   * - view
     - clock
     - PHY outputs (block inputs)
     - PHY inputs (block outputs)
   * - ``die_phy``
     - ``port_clk``, forwarded on ``dp_clk`` by a 0 ps combinational arc
     - 0 ps (early) and 583.45 ps (late) after the forwarded edge
     - setup 583.45 ps, hold 0 ps, against the forwarded edge
   * - ``host_phy``
     - ``core_clk``
     - 0 ps and 400 ps
     - setup 400 ps, hold 0 ps

``dp_rst_n`` and ``dp_rb_n`` are asynchronous and have no arc. Every PHY
output has a 25 ps transition and every PHY input a 5 fF load.

``make phy-timing`` times the routed top with the eight die PHYs and the
host PHY attached, in one session per corner (SS and FF), with the
partition's Liberty view of the corner and the uncertainties, derates and
bounds of the top's functional constraints. Each die PHY's clock starts at
its ``port_clk``. The host PHY's ``core_clk`` pin sees the clock at the
mean arrival of the top's ``core_clk`` registers. The top's APB, ZQ, scan
and reset ports are left out. The check fails on a negative slack, an
untimed PHY pin, a clock pin without its clock, views that disagree or a
file that could not be read, and ``make phy-timing-case`` shows it failing
on a die PHY whose forwarded clock leaves 300 ps late.

On the levels of runs 16 and 17 ``make phy-timing`` gives these worst slacks (ps):

.. list-table::
   :header-rows: 1

   * - PHY pins
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - die PHY outputs (block's ``dp_`` inputs)
     - 611.0
     - 162.3
     - 863.8
     - 60.0
   * - die PHY inputs (block's ``dp_`` outputs)
     - 561.6
     - 336.0
     - 789.1
     - 175.4
   * - die PHY ``dp_rst_n``, ``dp_rb_n`` (500 ps bound)
     - 337.5
     - no check
     - 432.8
     - no check
   * - host PHY outputs
     - 338.4
     - 93.5
     - 446.9
     - 45.2
   * - host PHY inputs
     - 321.0
     - 95.7
     - 461.2
     - 34.3

Clocks and latency
------------------

The die provides ``core_clk``, each ``dp_clk[p]`` and ``apb_clk``, all
asynchronous to each other, with no relation needed between their phases.
``core_clk`` enters on the south edge. The top's tree runs as a trunk up the
spine and is balanced against the partitions' internal insertion delay, so
that the station, south-region and partition registers all see the same
mean arrival. Each ``dp_clk[p]`` enters on the partition's outer edge and
has its own tree inside the partition, with no top tree. Its insertion
delay is the partition's, and is the same for every port.

In scan shift every clock pin is driven by the tester at 100 MHz.

Reset sequencing
----------------

The three resets may be asserted in any order and at any time, and may be
released in any order. Each must be held low for at least the minimum
length given in the Interface chapter, section Resets. After the release
the die must wait for each port to show up (``PORT_STATE.up`` or the
port's ``host_*_ready``) before it sends traffic. At power-on all three
resets are asserted together while the clocks run, and released when the
supplies and clocks are stable. The reset pins must be held high during
scan shift.

Power feed
----------

The block has one supply pair (VDD and VSS, 0.7 V nominal). The top's
supply pins are its M9 straps. The top's drop is analysed with feed points
on those straps at a 40 um pitch in both axes, standing for the die grid's
connections, so the die grid must reach the M9 straps at that pitch or
finer. The static drop limit of 3% per rail is shared as 1.5% inside the
partition and 1.5% at the top. The die grid's own drop up to the feed
points is outside the block's share.

Scan hookup
-----------

The top has 2 + 4 x ``NUM_PORTS`` chains, 34 at full size, and one
``scan_en`` for all of them.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
     - clock
   * - 0, 1
     - top's own flops, with lockup latches where a chain changes clock
     - ``core_clk``, ``apb_clk``
   * - 4p+2, 4p+3
     - partition p, port clock side
     - ``dp_clk[p]``
   * - 4p+4, 4p+5
     - partition p, core clock side
     - ``core_clk``

Each chain's ``scan_in`` and ``scan_out`` bit has the chain's number. No
chain ends on the first stage of a synchronizer, so every ``scan_out`` comes
from a flop that captures a settled value.

The shift constraints leave ``scan_en`` free, so that the capture cycle
after the last shift is timed as well as the shift itself. The tester must
move ``scan_en`` within 3 ns of the clock edge, the same 30% of the 10 ns
test cycle as ``scan_in``, and hold it until the next edge. Setup and hold
of ``scan_en`` are then timed at every scan flop's and clock gate's SE pin
against that flop's own clock, in the sign-off's shift mode at every corner.

The worst figures of run 17 at the slow corner with routed parasitics are
given below, as ``make scan-enable-timing`` prints them. Arrivals count
from the clock edge at the block's clock pin and include the tester's 3 ns
and the mean clock insertion that the budget counts from. The partition's
timing view has no check on ``scan_en``, so the top's figure ends at the
partition pins. Added to the partition's own 0.26 ns, ``scan_en`` reaches
the farthest SE pin about 0.94 ns after the top's pin.

.. list-table::
   :header-rows: 1

   * - level
     - SE pins
     - worst arrival
     - after the pin
     - setup slack
     - hold slack
   * - ``fbc_port``
     - 3,412
     - 3.45 ns
     - 0.26 ns
     - 6.52 ns
     - 0.035 ns
   * - ``fbc_core``, own flops
     - 2,194
     - 4.14 ns
     - 0.77 ns
     - 6.09 ns
     - 0.086 ns
   * - ``fbc_core``, partition pins
     - 8
     - 4.05 ns
     - 0.68 ns
     - no check
     - no check

Partition spine budgets
-----------------------

The partition's constraints give each spine port (``sp_``) 600 ps outside
and 400 ps inside, counted from the mean ``core_clk`` arrival at the
partition's registers, since ``core_clk`` reaches the stations and the
partitions from the top's balanced tree. The minimum outside is 0 ps on
inputs and -25 ps on outputs, so every output holds 25 ps past the mean
edge. On the routed top of run 16 the stations need at most 252 ps on an
input and 250 ps on an output, and capture the outputs up to 20.7 ps
after the mean (Plan, section Partition port budgets). A top that places
its stations differently must keep within this split.

Hand-off
--------

.. list-table::
   :header-rows: 1

   * - view
     - top ``fbc_core``
     - partition ``fbc_port``
   * - GDS
     - merged with the partitions
     - yes
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing view, slow and fast corners
     - yes
     - yes
   * - netlist
     - yes
     - yes
   * - SPEF, slow and fast corners
     - yes
     - yes
   * - SDC, ``func`` and ``shift``
     - yes
     - yes, with the partition port budgets
   * - trim ECO views and its patches
     - GDS, netlist and SPEF of the reassembled top
     - GDS, LEF, Liberty, netlist, SPEF and both patches

``make handoff`` copies every view into ``build/handoff`` with a SHA-256
manifest, and ``make signoff`` builds them from a clean checkout. The top's
LEF and Liberty views are not written again for the trim ECO. Its cells,
wires and pins are those of the frozen top, but its timing through the
partitions is the patched partition's.
