Plan
====

The retiming core sits in a NAND bridge die between the SSD controller's
host bus (4,800 MT/s, x8) and eight die ports (2,400 MT/s, x8), so the
controller sees one light load in place of sixteen dies. It retimes read
data from each die port into a two-clock FIFO and serves it to the host bus
at a fixed latency, and it stages write data in ping-pong banks that drain
to the die at the port's rate. It is built in ASAP7 at a 1.0 GHz core clock,
in two levels. The die-port partition ``fbc_port`` is hardened once and
placed ``NUM_PORTS`` times (8 as planned) in mirrored pairs along a central
spine. The top ``fbc_core`` holds the host front end, the four spine
stations, ZQ calibration and the APB3 register block.

The behaviour at the ports and registers is given in the Interface chapter,
and the modules in the Microarchitecture chapter. This chapter derives the
sizes, limits and budgets that both rest on.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - constraint name
     - ``func`` period
     - ``shift`` period
     - setup uncertainty
     - domain
   * - core clock
     - ``core_clk``
     - 1.000 ns
     - 10 ns
     - 30 ps
     - host side, spine, FIFO read side, write staging
   * - port clock
     - ``dp_clk`` (partition), ``dp_clk0`` to ``dp_clk7`` (top)
     - 1.667 ns
     - 10 ns
     - 50 ps
     - deskew, duty loop, sequencer, FIFO write side, write drain
   * - APB clock
     - ``apb_clk`` (top only)
     - 10 ns
     - 10 ns
     - 50 ps
     - register block

All clocks are asynchronous to each other in ``func``. Every path between
them goes through a two-flop synchronizer, a Gray-coded pointer or a
request and acknowledge handshake. Such paths are bounded by a maximum
delay of the shorter of the two periods, with no hold check, so that the
bits of a pointer or of held data arrive within one cycle of each other.
The asynchronous inputs (reset pins, ``dp_rb_n``, ``zq_comp``) reach only
synchronizers and are bounded in the same way. No clock is divided or multiplexed. In ``shift`` every clock pin is driven
by the tester at 100 MHz with ``scan_en`` at 1. Hold uncertainty is 10 ps
on every clock in both modes.

Setup and hold are signed off in both modes at the slow corner (SS, 0.63 V,
100 C) and the fast corner (FF, 0.77 V, 0 C), with extracted parasitics and a 5% on-chip
variation derate, early and late, on cells and nets. The SRAM macros have
typical views only. They carry a further 10% derate, and every figure that
rests on them is an estimate.

Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``dp_rst_n``,
``apb_rst_n``). The pin is asserted asynchronously into a reset synchronizer
in every domain that must see it, and released two edges of that domain's
clock after the pin rises. All other flops take a synchronous reset from the
synchronizer, because the kit's scan flops have no asynchronous reset. Every
clock gate's enable is ORed with its domain's reset, so gated registers are
also cleared.

A reset aborts the transfers that cross into its domain as well as its own
registers. A structure that spans two domains (read FIFO, command FIFO,
drain FIFO, register bridge, APB handshake) is cleared when either side's
reset is asserted, and each side holds its handshake outputs idle until both
sides are out of reset. A core reset stops every sequencer and clears every
port's core side but keeps the trained phases, slips, trims and histograms.
A port reset clears that port and the top's state for it, and leaves the
other ports alone. An APB reset clears only the APB side of the register
handshake. The Interface chapter gives the exact effect of each reset and
its release.

No port accepts a transfer while the logic behind it is in reset. The host
sees the port down (``host_ca_ready``, ``host_wr_ready`` and
``host_rd_ready`` low, entries refused with ``host_ca_err``), the partition
drops spine transfers while ``sp_port_up`` is 0, and APB answers an access
with ``apb_pslverr`` while the core is in reset and holds ``apb_pready`` low
while its own reset is in force.

Minimum lengths
~~~~~~~~~~~~~~~

A reset pin must stay low for three periods of the slowest clock among the
domains that it clears or whose handshakes it aborts. The first edge after
the asynchronous assertion can fall inside the recovery window of the
synchronous resets and is not counted. The second edge clears every
register, gated ones included, since the clock gates' latches have passed
the forced enable in the low phase before it. The third edge lets the side
that aborts a handshake drop its request or acknowledge while the far side
is still held in reset, so that nothing stale crosses when the far side
comes out. Pipelines need no extra length, because every stage takes the
synchronous reset directly and the far side stays in reset for two more of
its own edges after the pin rises.

.. list-table::
   :header-rows: 1

   * - reset
     - domains that must see it
     - slowest clock
     - derived minimum
   * - ``core_rst_n``
     - core, every port clock (sequencer stop, FIFO write sides), APB
       (a held access ends with ``apb_pslverr``)
     - ``apb_clk``, 10 ns
     - 30 ns
   * - ``dp_rst_n[p]``
     - port p's port clock, core (port p's core side and credits)
     - ``dp_clk``, 1.667 ns
     - 5 ns
   * - ``apb_rst_n``
     - APB only (the core side finishes its access alone)
     - ``apb_clk``, 10 ns
     - 30 ns

The Interface chapter specifies 40 ns, 10 ns and 40 ns: one more period of
the slowest clock than derived for ``core_rst_n`` and ``apb_rst_n``, and six
port clocks for ``dp_rst_n``, so that a reset pulse that is cut short by the
board's own tolerance still clears everything. The testbench applies the
resets at the specified lengths.
After the release a port stays down for its synchronizers (at most three
edges of each clock), the histogram clear after a port reset (64 port
clocks) and the return of ``sp_port_up`` to the core clock.

Data paths
----------

Read path
~~~~~~~~~

A pop travels the spine northward and its word returns southward. The table
counts core clock edges from a pop presented in cycle 0.

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 1
     - host input register (``host_rd_pop``)
     - south region
   * - 2
     - credit check and south broadcast register
     - south region
   * - 3
     - station k broadcast register
     - spine channel
   * - 4
     - partition input register (``sp_rd_pop``)
     - partition
   * - 5 (E0)
     - FIFO read, the SRAM samples ``ren`` and ``raddr``
     - partition, spine zone
   * - 6 (E1)
     - ``sp_rd_data`` register at the spine pins
     - partition
   * - 7 (E2)
     - pair pick register
     - station k
   * - 8 (E3)
     - OR of the four stations, captured
     - south region
   * - 9 (E4)
     - host output register, ``host_rd_valid`` at the pins
     - south region

The word therefore reaches the host pins 4 core cycles after the FIFO read
(E0 to E4) for every port and orientation, 2 cycles inside the
specification's 6. The host sees ``RD_LATENCY`` = 9 cycles from pop to
data. Larger values of ``CTRL.rd_latency`` add delay stages between E3 and
E4 to match the controller's programmed read preamble. A pop without credit
is answered from a delay line in the front end at the same latency.

The FIFO read (E0 to E1) is the one stage that rests on a typical-only SRAM
view. Its clock-to-output of about 0.22 ns becomes 0.24 ns with the 10%
derate, which leaves more than half the cycle for the wire to the spine
register.

Write path
~~~~~~~~~~

Write words follow the pop's route north (host input register, front end,
south broadcast register, station, partition input register) and are written
into the port's open bank at one 64-bit word a core cycle. The other bank
drains through the 8-entry drain FIFO to the port clock, where each word is
split into two 32-bit beats and DBI-encoded onto ``dp_dq_out``. The host
fills a 2 KB bank in 427 ns at its full rate and the die drains it in
853 ns, so a bank is handed back only when drained, by a bank-free pulse
over the spine, and a write turn is at most one free bank. The latency of
the write path is not bounded but is the same for every port.

Command path
~~~~~~~~~~~~

Command entries take the same northward route into the port's 16-entry
command FIFO, which crosses to the port clock. The sequencer takes entries
in order and returns one ``sp_ca_credit`` pulse for each place freed, so the
front end never sends an entry without a free place.

Read turns
----------

The host bus takes 0.6 words per core cycle (a pop at most 3 in any 5
cycles) and one port fills its FIFO at 0.3 words per core cycle (4 bytes a
port clock). A read turn of B words at full rate lasts about B/0.6 cycles.
The port must not run out during the turn, which holds when the words stored
at its start plus the words that arrive during it cover the turn::

    stored + 0.3 x (turn time - restart delay) >= B

The front end shows ``host_rd_ready`` from the credit count of the previous
cycle and checks each pop against the count one cycle after the pop is
captured. The figures below are counted with that timing.

Restart delay
~~~~~~~~~~~~~

A port whose FIFO is full has stopped its RE cycles. Its restart delay runs
from the first pop of a turn until the first new word is counted as a credit
at the front end. Each synchronizer is counted at three periods of its
receiving clock (one of phase and two stages). The port figures assume
``SEQ_TIMING1.rd_return`` = 10 and up to 7 UI of lane skew.

.. list-table::
   :header-rows: 1

   * - step
     - clock
     - periods
     - done at
   * - pop to the FIFO read, read pointer advances (E0)
     - core
     - 5
     - 5.0 ns
   * - read pointer synchronized to ``dp_clk``
     - port
     - 3
     - 10.0 ns
   * - free-word count registered
     - port
     - 1
     - 11.7 ns
   * - RE restarts at the pins (``dp_re_toggle``)
     - port
     - 1
     - 13.3 ns
   * - die and PHY return, second port clock of the word, lane skew,
       pin registers
     - port
     - 10 + 1 + 2 + 1
     - 36.7 ns
   * - deskew (phase pick, slip, beat register)
     - port
     - 3
     - 41.7 ns
   * - packer writes the word, write pointer advances
     - port
     - 1
     - 43.3 ns
   * - write pointer synchronized to ``core_clk``
     - core
     - 3
     - 47 ns
   * - write pointer captured, credit register of the read FIFO
     - core
     - 2
     - 49 ns
   * - credit pulse at the partition's spine pins
     - core
     - 1
     - 50 ns
   * - station register
     - core
     - 1
     - 51 ns
   * - front end credit register and count
     - core
     - 2
     - 53 ns

The restart delay D is therefore 53 core cycles. Every register added on
this loop lengthens it, and every port clock added lowers the
``rd_return`` bound below by one.

Stopped port
~~~~~~~~~~~~

A stopped port holds 64 words, all credited. The continuous form of the
rule gives B <= 128 - 0.6 D, which is 96 words at D = 53. Counted pop by
pop, the 96th pop of a full-rate turn is presented in cycle 157 and needs 32
new words counted by then. New words arrive one every 3.33 cycles, so the
first must be counted by cycle 54. The table gives 53, which leaves one
cycle. Each further port clock of ``rd_return`` costs 1.67 cycles, so the
guarantee holds for ``rd_return`` up to 10 and ``RD_TURN_MAX`` is 96 words.

Streaming port
~~~~~~~~~~~~~~

A port that is still filling when its turn starts has no restart delay but
only its credit S in store. The continuous form gives B <= 2 S. Counted pop
by pop, from the cycle in which ready was decided to the credit check of the
96th pop there are 159 cycles, in which at least 47 new words are counted
in the worst phase of the port clock against the core clock. A 96-word turn
therefore needs S >= 49, and in general a turn of 2 x (S - 1) words is
safe for every credit S and every phase of the two clocks.
``RD_READY_WORDS`` is 49, so that the streaming case also allows the full
96 words.

A port that is streaming but close to full when its turn starts can pause
for part of the restart delay. Its credit then grows at least as fast as
the smaller of the two cases above, which are both met.

Turn gap
~~~~~~~~

A turn that ends shortly after a port restarted leaves part of the restart
still ahead. With m words popped from a stopped port and g cycles between
that turn's end and the next turn's start, the next turn is bounded by about
96 - m + 0.6 g words while the restart is still ahead, which is below 96 for
a short gap. Once the gap is at least D, every pop of the earlier turn has
reached the sequencer and its restart has taken effect. The port is then
either streaming or stopped full again, the two cases above. ``RD_TURN_GAP``
is 64 cycles, 11 above D.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - set by
   * - ``RD_TURN_MAX``
     - 96 words
     - stopped port, 64 stored and 32 new words
   * - ``RD_READY_WORDS``
     - 49 words
     - streaming port, 49 stored and 47 new words
   * - ``RD_TURN_GAP``
     - 64 cycles
     - at least D = 53
   * - ``rd_return`` bound
     - 10 port clocks
     - first new credit by cycle 54

Two-port throughput
~~~~~~~~~~~~~~~~~~~

Two streaming ports supply exactly the host bus rate, 0.3 + 0.3 = 0.6 words
a cycle, or one 64-bit word every 1.667 core cycles. Alternate turns of 96
words give each port 160 cycles of its own turn and 160 cycles of the
other's. In the steady state its credit swings by about 48 words, from a few
words at the end of its turn to about 50 at the start, so it neither stops
on a full FIFO nor runs out. Its turn gap (160 cycles) is well above
``RD_TURN_GAP``. The figure ``host_word_cycles`` counts the core cycles per
host word between the first and the last word of a steady window of several
thousand words, and must be at most 1.67. It is taken over a steady window
because the supply has no surplus. The first ready needs 49 words in the
FIFO, and any fixed start-up cost counted in a whole-run mean would push it
over the limit. A start-up of 22 cycles on 4,096 words alone gives 1.672.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle twice as deep (spine edge to outer edge) as it
is wide, at 52% utilization. Utilization counts standard cells, taps and
macros over the core area, without fill or decap. Scan, the clock tree, hold
buffers and repair add 10 to 25% to the synthesized cell area, so the
outline is sized from the synthesized area with a growth factor g::

    core area = (synthesized cell area x g + macro area) / 0.52
    width     = sqrt(core area / 2)
    depth     = 2 x width

The planned estimate is 3,200 um2 of cells and 1,726 um2 of macros (two
256x64 banks of 702 um2, the 64x64 FIFO of 234 um2 and the 64x28 histogram
of 88 um2). Without growth it gives about 69 x 138 um, and with the growth
factor of 1.15 about 72 x 144 um. The trial floorplan took g = 1.15 and
ended at 55.5% after routing, because the routed cell area came to 1.253
times the synthesized one (runs 03 and 04). The outline is fixed at RTL
freeze with g = 1.25, which put the final layout at 51.8%.

.. list-table::
   :header-rows: 1

   * - outline at RTL freeze
     - width (um)
     - depth (um)
     - area (um2)
   * - partition core
     - 64.80
     - 129.60
     - 8,398.1
   * - partition die
     - 69.12
     - 131.76
     - 9,107.3
   * - top die
     - 310.770 (height)
     - 281.502 (width)
     - 87,482.4

The partition's synthesized cell area at freeze is 2,064 um2, and the
SRAMs take 1,726 um2. The floorplan check holds a placed partition to 47 to
53% and a final one to 50 to 54%.

The layout is drawn for the east-side instance, with the spine edge on the
left. West-side instances are the same layout mirrored about the y axis.

.. list-table::
   :header-rows: 1

   * - zone, from the outer edge
     - depth, about
     - contents
   * - outer
     - 30 um
     - sample and DQS input registers, deskew, die PHY output registers
       and the sequencer's PHY side, with no macros
   * - middle
     - 40 um
     - 64x28 histogram against the north edge, loop filter, sequencer,
       FIFO write side, write drain, spare cells for the trim ECO
   * - spine
     - 68 um
     - both 256x64 banks and the 64x64 FIFO side by side along the depth
       against the south edge, spine interface registers

The macros are placed side by side because a bank (42 um) and the FIFO
(28 um) stacked across the width need 74 um with their 2 um halos. Macros
sit flush with the core edge so that no short row lacks taps, with their
pins toward the core-side logic. Spare-cell clusters (about 0.5% of cells)
are spread over the middle zone.

Die PHY pins (``dp_``, about 215) lie on the outer edge and spine pins
(``sp_``, about 250) on the spine edge, on M4 and M6, in the order of the
units behind them. ``dp_clk`` enters at the outer edge and ``core_clk`` at
the spine edge. The partition routes on M1 to M6, and its supply pins are
on M6.

Top
~~~

The top places two columns of four partitions. Ports 2k and 2k+1 form
mirrored pair k, facing each other across a 10 um spine channel, and pair 0
is nearest the south region. Channels between stacked partitions are
4 um wide, and no channel is wider than 10 um. The partitions' outer edges
lie 4 um inside the die's west and east edges. That strip holds one buffer
for each ``dp_`` data port, because a top port must drive or be driven by a
buffer and not only by a block pin, and each top ``dp_`` pin sits level with
the partition pin it feeds. Each of the 1,152 sample inputs also passes a
chain of eight buffers in the strip. The top is signed off through the
partition's timing view, and there the die-PHY budget counts from the clock
at the top's pin, since the top has no register of its own on a port clock,
while the view's hold requirement includes the partition's own clock
insertion of about 180 ps. The chain supplies that hold at the top (the
``dp_dq_samples`` hold went from -118.7 to +19.7 ps at FF, run 06); timed
flat, these inputs have that much hold to spare and keep +772 ps of
setup. A south region about 20 um deep below pair 0
holds the host front end, the E3 and E4 registers, ZQ and the register
block.

.. list-table::
   :header-rows: 1

   * - dimension
     - derivation
     - at the planned 69 x 138 um partitions
   * - width
     - 4 + depth + 10 + depth + 4
     - 294 um
   * - height
     - 20 + 4 x width + 3 x 4, and a 2 um margin at the north edge
     - 310 um

The ``host_``, ``apb_``, ``zq_`` and scan pins and ``core_clk`` lie on the
south edge around the spine, on M5 and M7 at a 0.192 um pitch, between
124.7 and 182.5 um, clear of the power straps. At the frozen outline the
top die is 281.5 x 310.8 um. The ``dp_`` pins lie on the west
and east edges on M4 and M6. The stations sit in the spine channel beside
their pairs. Top signals use M1 to M7, and the long spine wires run on M7
over the partitions' spine zones inside a 30 um band that the top's M7 power
straps keep clear.

Spine timing
------------

The path from station 3's pair pick register (E2) to the south capture
register (E3) crosses about 250 um of spine and is the longest wire path of
the design. Stations 2, 1 and 0 OR their own words into the bus on the way.
The budget below is for the slow corner at 1 GHz. The layout is mirrored
about the y axis, so both orientations give the same partition pin offsets
and the same station-to-south route.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock-to-output of the E2 register
     - 95
   * - 250 um of M7 in four buffered stages of about 60 um, wire included
     - 240
   * - three station OR gates in place of buffers, extra delay
     - 30
   * - setup of the E3 register
     - 25
   * - 5% OCV on the data path
     - 20
   * - 5% OCV on the non-common clock path (about 150 ps each side)
     - 15
   * - clock skew between station 3 and the south region
     - 20
   * - setup uncertainty
     - 30
   * - total
     - 475
   * - slack at 1,000 ps
     - 525

The slack leaves room for a longer route around the south region or a
slower gate at the far end. The E1 to E2 hop is short (the channel wire
and a 2:1 pick), and is covered by the spine port budget below.

Partition port budgets
----------------------

Port budgets count from the mean clock arrival at the partition's
registers. Every ``dp_`` port is given 35% of the port period (583 ps)
outside, as the die PHY is abutted. The top's buffer in the 4 um strip is
part of that share, and the partition registers each ``dp_`` port at its
pins, so its inside share (1,083 ps less uncertainty) is mostly slack.

Both sides register every ``sp_`` port, so each spine crossing is one
register, a pin wire, the channel and one register. The split gives each
side half the cycle.

.. list-table::
   :header-rows: 1

   * - ``sp_`` direction
     - outside, max
     - outside, min
     - inside
     - reason
   * - input
     - 500 ps
     - 30 ps
     - 470 ps
     - The station's clock-to-output and up to 40 um of channel wire take
       about 160 ps at the slow corner. The minimum is the station's
       clock-to-output at the fast corner.
   * - output
     - 500 ps
     - 0 ps
     - 470 ps
     - The channel wire, the 2:1 pick and the station's setup take about
       110 ps. Inside there is only the pin register's clock-to-output and
       its wire.

The inside share is the period less the outside share and the 30 ps setup
uncertainty. The generous split lets the partition place its boundary
registers near the macros without retiming the budgets.

Power and IR drop
-----------------

The partition grid has M1 and M2 rails on every row pair, M3 straps every
10.8 um, M5 and M6 straps every 5.4 um, and its supply pins on M6. The top
adds M7 straps every 5.4 um outside a 30 um band along the spine, M8
straps 1.9 um wide every 6 um and M9 straps 3.6 um wide every 20 um, over
the whole die, joined to the partitions' M6 pins by via stacks. The top is
fed through 16 um bumps 40 um apart in both axes on its M9 straps, standing
for the die grid's connections; sign-off takes each bump as nine points
along the 16 um of strap under it.

The static drop limit of 3% per rail is shared, since the drops of the two
levels add. The partition gets 1.5% and the top 1.5%, 10.5 mV each at the
typical 0.7 V. The SRAM macros are charged 4, 2 and 1 mW for each 256x64,
64x64 and 64x28 macro.

.. list-table::
   :header-rows: 1

   * - item
     - power
     - current at 0.7 V
   * - SRAMs of one partition (2 x 4 + 2 + 1 mW)
     - 11 mW
     - 16 mA
   * - logic and clock tree of one partition (24,000 cells, about
       0.35 uW each)
     - 8 mW
     - 11 mA
   * - one partition
     - 19 mW
     - 27 mA
   * - top's own logic (12,000 cells)
     - 4 mW
     - 6 mA
   * - whole core at ``NUM_PORTS`` = 8
     - 156 mW
     - 223 mA

The first estimate of drop gives about 4 mV in the partition and 3 mV at
the top. The partition's worst point is over the banks next to the spine,
where the density is about three times the logic's and the M6 straps are
fed from one side only because of the spine band. The top's mesh carries
about 4 mA to each feed point. Both figures rest on assumed sheet
resistances and via counts. The sign-off drop analysis with the workload's
activity read 1.25% in the partition (8.8 mV, at 28 mW a partition, of it
22.8 mW charged to the SRAMs) and, at the top, first 3.9% with M8 straps
1.6 um wide every 20 um: most of it was taken in M8 carrying current
sideways between fed M9 columns and in the partitions' M6 pins. With the
grid above, the top reads 1.25% on VDD and 1.42% on VSS at 229 mW. The
SRAM powers are the stated figures, so these drops are estimates.

Clock trees
-----------

The ``core_clk`` tree at the top starts at the south edge and runs as a
trunk up the spine, with a tap at each station that feeds the pair's
``core_clk`` pins and the station registers. The top tree is balanced
against the partitions' own insertion delay, read from their timing views,
so that station and south-region registers are clocked at the partitions'
mean register arrival. Each port clock's tree lies inside its partition,
from the ``dp_clk`` pin on the outer edge.

Every clock pin must see at most 60 ps of slew at the slow corner, not only
at the typical one. The trees are built to that limit at the slow corner,
and the slew at every pin of every tree (buffers, gates and register clock
pins) is checked at each corner and mode right after clock tree synthesis
and on the final layout.

Scan
----

Scan flops replace the flops after the floorplan and are stitched by
location after a first global placement. Each partition has four chains,
two for each clock domain (chains 0 and 1 on ``dp_clk``, 2 and 3 on
``core_clk``), and the top has two of its own, so the top has
2 + 4 x ``NUM_PORTS`` = 34 chains. Where a top chain passes from one clock
to another a lockup latch is inserted. No chain ends on the first stage of
a synchronizer, because that flop can capture a metastable value that would
reach ``scan_out`` with no stage to settle it. Shift runs at 100 MHz on
every clock, and ``scan_en`` gets its own buffer tree.

Sizing
------

The plan is 24,000 cells per partition and 12,000 at the top, 204,000 cells
and 32 SRAM macros at ``NUM_PORTS`` = 8. The port count moves the size most
and may be 4, 6 or 8, always in pairs. It stays at 8 unless the first
synthesis shows that 6 or 4 comes nearer the planned total.

Trim ECO
--------

After sign-off, the duty-correction loop is changed to apply trims only
while ``port_idle`` is 1, one LSB at a time. The change is made by ECO on
the frozen partition database in the one partition master, using the spare
cells of the middle zone, and keeps the outline, pins and SRAM placement.
The top is then reassembled from the new views. The frozen database, its
RTL and its scripts are kept, so that both the frozen design and the ECO
can be rebuilt and signed off.

The RTL change is ``eco/trim_idle_rtl.patch`` and the testbench change
``eco/trim_idle_tb.patch``. The ECO's build copies the frozen RTL,
testbench and models, applies both patches and synthesizes the patched
partition with the frozen synthesis script. No tool computes the functional
patch, so ``scripts/eco_cones.py`` compares the fan-in cone of every
register in the frozen and the patched netlist by its function on random
and skewed values, because synthesis rebuilds many cones that do not
change. Only ``loop_code[5:0]`` and ``step[3:0]`` differ. Their new cones are
copied into the frozen routed database, from the register outputs and ports
that both netlists share, and the old cone cells that nothing else reads
are removed, with ``step_valid``, which the patched RTL no longer has. The
copy takes 67 cells, 11 of them spares of the middle zone, and 56 new cells
are legalized with every frozen cell locked. Only the changed nets are
routed again. The scan chains keep their order, with the removed flop's
link bridged.

The top keeps its frozen database, because the partition keeps its outline,
pins and SRAM placement. It is timed with the patched partition's views,
and its GDS is merged again with the patched partition's GDS. Both levels
have their own sign-off configuration (``signoff/fbc_port_eco.toml`` and
``signoff/fbc_core_eco.toml``) with the same limits and a ``[frozen]``
table: the partition keeps its ports, pins, pin order, outline, placement
and clock tree, with the removed cells listed, and the top keeps every
cell, wire and pin.
