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
spine. The top ``fbc_core`` holds the host front end, a spine station for
each pair, ZQ calibration and the APB3 register block. A four-port
derivative for a smaller package reuses the partition and builds only the
top again (section Four-port derivative).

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
synchronizers and are bounded in the same way. The front end's synchronizer
of each port reset stands in the port's station, and its asynchronous
assertion runs on down the spine to registers that it clears, so the path
from ``dp_rst_n`` to ``core_clk`` at the top is bounded at two core periods.
No clock is divided or
multiplexed. In ``shift`` every clock pin is driven by the tester at
100 MHz, and ``scan_en`` is left free with 3 ns of the test cycle outside,
so that both the shift and the capture cycle after it are timed. Hold
uncertainty is 10 ps on every clock in both modes.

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

The synchronizer's output, and every term built from it, falls at any time
in the period, and cones of different delay can take it at different edges.
It may therefore clear registers, which may also read it, but it reaches no
register or memory write that the same reset does not clear. Logic that
feeds such state takes the reset from one register of its own clock that
samples the synchronizer (``core_reset_seen``, ``port_down_seen``,
``apb_reset_seen``), so that all of it sees the assertion at one edge.
Outputs whose reset value the Interface requires from the first edge keep
the direct reset.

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
its own edges after the pin rises. A register that samples the synchronizer
needs none either, since the synchronizer holds its output low for at least
two edges after the pin rises, however short the pulse.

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
data. Larger values of ``CTRL.rd_latency`` match the controller's
programmed read preamble by holding the pop in a delay line of the front
end before it is sent along the spine, so E0 to E4 stays 4 cycles and the
FIFO read comes ``CTRL.rd_latency`` - 9 cycles later. A pop without credit
is answered from the same delay line at the same latency.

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
over the spine, and a write turn is at most one free bank. A write burst
shorter than its bank leaves the rest unsent: the port clock side drops the
bank's words still in the drain FIFO, and a toggle synchronized to
``core_clk`` makes the drain engine free the bank and move to the other one.
The latency of the write path is not bounded but is the same for every
port.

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
   * - pop to the FIFO read, read pointer advances (E0), at
       ``CTRL.rd_latency`` = 9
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

The restart delay D is therefore 53 core cycles at the minimum read
latency. Every register added on this loop lengthens it, and every port
clock added lowers the ``rd_return`` bound below by one. Each cycle of
``CTRL.rd_latency`` above 9 delays the FIFO read, and so lengthens D, by
one cycle.

Stopped port
~~~~~~~~~~~~

A stopped port holds 64 words, all credited. The continuous form of the
rule gives B <= 128 - 0.6 D, which is 96 words at D = 53. Counted pop by
pop, the 96th pop of a full-rate turn is presented in cycle 157 and needs 32
new words counted by then. New words arrive one every 3.33 cycles, so the
first must be counted by cycle 54. The table gives 53, which leaves one
cycle. Each further port clock of ``rd_return`` costs 1.67 cycles, so the
guarantee holds for ``rd_return`` up to 10 and ``RD_TURN_MAX`` is 96 words.
A read latency of L cycles above 9 adds L - 9 cycles to D, which the
``rd_return`` bound must give back: D = 53 + (L - 9) + 1.67 x
(``rd_return`` - 10) <= 54 allows 10 port clocks at L = 9 and 10, 9 at 11,
8 at 12 and 13, and 7 at 14 and 15.

Streaming port
~~~~~~~~~~~~~~

A port that is still filling when its turn starts has no restart delay but
only its credit S in store. The continuous form gives B <= 2 S. Counted pop
by pop, from the cycle in which ready was decided to the credit check of the
96th pop there are 159 cycles, in which at least 47 new words are counted
in the worst phase of the port clock against the core clock. A 96-word turn
therefore needs S >= 49, and in general a turn of 2 x (S - 1) words is
safe for every credit S and every phase of the two clocks. The count holds
while the S words and the new ones come from one burst. The port's next
burst starts several port clocks after the last one ends, after the
sequencer's spacing and chip enable lead, so a turn that runs past the end
of its burst can meet a zero credit.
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
a short gap. ``host_rd_ready`` shows a turn's end up to three cycles late,
so a turn that starts within three cycles of the previous turn's end on the
same port is outside the guarantee, whichever port the pop that ended it
addressed. Once the gap is at least D, every pop of the earlier turn has
reached the sequencer and its restart has taken effect. The port is then
either streaming or stopped full again, the two cases above, so
``RD_TURN.gap`` must be at least D. D is at most 54 cycles within the
``rd_return`` bound, and ``RD_TURN_GAP`` is 64 cycles.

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
     - at least D, at most 54
   * - ``rd_return`` bound
     - 10 port clocks at ``CTRL.rd_latency`` 9 and 10, 7 at 15
     - first new credit by cycle 54

At another core period
~~~~~~~~~~~~~~~~~~~~~~

The figures above are counted at 1.0 GHz, where a core cycle and a ns
coincide. The host bus and the dies keep their rates in ns at any core
period, so the host pops at most 0.6 words per ns (3 in each 5 ns), and
the stopped and streaming cases hold unchanged in words. The restart delay
is part core cycles and part port clocks: 14 core cycles and 23 port
clocks, 53 ns at 1.0 GHz and about 50 ns at 0.833 ns (run record Core
period probe, run 26). ``RD_TURN_GAP`` counts core cycles, so its reset
value of 64 covers D with 3 to 4 cycles to spare at 0.833 ns, against 11
at 1.0 GHz, and falls below D at a core period under about 0.77 ns. The speed grade
must either accept that margin or program a larger gap.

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
the partition pin it feeds. The ``dp_clk[p]`` pin passes one strip buffer
as well, so clock and data reach the partition pins alike, and both levels
count the die-PHY budgets from the pin. A south region about 20 um deep below pair 0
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
107.8 and 182.5 um (the host and APB pins from 124.7 um), clear of the
power straps. At the frozen outline the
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

Every ``dp_`` port is given 35% of the port period (583 ps) outside, with
a minimum of 0 ps, as the die PHY is abutted. The PHY forwards ``dp_clk``
with the data and launches and captures on the edge at the pin, so these
budgets count from the ``dp_clk`` pin. The top's buffer in the 4 um strip
is part of the outside share. The ``sp_``, scan and shift budgets count
from the mean clock arrival at the partition's registers, since their
clocks come from the balanced core clock network.

Counted from the pin, a sample input must still be stable when its
register is clocked, one whole ``dp_clk`` insertion (about 190 ps at SS,
110 ps at FF) after the edge. Delay cells (HB4xp67) behind each sample
port's buffer, placed beside it, supply that hold time in the partition
itself. The clock tree stage adds them one stage at a time until every
sample pin keeps 30 ps of hold margin at both corners, which takes four
per input (576 per partition). The margin covers the top's own paths from
its pin to the partition's, a strip buffer and a short wire on both the
clock and the data. The inside share of each ``dp_`` input is more than
1 ns, so the delay costs no setup that matters. The registers stay on the
balanced tree. An early branch of the tree for the sample registers would
gain little, because they sit behind the sample clock gate and the logic
that they feed would then need the same hold.

Both sides register every ``sp_`` port, so each spine crossing is one
register, a pin wire, the channel and one register. The station side is
given 600 ps outside and the partition 400 ps, because the station side
also carries the channel wire, the pair's read pick and the top's repair
buffers. The inside share is the period less the outside share and the
30 ps setup uncertainty. The minimum outside is 0 ps on inputs and -25 ps
on outputs, so each output holds 25 ps past the mean edge, since the
stations are clocked slightly after the mean at the fast corner.

The station side's need was measured on the routed top of run 29, at the
slow corner for the maximum and at the fast corner for the minimum, from
the mean ``core_clk`` arrival at the top's registers. For an input it is
the arrival at the partition pin from the station register's clock edge.
For an output it is the path from the pin to the station register with its
setup, or less its hold, and the capture clock's offset from the mean.
``scripts/spine_budget.tcl`` prints these figures for every ``sp_`` pin,
one corner a session.

.. list-table::
   :header-rows: 1

   * - ``sp_`` direction
     - outside, max
     - outside, min
     - inside
     - measured need, max
     - measured need, min
   * - input
     - 600 ps
     - 0 ps
     - 370 ps
     - 229 ps (``sp_ca_data`` of port 6)
     - 36.1 ps (``sp_ca_data`` of port 1)
   * - output
     - 600 ps
     - -25 ps
     - 370 ps
     - 311 ps (``sp_reg_ack`` of port 7)
     - -16.8 ps (``sp_rd_mask`` of port 7)

Every measured need fits the split, with at least 289 ps to spare on a
maximum and 8.2 ps on a minimum (``make spine-budget``).

``sp_reg_ack`` selects the read-back data of a pair in its station, and
synthesis merges it with the core reset into one gate. The top's placement
first put that gate in the south region beside the reset synchronizer, and
the acknowledge ran down the spine and back, needing 701 ps outside on port
7. The flow now gives a gate whose loads all lie in one station to that
station, as it already did for a gate whose inputs all come from one.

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
   * - logic and clock tree of one partition (18,100 cells, about
       0.35 uW each)
     - 6 mW
     - 9 mA
   * - one partition
     - 17 mW
     - 25 mA
   * - top's own logic (12,900 cells)
     - 5 mW
     - 6 mA
   * - whole core at ``NUM_PORTS`` = 8
     - 141 mW
     - 201 mA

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
grid above, the top reads 1.26% on VDD and 1.42% on VSS at 229 mW. The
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

The design is sized at ``NUM_PORTS`` = 8, the largest port count accepted,
with 32 SRAM macros. The port count moves the size most and may be 4, 6 or
8, always in pairs. It stays at 8, since 6 or 4 ports would move the size
further from the specification's estimate.

The counts below come from the frozen RTL, synthesized with the project's
synthesis script and the same inputs as the layout's netlist, but with the
hierarchy kept. Every cell is counted in the unit whose module holds it.
Cells that synthesis places on the border between units, mostly the
inverter that follows each register's inverted output, are counted with the
unit that drives them. The units add up to the flat netlist that the layout
starts from, with the same cells of every type. Registers are flip-flops,
and the SRAM macros are not counted as cells.

.. list-table:: Partition ``fbc_port``, synthesized
   :header-rows: 1

   * - unit
     - registers
     - cells
     - holds
   * - lane deskew
     - 953
     - 5,456
     - for each of the 8 lanes, four 12-bit edge counters, the phase pick,
       PRBS-7 check and 16-bit error counter, and the bit slip with the
       32-bit beat output
   * - duty-correction loop
     - 156
     - 889
     - the current bin's 28-bit sum and the batch held aside, the loop
       filter window and both 6-bit trims, beside the 64x28 histogram SRAM
   * - read FIFO
     - 290
     - 1,124
     - the 32-to-64 packer, a byte-valid code for each of the 64 words,
       Gray pointers with their synchronizers and the credit count, beside
       the 64x64 two-clock SRAM
   * - write staging
     - 738
     - 2,790
     - bank state and addresses for the two 256x64 SRAMs, the 8-entry
       65-bit drain FIFO to the port clock, the 64-to-32 split and DBI
       encode
   * - die sequencer
     - 549
     - 2,100
     - the 16-entry command FIFO from the core clock, command and address
       cycles with their timing counters, FIFO space tracking and the
       read-return delay line
   * - die PHY pin registers
     - 210
     - 661
     - the 144 sample inputs and 66 die PHY outputs registered at the pins,
       and the sample clock gate
   * - spine interface
     - 245
     - 697
     - a register for every ``sp_`` port in both directions, and the
       ready/busy and idle synchronizers
   * - register bridge
     - 267
     - 923
     - the core-side register target, the request and acknowledge
       handshake and the dp-side register file with its counter snapshots
   * - reset synchronizers
     - 10
     - 41
     - five synchronizers, the gating that joins both sides' resets, and
       tie cells
   * - partition
     - 3,418
     - 14,681
     -

.. list-table:: Top ``fbc_core``, synthesized, partitions apart
   :header-rows: 1

   * - unit
     - registers
     - cells
     - holds
   * - host command front end
     - 804
     - 3,107
     - the host pin registers, command and write decode, per-port credits
       and ready flags, read and write turns, the pop delay, and the south
       end of the spine (broadcast register, E3 capture and E4 host
       register)
   * - spine stations, 8:1 read select and write broadcast
     - 1,032
     - 2,136
     - four stations of 258 registers and 534 cells, each with the pair's
       command, write and register broadcast, its 2:1 read pick and OR
       chain stage, and the pair's status and register read-back
   * - ZQ calibration
     - 67
     - 346
     - the successive-approximation search of both 6-bit codes, the settle
       and period counters and the comparator synchronizer
   * - APB3 register block
     - 287
     - 1,046
     - the 32-bit APB3 target, the handshake to the core clock, the top's
       registers and interrupt enables, and the register bus to the
       partitions
   * - reset synchronizers
     - 8
     - 21
     - four synchronizers, their gating and tie cells
   * - top
     - 2,198
     - 6,656
     -

Layout adds cells at both levels. Scan flops replace flops one for one and
add nothing. Taps (1,486 in the partition, 7,133 at the top) and fill
cells are placed but not counted, and no decap cells are used. The counts
are those of the final layouts, as the sign-off figure ``placed_cells``
counts them (standard cells without fill, decap and taps, macros and
partitions apart).

.. list-table:: Cells added in layout
   :header-rows: 1

   * - cells
     - partition
     - top
   * - synthesized
     - 14,621
     - 6,722
   * - clock tree buffers
     - 226
     - 153
   * - hold delay cells at the sample pins (HB4xp67)
     - 576
     -
   * - hold buffers
     - 1,556
     - 1,074
   * - timing and slew repair
     - 516
     - 3,052
   * - port buffers
     - 450
     - 373
   * - die PHY strip, one buffer for each ``dp_`` port
     -
     - 1,712
   * - OR chain rebuilt as two-input gates in the stations
     -
     - 304
   * - spare cells
     - 78
     -
   * - tie cells of SRAM and synchronizer pins
     - 68
     - 19
   * - scan port buffers
     - 8
     - 4
   * - synthesized cells removed
     - -22
     - -181
   * - placed
     - 18,077
     - 13,232

The table's figures are those of run 29, laid out again from the RTL that
mends the port and reset faults and counts the fills of each write bank.
That RTL synthesizes to 60 cells fewer in the partition and 66 more at the
top than the frozen RTL of the unit tables above. At eight ports the design
has 123,690 synthesized cells (8 x 14,621 + 6,722) and 157,848 placed cells
(8 x 18,077 + 13,232).
Before the die-PHY budgets counted from the pin, the top carried 9,216
delay buffers in its edge strips in place of the 576 delay cells that each
partition now holds, and the placed total was 165,191.

The design misses the specification's estimate of 24,000 cells a partition,
12,000 at the top and 204,000 in all. Synthesized in run 29, the partition
is 9,379 cells (39%) and the top 5,278 cells (44%) below it, and the placed
total is 46,152 cells (22.6%) below 204,000. Every unit holds what the
specification's function names, at the widths it states, so the gap lies
in the estimate, whose basis the specification does not give. Storage does
not account for it. The four SRAMs of a partition hold 38,656 bits, more
than the estimate counts cells, so the estimate must already have taken
them as macros. The logic maps compactly, with AND-OR and OR-AND gates
(AO32, OA332 and the like) making up 30% of the partition's cells in
run 29 and taking a whole select term each. No logic is added to reach the
estimate.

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
copy takes 65 cells in run 29, 11 of them spares of the middle zone, and
the 54 new cells are legalized with every frozen cell locked. Only the
changed nets are routed again. The scan chains keep their order, with the
removed flop's link bridged.

The top keeps its frozen database, because the partition keeps its outline,
pins and SRAM placement. It is timed with the patched partition's views,
and its GDS is merged again with the patched partition's GDS. Both levels
have their own sign-off configuration (``signoff/fbc_port_eco.toml`` and
``signoff/fbc_core_eco.toml``) with the same limits and a ``[frozen]``
table: the partition keeps its ports, pins, pin order, outline, placement
and clock tree, with the removed cells listed, and the top keeps every
cell, wire and pin.

Four-port derivative
--------------------

The smaller package places eight dies behind four die ports, with the same
host bus, clocks and budgets. Its core is ``fbc_core`` at ``NUM_PORTS`` =
4, built from the same RTL, constraints and flow scripts as the eight-port
top. The partition after the trim ECO is used unchanged as a hard macro,
with the GDS, LEF, Liberty views and database of its ECO configuration
``fbc_port-eco``, and only the top is synthesized and laid out again. The
port count reaches the RTL as the macro ``FBC_NUM_PORTS`` (default 8), which
sets ``NUM_PORTS`` of ``fbc_core``, and synthesis and simulation set it to 4.
The top is signed off as ``fbc_core-p4`` (``signoff/fbc_core_p4.toml``),
which includes the top's limits unchanged. The eight-port product keeps
the sizing of section Sizing.

Outline
~~~~~~~

The top places two mirrored pairs along a spine half as long. Ports 0 and 2
lie in the west column, mirrored about the y axis (MY), and ports 1 and 3 in
the east column (R0). The south region and its ``host_``, ``apb_``, ``zq_``,
scan and ``core_clk`` pins at the spine's south end are those of eight
ports. The flow computes the outline from the partition's abstract
(131.76 x 69.12 um in the top's axes) with the same formulas at every port
count. The strips and the spine channel are rounded to the placement site
(0.054 um), the south region and the pair pitch up to the pin grid
(0.192 um), and the die height up to a whole row (0.270 um)::

    pair pitch = partition width + 4 um stacked channel
    die width  = 2 x strip + 2 x partition depth + spine channel
    die height = south region + (pairs - 1) x pair pitch
                 + partition width + 2 um north margin

.. list-table::
   :header-rows: 1

   * - figure (um)
     - four ports
     - eight ports
   * - edge strip, spine channel, stacked channel
     - 3.996, 9.990, 4.032
     - 3.996, 9.990, 4.032
   * - south region, pair pitch
     - 20.160, 73.152
     - 20.160, 73.152
   * - pair origins (y)
     - 20.160 and 93.312
     - 20.160 to 239.616
   * - die
     - 281.502 x 164.700
     - 281.502 x 310.770

The width is unchanged. The height is 20.160 + 73.152 + 69.120 + 2 =
164.432 um, rounded up to 610 rows. Every channel is at most 10 um wide,
and the floorplan stops with an error when the spine or a stacked channel
is wider. The strips hold 856 die PHY buffers, one for each ``dp_`` port
(1,712 at eight ports). Top signals use M1 to M7 as at eight ports, with
the long spine wires on M7 inside the 30 um band.

Timing and clocks
~~~~~~~~~~~~~~~~~

The far station is now that of pair 1. Its E2 to E3 path is two pair
pitches (146 um) shorter than station 3's at eight ports, about 105 um of
spine. With two stations, synthesis folds the OR of the stations into the
gate in front of each E3 register, so the layout flow has no chain of
station gates to build, and each station's 72-bit pick bus runs on its own
to the south region. The spine beside pair 0 therefore carries two copies
of the bus where the eight-port spine carries one, which the 10 um channel
routes without a violation. On the final layout of run 29 the path from
station 1 has 578 ps of setup slack at SS in the flow's own timing, against
about 525 ps planned for station 3 at eight ports, and the top's worst
setup slack is +176.2 ps in sign-off and in flat timing.

The read path keeps 4 core cycles from the FIFO read to the host pins
(E0 to E4) from every port, and ``RD_LATENCY`` stays 9 cycles. The pipeline
is the same register for register, the shorter spine only widens the margin
of one stage, and the controller's read preamble is programmed as for eight
ports, so there is no reason to change the host timing. Section Read turns
counts registers and clock periods, not distance, so ``RD_TURN_MAX``,
``RD_READY_WORDS``, ``RD_TURN_GAP`` and the restart delay of 53 cycles hold
unchanged, and two streaming ports still fill the host bus.

The ``core_clk`` trunk runs up the spine as at eight ports, with taps at two
stations in place of four, and is balanced against the insertion read from
the ECO partition's timing views. The port clocks ``dp_clk0`` to
``dp_clk3`` have their trees inside the partitions. The 60 ps slew limit is
checked at every pin of the trees on the final layout at each corner and
mode.

The port budgets are those of section Partition port budgets at both levels,
because the partition is unchanged and the top's interfaces keep their
clocks and references. The top has 2 + 4 x 4 = 18 scan chains, four in each
partition and two of its own.

Power and size
~~~~~~~~~~~~~~

The top keeps the straps of section Power and IR drop, with M7 every 5.4 um
outside the 30 um spine band, M8 every 6 um and M9 every 20 um. It is fed
through 16 um bumps 40 um apart in both axes, with VDD columns at
x = 12 + 40 i, VSS columns at x = 22 + 40 i and rows centred at
y = 20 + 40 j. Each bump is taken as nine points 2 um apart along the M9
strap under it, for every bump whose pad lies inside the die. The die then
holds 7 columns of each rail (x up to 252 and 262 um) and 4 rows (y up to
140 um), 28 bumps a rail against 56 at eight ports. The list is generated
from the final layout's M9 straps by ``scripts/bump_sources.py`` into
``signoff/fbc_core_p4_bumps.toml``.

The drop limit is split as at eight ports, with 1.5% per rail at the top
and 1.5% in the partition. The SRAMs are charged 4, 2 and 1 mW for each
256x64, 64x64 and 64x28 macro, as at eight ports, and there are half as
many (16). The sign-off run of the derivative (run 29) counts each
partition instance with the 28.22 mW of the partition's own sign-off run
and takes 115.4 mW for the core, of which 2.5 mW are the top's own cells.
That is 165 mA at 0.7 V, or 5.9 mA for each bump of a rail, the same as at
eight ports (229.4 mW over 56 bumps). The north row of bumps lies at
y = 140 um, 22 um below the top of pair 1, where at eight ports it lay
9 um below the top of pair 3, so the north partitions are fed from
farther. The drop is largest there, over port 2 at (69.9, 126.1) um:

.. list-table::
   :header-rows: 1

   * - rail
     - four ports (run 29)
     - eight ports (run 29)
     - share
   * - VDD
     - 1.216% (8.51 mV)
     - 1.257% (8.80 mV)
     - 1.5%
   * - VSS
     - 1.426% (9.98 mV)
     - 1.420% (9.94 mV)
     - 1.5%

The specification's estimate for four ports is 4 x 24,000 + 12,000 =
108,000 cells. The derivative places 80,370 cells (4 x 18,092 in the
partitions after the trim ECO and 8,002 at the top), 25.6% below the
estimate, with 63,164 from synthesis (4 x 14,644 + 4,588). The top's own
cells shrink with the port count (8,002 against 13,232 placed at eight
ports), since the strips, spine stations and per-port front-end state
halve. At eight ports the design has 123,690 synthesized and 157,848
placed cells against 204,000 (run 29).

Metal ECO of the error counters
-------------------------------

With ``DSK_CTRL.prbs_check`` set, the released partition counts the
mismatches of the two training bursts as link errors. The change that
section Error counters after the metal ECO of the Interface chapter asks
for is made on the released partition after the trim ECO, whose base
layers are taken as released. It may change metal and vias only, and as
few masks as it needs. The RTL change is ``eco/prbs_training_rtl.patch``
and the testbench change ``eco/prbs_training_tb.patch``, both applied after
the trim ECO's patches to a copy of the frozen sources. The frozen RTL and
the trim ECO's patches stay as released.

Change at gate level
~~~~~~~~~~~~~~~~~~~~

The eight lanes share one check enable, the output of an AND2 (``_18384_``)
of ``prbs_check`` and ``valid_2``, each taken through an inverter from its
register's QN. ``train_2``, the burst's training flag held from its first
byte, is a register whose QN is the inverted flag that the new term needs.
One input of the AND gate now comes from a spare MAJx2, the majority of
that input, ``train_2``'s QN and the cluster's tie-low net, which is the AND
of the first two. AND(``prbs_check``, ``valid_2`` and not ``train_2``) is
the same term, so either input serves. No cell is added, removed, moved or
resized, and the fill stays as released. The edit is
``flow/metal/edit.tcl``, a stage on the released routed database, which
finds the registers, the inverters and the AND gate by name and connection.

The nets that the edit routes again (the chosen input, the spare's tie
net, the new enable and the branch of ``train_2``) keep to M2 to M4, and
the edit passes over an input or a spare whose tie net already reaches a
held layer. It takes the nearest unused majority spare and the load pin of
``train_2`` nearest to it, and where the router leaves a marker or moves
another net's wires it starts again from the released database with the
next load pin, then the next spare. Every other net's wires are compared
before and after.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - input taken through the spare
     - ``prbs_check`` (``_07087_``), routed on M2 and M3 as released
   * - spare
     - ``spare_5_11`` (MAJx2) of cluster 5, at (96.444, 46.710) um, the
       second-nearest, 11.91 um (Manhattan, centre to centre) from the AND
       gate; with the nearest, ``spare_4_11`` at 6.99 um, the router left
       markers on each of the three load pins of ``train_2`` nearest to it
   * - branch of the ``train_2`` net (``_03364_``)
     - from its second-nearest load pin, the scan input of ``valid_2``,
       14.85 um from the spare; on the nearest pin the router left four
       markers
   * - nets with new wires
     - ``_07087_``, ``deskew_check_enable`` (new), ``_03364_``,
       ``spare_5_low`` (the tie net)
   * - other nets moved
     - none

The ``train_2`` net runs on M4 to M6 past the spare. The router joins a new
pin to the nearest wire of its net, so the edit routes the branch as a net
of its own while the net's released wires are held aside, and then appends
the branch to them.

Masks
~~~~~

The masks are compared layer by layer by ``scripts/gds_layers.py``, from
the released and the new GDS of each configuration. In the partition V1,
M2, V2, M3, V3 and M4 change, within 11.6 x 10.3 um between the AND gate,
the spare and the branch's load pin. Every base layer, V0, M1, V4, M5, V5
and M6 are held. V3 and M4 change because the router takes each of the
four nets up to M4, the highest layer that the edit may use. The tops
change in the same six masks, inside the partition's cell, and their own
wiring is unchanged. The figures are those of run 29.

Timing
~~~~~~

The changed path starts at ``train_2`` or ``prbs_check`` and ends at the
lanes' ``check_total`` registers, one port clock later. At the end of the
edit stage its setup slack is +805.3 ps at SS and +1,235.3 ps at FF, and
its hold slack +296.1 ps at SS and +133.5 ps at FF, so no buffer is needed. The
partition's worst slacks are those of the frozen partition after the trim
ECO.

Reach of a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition has six spare clusters in its middle zone, each of twelve
combinational cells (two INVx2, a BUFx2, two NAND2x2, two NOR2x2, an
AOI21x1, an OAI21x1, an AO21x1, an XOR2x1 and a MAJx2) beside a tie-low
cell. After both ECOs 12 of the 72 are in use. A metal-only change can
therefore rewire or gate existing signals of the partition with a few
gates. It cannot add a clocked, scan-tested register. A fix that needs a
register, a pipeline stage or a synchronizer needs new base layers,
because no cluster holds a flip-flop. The top holds no spare cells, so a fix in the host front end,
the APB register block, ZQ calibration or the spine stations also needs new
base layers. The clusters stand in two columns at x = 89 to 97 um, so logic
at the outer edge (the sample registers) lies up to 40 um (Manhattan) from
the nearest spare, and a fix there pays that wire at the port clock. These are limits of the released design.
