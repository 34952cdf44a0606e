Microarchitecture
=================

This chapter names the modules of both levels and the signals between
them. The behaviour at the block's ports is in the Interface chapter.

Partition modules
-----------------

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - contents
   * - ``fbc_port``
     - both
     - partition top: reset synchronizers, spine interface, read FIFO,
       write staging, command FIFO, register bridge, ``fbc_port_dp``
   * - ``fbc_port_dp``
     - ``dp_clk``
     - port-clock engine: pin registers of the die PHY, lane deskew, duty
       loop with the histogram SRAM, die sequencer, port register file
   * - ``fbc_deskew``, ``fbc_duty_loop``, ``fbc_sequencer``,
       ``fbc_port_regs``
     - ``dp_clk``
     - units of ``fbc_port_dp``
   * - ``fbc_rd_fifo``
     - both
     - 32-to-64 packer, ``fbc_rf_64x64``, mask store, Gray pointers
   * - ``fbc_wr_stage``
     - both
     - two ``fbc_sram_256x64`` banks, bank owner, drain engine, 8-entry
       drain FIFO, 64-to-32 split, DBI encode, drop of a bank that a burst
       leaves unfinished
   * - ``fbc_async_fifo``
     - both
     - flop-based two-clock FIFO (command FIFO, drain FIFO)
   * - ``fbc_reg_bridge``
     - both
     - core-side register target, request/acknowledge to the port clock
   * - ``fbc_spine_if``
     - ``core_clk``
     - boundary registers of every ``sp_`` port, ``sp_port_up``

``fbc_port_dp`` ports
~~~~~~~~~~~~~~~~~~~~~

All signals are on ``dp_clk``. ``dp_rst_n`` is the synchronized port reset.
``core_rst`` is 1 while the core reset, synchronized to ``dp_clk``, is in
force.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - function
   * - ``dp_clk``, ``dp_rst_n``, ``core_rst``
     - in
     - 1 each
     - clock and resets
   * - ``scan_en``
     - in
     - 1
     - test enable of the clock gates
   * - die PHY ports
     - both
     -
     - every ``dp_`` port of the partition except ``dp_clk``,
       ``dp_rst_n`` and ``dp_rb_n``, with the same names
   * - ``cmd_valid``
     - in
     - 1
     - command FIFO not empty
   * - ``cmd_type``, ``cmd_ce``, ``cmd_data``
     - in
     - 2, 1, 16
     - head entry
   * - ``cmd_pop``
     - out
     - 1
     - take the head entry
   * - ``beat_valid``
     - out
     - 1
     - four (or two) read bytes for the FIFO
   * - ``beat_data``
     - out
     - 32
     - bytes in arrival order, byte 0 in bits 7:0
   * - ``beat_half``
     - out
     - 1
     - only bytes 0 and 1 are valid
   * - ``beat_last``
     - out
     - 1
     - last beat of the burst: the packer flushes its word
   * - ``fifo_free``
     - in
     - 7
     - whole FIFO words free as the write side sees them (0 to 64),
       not counting the word being packed
   * - ``wbeat_valid``
     - in
     - 1
     - four write bytes are ready
   * - ``wbeat_data``, ``wbeat_dbi``
     - in
     - 32, 4
     - the bytes, DBI-encoded when ``cfg_dbi`` is 1, and their flags
   * - ``wbeat_last``
     - in
     - 1
     - last beat of a bank
   * - ``wbeat_pop``
     - out
     - 1
     - take the beat
   * - ``wbeat_skip``
     - out
     - 1
     - with ``wbeat_pop``: the beat ends its burst before the bank's last
       word, and the rest of the bank is dropped
   * - ``reg_req``
     - in
     - 1
     - pulse: register access, with the next three held until ``reg_ack``
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 5, 32
     - access
   * - ``reg_ack``
     - out
     - 1
     - pulse: access done
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``
   * - ``port_idle``
     - out
     - 1
     - see the Interface chapter
   * - ``hist_ready``
     - out
     - 1
     - the histogram has been cleared since the port reset
   * - ``cfg_dbi``
     - out
     - 1
     - ``SEQ_CTRL.dbi``

Top modules
-----------

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - contents
   * - ``fbc_core``
     - all
     - top: reset synchronizers, front end, four stations, ZQ, register
       block, P instances of ``fbc_port``
   * - ``fbc_host_fe``
     - ``core_clk``
     - host pin registers, credits, command, write and pop dispatch,
       read return, status
   * - ``fbc_spine_station``
     - ``core_clk``
     - one per mirrored pair: broadcast registers for its two ports, 2:1
       read pick, OR with the station above
   * - ``fbc_zq``
     - ``core_clk``
     - successive approximation, period timer, die ZQ injector
   * - ``fbc_apb_regs``
     - ``apb_clk``, ``core_clk``
     - APB3 target, handshake to ``core_clk``, top registers, register
       bus to the stations

Ports 2k and 2k+1 form mirrored pair k, served by station k. Station 0 is
nearest the south region.
