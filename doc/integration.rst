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

Every port budget counts from the mean clock arrival at the block's own
registers. The PHYs must therefore launch data to the block and capture
data from it on the clock as it reaches the block's registers, not on the
clock at the block's pins. A PHY that takes its clock from the same source
as the block must compensate the block's clock insertion delay, which the
hand-off timing views give for each clock.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside share, in and out
     - notes
   * - die PHY (``dp_``)
     - ``dp_clk[p]``
     - 35% of the port period (583 ps)
     - Abutted on the west and east edges. Each data port passes one top
       buffer in the 4 um strip, inside the PHY's share.
   * - host PHY (``host_``)
     - ``core_clk``
     - 400 ps
     - South edge. Every input and output is registered at the pins.
   * - APB (``apb_``)
     - ``apb_clk``
     - 5 ns
     - South edge.
   * - ZQ (``zq_``)
     - ``core_clk``
     - not timed
     - ``zq_comp`` is asynchronous and synchronized inside. The codes are
       held for the settle time of each step.

The minimum delays outside are zero, so the block meets hold against a PHY
that launches and captures on the same clock edge as its registers.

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

PHY views
---------

The project writes a black-box view of the die PHY and of the host PHY for
its own top-level timing and simulation. Each is a Verilog module with the
PHY's ports toward the block and no body, and a Liberty view whose arcs
carry the outside shares above. Integration replaces them with the real
PHYs. Neither view is in the repository yet.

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
