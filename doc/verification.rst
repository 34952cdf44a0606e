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
issued, in order, with the chip enable and the ``t_ce``, ``t_ca``,
``t_ca_data`` and ``t_data_ca`` spacings, and each write byte after DBI
decode against the bytes of the bank that the burst takes. It returns read
bytes ``SEQ_TIMING1.rd_return`` port clocks after their RE cycle, with each
lane moved earlier by whole UIs and later by quarter UIs, and DQS samples
whose duty error depends on the driven trim codes. It keeps its own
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
       sampled ready says. An entry counts as at the die when the die model
       has taken it, so a case is judged only where the die takes no entry
       in the next 8 ns
   * - ``host_wr_ready``
     - 0 with both banks claimed, never in two cycles running while a single
       bank is free and no turn is open, at least every other cycle with a
       bank free, and every cycle with both free. A bank may be free once no
       more than the 8 words of the drain FIFO (64 bytes) are left for the die
   * - ``host_rd_ready``
     - 0 below ``RD_READY_WORDS`` words sent by the die or within
       ``RD_TURN_GAP`` cycles of the port's last turn, and 1 when the die sent
       the words at least 60 ns before and the gap has passed
   * - ``host_irq``
     - ``STATUS`` and ``IRQ_EN`` of the model, 40 cycles behind, wherever the
       model has been steady for 80 cycles (``IRQ_EN`` is all ones except in
       ``registers``)
   * - port up
     - the first rise of ``host_ca_ready`` after the later release, within 3 +
       64 port clocks and 6 core clocks

A register access to a port that meets a port reset may complete only if
the reset came at most 40 ns (four ``apb_clk`` cycles) before
``apb_pready``, which is the testbench's bound for an answer's way from the
partition pins to the APB pins, and it must then return the register's
value. It may end with ``apb_pslverr`` only if the reset came before the
longest plain access of the same register would have ended, and it must
then return zero.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - two ports streamed in alternate read turns of the turn limit (96 words
       at ``RD_READY_WORDS`` = 49), with ``host_word_cycles`` over a steady
       window of several thousand words, which also gives the activity for
       power analysis
   * - ``read_paths``
     - reads from the nearest and farthest pairs in both orientations, a turn
       at the limit on each, one port read and written at host rate, a turn
       of twice the limit (``host_rd_err`` seen, nothing lost or repeated), a
       turn at the limit right after a long write turn on another port, and
       ``PORT_STATE.idle`` held until the last byte of a read with
       ``rd_return`` 31
   * - ``write_pages``
     - both banks filled and a turn refused, the host held off a draining
       bank until 64 bytes or fewer are left, turns to two ports interleaved
       word by word with DBI on one, bursts shorter and longer than the bank
       (``DATA_SHORT``), and words past the 256th discarded
   * - ``odd_bursts``
     - bursts of 2, 4, 6 and 4,100 bytes, each followed by a normal burst,
       checked word by word with their byte masks
   * - ``deskew``
     - phase and slip training against lanes with skew, one lane beyond the
       slip range (``DSK_STATUS.fail``), PRBS-7 error counters read while
       they move, and ordinary data on the trained lanes
   * - ``duty_loop``
     - trims that saturate at 63 and at 0, the codes driven window by window,
       a live loop settling at the duty centre, every histogram bin exactly
       against the die model, and the trims returned to their fields
   * - ``registers``
     - every register at both levels (reset values, writable fields, holes,
       absent ports), ``host_irq`` against ``IRQ_EN``, a full command FIFO,
       counters read while they move, and ready/busy at the host pins
   * - ``reset_core``
     - core reset alone in mid-read, mid-program and mid-register-access, an
       entry, pop, write word and APB access in the first cycle after the
       release, and the APB reset alone in mid-access with a read running
   * - ``reset_port``
     - port reset alone in mid-read beside a streaming port, in a write turn
       (the rest of the turn discarded and ``host_wr_ready`` held until its
       last word, ``host_ca_ready`` up within the bound), and in a register
       access to that port
   * - ``reset_sweep``
     - core and port resets at their minimum length in each of 90 and 120
       core cycles of a register access, each followed by a plain access;
       APB reset in each cycle of an access; core reset in each of 10 cycles
       of a read crossing; every reset at once
   * - ``zq``
     - successive approximation against a model comparator at two settle
       times and at both ends of the code range, and ZQ short calibrations
       to every idle die with host entries refused while the injector owns
       the port

Results
-------

The runs were made on commit ``a82e5e6`` with the testbench of this
chapter, in Verilator from one build and in the four-state simulator with
seed 1. The reset runs were repeated in the four-state simulator from
random start states of ``fbc_core`` (seeds 1 to 3). Times are wall-clock
seconds of each run alone. The eleven Verilator runs take 11.4 s together,
within the 40 s allowed.

.. list-table::
   :header-rows: 1

   * - run
     - checks made
     - Verilator
     - four-state
     - random start
   * - ``workload``
     - 38,045
     - pass, 0.8 s
     - pass, 1.4 s
     -
   * - ``read_paths``
     - 65,723
     - pass, 1.3 s
     - pass, 1.5 s
     -
   * - ``write_pages``
     - 26,860
     - pass, 0.4 s
     - pass, 1.0 s
     -
   * - ``odd_bursts``
     - 23,371
     - pass, 0.8 s
     - pass, 1.2 s
     -
   * - ``deskew``
     - 22,572
     - pass, 0.7 s
     - pass, 1.5 s
     -
   * - ``duty_loop``
     - 81,446
     - fail, 2.2 s
     - fail, 2.7 s
     -
   * - ``registers``
     - 84,054
     - pass, 2.2 s
     - pass, 2.8 s
     -
   * - ``reset_core``
     - 17,135
     - pass, 0.4 s
     - pass, 1.8 s
     - pass (3 of 3)
   * - ``reset_port``
     - 14,617
     - pass, 0.3 s
     - pass, 0.7 s
     - pass (3 of 3)
   * - ``reset_sweep``
     - 91,689
     - fail, 2.1 s
     - fail, 2.2 s
     - fail (3 of 3)
   * - ``zq``
     - 9,206
     - pass, 0.2 s
     - pass, 0.8 s
     -

``workload`` prints ``FIGURE host_word_cycles 1.6672`` in both simulators,
within the limit of 1.67.

``duty_loop`` fails because the design adds the duty error of the samples
of port clock t to the bin of the code driven in port clock t + 2, one port
clock later than specified. Every bin that a trim step borders is off by
one clock's error, and the totals agree.

.. list-table::
   :header-rows: 1

   * - bin
     - die model
     - design
   * - port 5, bin 32
     - -320
     - -304
   * - port 5, bin 63
     - -2000
     - -2016
   * - port 2, bin 4
     - 192
     - 208
   * - port 2, bin 32
     - 320
     - 304
   * - port 6, bin 32
     - -80
     - -76

``reset_sweep`` fails because a core reset that takes hold in the port
clock edge in which the partition's register bridge accepts a request
leaves the bridge busy with no access in the port register file. The next
read of that port (port 6, after a core reset 25 core cycles into a read)
gets no ``apb_pready`` in 200 ``apb_clk`` cycles, and every later access to
the port waits until a port reset. The sweep stops at that point. The port
reset part of the sweep passes: accesses end with ``apb_pslverr`` up to 33
core cycles after PSEL and complete from 34 on, against a plain access of
65 ns.

In ``reset_port`` the port whose write turn is aborted shows
``host_ca_ready`` again 116.0 ns after the release of its reset, within
the bound of 117.7 ns, while the aborted turn's last word comes 141.0 ns
after the release. ``host_wr_ready`` stays 0 up to that word.

Own scripts
-----------

These checks are outside the sign-off run. They are run from the
``own-checks`` target and were not run with the testbench results above.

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
       clock tree synthesis and on the final layout (not built yet)
