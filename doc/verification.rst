Verification
============

The retiming core is verified by one self-checking testbench of
``fbc_core``, written from the Interface chapter, with a reference model of
the dies and of the block's behaviour at its ports. It tests each partition
where it stands. The same testbench runs on the RTL and on the netlists of
both levels. Each run is selected with ``+test=NAME``, stops itself with a
watchdog, and ends with ``BENCH PASS`` or ``BENCH FAIL`` on its last line.

Reference model
---------------

Every die port has a die model that answers the sequencer at the pins. It
checks each command and address cycle against the entries that the host
issued, in order, with the chip enable and the ``t_ca``, ``t_ca_data`` and
``t_data_ca`` spacings, and each write byte after DBI decode against the
bytes of the bank that the burst takes. A burst's first byte must come at
least ``t_data_ca`` port clocks after the last byte of a burst ahead of it.
For an entry that the host port took at least 40 ns before the end of the
entry ahead of it, the spacing to its cycle must be exactly the one that
the Interface chapter gives for a waiting entry, after a cycle, a read
burst or a write burst alike. The chip enable of a command or
address cycle must be low for exactly ``t_ce`` port clocks before the cycle,
and both chip enables must be high in the port clock after the last cycle or
byte of every entry. The model returns read bytes ``SEQ_TIMING1.rd_return``
port clocks after their RE cycle, with each lane moved earlier by whole UIs
and later by quarter UIs, and DQS samples whose duty error depends on the
driven trim codes. With jitter on, a lane's edge moves a quarter UI earlier
in one UI of eight and later in two of eight, never across the phase that
training must pick, so that every phase boundary gets a count of its own.
The expected ``DSK_PHASE`` comes from the edge counts of the samples that
the die sent in the phase burst, by the rule of the Interface chapter.
Bytes of RE cycles sent before a core reset are still returned after it, as
a die would. It keeps its own
histogram, adding the duty error of the samples of port clock t to the bin
of the code that the trim output drives in port clock t + 2.

The host side is compared in every core cycle. The checks below hold
wherever the Interface chapter fixes the outcome.

.. list-table::
   :header-rows: 1

   * - output
     - checked against
   * - ``host_rd_valid``, ``host_rd_err``
     - exactly ``RD_LATENCY`` cycles after each pop, one of the two and never
       both. Word and mask are compared with the die's bytes, and data and
       mask are zero with ``host_rd_err``
   * - ``host_ca_err``
     - a pulse two cycles after each refused entry and in no other cycle
   * - ``host_ca_ready``
     - 0 while the port is down, 0 with more than 16 entries not yet at the
       die, never in two cycles running with 16, and 1 once every entry of an
       up port has reached the die. Each entry is taken or refused as the
       sampled ready says, and refused where the port's reset pin is low at
       the sampling edge. An entry counts as at the die when the die model
       has taken it, so a case is judged only where the die takes no entry
       in the next 8 ns
   * - ``host_wr_ready``
     - 0 with both banks claimed, never in two cycles running while a single
       bank is free and no turn is open, at least every other cycle with a
       bank free, and every cycle with both free. A bank may be free once no
       more than the 8 words of the drain FIFO (64 bytes) are left for the die
       up to its turn's last word. The bursts already taken count with the
       bytes that they still send, and with the rest of their turn up to
       their last byte, and every filled turn that no burst has taken yet
       counts in full, so a turn of 8 words or fewer may free its bank before
       its burst. A bank must be free 40 ns after its burst's last byte,
       however short the burst. A first write word is refused where the port's reset pin is
       low at the sampling edge
   * - ``host_rd_ready``
     - 0 below ``RD_READY_WORDS`` words sent by the die or within
       ``RD_TURN_GAP`` cycles of the port's last turn, and 1 when the die sent
       the words at least 60 ns before and the gap has passed
   * - ``host_irq``
     - ``STATUS`` and ``IRQ_EN`` of the model, 50 ns behind, wherever the
       model has been steady for 100 ns (``IRQ_EN`` is all ones except in
       ``registers``)
   * - port up
     - the first rise of ``host_ca_ready`` after the later release, within 3 +
       64 port clocks and 6 core clocks

The ready outputs cannot see a pop presented in the same cycle. The front
end lowers ``host_rd_ready[p]`` three cycles after the pop to another port
that ends port p's turn, two cycles later than that, and the testbench
judges the turn gap from the third cycle on. A turn that starts on port p
within those three cycles is outside the read-turn guarantee, whichever
port the ending pop addressed. The host driver therefore starts a turn on
port p no earlier than three cycles after p's last turn ended, in every
run, and the scoreboard fails any turn to an existing port that starts
sooner.

Several runs drive all eight ports at once, each port from a thread of its
own. The threads share the host command, write and read buses and the APB
bus, so a thread holds a bus for a whole entry, write turn, read turn or
register access, and the others wait for it.

A register access to a port that meets a port reset may complete only if
the reset came at most 40 ns (four ``apb_clk`` cycles) before
``apb_pready``, which is the testbench's bound for an answer's way from the
partition pins to the APB pins, and it must then return the register's
value. It may end with ``apb_pslverr`` only if the reset came before the
longest plain access of the same register would have ended, and it must
then return zero.

A W1C bit whose event comes close to the write that clears it may read
either way, so the testbench judges such a clear with a margin after
``apb_pready`` of the APB crossing (three ``apb_clk`` cycles, 30 ns) and 10
core cycles for the event's own path. An event
presented before the clear's PSEL must leave the bit clear, and one
presented more than the margin after its ``apb_pready`` must leave it set.
Between the two, either value is accepted.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - two ports streamed in alternate read turns of the turn limit (96 words
       at ``RD_READY_WORDS`` = 49), with ``host_word_cycles`` and
       ``host_word_ns`` over a steady window of several thousand words, and
       the word interval held to the host bus rate (at most 1.67 ns), which also gives the activity for
       power analysis
   * - ``read_paths``
     - reads from the nearest and farthest pairs in both orientations, a turn
       at the limit on each, one port read and written at host rate, a turn
       of twice the limit (``host_rd_err`` seen, nothing lost or repeated), a
       turn at the limit right after a long write turn on another port, a
       full-rate turn of ``RD_TURN_MAX`` words at ``CTRL.rd_latency`` 15
       with ``rd_return`` 7 from port P - 2 stopped on a full FIFO (64 words
       credited, no byte from the die for 100 ns), with no ``host_rd_err``
       and every word at the pins 15 cycles after its pop, and
       ``PORT_STATE.idle`` held until the last byte of a read with
       ``rd_return`` 31
   * - ``write_pages``
     - both banks filled and a turn refused, the host held off a draining
       bank until 64 bytes or fewer are left, turns to two ports interleaved
       word by word with DBI on one, bursts shorter and longer than the bank
       (``DATA_SHORT``), and words past the 256th discarded; a burst of 8
       bytes from a full bank with a command entry in the next cycle, at
       ``SEQ_TIMING0`` reset values, whose cycle must follow the last byte
       after exactly max(``t_data_ca``, ``t_ce`` + 2) port clocks, with
       ``host_wr_ready`` showing both banks free from the eighth core edge
       after the port clock edge of the last DQS cycle; then DBI pages
       to all eight ports at once, two full turns with and without gaps and
       a short turn into a full page on each; then on every port at once
       three turns whose bursts of 8, 1,000 and 512 bytes stop far short of
       the bank, one from each bank in turn, and three turns of 64 words
       sent whole; then on every port at once 32 turns written as far ahead
       of their bursts as the banks allow, the first four of 4, 1, 16 and 4
       words taken by bursts of 28, 8, 128 and 40 bytes, the rest of 1 to 4
       words or 16, each taken by a burst shorter than, equal to or longer
       than it, so that a bank is filled again while the burst that cut its
       previous fill short is still freeing it
   * - ``odd_bursts``
     - bursts of 2, 4, 6 and 4,100 bytes, each followed by a normal burst,
       checked word by word with their byte masks; four batches of short
       bursts of 2 to 24 bytes issued back to back, so that about 40 words
       of mixed masks wait in the FIFO before they are popped, each batch
       ending on a word of another mask, on all eight ports at once; command
       timing of each port's own on every port (``t_ca`` 7 to 56,
       ``t_ca_data`` 63 to 28, ``t_data_ca`` 33 to 61, ``t_ce`` 2 to 9 and
       ``rd_return`` 10 to 31) with a program, reads and status commands
       right after a burst, then the same with even ``t_ca`` (8 to 50) and
       ``t_data_ca`` (10 to 38) above ``t_ce`` + 2 (``t_ce`` 1 to 8,
       ``rd_return`` 31 to 17); the die model checks the exact spacing
       after every waiting entry and the lower bound between bursts, and
       each port must show at least eight such spacings after a cycle and
       two after a read burst in each round;
       a ``DSK_SLIP`` write during a 4 KB read, which must be answered only
       after the last byte and within the bound after the port is idle
   * - ``deskew``
     - all eight ports trained at once against lane skews of their own, two
       of them with jitter, one lane beyond the slip range
       (``DSK_STATUS.fail``), PRBS-7 error counters on every port, read
       while they move on one, ordinary data on the trained lanes, and a
       reset of every port that must clear training and counters; then port 0
       trained three times as its skew changes, with an odd slip on every
       lane, slips 6 and 7 on lane 2, the busiest boundary of each lane
       moved between trainings, slip bursts of 512, 516 and 522 bytes, the
       second training run while 60 words wait in the FIFO and with jitter
       in the last two, and 2 KB of ordinary data after each; then every
       port trained three more times with each quarter skew one further, so
       that every lane trains to every phase, from phase bursts of isolated
       ones on mostly zero lanes, with ``DSK_PHASE`` expected from the edge
       counts of the samples that the die sent, and ordinary data after each
   * - ``duty_loop``
     - all eight ports at once, each with its own start code, target,
       shift and window: trims that saturate at 63 and at 0 or step by one
       or two codes, the codes driven window by window, then a live loop
       settling at a duty centre of each port's own, with ``TRIM`` and
       ``HIST_DATA`` read on every port while the bursts run; every bin that
       the die saw driven, and its neighbours, exactly against the die
       model, and the trims returned to their fields; on every port a
       ``LOOP_CTRL`` write that keeps the target answered during a burst,
       and one that changes it held until the port is idle
   * - ``registers``
     - every register at both levels (reset values, writable fields with
       random, all-ones and all-zeros patterns, holes, absent ports),
       ``host_irq`` against ``IRQ_EN``, a full command FIFO,
       counters read while they move, and ready/busy at the host pins;
       ``POP_NO_CREDIT[2]`` cleared 39 times, each time set by a pop without
       credit before the clear and met by a second pop presented 4 ns before
       to 19 ns after PSEL in 1 ns steps, and 30 to 170 ns after it in 10 ns
       steps, with ``STATUS`` read about 200 ns after PSEL; after the pops
       stop and one more clear the bit must read 0
   * - ``reset_core``
     - core reset alone in mid-read, mid-program and mid-register-access, an
       entry, pop, write word and APB access in the first cycle after the
       release, a core reset of minimum length in a read with ``rd_return``
       31 (RE stopped at the die, and no byte returned for the old burst in
       the next read), and the APB reset alone in mid-access with a read
       running
   * - ``reset_port``
     - port reset alone in mid-read beside a streaming port, in a write turn
       (the rest of the turn discarded and ``host_wr_ready`` held until its
       last word, ``host_ca_ready`` up within the bound), in a register
       access to that port, and in a 1 KB read burst while the port shows
       all three ready outputs, with an entry, a first write word and a pop
       sampled at edges A, A + 1 and A + 2, each refused (``host_ca_err``,
       ``CA_REFUSED`` and ``WR_REFUSED``) or without credit
       (``POP_NO_CREDIT``)
   * - ``reset_sweep``
     - core and port resets at their minimum length in each core cycle of
       the first 90 ns and 120 ns of a register access, each followed by a
       plain access; APB reset in each cycle of an access; core reset in
       each of 10 cycles of a read crossing; every reset at once
   * - ``zq``
     - successive approximation against a model comparator at two settle
       times and at both ends of the code range, and ZQ short calibrations
       to every idle die with host entries refused while the injector owns
       the port; then codes 44 and 7 kept on the pins and in ``ZQ_STATUS``
       through an APB reset alone and a core reset alone, and 32 after both
       asserted together

Run lists
~~~~~~~~~

``+test`` takes one run or several separated by commas, which run in
order in one simulation. Between two runs every reset is asserted at once,
each for its minimum length (``dp_rst_n`` 10 ns, ``core_rst_n`` and
``apb_rst_n`` 40 ns), once every port is idle. The die's skews and data
modes and the model's registers then return to their power-on values, the
watchdog restarts, and the next run begins as after power-on. One ``BENCH
PASS`` or ``BENCH FAIL`` line covers the whole list.

Each run is a process of its own, which the list starts and then waits
for, and which the patches of both ECOs keep. With every run in one
process the two-state simulator's C++ compile of the frozen testbench
took 226 s. With a process for each run it takes 38 s, and the bench
builds in 50 s in place of 239 s (bench check of ``signoff run
signoff/fbc_core.toml --only bench -j 4``). With that change alone, every
run of the frozen, trim ECO and metal ECO testbenches ended at the same
time with the same number of checks as in one process, at four and at
eight ports.

Four ports
~~~~~~~~~~

The testbench takes its port count from the macro ``FBC_NUM_PORTS``, as
the top does (default 8). It runs at four and eight ports, and its frozen
runs also at six ports, as the next paragraph says. At eight ports every
run drives the same ports as before. Where a run picks particular ports,
they are derived from P, as the table shows. The
workload streams ports 0 and 1 at every count. In ``duty_loop`` and
``trim_mid_burst`` ports 0 and 1 take the loop settings that ports P and
P + 1 have at eight ports, so that the trims still stop at 0 and at 63.

The per-port queues of the model are held in arrays of eight at every P,
because Verilator loses a queue update made through a variable index into
an array whose size is not a power of two. With that, the eleven runs of
the frozen release pass at six ports on the frozen RTL, run in Verilator
outside the sign-off command. The trim ECO's patch keeps its three records
in arrays of P, so its ``duty_loop`` and ``trim_mid_burst`` were not run at
six ports.

.. list-table::
   :header-rows: 1

   * - run
     - port at eight ports
     - port at P ports
   * - ``read_paths``, ``reset_sweep``
     - 6 and 7 (far pair)
     - P - 2 and P - 1
   * - ``reset_core``, held register access
     - 6
     - P - 2
   * - ``odd_bursts``, ``registers``, ``reset_port``
     - 4 and 5
     - P / 2 and P / 2 + 1
   * - ``deskew``, lane beyond the slip range and second jitter port
     - 4 and 6
     - 4 mod P and 6 mod P

Below eight ports, ``registers`` also accesses ports P to 7, which the top
does not have, and expects the outcomes below. The host accesses come
between the entries, write turns and pops of a page program and a page
read on every port, so the checks of entries, banks, credits and data at
the dies and at the host pins hold across them. ``PORT_STATE`` must show
only the ports that exist, and ``STATUS`` must hold exactly the bits of the
refused accesses.

.. list-table::
   :header-rows: 1

   * - access to port p from P to 7
     - expected
   * - command and read burst entries to both dies of port p
     - refused, ``host_ca_err`` two cycles later and ``CA_REFUSED`` bit
       8 + p set, no cycle at any die
   * - write turns to port p, alone and word by word between the words of
       a turn to port 0
     - every word discarded and ``WR_REFUSED`` bit 16 + p set, the turn to
       port 0 written to its die unchanged
   * - pops to port p
     - ``host_rd_err`` after ``RD_LATENCY`` with zero data and mask,
       ``POP_NO_CREDIT`` bit p set, no word taken from any port
   * - APB reads of the port registers and writes of the writable ones on
       port p's page
     - ``apb_pslverr``, read data zero, and every register of every port
       unchanged, the error counters of a port that has counted included

These are the outcomes that the Interface chapter gives in its section
Four-port derivative.

Two checks were added for the four-port mutants, and they run at every
port count. In ``registers`` each port in turn reads 2 KB with the loop off while
``TRIM`` is written three times, so that the current bin moves while
data returns, and every bin is then compared with the die model. In
``reset_core`` every other port holds the words of a 256-byte burst in its
FIFO when the first core reset comes, and reads a new burst after it.
Every run passes on the frozen RTL and on the trim ECO's.

The four-port figures below come from ``signoff run
signoff/fbc_core_p4.toml --only design,bench,coverage,mutants`` on the trim
ECO's sources (``make eco-src``), with the twelve runs of the ECO. The runs
take 5.7 s of simulation together. ``workload`` prints ``FIGURE
host_word_cycles 1.6672`` over a window of 7,592 words, as at eight ports.

.. list-table::
   :header-rows: 1

   * - run
     - checks made
     - result
   * - ``workload``
     - 37,509
     - pass
   * - ``read_paths``
     - 71,123
     - pass
   * - ``write_pages``
     - 58,531
     - pass
   * - ``odd_bursts``
     - 54,773
     - pass
   * - ``deskew``
     - 86,334
     - pass
   * - ``duty_loop``
     - 73,707
     - pass
   * - ``trim_mid_burst``
     - 16,202
     - pass
   * - ``registers``
     - 147,395
     - pass
   * - ``reset_core``
     - 22,857
     - pass
   * - ``reset_port``
     - 13,941
     - pass
   * - ``reset_sweep``
     - 104,281
     - pass
   * - ``zq``
     - 8,658
     - pass

.. list-table::
   :header-rows: 1

   * - figure
     - four ports
     - bar
   * - line coverage
     - 98.5%
     - 90%
   * - branch coverage
     - 96.8%
     - 90%
   * - mutants, all modules
     - 26 of 30
     - 26
   * - mutants, control logic
     - 19 of 20
     - 14

The ``TRIM`` writes catch a mutant that sums the samples of a bin swap's
first cycle into the old bin, which the trim ECO hides from ``duty_loop``
because its trims move only while the port is idle. Five mutants survive.
Two change the reset of a mask store place of the read FIFO, and every
place is written before it is read. One holds port 0's core reset
synchronizer released, but every core-side structure of the partition is
also reset through the port clock's view of the core reset, a few cycles
later, while the front end is already in reset. One counts edges in the
empty half of a training burst's last port clock. This testbench's die
model leaves those UIs low, so the mutant can only add an edge at the
lane's busiest boundary and never changes the phase pick. The metal ECO's
testbench catches it with bus ringing in those UIs (section Metal ECO).
The last keeps summing into the set-aside register of the duty loop while
the histogram is cleared, when no data returns and every sample is zero.

``make reset-x read-latency CHECK_DEFINES=FBC_NUM_PORTS=4`` runs the
four-state checks at four ports, and both pass, as do their bad cases.

Core period
-----------

The testbench reads the core period from ``+period_ns`` and holds each
check, window, time-out and pacing to what it stands for: a count of core
cycles where the Interface chapter states core cycles, and a time where
the chapter states a time or where the effect runs on the port clocks,
the APB clock or the host bus. The core clock's half period is rounded to
the 1 ps precision of the simulation, and the testbench computes with the
period that results (0.834 ns for ``+period_ns=0.8333``). A wait for a
time is counted in the fewest core cycles that last at least that time,
with a hundredth of a cycle allowed for the rounding of ``+period_ns``.

.. list-table::
   :header-rows: 1

   * - item
     - stands for
     - before
     - after
   * - ``workload`` throughput check
     - the host bus, one 64-bit word per 1.67 ns
     - ``host_word_cycles`` at most 1.67
     - ``host_word_ns`` at most 1.67, and both figures printed
   * - pacing of the host's pops
     - the host bus rate, 3 words in 5 ns
     - 3 pops in 5 core cycles (``cyc % 5 < 3``)
     - the first 3 core cycles that begin in each 5 ns of time, 0.6 words
       per ns at every period
   * - wait for the credit of a burst's last words, in ``workload`` and in
       every drain
     - the words' way through the deskew, the FIFO crossing and the credit
       return, mostly port clocks
     - 40 core cycles
     - 40 ns
   * - window of the ``host_irq`` check
     - the model's lag after a register write, which it takes when the
       access has ended, up to about 45 ns (APB clock)
     - 40 core cycles behind, 80 steady
     - 50 ns behind, 100 ns steady
   * - margin of the W1C race
     - the APB crossing of three ``apb_clk`` cycles and the pop's own path
     - 40 core cycles
     - 30 ns and 10 core cycles
   * - event offsets of the W1C race around the clear
     - every core cycle near the clear
     - 1 ns steps from -4 to 19 ns
     - one core period steps, -4 to 19 core cycles
   * - waits of ``read_paths`` for a full FIFO and for stopped RE cycles
     - the die filling 64 words at 0.3 words per ns
     - 600 and 100 core cycles
     - 600 ns and 100 ns
   * - sweeps of ``reset_sweep`` across a register access
     - the access, which runs on the APB clock and the port clock
     - 90 and 120 core cycles after PSEL
     - every core cycle of 90 ns and 120 ns after PSEL
   * - wait of ``reset_core`` into a read with the longest return
     - RE cycles still in flight within ``rd_return`` port clocks
     - 30 core cycles
     - 30 ns
   * - wait of ``registers`` for ``host_rb_n``
     - the die's ready/busy through the partition and its synchronizer
     - 20 core cycles
     - 20 ns
   * - wait of ``zq`` for the short calibrations
     - ZQ commands to every die, on the port clocks
     - 2,000 core cycles
     - 2,000 ns
   * - wait of the metal ECO's directed test into a burst
     - the first bytes through the deskew, on the port clock
     - 50 core cycles
     - 50 ns
   * - times of the credit window
     - stored in whole ns by a pattern assignment in the simulator
     - up to 1 ns short at other periods
     - exact
   * - bound of a port coming up
     - 3 + 64 port clocks and 4 core clocks (Interface chapter, section
       Resets), and two front-end registers to ``host_ca_ready``
     - 67 port clocks and 6 core clocks
     - unchanged
   * - ZQ step hold, ``RD_TURN_GAP``, ``RD_LATENCY``, turn end seen 3 cycles
       late, ready outputs 3 and 8 cycles into a core and a port reset, 4
       and 6 quiet cycles around a core reset
     - core cycles, as the Interface chapter states them
     - core cycles
     - unchanged
   * - credit window 60 ns, command places 8 ns, empty command FIFO 100 ns,
       histogram clear 64 port clocks, the die's 40 ns for a waiting entry,
       bank release, reset lengths, APB answer 40 ns, watchdogs and
       register time-outs
     - port clocks, APB clocks or time
     - ns or clocks of their own domain
     - unchanged

The pops are placed in frames of 5 ns from time zero, as the Interface
chapter counts them (3 in each successive 5 ns), so the long-run rate is
the bus rate at every period. At 1.0 GHz this is exactly 3 in any 5
consecutive cycles. At other periods a 5 ns window that spans two frames
can hold four pops, the fourth less than one core cycle early.

At 1.0 GHz every run ends at the same time as before, and only the
``host_irq`` window changes what is checked: each stretch in which the
model is steady yields 20 fewer ``host_irq`` checks. With a 40 ns window
every run at 1.0 GHz gives exactly the check counts before the change, but
at 0.834 ns the model's lag after a write reached 49 core cycles (40.9 ns)
and the check failed, so the window is 50 ns. The counts below are those
of the bench check of ``signoff run signoff/fbc_core.toml --only bench -j
4`` at eight ports, and at four ports of the frozen testbench built with
the sign-off's bench options and ``FBC_NUM_PORTS=4``, run with seed 1.
The trim and metal ECOs' testbenches lose the same checks in the runs
they share, 20 in ``trim_mid_burst`` and 60 in
``deskew,prbs_count_training``.

.. list-table:: checks of the frozen testbench at 1.0 GHz
   :header-rows: 1

   * - run
     - 8 ports, before
     - 8 ports, after
     - 4 ports, before
     - 4 ports, after
   * - ``workload``
     - 38,085
     - 38,065
     - 37,509
     - 37,489
   * - ``read_paths``
     - 71,663
     - 71,603
     - 71,123
     - 71,063
   * - ``write_pages``
     - 86,793
     - 86,713
     - 58,531
     - 58,451
   * - ``odd_bursts``
     - 73,753
     - 73,713
     - 54,773
     - 54,733
   * - ``deskew``
     - 128,278
     - 128,238
     - 86,334
     - 86,294
   * - ``duty_loop``
     - 195,309
     - 195,289
     - 97,125
     - 97,105
   * - ``registers``
     - 176,118
     - 176,078
     - 147,395
     - 147,355
   * - ``reset_core``
     - 27,746
     - 27,646
     - 22,857
     - 22,757
   * - ``reset_port``
     - 14,517
     - 14,457
     - 13,941
     - 13,881
   * - ``reset_sweep``
     - 106,189
     - 104,149
     - 104,281
     - 102,246
   * - ``zq``
     - 9,270
     - 9,230
     - 8,658
     - 8,618

``make bench-throughput-case`` shows the throughput check failing. It runs
``workload`` in the four-state simulator with ``+workload_ports=1``, which
streams port 0 alone in a burst of 8,191 words, at ``+period_ns=1.0`` and
``+period_ns=0.8333``, and passes only when the run fails with
``MISMATCH host_word_ns within 1.67``. Both runs fail with that one
mismatch, at 3.33 ns per word.

Results
-------

The runs were made on the RTL of release 1.4 (commit ``600dd24``) with
the testbench of this chapter, at eight ports. The check counts and
Verilator times come from the bench check of ``fbc_core`` in run 29
(``signoff run`` with the release bars at 12 threads), whose runs go side
by side and take 12.6 s of simulation together, within the 40 s allowed.
The four-state runs were made with ``scripts/bench_run.sh`` on the same
sources, once with seed 1 and once from a random start state of every
register and memory word of the design for each of seeds 1 to 3. Every
run passed. They make
the same checks as Verilator's, except that ``write_pages`` ends 190 ns
earlier in the four-state simulator (37,930 ns against 38,120 ns) and makes
383 fewer checks.

That difference is a race in the testbench. In the sixth and seventh
phases of ``write_pages`` a job of each port polls ``PORT_STATE`` until the
port is idle, and ``apb_access`` claims the shared APB driver with a
blocking test of ``apb_busy`` after the falling edge of ``apb_clk``, which
coincides with a falling edge of ``core_clk``. When two jobs wake at the
same edge, the simulator's choice of which runs first decides the grant.
The two simulators first choose differently at 13,510 ns, after which the
DUT sees the same legal APB traffic in another order and the seventh phase
ends later in Verilator. No check reads a DUT output differently, but from
there on the stimulus timing depends on the simulator. In a scratch copy
that polls every port once all jobs have joined, as the eighth phase does,
both simulators end at 37,930 ns with 164,685 checks. The same
first-to-run claim guards the command and write drivers (``ca_busy``,
``wr_busy``) and the polling of other runs, which give the same counts in
both simulators today. The testbench of release 1.4 is not changed.

.. list-table::
   :header-rows: 1

   * - run
     - checks made
     - Verilator
     - four-state
   * - ``workload``
     - 38,069
     - pass, 0.5 s
     - pass
   * - ``read_paths``
     - 71,612
     - pass, 0.8 s
     - pass
   * - ``write_pages``
     - 165,096
     - pass, 1.2 s
     - pass
   * - ``odd_bursts``
     - 74,392
     - pass, 1.1 s
     - pass
   * - ``deskew``
     - 128,264
     - pass, 1.7 s
     - pass
   * - ``duty_loop``
     - 195,293
     - pass, 2.8 s
     - pass
   * - ``registers``
     - 176,082
     - pass, 2.6 s
     - pass
   * - ``reset_core``
     - 31,207
     - pass, 0.4 s
     - pass
   * - ``reset_port``
     - 20,039
     - pass, 0.2 s
     - pass
   * - ``reset_sweep``
     - 142,717
     - pass, 1.7 s
     - pass
   * - ``zq``
     - 10,806
     - pass, 0.1 s
     - pass

``workload`` prints ``FIGURE host_word_cycles 1.6672`` in both simulators,
within the limit of 1.67, over a window of 7,592 words.

In ``reset_sweep`` a port reset ends the access with ``apb_pslverr`` up to
31 core cycles after PSEL and lets it complete from 32 on, against a plain
access of 65 ns. In ``reset_port`` the port whose write turn is aborted
shows ``host_ca_ready`` again 115.0 ns after the release of its reset,
within the bound of 117.7 ns, while the aborted turn's last word comes
141.0 ns after the release. ``host_wr_ready`` stays 0 up to that word.

In ``registers`` the clear leaves ``POP_NO_CREDIT[2]`` set for a pop
presented 17 ns or more after PSEL and clears it for an earlier one, at
every port count. Of the 39 clears, 4 are judged clear and 9 set, and the
other 26 lie inside the margin. With these two expectations and the last
clear's inverted, a scratch copy of the run fails in all 14 judged reads.

The scratch copies of this paragraph and the next were run on the frozen
RTL and not repeated on release 1.4's. The turn at ``CTRL.rd_latency`` 15
passes with ``rd_return`` 7. A scratch
copy of ``read_paths`` at four ports still passes with ``rd_return`` 10,
beyond the bound, and gives ``host_rd_err`` only from ``rd_return`` 12,
on the last pop of the turn (three pops at 16). At ``CTRL.rd_latency`` 9 the
errors start at 15 against the bound of 10. At the port clock phases of
the testbench the loop is therefore about four port clocks faster than the
plan's count of the restart delay, and each latency cycle costs the same
as the plan derives, so the case fails only well beyond the bound.

The driver's wait before a turn moves no run's check count at four and
eight ports. With the wait removed, the eleven runs of the frozen release
still pass at four ports, so none of them had started a turn within three
cycles of the port's previous turn end there. A scratch copy of
``workload`` that starts a turn on port 0 two cycles after its previous
turn ended fails on the new check.

Mutants
~~~~~~~

The partition's draw places each mutant in the partition module, so it is
seen by all eight ports. The top's draw places each mutant in one instance,
which is caught only by runs that exercise that port's function. The
figures are from sign-off runs of the bench and mutant groups with the
testbench of this chapter (run records "Sign-off from a clean checkout" and "Top mutants against exact spacing and every phase").

.. list-table::
   :header-rows: 1

   * - level, draw
     - earlier testbench
     - this testbench
     - bar
   * - partition, all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - partition, control logic
     - 19 of 20
     - 19 of 20
     - 14
   * - top, all modules
     - 23 of 30
     - 27 of 30
     - 26
   * - top, control logic
     - 19 of 20
     - 20 of 20
     - 14

Four of the top's survivors of the earlier testbench are now caught. An
edge counted twice at one phase boundary shows with phase bursts of
isolated ones, where true edges are few. A phase pick that drops bit 1 shows
once every lane trains to every phase. An inverted ``target_change``
toggles every port clock, so a write that keeps the target was held only
one clock longer, and it shows when a write that changes the target is
answered before the burst ends. A port clock added to an even spacing shows
against the exact spacing of a waiting entry.

The three survivors left cannot be told apart at the pins. They change the
reset of a FIFO place (the command FIFO's storage of port 4, and the mask
store of ports 2 and 0), and every place is written before it is read. A
signature of every top output in every clock, valid or not, was the same
as the design's in all eleven runs for all three. Their equivalence proofs
did not finish on the top, so they stay survivors.

With the read-latency, turn-start and W1C checks, ``signoff run
signoff/fbc_core.toml -j 8 --only design,bench,coverage,mutants`` gives the
same top figures (27 of 30 and 20 of 20) with the same three survivors, and
98.5% line and 96.8% branch coverage.

Survivors of the present RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draws of run 29, on the RTL of release 1.4 (commit 600dd24), leave
four survivors at the partition and, at the eight-port top, the three FIFO
places above. Two of the partition's are the mutants of section Metal ECO
(a command FIFO place and the slip burst's edge counts), and two are
described below. Run 28's draw, on the RTL before the write stage's mend,
also left a top survivor in control logic, which a testbench case now
catches. Each was applied by hand to a copy of the RTL under ``build/``
and run with ``scripts/bench_run.sh`` in the four-state simulator.

Port 2's write drain held on bank 1 after a burst cut short from bank 1
(top, control logic: ``drain_bank`` stuck at 0 in ``!drain_bank`` of
``fbc_wr_stage``) survived because only port 3 had bursts cut short.
``write_pages`` now cuts short three bursts in a row on every port, one
from each bank in turn, before three turns sent whole. With the mutant,
the drain stays on bank 1 after a short burst has emptied it, and the
port clock side, still dropping that bank's rest, discards the next turn
written there. At eight ports the run fails with 20,873 mismatches,
509 of them write bytes of port 2's later bursts, besides
``host_wr_ready[2]`` shown while both banks are claimed and
``PORT_STATE.idle`` of port 2 never set. At four ports port 2's last
bursts wait for words that never come and the run stops at its watchdog.
The other ten runs pass on that copy. With this case, ``signoff run
signoff/fbc_core.toml -j 2 --only mutants`` catches 27 of 30 mutants over
all modules and 20 of 20 in control logic, mutant 107 in ``write_pages``,
and leaves the three FIFO places above.

With the second stage of ``u_dp_reset_core_sync`` never reset (partition,
all modules), the partition's core-clock view of its port reset falls at
the first core edge after the pin, edge A, in place of at once, so the
partition's core side runs one core cycle past A. The front end takes the
port down at A through its own synchronizer in the station. From there it
holds the port's places, banks and credits at their reset values, answers
every pop from A + 1 with ``host_rd_err`` whatever the station returns,
and masks ``up_q`` with ``port_down_seen``, so ``sp_port_up`` falling one
edge late does not show. An entry, write word or pop that the partition
still takes at A reaches a FIFO or bank whose core side is cleared at
A + 1, and whose port clock side is in reset from the pin's fall and never
reads it. The change that reaches the pins is in the register bridge,
which refuses a waiting access one core cycle later. An access whose
acknowledge reaches the core side at edge A then completes where the RTL
ends it with ``apb_pslverr``, and a refusal can reach ``apb_pready`` one
``apb_clk`` cycle later. In the port reset sweep of ``reset_sweep`` the
RTL refuses the access up to 31 core cycles after PSEL and the mutant up
to 30. The Interface chapter places this boundary inside the partition (a
request still at the port, an answer that has left it) and bounds the
register crossing only by 64 port clocks and 8 core clocks, so the APB
pins cannot tell a shift of one core cycle from the crossing's own
latency. The testbench accepts either outcome in the window of section
Reference model.

The clear of ``exit_open``, ``release_delay`` and ``outstanding_words``
in the sequencer with ``core_reset_seen`` stuck at 0 (partition, all
modules) also clears them while the core reset still holds the port
clock side, once the port has settled and ``drop`` is set. The reset then
holds the sequencer in IDLE, where it takes no entry and sends no RE
cycle, and the three registers reach the pins only through ``space_ok``,
which gates the start and the RE cycles of a read burst. No byte can
return after the settle, since ``in_flight`` is 0 and the reset blocks
every RE cycle. ``drop`` stays set, and no entry is taken, until the first
settled cycle after the release, where the unmutated clear fires too, so
from then on the registers are equal. The mutant changes no output under
any input, which the sign-off command's proof did not decide.

With the new case ``signoff run signoff/fbc_port.toml -j 2 --only
mutants`` still catches 27 of 30 mutants over all modules and 19 of 20 in
control logic, and leaves these two and the two of section Metal ECO.

A trace of every top output at every falling edge of ``core_clk`` and
``apb_clk`` on both copies was the same as the RTL's in all eleven runs,
except in ``reset_sweep`` with the reset synchronizer mutant, where two
refusals came one ``apb_clk`` cycle later and the access at 31 core
cycles completed. A scratch sweep of a port register read with the port
reset asserted in 0.25 ns steps from PENABLE gave the same picture. The
RTL refuses the access up to 22.25 ns and the mutant up to 21.25 ns, and 8
of the 400 steps give a refusal one ``apb_clk`` cycle later.

Trim ECO
--------

The trim ECO's testbench is this testbench with the patch
``eco/trim_idle_tb.patch``, which the ECO's build applies to a copy. Its
die model gains the fault that validation found: a trim step that lands
while read data returns shifts DQS under the locked deskew phase. The runs
``duty_loop`` and ``trim_mid_burst`` model it by setting the testbench
variable ``trim_idle_rule``, which every other run leaves off. The die
model then inverts every bit that it returns after a trim change in the
same burst, counted from the burst's first RE cycle to its last returned
byte. It fails a trim change in that span or while a chip enable is low,
and one less than two port clocks ahead of a burst's first RE cycle. It
records every trim change and the duty error of every returned port clock,
and the loop is checked against that record. Each burst must run at one
code. After it, the step of the last window that ended in the burst must be
applied one code a port clock, stopping at 0 or 63, with the first step
within 16 port clocks of the burst's last returned byte. No other trim
change may come before the next burst.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``duty_loop``
     - all eight ports at once, each with its own start code, target,
       shift and window: six bursts of 8 to 112 port clocks on each port,
       holding no window end, one or several, with trims that saturate at 63
       and at 0 or step by one or two codes between the bursts, then a live
       loop settling in four bursts at a duty centre of each port's own,
       with ``TRIM`` and ``HIST_DATA`` read on every port while the bursts
       run; the code of every burst and the steps after it exactly against
       the die's record, every bin that the die saw driven, and its
       neighbours, exactly against the die model, and the trims returned to
       their fields; on every port a ``LOOP_CTRL`` write that keeps the
       target answered during a burst, and one that changes it held until
       the port is idle
   * - ``trim_mid_burst``
     - the directed test of a mid-burst trim request: a read burst of 256
       port clocks, 8 or 16 windows long, on every port at once, that
       pauses for FIFO room halfway with a step pending, and whose duty
       error asks for a step in every window, of one size in the first part
       and of another in the rest, then a burst of 16 port clocks; every word
       of data, no trim change during a burst or its pause, and after each
       burst exactly the last window's step, with one port stopping at 63 and
       one at 0

The other ten runs are as in the frozen release. With the frozen RTL,
``duty_loop`` and ``trim_mid_burst`` fail, the first check being a trim
change while read data returns on port 0, followed by corrupted words. On
the ECO's RTL all twelve runs pass, in 18.9 s of simulation together in the
bench group of ``signoff run signoff/fbc_core_eco.toml -j 4 --only
design,bench``. ``make eco-bench-four-state`` runs the same twelve in the
four-state simulator with seed 1 on the ECO's RTL. With the testbench
before the read-latency, turn-start and W1C checks all passed there, in 12 s
together, and with the frozen RTL ``trim_mid_burst`` failed with the same
first check (``make eco-bench-four-state-case``). It was not run again with
those checks.

Metal ECO
---------

The metal ECO's testbench is the trim ECO's with the patch
``eco/prbs_training_tb.patch``, which the ECO's build applies after the
two patches of the trim ECO. It adds the directed test
``prbs_count_training``, and the reference model changes in the three ways
below. The released runs keep their checks at four and at eight ports.

Reference model
~~~~~~~~~~~~~~~

The model counts the mismatches of a read burst when the host port takes
its read entry, and a training burst counts none. The two read bursts
taken after a ``DSK_CTRL`` write with ``train`` set are the training
bursts, and a write that keeps ``train`` set while training runs does not
start it again. This matches the rule of the Interface chapter (section
Error counters after the metal ECO) as long as every ``DSK_CTRL`` write
completes before the read entry of the next burst is taken. The directed
test breaks that order only in the cases where the write must meet the
burst's kind clock, and there it corrects the model itself once the kind
is seen at the pins.

Where a lane's phase and slip do not fit its skew, the model reads each
byte of the lane from the byte that the die sent that many UIs later, and
zero outside the burst. A lane that arrives ``e`` UIs early and ``q``
quarter UIs late, read at phase ``ph`` with slip ``s``, is read
``((ph + 4e - q) >>> 2) - s`` UIs ahead, which is 0 on a trained lane. A
lane that failed training is read in the same way through the slip it
kept. The die can also flip planned bits, so that every lane with planned
errors has a count of its own: lane l of byte i is inverted when i mod
(2l + 5) is 2l + 1. The planned lanes are cleared at power-on, so that
runs from a random start state see no planned errors.

The kind clock of a burst is port clock ``t + RD_RETURN + 1`` for its
first RE cycle in port clock ``t``. The testbench places it from the RE
toggle that the die sees, and bounds the port clock in which a register
write takes effect by the APB setup phase and PREADY of the access.

Run list
~~~~~~~~

``prbs_count_training`` runs after ``deskew`` in the run
``+test=deskew,prbs_count_training`` (see `Run lists`_), which keeps the
bench at twelve runs, and still runs alone with
``+test=prbs_count_training``. The planned errors return to none between
the two, with the skews and data modes. With every run in one process the
metal ECO's testbench took about 24 minutes in the two-state simulator's
C++ compile, and with a process for each run under two minutes (110 s in
the sign-off's bench check of ``fbc_port-metal``).

Directed test
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``prbs_count_training``
     - on every port at once, lanes with skews of their own and ``train``
       and ``prbs_check`` set in one write: both training bursts must be out
       of line with the pattern by the model, and every ``DSK_ERRl`` must
       read 0 after training and after a clean PRBS burst, then exactly the
       planned errors of a 1 KB burst with errors on three lanes. Then one
       port at a time, in the cases of the table below. Every training
       starts from lanes moved out of line with their skews, except where
       the case needs the lanes in line

.. list-table::
   :header-rows: 1

   * - case
     - port at P ports
     - checks
   * - ``train`` written during a burst
     - 0
     - the burst counts in full, and the two bursts after it train and
       count nothing
   * - ``prbs_check`` set, then cleared, during a 2 KB burst
     - 0
     - each count lies between the planned errors of the frames that reach
       the pins from 2 port clocks before PREADY and from 4 port clocks
       before the APB setup phase, which is the rule of frames compared in
       ``p + 3`` with a port clock of margin on each side
   * - ``train`` and ``prbs_check`` written with PREADY ahead of the read
       entry
     - 0
     - the write ends before the kind clock, and the burst trains and
       counts nothing
   * - ``train`` written from the port clock after the kind clock on
     - 0
     - PSEL comes after the kind clock, the 1 KB burst counts exactly its
       planned errors, and the next two bursts train
   * - ``train`` written with PREADY at most two port clocks ahead of the
       kind clock, after the read entry
     - 0
     - the burst must train and count none of its planned errors
   * - ``train`` written across the kind clock
     - 0
     - PSEL comes at least an APB clock before the kind clock and PREADY
       two port clocks after it. The 256-byte burst counts either nothing
       or exactly all its planned errors, as its kind, seen from whether
       one or two more bursts end training, says
   * - ``DSK_ERR_CLEAR`` in the phase and in the slip training burst
     - 1
     - every counter reads 0 from the clear to the end of the burst
   * - ``prbs_check`` set, then cleared, during a phase training burst
     - P / 2
     - neither training burst counts
   * - training that fails on a lane 9 UIs early
     - P - 1
     - ``DSK_STATUS.fail`` is bit 5 and nothing counts, then a burst counts
       exactly the mismatches of that lane through the slip it kept

The cases with ``train`` near the kind clock cover review rows R34 and
R35, and those with ``prbs_check`` during a burst row R36. The write's
window is placed from the latencies measured in the first of these cases
(19.8 ns from the read entry to the first RE cycle and 65 ns from PSEL to
PREADY at eight ports). At eight ports the early write's PREADY came
3.5 ns before the kind clock, and the spanning write ran from 24.0 ns
before it to 41.0 ns after it, and the burst counted in full (1.7 ns, and
23.9 ns to 41.1 ns, at four ports).

The model's mismatches of the training bursts are those that the released
RTL counts. On port 0, the phase and slip bursts of the first training are
out of line in 1,536 and 1,793 bits, and the released RTL reads 3,329 over
the eight counters after that training.

Results
~~~~~~~

The figures below are those of run 25, with the half-frame burst ends
described below. They come from ``signoff run`` of the bench, coverage and
mutant groups of ``fbc_port-metal`` (eight ports, the bench reaching the
partition as ``dut.g_port[0].u_port``) and of ``fbc_core-p4-metal`` and
``fbc_core-metal``, each reading the sources that ``make metal-src``
writes. The check counts come from the bench binaries of those runs, run
again one at a time. The design check passes with the twelve runs. Only
``deskew,prbs_count_training`` differs from run 23 (250,255 and 186,987
checks there).

.. list-table::
   :header-rows: 1

   * - run
     - checks, eight ports
     - checks, four ports
   * - ``workload``
     - 38,085
     - 37,509
   * - ``read_paths``
     - 71,663
     - 71,123
   * - ``write_pages``
     - 86,793
     - 58,531
   * - ``odd_bursts``
     - 73,753
     - 54,773
   * - ``deskew,prbs_count_training``
     - 261,911
     - 194,039
   * - ``duty_loop``
     - 140,183
     - 73,707
   * - ``registers``
     - 176,118
     - 147,395
   * - ``reset_core``
     - 27,746
     - 22,857
   * - ``reset_port``
     - 14,517
     - 13,941
   * - ``reset_sweep``
     - 106,189
     - 104,281
   * - ``zq``
     - 9,270
     - 8,658
   * - ``trim_mid_burst``
     - 31,437
     - 16,202

Every run passes at both port counts. The sign-off command's RTL
simulation time of the twelve runs is 23.9 s at eight ports and 7.9 s at
four, on a loaded machine. ``prbs_count_training`` alone passes with 121,196 checks at eight
ports and 100,320 at four.

.. list-table::
   :header-rows: 1

   * - figure
     - eight ports, partition
     - four ports, top
     - bar
   * - line coverage
     - 98.8%
     - 98.5%
     - 90%
   * - branch coverage
     - 97.1%
     - 96.8%
     - 90%
   * - mutants, all modules
     - 29 of 30
     - 27 of 30
     - 26
   * - mutants, control logic
     - 19 of 20
     - 19 of 20
     - 14

At eight ports two mutants survive. One inverts an address bit of a
constant write into the command FIFO's storage, which changes the reset
of a FIFO place, and every place is written before it is read. The other
counts a lane's edges during the slip training burst as well. The edge
counters are read only at the end of a phase burst, and every phase burst
restarts them at its first frame, so the slip burst's counts never reach
an output.

The four-port top draws from its own RTL. With the testbench of run 23
five mutants survived there, and the half-frame burst ends below catch one
of them, the half-frame edge mask of port 3's deskew held at a full frame.
The reset monitor of release 1.3 (section Outputs in reset) catches a
second, the second stage of port 0's core reset synchronizer stuck at 1.
Port 0 then never resets its core side, and the only change at the pins is
``host_rb_n``, which the released RTL drives low for 3 core cycles after a
core reset while every die is ready and the mutant shows ready. Three
survive:

- Two constant bits of writes into the read FIFO's mask storage, at ports
  0 and 2, which change the reset value of one place. A place is read only
  after a word was written there since the last reset, because the read
  side's credits come from the write pointer and a reset clears both. A
  pop in flight when a port reset comes is answered with ``host_rd_err``.
- The duty loop's set-aside term of port 0 with ``state != CLEAR`` stuck
  at 1. The histogram is cleared only after a port reset, which also
  empties the sequencer's delay line, so no data returns and every sample
  is zero while it clears.

The sign-off command's proof did not decide these three within its time,
and every run of the testbench at eight and four ports passes with each of
them. The reasons above come from reading the RTL. For the reset
synchronizer, a copy of the RTL with that reset tied off failed
``reset_core`` with 27 mismatches, all on ``host_rb_n`` from R + 2 to
R + 4.

At eight ports the top's draw leaves the same two mask-storage mutants and
a constant write into the command FIFO's storage, which changes a place's
reset in the same way.

Half-frame burst ends
~~~~~~~~~~~~~~~~~~~~~

A read burst that ends in the first half of a port clock leaves UIs 2 and
3 of that clock undriven. The die model rings there, on the lanes that no
other burst fills, with its edges at boundary 0 and the bus low at the
end, so the next frame's first boundary does not see it. Those UIs are not
returned data, and phase training counts no edge in them. After its three
rounds the ``deskew`` run trains every port once more from a 10-byte PRBS
phase burst on new skews, with a single PRBS one on each lane, which the
ringing would outweigh if it were counted, and then reads 512 bytes.

In the four-state simulator, with seed 1, ``+test=prbs_count_training``
fails on the released RTL (295 mismatches in 121,176 checks at eight
ports, 211 in 100,300 at four) and passes on the metal ECO RTL, as does
``+test=deskew,prbs_count_training`` (261,891 and 194,019 checks in run
25, 250,235 and 186,927 in run 23). On the
released RTL the first failure is a counter that is not 0 after the
training with ``prbs_check`` set. Every later case fails as well, the
cases with ``train`` near the kind clock included, in part through the
counts that the earlier trainings left.

``make metal-bench-released-case`` repeats the released-RTL failure and
adds the released partition's routed netlist, at eight and at four ports,
and ``make metal-bench-netlist`` runs ``prbs_count_training`` on the
edited partition's routed netlist at both port counts, where it passes.
On netlists only the directed test runs in the four-state simulator: from
an unknown start the gate-level netlist gives the other runs unknown data
there (the ``workload`` run's expected words carry unknown bits), so they
run on netlists in the sign-off's two-state gate simulation alone.


Outputs in reset
----------------

A monitor in the testbench checks the host, APB and ZQ outputs in every
cycle of each reset alone against the Interface chapter (section Outputs
in reset), in every run. It numbers the rising edges of ``core_clk`` and
``apb_clk`` itself and judges the value that each edge gives the outputs
half a cycle later. It places edges A, R, B and Q from the times at which
the reset pins changed, and U\ :sub:`p` from the edges of ``dp_clk[p]``
after the release, so it needs nothing from inside the design. A reset
counts as alone while no other reset pin is low and no other reset's
window is open, from its assertion to the first cycle after it ends.

The monitor does not judge resets asserted together (at power-on, between
the runs of a list and at the end of ``reset_sweep``), a reset that meets
another one, or a reset whose pin changes at an edge of a clock that its
edges are counted on, since the simulator then orders the two freely. It
prints a line for each reset alone that it does not judge, and every case
added for it checks that its reset was judged.

.. list-table::
   :header-rows: 1

   * - reset alone
     - checked in every cycle from edge A to the first cycle after it
   * - ``core_rst_n``, host pins
     - the ready outputs of every port 0 up to U\ :sub:`p`, then
       ``host_ca_ready`` and ``host_wr_ready`` 1 and ``host_rd_ready``
       0; ``host_ca_err`` against the entries sampled from R + 1 on;
       ``host_rd_valid`` 0 and ``host_rd_err`` against the pops sampled
       from R + 1 on, with zero data and mask; ``host_rb_n`` 0 from A to
       R + 4, then the dies' state; ``host_irq`` 0; ``zq_cal_en`` and
       ``zq_cal_pd`` 0, and the codes held from edge A, with the values
       that they had before it unless a calibration was running
   * - ``core_rst_n``, APB pins
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` from B to Q + 2
       against the access in progress at each edge. At B such an access
       may still be answered normally, and the testbench's own accesses
       check the data of that answer
   * - ``dp_rst_n[p]``
     - port p's ready outputs 0 from A until U\ :sub:`p`, and at
       U\ :sub:`p` as the table gives; every answer to a pop of port p
       from A + 1 on is ``host_rd_err`` with zero data and mask;
       ``host_rb_n`` against the dies' state
   * - ``apb_rst_n``
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` 0 from B to
       Q + 1

An entry or first write word for port p sampled at an edge at which
``dp_rst_n[p]`` is low is refused by the scoreboard, although the ready
output sampled at edge A still shows its value from before the assertion.
``host_irq`` in a port or APB reset is held to its usual rule by the
scoreboard's own check. The monitor checks the ZQ outputs in core resets,
and ``zq`` checks them in an APB reset alone.
The scoreboard judges host entries, words and pops from R + 1 on, two
cycles after the pin rises, where it waited four cycles before, since the
front end takes them from there.

The reset runs also hold these cases:

.. list-table::
   :header-rows: 1

   * - run
     - added cases
   * - ``reset_core``
     - four core resets alone from idle, at the minimum length and up to
       0.77 ns longer, asserted 0.13 to 0.83 core cycles after a falling
       edge, two of them with three dies busy and two met by a port
       register read 13.3 and 41.7 ns after PSEL. An entry, a pop and a
       one-word write turn in every cycle from the assertion to the sixth
       cycle after the release, and an entry in the first cycle that ports
       0 and P - 1 show up, which must reach the die
   * - ``reset_port``
     - resets of ports 0, P - 1 and P / 2 alone from idle, two of them
       with dies busy, with entries, pops and one-word turns to that port
       in 30 cycles from edge A, ``PORT_STATE.up`` read as 0 during it,
       and an entry in the first cycle up. A reset of port 1 in a read
       burst, with an entry, a first write word and a pop at A, A + 1 and
       A + 2
   * - ``reset_sweep``
     - an APB access whose access phase starts at each edge from Q - 3 to
       Q + 3 of a core reset, which ends with PSLVERR and zero data up to
       Q + 1 and reads the register from Q + 2; six APB resets alone 1.3 to
       39.8 ns into a port register read, three of them with the access
       held, which must then complete without error with the register's
       value
   * - ``zq``
     - an APB reset alone and a core reset alone after a calibration to
       codes 44 and 7, then both asserted together

Results of the reset monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the bench check of run 27 (release 1.3): of
``fbc_port`` on the frozen sources at eight ports, the eleven runs, and of
``fbc_core-p4`` on the trim ECO's sources at four ports, twelve runs. The
earlier counts are those of release 1.2's testbench at 1.0 GHz (the
Results sections above and the trim ECO's four-port table). Every run
passes at both port counts. The counts move by three changes of this
release: the monitor's own checks, four more checks in every run from the
scoreboard's shorter quiet time after the power-on release, and the
``host_irq`` checks that the wider window of section Core period leaves
out.

.. list-table::
   :header-rows: 1

   * - run
     - eight ports, release 1.2
     - eight ports, run 27
     - four ports, release 1.2
     - four ports, run 27
   * - ``workload``
     - 38,085
     - 38,069
     - 37,509
     - 37,493
   * - ``read_paths``
     - 71,663
     - 71,607
     - 71,123
     - 71,067
   * - ``write_pages``
     - 86,793
     - 86,717
     - 58,531
     - 58,455
   * - ``odd_bursts``
     - 73,753
     - 73,717
     - 54,773
     - 54,737
   * - ``deskew``
     - 128,278
     - 128,261
     - 86,334
     - 86,317
   * - ``duty_loop``
     - 195,309
     - 195,293
     - 73,707
     - 73,691
   * - ``trim_mid_burst``
     - no such run
     - no such run
     - 16,202
     - 16,186
   * - ``registers``
     - 176,118
     - 176,082
     - 147,395
     - 147,359
   * - ``reset_core``
     - 27,746
     - 31,106
     - 22,857
     - 26,217
   * - ``reset_port``
     - 14,517
     - 17,368
     - 13,941
     - 16,790
   * - ``reset_sweep``
     - 106,189
     - 139,798
     - 104,281
     - 137,779
   * - ``zq``
     - 9,270
     - 9,234
     - 8,658
     - 8,622

Every run gains four checks because the scoreboard judges two more cycles
after the power-on release. ``deskew`` resets its ports one after another
while the one before is still coming up, so none of those resets is alone;
the monitor checks the first one until the second is asserted (19 checks)
and lists all of them as not judged. In ``reset_sweep`` the port reset is
asserted at a rising edge of ``core_clk`` in 119 of its 120 steps, and the
monitor does not judge those. Of the core resets that the existing cases
assert at a falling edge of ``core_clk``, 11 in all fall on a rising edge
of ``apb_clk``, and their APB side is not judged, nor is the APB reset of
``reset_core``, whose pin falls on an ``apb_clk`` edge.

The four-port mutant draw of ``signoff run signoff/fbc_core_p4.toml
--only bench,mutants`` on the same sources now catches 27 of 30 mutants
over all modules and 19 of 20 in control logic (26 and 19 with the trim
ECO's testbench before). The second stage of port 0's core reset
synchronizer stuck at 1 (mutant 19) is caught by ``reset_core``. Three
survivors of the earlier draw remain (the two mask-store places of the
read FIFO at ports 2 and 0, and the duty loop's set-aside term while the
histogram clears), and so does the half-frame edge mask of port 3's
deskew, which only the metal ECO's testbench catches.

Each new check was seen to fail on a copy of the RTL with the behaviour
changed, built under ``build/`` and run with ``reset_core``,
``reset_port`` and ``reset_sweep``:

.. list-table::
   :header-rows: 1

   * - copy of the RTL
     - checks that failed
   * - port 0's ``u_core_reset_sync`` with its output held at 1, at four
       ports
     - ``host_rb_n`` from R + 2 to R + 4 of every core reset alone, with
       port 0's dies at 1 (27 mismatches in ``reset_core``, 322 in
       ``reset_sweep``); ``reset_port`` passes
   * - front end: pin registers without reset, ``up_q`` reset to 1,
       ``host_rb_n`` reset to 0; register block: ``IRQ_EN`` kept across a
       core reset; ZQ: pull-up code reset to 31; station: one more
       register on ``st_port_up``; partition: ready/busy synchronizer also
       reset by the port reset; APB side: the core reset seen one
       ``apb_clk`` later, ``apb_prdata`` kept across the APB reset
     - at the host pins of a core reset the ready outputs,
       ``host_ca_err``, ``host_rb_n`` up to R + 1 and from R + 5,
       ``host_irq`` and the ZQ outputs; at its APB pins the values from B
       to Q and in the cycle after Q; in a port reset the ready outputs
       from A + 3, the ready outputs at U\ :sub:`p` with and without an
       aborted turn, and ``host_rb_n``; in an APB reset its APB outputs;
       the access started at Q + 1 of a core reset (PSLVERR and zero
       data)
   * - front end: ``host_rd_err`` not given for a port that is down,
       ``host_rd_valid`` kept through a core reset; register block:
       ``PORT_STATE.up`` reading all ones; APB side: the access in
       progress not cleared by the APB reset
     - every answer to a pop of port p from A + 3 of its reset (72
       mismatches in ``reset_port``), ``PORT_STATE.up`` read during a port
       reset, the APB outputs from B to Q + 1 of an APB reset, and the
       access held across an APB reset
   * - front end: pin registers, pop broadcast, return slot and read
       return registers without reset
     - the read outputs from A to the end of a core reset (176 mismatches
       in ``reset_core``) and ``host_ca_err`` there

The checks that each case's reset was judged were not seen to fail, since
no RTL change makes the monitor leave a reset unjudged. With the
testbench of commit f735f5b, built on the RTL of release 1.2 as in the run
record Core period probe, every run of the metal ECO's testbench passes at
``+period_ns=0.8333`` at eight and at four ports, the three reset runs
included.

Own scripts
-----------

These checks are outside the sign-off run. They are run from the
``own-checks`` target, and ``make signoff`` runs them after the sign-off
runs. Each one fails on a bad case of its own in ``tests/cases``
(``own-check-cases``, ``eco-top-unchanged-case``).

.. list-table::
   :header-rows: 1

   * - check
     - checks
   * - scan shift
     - a pattern shifted through the partition's four chains and the top's
       34 on the netlists in ``shift`` mode
   * - X check after reset
     - a four-state simulation with SRAM contents unknown, in which no
       control output is unknown after any reset
   * - read latency
     - FIFO read to host pins within 6 core cycles for every port
   * - layout targets
     - utilization, SLVT share, channel widths, pin sides and routing
       layers on the layout
   * - flat timing
     - setup and hold across both levels with each level's netlist and
       parasitics
   * - clock slew
     - slew at every pin of every clock tree, at each corner and mode, after
       clock tree synthesis and on the final layout
   * - PHY timing
     - the routed top with the black-box views of the eight die PHYs and
       the host PHY attached, setup and hold at SS and FF from the PHYs'
       clocks
   * - scan enable timing
     - arrival, setup and hold of ``scan_en`` at every SE pin in
       ``shift`` at SS, at each level
   * - reset crossings
     - no reset synchronizer output reaches, through logic, a register or
       memory write that the same reset does not clear, in the partition
       and at the top at eight and four ports
   * - reset split
     - the sequencer settles and takes entries after a core reset whose
       assertion its registers took on either side of a port clock edge

A reset synchronizer clears both stages asynchronously, so its output
falls at any time within the period of the clock that reads it, and
registers that read it through cones of different delay can disagree at
the first edge after the assertion. ``scripts/reset_crossings.py``
(``make reset-crossings``) reads the flattened RTL with Yosys and takes the
outputs of the flops with an asynchronous clear as reset terms, named by
their synchronizer. For every other flop bit it collects the terms in the
fan-in of its data, enable, reset and clock gate enable, and for every SRAM
those at its write pins. A term is allowed where it clears the register
(the next state is one constant while the term is asserted and the others
are released, found by three-valued evaluation and, for cones of at most
ten state and input bits, by trying every value), and where a register
samples the term itself or its inverse as the synchronous view that other
logic reads. Any other term is reported with its register and fails the
check, as does a term that reaches an output or a partition pin through
logic. It needs only the sources, so the landing checks run it. It reads
structure alone and each level on its own, and does not see the timing of
the release or clock-domain crossings, which the sign-off command checks.

A directed simulation (``make reset-split``) shows the same hazard on the
sequencer. Two copies of ``fbc_sequencer`` stream a long read with an RE
cycle every port clock and see the core reset rise 20 ps before and 20 ps
after one port clock edge. Just after that edge the delay line and return
stages of one copy are written into the other, in both orders, which gives
the state of a port whose cones took the fall at different edges. The core
reset is released after 40 ns, a command, an address and a read of 32 bytes
are offered, and the port must have ``drop`` at 0, every entry taken and
``port_idle`` at 1 within 46 port clocks, a bound derived in the testbench
from its timing settings. Because every consumer reads ``core_reset_seen``,
the registers written at the edge equal the copy's own. With the direct
``core_rst`` terms of release 1.3 restored (``make reset-split-case``), the
delay lines differ by one frame marker, and ``in_flight`` stays at 63 or at
1 with ``drop`` held at 1. The simulation covers the read side of the
sequencer only. The write-side terms, the register bridge and the APB
answer are not simulated this way. The check and its case were added to
the own checks and the landing checks after release 1.4, so run 29 did not
run them.

For the trim ECO, ``eco-own-checks`` runs scan shift, layout targets and
flat timing on the patched partition and the reassembled top, and compares
the reassembled top's DEF with the frozen top's byte for byte. The
sign-off command does not take a DEF identical to the final one as the
start of its frozen check, so the top's configuration freezes its netlist
and this comparison stands in for placement, pins and outline. That refusal
is listed in ``signoff/pending`` as a fault of the command.

The hand-off has checks of its own, which ``make signoff`` runs after
``make handoff`` together with their bad cases.

.. list-table::
   :header-rows: 1

   * - check
     - checks
     - bad case
   * - hand-off read-back (``make handoff-check``)
     - each hand-off folder's netlist, Liberty, SPEF and SDC read together
       at SS, TT and FF in ``func`` and at SS in ``shift``: links, every
       driver with loads annotated, no unconstrained endpoint, no negative
       slack
     - a partition SPEF with one net taken out (``handoff-check-case``)
   * - ECO change list (``scripts/eco_change_list.py``)
     - every line of both DEFs read, and its counts cross-checked against
       the netlists, the chain reports and the cone report
     - an ECO DEF with a component line cut short
       (``eco-change-list-case``)
   * - pin map (``scripts/pin_map.py``)
     - every signal pin of a LEF abstract on exactly one edge
     - a pin inside the outline, and a LEF line that can't be read
       (``pin-map-case``)

``scripts/spine_budget.tcl`` (``make spine-budget``) and
``scripts/clock_insertion.tcl`` (``make clock-insertion``) are
measurements, not checks. The first prints the stations' need at every
``sp_`` pin of the routed top, and it stops with an error when a pin has
no timing arc, as it did on a partition view stripped of its arcs. The
second prints each clock's insertion at SS, TT and FF, timed flat, and
stops when a driver with loads has no parasitics.
