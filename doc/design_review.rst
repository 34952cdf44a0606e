Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row below is a fault that was shown with a failing case,
the change that fixed it in the plan or the specification, and the
testbench run or flow check that covers it. The status is that of the RTL
testbench runs and sign-off runs recorded in the Verification chapter and
under runs/. A run marked "fails" is listed as pending with its figure.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A core reset alone in mid-read leaves the sequencer toggling RE, and
       the tail of the old page is served to the next host read as new
       data. A port reset in mid-write leaves the bank owner stale, so the
       bank is never freed. A core reset during a held APB access leaves
       ``apb_pready`` low for good.
     - high
     - Each reset also aborts the transfers that cross into its domain.
       The Interface chapter lists what each reset alone clears and keeps,
       and a held APB access ends with ``apb_pslverr``.
     - ``reset_core``, ``reset_port``, ``reset_sweep``
     - pass; ``reset_sweep`` found a register path left hung by a core
       reset at the port-clock edge where it takes hold, fixed in the
       register bridge
   * - R2
     - One port driven at host rate wants a write bank back while it is
       still draining, and a long read turn empties a full FIFO with no
       wait state on the host bus.
     - high
     - Bank-free credits over the spine, a write turn of at most one free
       bank, a derived read turn limit with a ready rule, and an error for
       a pop without credit.
     - ``write_pages``, ``read_paths``
     - pass
   * - R3
     - A host entry, a command to a port whose port side is still in
       reset, or an APB setup phase in the first cycle after a pin release
       reaches logic that is still in reset and is lost.
     - high
     - A reset ends at its internal release. Until then the port shows
       down, its entries are refused with an error, and APB holds
       ``apb_pready`` low or answers with ``apb_pslverr``.
     - ``reset_core``, ``reset_port``, ``reset_sweep``
     - pass
   * - R4
     - A burst with an odd number of 32-bit beats leaves half a word in
       the packer, and every later word of that port is shifted by
       4 bytes.
     - high
     - The sequencer marks each burst's last beat, and the packer flushes
       a padded word with a byte mask that credits and the front end
       honour.
     - ``odd_bursts``
     - passes
   * - R5
     - The histogram needs a read and a write of the single-port SRAM in
       the same port clock.
     - medium
     - The current bin is summed in a register, and the SRAM is touched
       only when the trim code changes and for filter and register reads.
     - ``duty_loop``
     - passes, with the bin rule settled as port clock t + 2
   * - R6
     - A register behind a clock gate that opens only during live reads
       sees no edge during a synchronous reset, so a trim can stay unknown,
       and histogram bins can start near saturation.
     - medium
     - Every clock gate's enable is ORed with its domain's reset, and the
       histogram is cleared after a port reset while the port shows down.
     - four-state check after reset, ``reset_sweep`` and ``reset_core``
       from a random start state in the four-state simulator
     - pass from every random start; the four-state check after reset
       passes
   * - R7
     - A core-clock read of a port-clock counter that moves from 0x00FF to
       0x0102 can return 0x01FF.
     - medium
     - Port registers live in the port clock behind a request and
       acknowledge handshake, counters are copied in one port clock, and
       configuration changes only while the port is idle.
     - ``registers``, sign-off crossing check
     - pass; every crossing scheme is listed, and the crossing check
       passes in the partition's sign-off
   * - R8
     - Two ports supply exactly 1.667 cycles per word, so a 22-cycle
       start-up on a 4,096-word run gives 1.672, over the 1.67 limit.
     - medium
     - The figure is measured between the first and last word of a steady
       window of several thousand words.
     - ``workload``
     - passes (1.6672 cycles per word)
   * - R9
     - An outline fixed from the synthesized area ends at 58 to 65%
       utilization once scan, clock tree, hold buffers and repair are
       added.
     - medium
     - The trial floorplan grows the synthesized cell area by 1.15, and the
       outline is fixed at RTL freeze from the first full pass.
     - layout targets check, on the first full pass and the final layout
     - the first pass ended at 55.5%; with a growth of 1.25 the final
       layout is at 51.8%
   * - R10
     - A top ``dp_`` port wired straight to a partition pin meets neither a
       buffer nor a pad, so every such port fails the electrical check.
     - medium
     - The partitions stand 4 um inside the die edge, with one top buffer
       per ``dp_`` data port in that strip, charged to the die PHY budget.
     - top's early sign-off run and electrical check, flat timing across
       both levels
     - pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R11
     - ``port_idle`` did not wait for returning read data. A trim applied
       when it rose could shift DQS under the last words of a burst, and
       late words of an aborted read could enter the cleared FIFO.
     - high
     - ``port_idle`` now waits until every requested byte has passed the
       deskew and been written or dropped, and falls at least
       ``TRIM_SETTLE`` port clocks before the next RE or DQS edge.
     - ``duty_loop``, ``read_paths``, ``reset_core``
     - pass
   * - R12
     - A maximum read turn underran when the port had stopped on a full
       FIFO, because its restart delay had not been counted.
     - high
     - The turn limit and ready rule are derived from a stopped port with
       its full restart delay, and a turn gap is added (Plan, section Read
       turns).
     - ``read_paths``, with a maximum read turn right after a long write
       turn on another port
     - passes
   * - R13
     - A port reset during a register access to that port left APB
       waiting for an answer that never came.
     - medium
     - The partition's core side answers a cancelled request with an
       error, returned as ``apb_pslverr``, and an access that starts
       during the reset gets the same error.
     - ``reset_port``, ``reset_sweep``, ``registers``
     - pass
   * - R14
     - The rest of a write turn cut by a port reset was accepted as a new
       turn's data.
     - high
     - The front end aborts the turn, discards its remaining words up to
       the end of the old turn, and keeps the port busy until then. A read
       turn cut by a port reset returns ``host_rd_err`` for its open pops.
     - ``reset_port``
     - passes
   * - R15
     - The clock trees were built to their 60 ps slew limit at the typical
       corner only, and can exceed it at the slow corner.
     - medium
     - The trees are built for 60 ps at the slow corner, and checked at
       every corner and mode right after clock tree synthesis and on the
       final layout.
     - clock slew check
     - passes: 39.8 ps in the partition and 48.9 ps at the top at SS on
       the final layouts

Third review
------------

The third review read the signed-off plan, constraints, flow scripts, run
records and layout pictures.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R16
     - The die PHY launches the samples at the ``dp_clk`` edge at the pin,
       but the partition counted the ``dp_`` budgets from the mean clock
       arrival at its registers, 145 to 190 ps later at SS. Its own
       sign-off was optimistic by that insertion for hold on all 144 sample
       inputs, and the top made the hold up with eight buffers behind each
       of its 1,152 sample inputs, 9,216 cells at the wrong level.
     - high
     - Both levels count the functional ``dp_`` budgets from the pin.
       Four HB4xp67 delay cells behind each sample port's buffer, placed
       beside it in the partition, supply the hold (576 per partition).
       The top's strip keeps one buffer per ``dp_`` port.
     - partition and top sign-off, runs 16 and 17
     - pass
   * - R17
     - Flat timing used the top's die-port budgets, which counted from the
       mean arrival of ``dp_clk[p]`` at the partition's registers, so it
       agreed with the optimistic partition instead of the PHY.
     - medium
     - The top's die-port loop gives the budgets plain ``-clock
       dp_clk$p``, so flat timing also counts from the pin.
     - flat timing, runs 16 and 17
     - pass
   * - R18
     - An early branch of the port clock tree for the interface rank was
       proposed in place of the delay cells.
     - low
     - Not taken. The sample registers sit behind the sample clock gate,
       and the 40 or so registers that they feed would need the same hold
       again.
     - reasoning only
     - not taken
   * - R19
     - The integration notes asked the die PHY to compensate the
       partition's clock insertion, which the PHY cannot know before the
       partition is hardened.
     - medium
     - The notes state the pin reference for the die PHY and the mean
       reference for the host PHY and APB. Black-box views of both PHYs are
       written, and the top is timed with them attached.
     - ``make phy-timing``, runs 16 and 17
     - pass
   * - R20
     - The plan gave the spine ports 500 ps outside with a 30 ps minimum,
       the constraints 600 ps and 0 ps. Measured on the routed top,
       ``sp_reg_ack`` needed 701 ps, because its gate with the core reset
       stood in the south region, and the stations needed 22.8 ps of hold
       past the mean on the partition outputs.
     - medium
     - The gate joins the station that it serves. The constraints keep
       600 ps outside and ask outputs to hold 25 ps past the mean, and
       plan, constraints and integration notes agree on the split and the
       measured need (252 ps and -20.7 ps at worst).
     - ``scripts/spine_budget.tcl`` on run 16
     - pass
   * - R21
     - ``scan_en`` was held by case analysis in both modes, so no mode
       timed its arrival at the 29,500 scan flops' SE pins in the capture
       cycle after shift.
     - medium
     - The shift constraints leave ``scan_en`` free with the tester's
       3 ns budget, so sign-off's shift mode times it with setup and hold.
     - sign-off shift mode, ``make scan-enable-timing``, run 17
     - pass
   * - R22
     - The plan's Sizing section still stated the specification's
       estimate of 204,000 cells, against 165,191 placed.
     - medium
     - The Sizing section gives each unit's registers and cells and the
       measured total, and the README states the miss against the estimate.
     - sign-off size check
     - the design stays 21% below the estimate
   * - R23
     - The sign-off command refuses the frozen top's DEF as the start of
       the top's ECO configuration, because the reassembled top's DEF
       equals it.
     - low
     - Listed as a fault of the command in ``signoff/pending``. The ECO
       configuration freezes the netlist, and ``make eco-top-unchanged``
       compares the DEFs.
     - ``make eco-top-unchanged``
     - open (tool)
   * - R24
     - The final stage and the routing stages were written twice, once for
       each level.
     - low
     - One script for each stage, with each level's differences in its
       settings. On the frozen databases the merged scripts wrote the same
       DEF, netlist and SPEF.
     - rebuild of both levels, run 16
     - pass

Release review
--------------

The release review read the hand-off views as an integrator reads them,
each level's Liberty view against flat timing, and the ECO's records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R25
     - The timing views took the level's own clock insertion off the
       setup arcs of paths bounded with ``-ignore_clock_latency``, which
       the level above bounds the same way. The top read the partition's
       ``core_rst_n``, ``dp_rst_n`` and ``dp_rb_n`` 65 to 154 ps
       optimistic, and the top's own view read its asynchronous inputs up
       to 297 ps optimistic. The worst core_clk path hid the error.
     - high
     - Those arcs are written again from ideal clocks at the capture
       registers' clock slew. They now agree with flat timing within 3 ps.
       The top, placed with the corrected view, was built again.
     - views against flat timing on run 17's layout; flat timing and
       sign-off of the rebuilt top
     - pass
   * - R26
     - The hand-off constraints sourced the sign-off command's helper to
       find the registers at the mean clock arrival, which an integrator
       does not have.
     - medium
     - Each hand-off SDC names the reference register clock pin, and the
       partition's budget SDC gives the arrivals as numbers a corner.
     - ``make handoff-check``, budget slacks against the functional
       constraints
     - pass
   * - R27
     - The reassembled top's LEF and Liberty were not written again for the
       ECO, so an integrator would time the ECO through the frozen top's
       arcs.
     - medium
     - The ECO writes the top's views again through the patched
       partition's views.
     - ``make handoff-check`` on ``fbc_core_eco``
     - pass
   * - R28
     - The ECO's records gave 150 nets rerouted. That is the count of nets
       whose wires the edit cleared; the sign-off's frozen check counts
       192 nets whose wiring changed.
     - low
     - The change list gives both counts and explains the difference, and
       its cell, spare and net counts equal the sign-off's figures.
     - ``scripts/eco_change_list.py``
     - pass

Four-port review
----------------

The four-port derivative's sections of the plan and the interface were
reviewed against the requirements by working cases through them, with the
RTL, constraints and top flow scripts at hand. No flow or simulation was
run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R29
     - The testbench picked ports 4 to 7 as live ports in seven of its
       twelve runs. At four ports ``read_paths`` waits on
       ``host_ca_ready[6]``, which does not exist, sends its page to die
       12, which the core refuses, and checks 96 words of port 6. The
       ``registers`` run expects ``PORT_STATE`` = 0xFFFF where the core
       returns 0x0F0F. No run sent a command, write word, pop or APB access
       to a port that does not exist.
     - high
     - Every port choice of the bench comes from P (the far pair is P - 2
       and P - 1). Below eight ports the ``registers`` run makes all four
       kinds of access to ports 4 to 7 during traffic on every real port,
       and expects the outcomes of the Interface chapter's section
       Four-port derivative.
     - testbench of ``fbc_core-p4``, 12 runs
     - pass
   * - R30
     - ``CTRL.rd_latency`` above 9 holds the pop in the front end before
       it reaches the partition, so the FIFO read, and with it the restart
       delay of a stopped port, comes ``rd_latency`` - 9 cycles later. At
       latency 15 and ``rd_return`` = 10 the restart delay is 59 cycles,
       92 words are credited by the 93rd pop of a 96-word turn, and pops 93
       to 96 return ``host_rd_err`` on a turn that the guarantee covered.
       The plan placed the extra delay between E3 and E4.
     - high
     - The plan puts the delay where the RTL has it and adds it to the
       restart delay. The ``rd_return`` bound is given for each latency
       (10 at 9 and 10, 9 at 11, 8 at 12 and 13, 7 at 14 and 15).
     - ``read_paths``: a 96-word turn from a stopped port at latency 15
       and ``rd_return`` = 7
     - pass
   * - R31
     - ``host_rd_ready`` shows a turn's end up to three cycles late. A pop
       to another port, a missing one too, in the cycle after a turn's
       tenth pop lets the host start a new 96-word turn on the same port
       while ready still shows 1, and the port runs short by about five
       words.
     - medium
     - The guarantee covers a turn that starts at least three cycles after
       the port's previous turn ended. The RTL is unchanged.
     - assertion in the testbench's host driver, every run
     - pass
   * - R32
     - A ``STATUS`` bit set by an event in the core cycle in which a write
       clears it stays set, and the interface did not say so.
     - low
     - The Registers section states that the event wins, and that an event
       within a few core cycles of the clearing write may leave the bit
       either way.
     - ``registers``: events streamed while the bit is cleared
     - pass
   * - R33
     - The four-port section described one OR gate joining the far
       station's path, where synthesis folds the two stations' OR into the
       capture registers' gates and both pick buses run to the south
       region. Its power estimate (73 mW) was below what the sign-off
       charges (28.2 mW for each partition).
     - low
     - The section gives the bus routing of the build and the sign-off
       run's power and drop.
     - run 20
     - pass

Metal ECO review
----------------

The requirements, the interface section Error counters after the metal ECO
and the plan section Metal ECO of the error counters were reviewed by
working cases through them, with the RTL, the patches, the edit script,
both routed netlists and DEFs, the edit stage's reports and the partition's
mask report at hand. No flow or simulation was run for the review. It found
the edited netlist equal to the RTL change in every state, shift and reset
included, and the following faults.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R34
     - The section took a burst's kind from ``DSK_CTRL.train`` in port
       clock ``t + RD_RETURN``, where the samples reach the pins. The
       deskew reads it one port clock later, from the sample registers. At
       ``RD_RETURN`` = 8 and a first RE cycle in clock 100, a write that
       takes effect in clock 109 makes the burst a training burst, and the
       section counted it.
     - medium
     - The section takes the kind in port clock ``t + RD_RETURN + 1``.
     - ``prbs_count_training``: ``train`` written with PREADY before the
       kind clock, from the port clock after it, and across it
     - pass
   * - R35
     - The row for ``train`` written during a burst said "no change" in the
       column of the counters. A burst started with ``train`` at 0 keeps
       counting every mismatch after ``train`` and ``prbs_check`` are
       written to 1.
     - medium
     - The row says that the burst keeps its kind from its first byte and
       counts as that kind does.
     - ``prbs_count_training``: ``train`` written during a burst, which
       counts in full
     - pass
   * - R36
     - The row for ``prbs_check`` written during a burst said that the first
       frame to follow the new value is not fixed, and gave neither the
       pipeline offset nor a bound, so no expected count could be written.
     - medium
     - The section gives the exact rule in the port clock (a frame at the
       pins in ``p`` is compared in ``p + 3`` and shows from ``p + 5``), the
       clear's rule, and the window of a register write between the APB
       setup phase and the access's completion.
     - ``prbs_count_training``: ``prbs_check`` set and cleared during a
       2 KB burst, each count within the bounds of the rule
     - pass
   * - R37
     - The plan cited ``eco/prbs_training_tb.patch`` and run 23 before
       either existed, and the released model already left training bursts
       out of its counters, deciding the kind when the host command was
       taken, so the released bench could not tell the two RTL versions
       apart.
     - medium
     - The testbench patch adds the directed test ``prbs_count_training``,
       run after ``deskew`` in one of the twelve runs. Its model decides a
       burst's kind at the host's read entry, which the rule matches while
       each ``DSK_CTRL`` write completes before the next read entry, and
       the cases near the kind clock take the kind from the pins. The
       test fails on the released RTL and netlist and passes on the
       edited netlist.
     - run 23; ``make metal-bench-released-case``
     - pass
   * - R38
     - The plan gave centre-to-centre Manhattan distances without saying
       so, placed the changed area between the spare and the AND gate,
       said that all 49 segments of the ``train_2`` net were kept (48 of 49
       DEF entries are, with one access patch covered by the new wire), ran
       that net on M5 and M6 "to the lanes" (it runs to the FIFO beat
       logic), gave 35 um where the outer edge lies 40 um from a spare, and
       said that spares cannot add state, which cross-coupled gates can.
     - low
     - Each statement is corrected. The limit is stated as no clocked,
       scan-tested register.
     - plan, section Metal ECO of the error counters
     - fixed

Base revision review
--------------------

The review of the base revision read the requirements, the plan, the
Interface chapter and the RTL changes that mend the five faults at the
ports and in the resets, and worked cases through them in benches of its
own: edges around each reset's assertion and release, the crossings that
the changes add, short write turns cut short in turn, and the APB access
at B, B + 1, Q + 1 and Q + 2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R39
     - Turns of 4, 1 and 16 words to one port, then write bursts of 28, 8
       and 128 bytes. The first burst is cut short, and its skip is seen
       on ``core_clk`` after its turn's words have all entered the drain
       FIFO and the bank has been filled again by the 16-word turn, so the
       skip empties that turn. The 128-byte burst sends words 0 to 4 and
       then the next turn's words as its rest. Turns of 1 to 4 words with
       random bursts failed 6 seeds of 6.
     - high
     - Each bank counts its fills, the count travels with the drain FIFO's
       words and the skip, and a skip frees the bank only while it holds
       the fill that the burst took.
     - ``write_pages``, short turns cut short
     - fixed in the RTL, not yet signed off
   * - R40
     - An APB reset pin rises 0.3 ns after a core edge and the core reset
       pin falls 0.3 ns after the next. The pins are never low together,
       yet the ZQ codes return to 32, because each reset's synchronizer
       holds for two edges after its pin rises.
     - low
     - The Interface states the window from the synchronizers: a reset
       counts as asserted up to the edge before R.
     - Interface, ZQ interface
     - fixed
   * - R41
     - A port reset's pin falls 0.3 ns before core edge k. Its assertion
       may reach the front end's registers up to two core periods later
       (the constraints' bound), so in silicon the ready outputs fall and
       entries are refused from k + 1 or k + 2, not from k, and at that
       edge the registers cleared directly and ``port_down_seen`` can take
       the assertion one edge apart.
     - low
     - The Interface counts a port reset's edges where the front end sees
       it, states the delay from the pin, and the one edge at which a pop
       can answer ``host_rd_err`` without ``POP_NO_CREDIT``.
     - Interface, Outputs in reset
     - fixed
