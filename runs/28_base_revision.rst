Next base revision: five faults at the ports and resets
=======================================================

The revision mends five faults of the RTL frozen at 86c473d, lays both
levels out again from the mended RTL, makes the trim ECO and the metal ECO
again on the new databases and signs the configurations off from a clean
checkout. This record gives the faults, the tests that fail on the RTL of
release 1.3, what the new layouts needed, and the release run.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend (commit)
   * - a reset's asynchronous assertion reaches state that the reset does
       not clear: the sequencer's ``in_flight`` and return delay line
       split at the first port clock edge (``drop`` stuck at 1, no entry
       taken after a core reset), the register bridge's ``busy`` and
       ``reg_req`` split (every later access to the port unanswered), the
       APB answer chosen against ``busy`` and ``req_toggle`` in one edge
     - ``fbc_reset_sync`` clears both stages asynchronously, and its output
       entered logic that feeds registers that the same reset does not
       clear
     - every such consumer takes the reset from one register of its own
       clock that samples the synchronizer (``core_reset_seen``,
       ``port_down_seen``, ``apb_reset_seen``); outputs required from edge
       A keep the direct reset. The APB answer to an access held at B
       moves to B + 1 and the APB side runs again from Q + 2 (faea52f)
   * - a write burst shorter than its bank holds the port while the rest
       of the bank drains, 516 port clocks before the next cycle
     - the sequencer's ``DISCARD`` state popped the rest of the bank a beat
       a port clock, and the bank was freed at its last word
     - the sequencer returns to idle at the burst's last beat; the write
       stage drops the rest of the bank at the port clock side and frees
       the bank at once through a toggle synchronizer (17e02d8)
   * - ``host_rb_n`` shows every die ready during a core reset
     - ``host_rb_n`` and ``st_rb_n`` reset to all ones
     - reset value 0 (267fddc)
   * - a port's ready outputs keep their rules for edges A to A + 2 of its
       reset, and an entry taken there is lost
     - the front end saw the port's reset only through ``sp_port_up`` and
       two registers
     - a reset synchronizer of ``dp_rst_n[p]`` on ``core_clk`` in each
       pair's station; the ready outputs and port p's state are cleared by
       it from A, shared state reads ``port_down_seen`` (e900759, 67a8ef3)
   * - ZQ codes return to 32 at a core reset
     - the codes were reset by the core reset synchronizer
     - the codes return to 32 only while the core and the APB resets are
       both asserted (6d6841d)

``make reset-crossings`` (``scripts/reset_crossings.py``, f0a2325) reads
the RTL of both levels and fails where a reset synchronizer's output
reaches, through logic, a register or memory write that the same reset
does not clear. On the RTL of release 1.3 it reports 65 registers in the
partition and 6 at each top, the places of fault 1 among them; on the
mended RTL it reports none, and its case fails as it must.

Tests that fail on the RTL of release 1.3
-----------------------------------------

The testbench gained a case for each of faults 2 to 5, and the reset
monitor holds the required values of the Interface chapter's reset tables.
The RTL of release 1.3 (commit ``7577a3a``) fails them in the bench check
of ``signoff run --only lock,design,bench``, for ``fbc_port`` and
``fbc_core`` at eight ports and for ``fbc_core-p4`` on the trim ECO's
sources at four ports, with the same counts at both port counts except
where two are given. ``workload``, ``read_paths``, ``odd_bursts``,
``duty_loop``, ``registers`` and ``trim_mid_burst`` pass there, and the
mended RTL passes every run.

.. list-table::
   :header-rows: 1

   * - run
     - mismatches
     - checks that fail
   * - ``write_pages``
     - 778
     - the die's spacing after the 8-byte burst from a full bank, 516 port
       clocks against 30, and 268 after the 1,000-byte burst;
       ``host_wr_ready[3]`` 0 at the ninth core edge after the burst's
       last DQS edge; ``host_wr_ready`` with both banks free (395) and
       with a free bank (380) while the rest of the bank drains
   * - ``reset_core``
     - 391
     - ``host_rb_n`` all ones from A to R + 1 of every core reset alone
       (388); an access held at B answered with ``apb_pslverr`` at B (2),
       and one started at Q + 1 not ended with ``apb_pslverr``
   * - ``reset_port``
     - 30
     - port p's ready outputs from A to A + 2 (port 1 in its read burst
       0x7, 0x5 and 0x5); no ``host_ca_err`` for the entries sampled at A
       and A + 1; ``POP_NO_CREDIT[1]`` not set by the pops from A
   * - ``reset_sweep``
     - 4,663 and 4,666
     - ``host_rb_n`` as in ``reset_core``; accesses held at B answered
       there (54); one started at Q + 1 answered normally (3); one port
       reset's ready outputs from A to A + 2
   * - ``deskew``
     - 3
     - one port reset's ready outputs from A to A + 2
   * - ``zq``
     - 94
     - the codes 32 from edge A of the core reset alone (49), then on the
       pins and in ``ZQ_STATUS``; ``host_rb_n`` as in ``reset_core``

Fault 1 has no testbench case, since a zero-delay simulation never splits
a cone. The reset crossing check stands for it. No simulation with the
reset term split into two copies of different delay was run.

Layouts
-------

Both levels were laid out again on the main build before the release run,
and each stage's result was read before the next. Six things needed a
change, each in a commit of its own:

- The front end's port reset synchronizers first stood in the south
  region, so ``dp_rst_n[6]`` ran the spine's length to them: recovery
  -0.348 ns at SS against the 500 ps bound of the asynchronous inputs.
  A bound of one core period only let the repair lengthen the wire
  (-0.188 ns), and two core periods pushed partition 6's ``scan_out[2]``
  to ``scan_out[28]`` to -0.212 ns in the functional mode. The
  synchronizers now stand in each pair's station, beside the pins, and
  the bound of two core periods covers the assertion's way down the spine
  (67a8ef3). ``make phy-timing`` takes the same bound (f8c9014).
- The partition's root buffer of ``core_clk`` had an input slew of 81.6 ps
  at SS (limit 60 ps), because the read FIFO's SRAM clock buffer hung on
  the clock pin's own wire. Leaves driven by the root buffer are now
  passed over (0b89caa): 57.6 ps.
- The trim ECO's ``[frozen]`` exceptions name the 39 cells that it sweeps
  from the new partition (8634e33).
- The metal edit could not be made with V3 and above held: the nearest
  load pin of ``train_2`` left markers, the second made the router move a
  neighbour's wire to M5, and both inputs of the check enable's AND gate
  reach M4. The edit now ranks spares and load pins, checks that no other
  net's wires move, and routes on M2 to M4, so V1 to M4 change and V4 and
  above are held (626368d, 8032e4e).
- The hand-off comparison now takes release 1.3's manifest, with every
  file but the abstracts and the manifest script differing by design
  (dd0260f).
- The layout targets' wide-channel case placed its partitions on an
  earlier floorplan and no longer failed; it now uses the present one
  (e1adeda).

The figures of ``runs/signoff.csv`` were recorded on the main build with
``signoff --only ... --record`` (commits 9e7a90f and e4db80d), since a
release run compares with the record and cannot write it.

Release run
-----------

``make signoff RELEASE=1 SIGNOFF_THREADS=12``, then ``make signoff-metal``
with the same settings, ran one after the other in a clean clone of commit
e4db80d, with ``build/`` linked to an empty folder::

   SIGNOFF PASS fbc_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS fbc_port-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core-eco: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff exit 0 in 5519 s
   SIGNOFF PASS fbc_port-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fbc_core-metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS fbc_core-p4-metal: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff-metal exit 2 in 3896 s

``make signoff-p4``, next in line, was stopped before it began, so that
the work could land between runs, and ``fbc_core-p4`` has no whole run on
this RTL. Its layout passed the sign-off's slack check on the main
build before the run, and the four-port top after the metal ECO, whose
DEF equals it byte for byte, passed above.

Each report holds ``"release": true``, and the record check passed at
every configuration that ran. Every own check of ``make signoff`` and
``make signoff-metal`` passed, apart from two failures of the second
target:

- ``make metal-masks-case`` failed for want of its expected line, which
  still named V3 and M4 among the held masks, although the check failed
  on the moved M5 shape as it must. Commit bd37184 corrects the line, and
  the case then fails as expected on the main build.
- ``make handoff-compare`` found the four-port top's 13 hand-off files
  missing, because ``make signoff-p4``, which writes them, was put after
  ``make signoff-metal`` in this run. Of the other files, every abstract
  and the manifest script equal release 1.3's by their hashes (8 files),
  and the other 99 differ by design, as the manifest's notes say::

     8 files equal by their hashes without dates, 99 differ by design, 13 differ otherwise

.. list-table::
   :header-rows: 1

   * - figure
     - run 27 (release 1.3)
     - run 28
   * - setup slack at SS, partition / top
     - +188 / +79 ps
     - +187 / +126 ps
   * - hold slack at FF, partition / top
     - +15 / +18 ps
     - +17 / +18 ps
   * - static IR drop, partition / top
     - 1.25% / 1.42%
     - 1.25% / 1.42%
   * - cells placed, partition / top
     - 18,108 / 13,137
     - 17,914 / 13,340
   * - line and branch coverage, partition
     - 98.9% / 97.1%
     - 98.9% / 97.2%
   * - line and branch coverage, top
     - 98.5% / 96.8%
     - 98.6% / 96.9%
   * - mutants caught, partition (all, control)
     - 29 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - mutants caught, top
     - 27 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - clock pin slew at SS, partition / top
     - 39.7 / 47.3 ps
     - 57.6 / 47.2 ps

The partition's new survivors are the second stage of the core-clock
copy of its port reset left unreset and the sequencer's settle clear
firing during a core reset. The top's new control survivor held the write
drain on bank 1 after a burst cut short from bank 1. The testbench commit
75104b6 (after this run) catches it, and the other two are shown by
reading and by traces to change no pin behaviour that the Interface fixes
(Verification, Survivors of the present RTL).

The landing checks ran in a clean clone of e4db80d with only ``PATH`` set
and an empty ``HOME``, at the lowest scheduling priority beside this run:
11 passed, 0 failed, in 2,175 s. They ran again in the same way on commit
f28b973, with the write stage's mend and its tests: 11 passed, 0 failed,
in 1,459 s. There the mutant draws leave three survivors at the partition
(one in control logic), three at the eight-port top and four at the
four-port top (one in control logic).

After the run
-------------

The design review of the base revision then showed that a write burst cut
short could free a later fill of the same bank (design review, R39): with
short turns the skip arrives after the cut fill has left for the drain
FIFO and the bank has been filled again. Commit 600dd24 mends it in the
RTL, so commit e4db80d is not released. The mend changes the partition,
so every layout of this run is built again from it. Run 29 (release 1.4)
signed it off. Two further review findings changed only the
Interface chapter (R40, R41).
