Interface
=========

This chapter gives every port and register of the retiming core at both
levels, with the behaviour seen at them. It is written to be verified from.
Times are in cycles of the named clock, and a figure in core cycles stays
a count of core cycles at any core period. The rates of the host bus and of
the dies do not change with the core clock and are given in ns. ``P``
stands for ``NUM_PORTS`` (4 to
8, even, default 8), and ``p`` for a port number from 0 to P-1. Die ``d``
(0 to 2P-1) is chip enable ``d mod 2`` of port ``d / 2``.

Four-port derivative
--------------------

The four-port core is this design at P = 4. The port count is given to the
RTL by the macro ``FBC_NUM_PORTS`` (default 8), which sets ``NUM_PORTS`` of
``fbc_core``. The partition's ports are the same at every P. At the top,
the ports that carry a field for each port, and the scan ports, take the
widths below. Every other port keeps its width.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - width at four ports
   * - ``dp_clk``, ``dp_rst_n``, ``host_ca_ready``, ``host_wr_ready``,
       ``host_rd_ready``, ``dp_ca_valid``, ``dp_ca_cle``, ``dp_ca_ale``,
       ``dp_dq_oe``
     - P
     - 4
   * - ``host_rb_n``, ``dp_rb_n``, ``dp_ce_n``, ``dp_re_toggle``,
       ``dp_dqs_toggle``
     - 2P
     - 8
   * - ``dp_dbi_out``
     - 4P
     - 16
   * - ``dp_dqs_trim``, ``dp_re_trim``
     - 6P
     - 24
   * - ``dp_ca_data``
     - 8P
     - 32
   * - ``dp_dqs_samples``
     - 16P
     - 64
   * - ``dp_dq_out``
     - 32P
     - 128
   * - ``dp_dq_samples``
     - 128P
     - 512
   * - ``scan_in``, ``scan_out``
     - 2 + 4P
     - 18

``host_ca_die`` (4 bits), ``host_wr_port`` and ``host_rd_port`` (3 bits
each) keep their widths, so the host can address port numbers 4 to 7
(dies 8 to 15), which do not exist at four ports. The register pages of
those port numbers lie at 0x600 to 0x7FF. Each such access is answered by
the rule of its section, and changes no state other than the one named.

.. list-table::
   :header-rows: 1

   * - access to port number 4 to 7
     - outcome
   * - command entry (`Command entries`_)
     - The entry is refused. ``host_ca_err`` pulses two cycles after the
       entry was presented, the bit ``CA_REFUSED`` of the port is set in
       ``STATUS``, and nothing reaches the port.
   * - write word (`Write turns`_)
     - The word is discarded and sets ``WR_REFUSED`` of its port number in
       ``STATUS`` two cycles after it was presented. No error signal is
       given at the pins, and the turns of the other ports go on.
   * - pop (`Read turns`_)
     - The pop returns ``host_rd_err`` at the same latency in place of
       ``host_rd_valid``, with zero data and mask, sets ``POP_NO_CREDIT``
       of the port in ``STATUS``, and takes no word from the FIFO. Like
       every pop to another port, it ends the read turn of the port popped
       before it.
   * - APB read or write at 0x600 to 0x7FF (`APB interface (top,
       apb_clk)`_)
     - It counts as an access to a port that does not exist, so
       ``apb_pslverr`` is 1 with ``apb_pready``. A read returns zero, no
       register is written and no request reaches a partition.

A ``STATUS`` bit set in this way raises ``host_irq`` when it is enabled in
``IRQ_EN``, as every other bit does.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - function
   * - ``core_clk``
     - both
     - core clock, 1.0 GHz; host side, spine, FIFO read side, write staging
   * - ``dp_clk`` / ``dp_clk[p]``
     - partition / top
     - port clock of port p, 600 MHz (1.667 ns); deskew, duty loop,
       sequencer, FIFO write side, write drain
   * - ``apb_clk``
     - top
     - APB clock, 100 MHz
   * - ``core_rst_n``
     - both
     - core reset, active low
   * - ``dp_rst_n`` / ``dp_rst_n[p]``
     - partition / top
     - reset of port p's port-clock domain, active low
   * - ``apb_rst_n``
     - top
     - APB reset, active low

The clocks are asynchronous to each other. Each reset is asserted
asynchronously at its pin and released through a two-flop synchronizer of
its own domain. The behaviour of each reset is given under `Resets`_.

Host PHY interface (top, ``core_clk``)
--------------------------------------

Every ``host_`` input is registered at the pins, and every ``host_`` output
comes straight from a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``host_ca_valid``
     - in
     - 1
     - a command entry is presented
   * - ``host_ca_die``
     - in
     - 4
     - target die d
   * - ``host_ca_type``
     - in
     - 2
     - 0 command cycle, 1 address cycle, 2 read burst, 3 write burst
   * - ``host_ca_data``
     - in
     - 16
     - command or address byte in bits 7:0 (bits 15:8 zero); for a burst,
       its length in bytes (even, 2 to 65,534)
   * - ``host_ca_ready``
     - out
     - P
     - port p takes a command entry
   * - ``host_ca_err``
     - out
     - 1
     - pulse: the entry presented two cycles earlier was refused
   * - ``host_wr_valid``
     - in
     - 1
     - a write word is presented
   * - ``host_wr_port``
     - in
     - 3
     - target port of the write turn
   * - ``host_wr_data``
     - in
     - 64
     - write word; byte 0 in bits 7:0 goes to the die first
   * - ``host_wr_last``
     - in
     - 1
     - last word of the write turn
   * - ``host_wr_ready``
     - out
     - P
     - port p has a free bank for a whole write turn
   * - ``host_rd_pop``
     - in
     - 1
     - read one word of the current read turn
   * - ``host_rd_port``
     - in
     - 3
     - port of the pop
   * - ``host_rd_ready``
     - out
     - P
     - port p can serve a whole read turn
   * - ``host_rd_valid``
     - out
     - 1
     - a read word is presented, exactly ``RD_LATENCY`` cycles after its pop
   * - ``host_rd_data``
     - out
     - 64
     - read word; byte 0 in bits 7:0 came from the die first
   * - ``host_rd_mask``
     - out
     - 8
     - valid bytes of the word (0x03, 0x0F, 0x3F or 0xFF)
   * - ``host_rd_err``
     - out
     - 1
     - the pop had no credit; data and mask are zero
   * - ``host_rb_n``
     - out
     - 2P
     - ready/busy of die d, synchronized to ``core_clk``
   * - ``host_irq``
     - out
     - 1
     - level: some bit of ``STATUS`` is set and enabled in ``IRQ_EN``

Command entries
~~~~~~~~~~~~~~~

An entry presented with ``host_ca_valid`` is taken when its port exists, is
up (see `Resets`_) and shows ``host_ca_ready``. Otherwise it is refused:
``host_ca_err`` pulses two cycles after the entry was presented, the bit
``CA_REFUSED`` of the port is set in ``STATUS``, and nothing reaches the
port. ``host_ca_ready[p]`` falls when the port's command FIFO (16 entries)
has no free place that the front end has not already spent, while the port
is down, and while the ZQ injector owns the port. The ready outputs come
from registers and cannot see an entry or turn presented in the same cycle,
so while a single free command place or bank remains, its ready is shown
only in every other cycle.

Entries of one port reach the die strictly in the order presented. Entries
of different ports are independent. Command and address cycles become die
command and address cycles. A read burst makes the die send the given number
of bytes into the port's read FIFO. A write burst sends the given number of
bytes from the oldest filled write bank to the die. The host must issue the
die's own commands around a burst, and must wait for ready/busy itself.

Write turns
~~~~~~~~~~~

A write turn is the words presented with ``host_wr_valid`` for one port from
the first word up to and including the word with ``host_wr_last``. A turn
holds 1 to 256 words and fills one write bank of the port. A bank is filled
at its turn's last word or its 256th word, whichever comes first. The turn
is accepted when ``host_wr_ready[p]`` was 1 in the cycle of its first word
and the port is still up, and is refused whole otherwise, even while a free
bank remains. A port has two banks. A bank is free again when its last word
has left it for the port clock side, so at most the 8 words of the drain
FIFO are still on their way to the die. ``host_wr_ready[p]`` is 1 while a
free bank remains that no accepted turn has claimed, the port is up and no
aborted turn of that port is open.

A turn is aborted when the port goes down during it. A refused or
aborted turn's remaining words up to ``host_wr_last`` are discarded, and
``WR_REFUSED`` of the port is set in ``STATUS``. Words past the 256th of a
turn are discarded and set ``WR_REFUSED`` too. A word addressed to a port
that does not exist is discarded and sets ``WR_REFUSED`` of its port
number, and it has no effect on the turns of other ports. The words of an
aborted turn that had reached the bank are dropped with the bank. Words of
turns to different ports may be interleaved cycle by cycle. A turn to port p
started while an earlier turn to p is still open continues that turn.

A write burst entry takes the oldest filled bank, and waits until a bank is
filled. Its bytes are the first bytes of the bank's words, in order. If the
burst is shorter than the words in the bank, the rest of the bank is dropped
without being sent, and the bank is free again at once: ``host_wr_ready[p]``
counts it from at most the eighth ``core_clk`` edge after the port clock
edge that drives the burst's last ``dp_dqs_toggle``. If the burst is longer,
it ends early at the bank's last word, ``DATA_SHORT`` is set in the port's
``SEQ_STATUS``, and the bank is freed as usual.

Read turns
~~~~~~~~~~

A read burst fills the port's read FIFO (64 words of 64 bits) at the die's
rate of 4 bytes a port clock, 0.3 words per ns. Each burst starts on
a word boundary. Its last word carries only the burst's remaining bytes, and
``host_rd_mask`` shows which. The front end holds a credit count for each
port, the words in the FIFO not yet popped.

A read turn is a sequence of pops to one port with no pop to another port in
between. A pop may come in any cycle. A pop to a port with credit returns
the next word of that port, ``host_rd_valid`` being 1 exactly
``RD_LATENCY`` cycles after the pop was presented. A pop to a port with no
credit, or to a port that does not exist, returns ``host_rd_err`` at the
same latency in place of ``host_rd_valid``, with zero data and mask, sets
``POP_NO_CREDIT`` of the port in ``STATUS``, and takes no word from the
FIFO. No word is lost or repeated by such a pop. ``CTRL.rd_latency`` may
be changed only while no pop is in flight.

``host_rd_ready[p]`` is 1 when the port is up, its credit is at least
``RD_READY_WORDS`` (``RD_TURN.ready_words``), and port p's last turn ended
at least ``RD_TURN_GAP`` (``RD_TURN.gap``) cycles ago. A turn ends when a
pop to another port is presented, and ``host_rd_ready[p]`` shows that end
up to three cycles later. A turn of at most
min(``RD_TURN_MAX``, 2 x (``RD_READY_WORDS`` - 1)) words that starts
while ``host_rd_ready[p]`` is 1, at least three cycles after port p's
previous turn ended, and whose pops come no faster than the host bus, at
most 3 in each successive 5 ns (3 in any 5 consecutive cycles at 1.0 GHz),
never meets a zero credit up to the pop of the last word of the read
burst that the die is sending when the turn starts, if every word in the
FIFO at that moment belongs to that burst. This holds for
``SEQ_TIMING1.rd_return`` up to the bound below and for ``RD_TURN.gap`` of
at least the restart delay D, which is at most 54 core cycles at 1.0 GHz
within that bound. The derivation of the figures is in the plan, section
Read turns.

.. list-table::
   :header-rows: 1

   * - ``CTRL.rd_latency``
     - 9, 10
     - 11
     - 12, 13
     - 14, 15
   * - ``rd_return`` bound (port clocks)
     - 10
     - 9
     - 8
     - 7

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``RD_TURN_MAX``
     - 96 words
   * - ``RD_READY_WORDS`` (reset value)
     - 49 words
   * - ``RD_TURN_GAP`` (reset value)
     - 64 core cycles
   * - ``RD_LATENCY`` (reset value, minimum)
     - 9 core cycles

Two ports that stream read bursts and are popped in alternate turns of
``RD_TURN_MAX`` words fill the host bus: one word every 1.667 ns, which is
1.667 core cycles at 1.0 GHz.

APB interface (top, ``apb_clk``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
   * - ``apb_paddr``
     - in
     - 12
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each

APB3 with word addresses (``apb_paddr[1:0]`` ignored). Every access takes
at least three ``apb_clk`` cycles of access phase, since each crosses to
``core_clk``, unless a core reset ends it. ``apb_pslverr`` is 1 with
``apb_pready`` for: an address with no register, an access to a port that
does not exist or is down, an access held when the core reset is asserted,
and an access that starts while the core reset is in force. The APB side
sees the assertion of the core reset at its second rising edge, so an
access answered before that edge completes normally. ``apb_pready`` stays
0 while the APB reset is in force. A read that ends with an error returns zero.
`Outputs in reset`_ gives the APB outputs in each cycle of a reset.

ZQ interface (top)
------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``zq_comp``
     - in
     - 1
     - comparator, asynchronous: 1 when the leg under calibration is
       stronger than the reference
   * - ``zq_cal_en``
     - out
     - 1
     - calibration in progress, leg connected to the reference
   * - ``zq_cal_pd``
     - out
     - 1
     - 0 pull-up leg, 1 pull-down leg
   * - ``zq_pu_code``, ``zq_pd_code``
     - out
     - 6 each
     - drive-strength codes of the host-side drivers

A calibration runs when ``ZQ_CTRL.start`` is written with 1, and every
``ZQ_CTRL.period`` x 65,536 core cycles when the period is not zero. A start
written during a calibration runs one more calibration after it. A
calibration searches the pull-up code and then the pull-down code by
successive approximation, most significant bit first. The bit under test is
set, the code is held for ``ZQ_CTRL.settle`` x 16 + 1 core cycles, and in
the last of them the bit is cleared again if the synchronized comparator
reads 1. During the search the code under test is driven on its output. The
other code keeps its last result. ``zq_cal_en`` is 1 from the first step to
the last; ``zq_cal_pd`` selects the leg. After the search ``ZQ_STATUS.done``
is set.

The codes keep their values across a core reset or an APB reset alone. They
return to 32 only while both resets are asserted, as at power-on, from the
second ``core_clk`` edge at which both are. A reset counts as asserted here
from the first ``core_clk`` edge at which its pin is low up to the edge
before the second one at which the pin is high again, where its
synchronizer releases. A core and an APB reset whose pins miss each other
by less than that also return the codes to 32.

With ``ZQ_CTRL.die_zq`` set, each calibration then visits the ports once, in
order of port number, and sends a ZQ short calibration (command 0xD9 and
address 0x00, to chip enable 0 and then 1) to each port that at that moment
is up, has ``PORT_STATE.idle`` at 1 and all 16 command places free, and has
no write turn or read turn open. A read turn stays open until a pop to
another port. A port that fails any of these when it is visited gets nothing
in that calibration. While the injector visits a port, ``host_ca_ready`` of
that port is 0, and a host entry presented then is refused as above.

Scan ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - width
   * - ``scan_en``
     - both
     - 1
   * - ``scan_in``, ``scan_out``
     - partition
     - 4 each (chains 0 and 1 on ``dp_clk``, 2 and 3 on ``core_clk``)
   * - ``scan_in``, ``scan_out``
     - top
     - 2 + 4P each: chains 0 and 1 of the top's own flops, then 4p+2 to
       4p+5 for the chains of partition p

The RTL ties ``scan_out`` low. The chains are stitched in the layout.

Die PHY interface (``dp_clk`` of the port)
------------------------------------------

At the top each ``dp_`` port below is a vector of P times its width, port p
in bits ``p*W`` up to ``p*W+W-1``. Every ``dp_`` input is registered at the
partition pins, and every ``dp_`` output comes straight from a register.

The die PHY forwards ``dp_clk`` with the data. It launches the inputs below
and captures the outputs on the ``dp_clk`` edge as it leaves the PHY, so
the budgets of these ports count from the clock at the pin, not from the
clock at the registers. The PHY takes 35% of the port period (583 ps)
outside in each direction, with a minimum of 0 ps, and the block meets
setup and hold with the rest.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``dp_dq_samples``
     - in
     - 128
     - DQ samples of one port clock, bit ``16*lane + 4*ui + phase``; UI 0
       is the earliest
   * - ``dp_dqs_samples``
     - in
     - 16
     - DQS samples, bit ``4*ui + phase``
   * - ``dp_rb_n``
     - in
     - 2
     - ready/busy of chip enables 0 and 1, asynchronous
   * - ``dp_ce_n``
     - out
     - 2
     - chip enables
   * - ``dp_ca_valid``
     - out
     - 1
     - a command or address cycle in this port clock
   * - ``dp_ca_cle``, ``dp_ca_ale``
     - out
     - 1 each
     - cycle type
   * - ``dp_ca_data``
     - out
     - 8
     - command or address byte
   * - ``dp_re_toggle``
     - out
     - 2
     - one RE cycle (two bytes) for UIs 0 and 1 (bit 0) and 2 and 3 (bit 1)
   * - ``dp_dq_out``
     - out
     - 32
     - write data, byte ``ui`` in bits ``8*ui`` up
   * - ``dp_dbi_out``
     - out
     - 4
     - DBI flag of each UI's byte
   * - ``dp_dqs_toggle``
     - out
     - 2
     - one DQS cycle (two bytes) for UIs 0 and 1 and for UIs 2 and 3
   * - ``dp_dq_oe``
     - out
     - 1
     - DQ and DQS driven by the PHY
   * - ``dp_dqs_trim``, ``dp_re_trim``
     - out
     - 6 each
     - DQS receive and RE drive trim codes

Read data
~~~~~~~~~

Each RE cycle asked for by ``dp_re_toggle`` in port clock ``t`` returns two
bytes whose samples arrive in port clock ``t + RD_RETURN`` (port register
``SEQ_TIMING1``), moved earlier by the lane's skew of 0 to 7 UI.
``RD_RETURN`` is set for the latest lane. The lane deskew takes for
each lane one of the four phases and delays the lane by its slip of 0 to 7
UI, so that a lane whose bit of UI ``u`` of port clock ``t + RD_RETURN``
arrives ``k`` UI early is read correctly with slip ``k``. The deskewed bytes
of each RE cycle go to the read FIFO in order, unless training is on.

Phase pick. While ``DSK_CTRL.train`` is set, the first read burst trains the
phases. For each lane and each of its four phase boundaries (boundary b
between phase b and b+1 of a UI, boundary 3 between phase 3 and phase 0 of
the next UI), a 12-bit saturating counter counts the UIs of the burst's
returned data in which the two samples differ. At the burst's end each
lane's phase becomes ``(b + 2) mod 4`` for the boundary b with the highest
count (the lowest b of equal counts), and the counters clear.

Bit slip. The second burst in training trains the slips. The die sends the
PRBS-7 pattern on every lane: a 7-bit register starts at all ones, and each
UI's bit is bit 6 XOR bit 5 of the register, which is then shifted left by
one with that bit in. The lane's slip becomes the lowest k from 0 to 7 for
which every bit of the burst matched the pattern; a lane with no such k
keeps its slip and sets its bit in ``DSK_STATUS.fail``. Training then ends:
``DSK_CTRL.train`` clears and ``DSK_STATUS.trained`` is set. Bursts read
in training put no words into the FIFO and give no credit.

A write of ``DSK_CTRL`` with ``train`` set clears ``DSK_STATUS``. While
training runs, such a write continues it where it is. A write with
``train`` at 0 ends it, but a training burst in progress still completes
its step and sets the phases, or the slips and ``DSK_STATUS``. A write that takes
effect in the port clock in which training ends wins, and that training's
results do not reach ``DSK_STATUS``, although the phases and slips are set.

Error counters. While ``DSK_CTRL.prbs_check`` is set, every deskewed bit of
every read burst is compared with the PRBS-7 pattern restarted at the
burst's first byte, and each mismatch adds one to the lane's 16-bit
saturating counter. Writing ``DSK_ERR_CLEAR`` clears all eight.

Write data and DBI
~~~~~~~~~~~~~~~~~~

Write bytes go out four a port clock in order, two UIs for each bit of
``dp_dqs_toggle``. With ``SEQ_CTRL.dbi`` set, a byte with more than four
zero bits is sent inverted with its DBI flag 1; otherwise the flag is 0.

Command cycles and timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer takes entries from the command FIFO in order. A command or
address cycle drives ``dp_ca_valid`` for one port clock, with ``dp_ce_n``
low for the entry's die from ``SEQ_TIMING0.t_ce`` port clocks before the
first cycle to the end of the entry's last data byte or cycle. Between two
cycles there are at least ``SEQ_TIMING0.t_ca`` port clocks, between a cycle
and the first byte of a burst at least ``t_ca_data``, and between a burst's
last byte and the next cycle, or the next burst's first byte, at least
``t_data_ca``.

The sequencer adds no port clock to these spacings and the chip enable
lead when the next entry is already waiting. An entry counts as waiting
when the host port took it at least 40 ns before the last cycle or byte of
the entry ahead of it on the same port. The port clocks between the two
are then exactly:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - port clocks between
   * - a command or address cycle
     - the next cycle
     - the larger of ``t_ca`` and ``t_ce`` + 2
   * - the last RE cycle of a read burst, or the last DQS cycle of a
       write burst
     - the next cycle
     - the larger of ``t_data_ca`` and ``t_ce`` + 2

A port clock between counts when neither of the two is driven in it. The
first byte of a burst can wait longer, for FIFO room or for the words of a
filled bank, so only its lower bounds are fixed.

A read burst of B bytes sends B/2 RE cycles, two per port clock, pausing
while the FIFO has no room for the words the burst still owes. A write burst
sends its bytes at four a port clock, pausing while the bank's words have
not yet reached the port clock side.

``port_idle`` (internal, ``dp_clk``) is 1 when the command FIFO is empty,
no entry is in progress, and every byte asked for by an RE cycle has
passed the deskew and been written to the FIFO or dropped. It falls when
the sequencer takes an entry, at least ``TRIM_SETTLE`` = 4 port clocks
before that entry's first RE or DQS edge. ``SEQ_STATUS.idle`` shows it.

Duty-correction loop
~~~~~~~~~~~~~~~~~~~~

During returned data of a read burst, each port clock's 16 DQS samples give
a duty error, the samples at 1 less the samples at 0 (from -16 to 16). The
errors are summed, whether or not the loop is enabled, per code of the trim
that ``LOOP_CTRL.target`` names (0 the RE trim, 1 the DQS trim) into a
64-bin histogram of signed 28-bit saturating sums, held in the 64x28 SRAM.
The error of the samples that arrive at the pins in port clock t goes to the
bin of the code that the trim output drives in port clock t + 2, counting
port clocks as ``RD_RETURN`` does. The loop also sums the errors of
``LOOP_CTRL.window`` x 16 port clocks of returned data into a signed window
sum S. The window and S run only while the loop is enabled, and start from
zero when it is enabled or its target changes. At the window's end the
driven trim moves by ``-(S >>> LOOP_CTRL.shift)``, limited to -4 to +4 and
to codes 0 to 63, and S clears. The other trim is the value of its register
field. While the loop is disabled both trims are their register fields.

Trims after the trim ECO
~~~~~~~~~~~~~~~~~~~~~~~~

A trim step that lands while read data returns shifts DQS under the locked
deskew phase and corrupts the rest of the burst. The trim ECO therefore
applies the loop's steps only while ``port_idle`` is 1, one code at a time.
The window sums and the step at a window's end are computed as above, but
the step becomes the loop's pending step, and a step not yet fully applied
is replaced by the next one, so that a long burst cannot wind the loop up.
In each port clock in which ``port_idle`` is 1 and the pending step is not
0, the driven trim moves one code in the step's direction and the pending
step one towards 0. A move that would leave codes 0 to 63 is not made, and
the pending step is then cleared. While the loop is disabled or its target
is being changed, the pending step is 0.

The driven trim output then never changes while the port is busy, and
changes by at most one code per port clock. With ``port_idle`` at 1 in port
clock n, the code moves at the edge that ends n and reaches the trim pin one
port clock later, so a change is settled 2 port clocks before the next RE or
DQS edge at the latest. The first step after a burst comes within 16 port
clocks of the burst's last returned byte. Everything else, the histogram
included, is as in the frozen release.

Error counters after the metal ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``train`` and ``prbs_check`` share ``DSK_CTRL``, so a controller that
retrains with the check left on sets both bits in one write. Both training
bursts are read before the lanes' phases and slips are set, and in the
earlier releases their mismatches are counted as link errors. The metal ECO
leaves training bursts out of the error counters.

A read burst is a training burst when ``DSK_CTRL.train`` is 1 in the port
clock after the one in which the burst's first samples reach the pins
(port clock ``t + RD_RETURN + 1`` for the burst's first RE cycle in port
clock ``t``), where the deskew takes them from the sample registers. The
deskew holds that kind to the burst's last byte. A training burst adds
nothing to any error counter. Every other burst read while
``DSK_CTRL.prbs_check`` is 1 counts as given under Read data, and
``DSK_ERR_CLEAR``, the saturation at 0xFFFF and the counter reads are
unchanged.

The counters follow the port clock exactly. A frame (the four UIs of a
port clock) whose samples reach the pins in port clock ``p`` is compared in
port clock ``p + 3``. It counts when ``prbs_check`` is 1 in ``p + 3`` and its
burst is not a training burst, and its mismatches show in the counters
from ``p + 5``. A ``DSK_ERR_CLEAR`` write that takes effect in port clock
``c`` loses the mismatches of the frame compared in ``c - 1``, and those
compared from ``c`` on count anew. A register write takes effect in a port
clock after the APB setup phase of its access and before the access
completes, so a testbench that sees only the pins can bound the first frame
that follows a new value by those two cycles.

.. list-table::
   :header-rows: 1

   * - case
     - error counters
   * - ``train`` and ``prbs_check`` set in one write, then the phase and the
       slip training bursts
     - unchanged by both bursts
   * - first burst after training ends
     - every mismatch of the burst counts
   * - training that fails (a bit of ``DSK_STATUS.fail`` set)
     - the training bursts add nothing. Training ends as when it passes, and
       later bursts count, the failed lane's mismatches included
   * - ``train`` written during a burst
     - the burst keeps the kind that it had at its first byte: a training
       burst adds nothing, any other burst counts while ``prbs_check`` is 1.
       The next burst takes the new value
   * - ``prbs_check`` set or cleared during a burst that is not a training
       burst
     - the frames compared while it is 1 count, by the rule above
   * - ``prbs_check`` set or cleared during a training burst
     - nothing counts
   * - ``DSK_ERR_CLEAR`` during a training burst
     - the counters read 0 from the clear to the end of the burst

Everything else is as after the trim ECO.

Spine interface (partition, ``core_clk``)
-----------------------------------------

Every ``sp_`` port is registered at the partition's pins, inputs and
outputs alike, and the top registers them again in the spine stations.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``sp_ca_valid``
     - in
     - 1
     - a command entry for this port
   * - ``sp_ca_type``
     - in
     - 2
     - as ``host_ca_type``
   * - ``sp_ca_ce``
     - in
     - 1
     - chip enable of the entry
   * - ``sp_ca_data``
     - in
     - 16
     - as ``host_ca_data``
   * - ``sp_ca_credit``
     - out
     - 1
     - pulse: one command FIFO place is free again
   * - ``sp_wr_valid``
     - in
     - 1
     - a write word for this port
   * - ``sp_wr_data``
     - in
     - 64
     - write word
   * - ``sp_wr_last``
     - in
     - 1
     - last word of the turn
   * - ``sp_wr_abort``
     - in
     - 1
     - pulse: the open turn is aborted, its bank is dropped
   * - ``sp_bank_free``
     - out
     - 1
     - pulse: a bank has been drained or dropped and is free
   * - ``sp_rd_pop``
     - in
     - 1
     - read one FIFO word
   * - ``sp_rd_data``
     - out
     - 64
     - the popped word, three cycles after ``sp_rd_pop`` at the pins;
       zero in other cycles
   * - ``sp_rd_mask``
     - out
     - 8
     - its valid bytes; zero in other cycles
   * - ``sp_rd_credit``
     - out
     - 1
     - pulse: one more FIFO word can be popped
   * - ``sp_reg_req``
     - in
     - 1
     - pulse: start a register access
   * - ``sp_reg_write``
     - in
     - 1
     - access is a write
   * - ``sp_reg_addr``
     - in
     - 5
     - register word index
   * - ``sp_reg_wdata``
     - in
     - 32
     - write data
   * - ``sp_reg_ack``
     - out
     - 1
     - pulse: access done
   * - ``sp_reg_err``
     - out
     - 1
     - with ``sp_reg_ack``: access failed, no register written
   * - ``sp_reg_rdata``
     - out
     - 32
     - read data with ``sp_reg_ack``
   * - ``sp_port_up``
     - out
     - 1
     - both of the port's domains are out of reset and the histogram is
       clear
   * - ``sp_port_idle``
     - out
     - 1
     - ``port_idle`` synchronized to ``core_clk``
   * - ``sp_rb_n``
     - out
     - 2
     - ``dp_rb_n`` synchronized to ``core_clk``

While ``sp_port_up`` is 0 the partition takes nothing from the spine: a
command entry, write word or pop is dropped, and a register request is
answered with ``sp_reg_err``. The top holds its credits for the port at
their reset values (16 command places, 2 banks, 0 read words) while the
port is down. A register request is answered within 64 port clocks plus
8 core clocks, or, for a write that is held until the port is idle, within
that time after the port becomes idle. One that is waiting when the port's
reset is asserted is answered with ``sp_reg_err``.

Registers
---------

The top's registers lie at APB word addresses 0x000 to 0x0FF. Port p's
registers lie at 0x400 + 0x80 p, word index 0 to 31. The pages of port
numbers P to 7 hold no registers. Fields not named read zero and ignore
writes. W1C bits clear where a 1 is written. An event that sets a W1C bit
in the core cycle in which a write clears it leaves the bit set. That cycle
is not visible at the APB pins, so a bit whose event comes within a few
core cycles of the clearing write may read either way afterwards.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - field (bits)
     - access
     - reset
   * - 0x000
     - ``ID``
     - 0x46424331
     - RO
     -
   * - 0x004
     - ``CTRL``
     - ``rd_latency`` (3:0), 9 to 15; a write below 9 gives 9
     - RW
     - 9
   * - 0x008
     - ``STATUS``
     - ``POP_NO_CREDIT`` (7:0), ``CA_REFUSED`` (15:8), ``WR_REFUSED``
       (23:16), bit p+8k for port p
     - W1C
     - 0
   * - 0x00C
     - ``IRQ_EN``
     - enables of ``STATUS`` (23:0)
     - RW
     - 0
   * - 0x010
     - ``PORT_STATE``
     - ``up`` (7:0), ``idle`` (15:8)
     - RO
     -
   * - 0x014
     - ``RD_TURN``
     - ``ready_words`` (6:0, 1 to 64), ``gap`` (15:8)
     - RW
     - 49, 64
   * - 0x018
     - ``ZQ_CTRL``
     - ``start`` (0, reads 0), ``die_zq`` (1), ``settle`` (7:4, 1 to
       15), ``period`` (15:8)
     - RW
     - 0, 0, 4, 0
   * - 0x01C
     - ``ZQ_STATUS``
     - ``busy`` (0), ``done`` (1, W1C), ``pu_code`` (13:8),
       ``pd_code`` (21:16)
     - RO/W1C
     - 0, 0, 32, 32

``STATUS`` and ``IRQ_EN`` have bits for port numbers 0 to 7 at every P.
The bits of port numbers P to 7 are set by host entries, write words and
pops addressed to those numbers. ``PORT_STATE`` reads 0 in the bits of port
numbers P to 7. ``ID`` reads the same value at every P, and no register
reports the port count.

Port registers
~~~~~~~~~~~~~~

Port registers live in the port-clock domain. A read of a counter returns
a copy taken in one port clock, so its bits are consistent.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - field (bits)
     - access
     - reset
   * - 0
     - ``DSK_CTRL``
     - ``train`` (0), ``prbs_check`` (1)
     - RW
     - 0
   * - 1
     - ``DSK_STATUS``
     - ``trained`` (0), ``fail`` (15:8), lane l in bit 8+l
     - RO
     - 0
   * - 2
     - ``DSK_PHASE``
     - phase of lane l in bits 2l+1:2l
     - RW
     - 0
   * - 3
     - ``DSK_SLIP``
     - slip of lane l in bits 3l+2:3l
     - RW
     - 0
   * - 4
     - ``DSK_ERR_CLEAR``
     - any write clears the error counters
     - WO
     -
   * - 8 to 15
     - ``DSK_ERR0`` to ``DSK_ERR7``
     - error count of lane l (15:0)
     - RO
     - 0
   * - 16
     - ``LOOP_CTRL``
     - ``enable`` (0), ``target`` (1), ``shift`` (7:4), ``window`` (15:8,
       0 counts as 256)
     - RW
     - 0, 0, 4, 16
   * - 17
     - ``TRIM``
     - ``dqs`` (5:0), ``re`` (13:8); reads the codes in use
     - RW
     - 32, 32
   * - 18
     - ``HIST_INDEX``
     - bin (5:0)
     - RW
     - 0
   * - 19
     - ``HIST_DATA``
     - signed sum of the bin named by ``HIST_INDEX`` (27:0), sign-extended
     - RO
     - 0
   * - 20
     - ``SEQ_CTRL``
     - ``dbi`` (0)
     - RW
     - 0
   * - 21
     - ``SEQ_STATUS``
     - ``idle`` (0), ``DATA_SHORT`` (8, W1C)
     - RO/W1C
     - 1, 0
   * - 22
     - ``SEQ_TIMING0``
     - ``t_ca`` (5:0), ``t_ca_data`` (13:8), ``t_data_ca`` (21:16),
       ``t_ce`` (27:24)
     - RW
     - 15, 30, 30, 4
   * - 23
     - ``SEQ_TIMING1``
     - ``rd_return`` (4:0), 4 to 31 port clocks; a write below 4 gives 4
     - RW
     - 8

Writes to ``DSK_PHASE``, ``DSK_SLIP``, ``SEQ_CTRL``, ``SEQ_TIMING0``,
``SEQ_TIMING1`` and ``LOOP_CTRL.target`` take effect only while the port is
idle; a write at another time is held until the port is idle, and the access
completes when it has taken effect. ``TRIM`` writes the register fields;
while the loop drives a trim, that field is the start code, applied when the
loop is enabled. A change of the target while the loop is enabled restarts
the loop. The trim that it leaves returns to its field, and the trim that it
takes starts from its field. A read of ``HIST_DATA`` while the loop swaps
bins waits for the swap, and returns the bin's sum including the samples
counted up to the read.

Resets
------

A reset ends, for this specification, when its release has passed the
synchronizer of every domain that must see it and the logic behind each
port is out of reset. Until then no port accepts a transfer.

.. list-table::
   :header-rows: 1

   * - reset asserted alone
     - effect
     - kept
   * - ``core_rst_n``
     - the front end, spine and every port's core side are cleared; each
       sequencer ends its entry at the next cycle boundary, stops RE and
       DQS, and drops returned bytes until it is idle; command FIFOs,
       read FIFOs, write banks and drain FIFOs are emptied; a held APB
       access ends with ``apb_pslverr``; all ports show down until the
       release. An access that the reset ends with ``apb_pslverr`` may
       still have been made, and a port register write held for an idle
       port is made when the port is next idle. A training burst that the
       reset cuts short before its last RE cycle completes no step, so
       ``DSK_CTRL.train`` stays set and the next read burst trains the same
       step afresh
     - phases, slips, trims, histogram, port registers, ZQ codes
   * - ``dp_rst_n[p]``
     - port p's port-clock side is cleared; its core side empties the
       read FIFO, write banks and command FIFO; the front end drops port
       p's credits and open pops (each such pop returns ``host_rd_err``)
       and aborts its open write turn; a register access to port p whose
       request is still at the port ends with ``apb_pslverr``, while one
       whose answer has left the port completes; the histogram is cleared
       in 64 port clocks after the release
     - other ports, top registers
   * - ``apb_rst_n``
     - the APB side of the register handshake; an access in progress on
       the core side completes there and its answer is discarded
     - all core and port state

Minimum lengths. ``core_rst_n`` must stay low for at least 40 ns, so that
the APB side (three ``apb_clk`` cycles) and every port clock side see it.
``dp_rst_n[p]`` must stay low for at least 10 ns (six port clocks).
``apb_rst_n`` must stay low for at least 40 ns.

Release. The core side is out of reset at most three core clocks after
``core_rst_n`` rises. Port p is up (``sp_port_up``, ``PORT_STATE.up``)
when both its domains are out of reset and its histogram is clear: at most
3 port clocks + 64 port clocks + 4 core clocks after the later release.
The APB side takes accesses three ``apb_clk`` cycles after ``apb_rst_n``
rises.

Outputs in reset
~~~~~~~~~~~~~~~~

Every host, APB and ZQ output comes from a register with a synchronous
reset. The asynchronous assertion of a reset pin therefore shows at these
outputs from the next rising edge of their clock, and never at once. The
edges below are rising edges of ``core_clk`` for the host and ZQ outputs
and of ``apb_clk`` for the APB outputs. An output given a value from edge
n takes it at that edge, so the host samples it from edge n + 1. Up to edge
A every output follows its normal rule, and so does every output that a
table does not name.

.. list-table::
   :header-rows: 1

   * - edge
     - defined as
   * - A
     - the first edge at which the reset pin is low
   * - R
     - the second edge at which the pin is high again. The reset
       synchronizer releases there, and the logic behind it runs from
       R + 1
   * - U\ :sub:`p`
     - the edge from which port p is up at the host pins
       (``host_ca_ready[p]`` rises)
   * - B, Q
     - as A and R, on ``apb_clk``

A reset alone ends when the last port that it takes down is up, at
U\ :sub:`p`, and where it reaches the APB side when that side runs again,
at Q + 2 after a core reset and Q + 1 after an APB reset, whichever is
later. The values from that edge are those of the
first cycle after the reset.

Core reset. ``core_rst_n`` takes every port down. U\ :sub:`p` is the
later of R + 6 and the sixth core edge after the second rising edge of
``dp_clk[p]`` that follows the rise of ``core_rst_n``: two synchronizer
stages that return the port clock side's release, then ``sp_port_up``,
the station, the front end's capture register and the ready register. At
1.0 GHz and 600 MHz the ports come up 7 to 10 ns after the pin rises, in
an order set by the phases of their port clocks.

.. list-table::
   :header-rows: 1

   * - output
     - from A to R + 1
     - from R + 2 until the port is up
     - from U\ :sub:`p`, the first cycle up
   * - ``host_ca_ready[p]``, ``host_wr_ready[p]``
     - 0
     - 0
     - 1
   * - ``host_rd_ready[p]``
     - 0
     - 0
     - 0, since every read FIFO is empty
   * - ``host_ca_err``
     - 0
     - 1 from edge e + 1 for each entry sampled at an edge e from R + 1
       on whose port is not yet up
     - as under `Command entries`_
   * - ``host_rd_valid``, ``host_rd_err``, ``host_rd_data``,
       ``host_rd_mask``
     - 0
     - ``host_rd_err`` from edge e + 8 for each pop sampled at an edge e
       from R + 1 on (``CTRL.rd_latency`` is 9 again), with
       ``host_rd_valid``, data and mask 0
     - as under `Read turns`_, with no credit on any port
   * - ``host_rb_n``
     - 0 for every die
     - 0 for every die up to R + 4. From R + 5 the state of each die: the
       level of ``dp_rb_n`` at edge n shows from edge n + 4, as at any
       other time
     - the state of each die
   * - ``host_irq``
     - 0
     - 0, as ``STATUS`` and ``IRQ_EN`` are 0
     - 0 until ``IRQ_EN`` is written
   * - ``zq_cal_en``, ``zq_cal_pd``
     - 0
     - 0
     - 0 until a calibration starts
   * - ``zq_pu_code``, ``zq_pd_code``
     - the values that they have from edge A. A calibration in progress
       ends, and a step of its search due at A is still made
     - as at edge A
     - as at edge A until a calibration changes them

An entry, write word or pop sampled at an edge from A to R is ignored: it
is neither taken nor refused, and it sets no ``STATUS`` bit. An entry
sampled at edge A - 1 is dropped without ``host_ca_err``, and a pop whose
answer was due from edge A on gets no answer. Every entry, write word and
pop taken before edge A is lost with the FIFOs and banks that the reset
empties. From R + 1 every entry and write word is refused and every pop
has no credit, as the ports are down, until each port comes up.

On the APB side, B is the first ``apb_clk`` edge at which ``core_rst_n`` is
low and Q the second at which it is high again. An access counts as
started at the first edge at which ``apb_psel`` and ``apb_penable`` are
both 1 while it has had no answer.

.. list-table::
   :header-rows: 1

   * - APB access
     - ``apb_pready``, ``apb_pslverr``
     - ``apb_prdata``
   * - started at or before B and not answered at or before B
     - 1 and 1 from B + 1, for one cycle
     - 0 from B + 1
   * - started at an edge e from B + 1 to Q + 1
     - 1 and 1 from e, for one cycle
     - 0 from e
   * - started from Q + 2
     - as normal
     - as normal
   * - none in progress
     - 0
     - the data of the last answer

The APB side takes the core reset from a register that samples its
synchronizer, so it decides at B + 1 and releases at Q + 2. An access
answered at or before B completes normally. Edge Q + 2 comes more than
30 ns after ``core_rst_n`` rises, and every port is up by then at the
nominal clocks, so an access that starts there completes as at any other
time. The APB side's first cycle after the reset is Q + 2.

Port reset. ``dp_rst_n[p]`` takes port p down, from edge A on the core
side. The front end sees the pin through a synchronizer in the port's
station, and its assertion reaches the front end's registers within two
core periods of the pin's fall, so A is one of the first three core edges
after the fall. At that one edge the registers that the reset clears
directly and the front end's own registered view of it can take the
assertion one edge apart, and a pop sampled there can then answer
``host_rd_err`` without setting ``POP_NO_CREDIT``. U\ :sub:`p` is the sixth core edge after the 66th rising edge of
``dp_clk[p]`` that follows the rise of ``dp_rst_n[p]``: two for the
synchronizer and 64 to clear the histogram. At 600 MHz and 1.0 GHz the
port comes up 113 to 116 ns after the pin rises.

.. list-table::
   :header-rows: 1

   * - output of port p
     - from A until the port is up
     - from U\ :sub:`p`, the first cycle up
   * - ``host_ca_ready[p]``, ``host_wr_ready[p]``
     - 0
     - 1. ``host_wr_ready[p]`` stays 0 while a turn that the reset aborted
       is open, and is 1 from the edge after the one that samples its last
       word
   * - ``host_rd_ready[p]``
     - 0
     - 0
   * - ``host_rd_valid``, ``host_rd_err``, ``host_rd_data``,
       ``host_rd_mask`` for a pop of port p
     - the word for an answer at edge A, then ``host_rd_err`` with zero
       data and mask for every answer from A + 1 on, pops in flight
       included
     - as under `Read turns`_, with no credit
   * - ``host_rb_n[2p]``, ``host_rb_n[2p+1]``
     - the state of each die
     - the state of each die

The front end sees the port down in the cycle that follows edge A. Every
entry for port p sampled from edge A on is refused with ``host_ca_err`` and
``CA_REFUSED``, one sampled at A included although ``host_ca_ready[p]`` was
1 when it was presented, until the port is up. A write turn to port p that
is open at A is aborted, and a first word sampled from A on is refused.
Both set ``WR_REFUSED``. Every pop of port p sampled from A on has no
credit and sets ``POP_NO_CREDIT``, and ``host_irq``
follows its rule. The outputs of the other ports, ``host_rb_n`` included,
and the ZQ outputs are not affected. An APB access to port p's registers
that is decoded while the port is down ends with ``apb_pslverr`` and zero
data. One that is in progress when the reset is asserted ends as the
table of resets above gives.

APB reset. ``apb_rst_n`` reaches only the APB side. From B to Q,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0. An access that
the core side is serving at B completes there, so a write takes effect,
and its answer is discarded. An access whose ``apb_psel`` and
``apb_penable`` are still 1 at Q + 1 starts there and completes at least
three cycles later as at any other time, so a write held across the reset
is made again. The host and ZQ outputs are not affected. The APB side's
first cycle after the reset is Q + 1.
