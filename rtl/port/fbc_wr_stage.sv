module fbc_wr_stage (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_last,
  input  logic        turn_abort,
  output logic        bank_free,

  input  logic        dp_clk,
  input  logic        dp_rst_n,
  input  logic        cfg_dbi,
  output logic        wbeat_valid,
  output logic [31:0] wbeat_data,
  output logic [3:0]  wbeat_dbi,
  output logic        wbeat_last,
  input  logic        wbeat_pop,
  input  logic        wbeat_skip
);

  localparam logic [1:0] BANK_EMPTY = 2'd0;
  localparam logic [1:0] BANK_FILLING = 2'd1;
  localparam logic [1:0] BANK_FULL = 2'd2;
  localparam logic [1:0] BANK_DRAINING = 2'd3;

  function automatic logic few_ones(input logic [7:0] value);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(value[i]);
    end
    return count < 4'd4;
  endfunction

  logic [1:0] bank_state [2];
  logic [7:0] bank_last_address [2];

  // fill side
  logic       fill_open;
  logic       fill_discard;
  logic       fill_bank;
  logic [8:0] fill_count;
  logic       turn_start;
  logic       turn_accept;
  logic [8:0] word_index;
  logic [8:0] next_index;
  logic       word_store;
  logic       turn_close;
  logic       abort_drop;

  assign turn_start = word_valid && !turn_abort && !fill_open;
  assign turn_accept = fill_open ? !fill_discard : bank_state[fill_bank] == BANK_EMPTY;
  assign word_index = fill_open ? fill_count : 9'd0;
  assign next_index = fill_open ? fill_count + 1'b1 : 9'd1;
  assign word_store = word_valid && !turn_abort && turn_accept && !word_index[8];
  assign turn_close = word_valid && !turn_abort && word_last;
  assign abort_drop = turn_abort && fill_open && !fill_discard;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_open <= 1'b0;
      fill_discard <= 1'b0;
      fill_bank <= 1'b0;
      fill_count <= '0;
    end else if (turn_abort) begin
      fill_open <= 1'b0;
      fill_discard <= 1'b0;
    end else if (word_valid) begin
      fill_open <= !word_last;
      fill_discard <= !turn_accept;
      fill_count <= word_store ? next_index : word_index;
      if (word_last && turn_accept) begin
        fill_bank <= !fill_bank;
      end
    end
  end

  // bank ports, written and read from registers only
  logic       bank_enable [2];
  logic       bank_write [2];
  logic [7:0] bank_address [2];
  logic [63:0] bank_read_data [2];
  logic [63:0] write_data;
  logic        write_data_clk;

  fbc_clock_gate u_write_data_gate (
    .clk        (core_clk),
    .enable     (word_store || !core_rst_n),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    if (!core_rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= word_data;
    end
  end

  // drain engine
  logic       drain_bank;
  logic [7:0] drain_address;
  logic [3:0] drain_credit;
  logic       drain_issue;
  logic       drain_last;
  logic       read_valid [2];
  logic       read_bank [2];
  logic       read_last [2];
  logic       drain_write;
  logic [68:0] drain_word;
  logic [2:0]  bank_generation [2];
  logic [2:0]  skip_generation;
  logic [2:0]  wbeat_generation;
  logic       drain_freed;
  logic       skip_toggle;
  logic       skip_bank;
  logic       skip_synced;
  logic       skip_seen;
  logic       skip_drain;

  // a bank cut short by its burst is freed at once, unless its last word has left it already
  fbc_sync u_skip_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (skip_toggle),
    .q    (skip_synced)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      skip_seen <= 1'b0;
    end else begin
      skip_seen <= skip_synced;
    end
  end

  // skip_bank and skip_generation are held from their port clock edge until long after the toggle is seen
  // here. The bank is freed only if it still holds the fill that the burst took: with short turns that fill
  // may have left for the drain FIFO already, and the bank been filled again.
  assign skip_drain = skip_synced != skip_seen && drain_bank == skip_bank && bank_state[skip_bank] == BANK_FULL
                      && bank_generation[skip_bank] == skip_generation;
  assign drain_issue = bank_state[drain_bank] == BANK_FULL && drain_credit != 4'd0 && !skip_drain;
  assign drain_last = drain_address == bank_last_address[drain_bank];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drain_bank <= 1'b0;
      drain_address <= '0;
      drain_credit <= 4'd8;
    end else begin
      drain_credit <= drain_credit - 4'(drain_issue) + 4'(drain_freed);
      if (skip_drain) begin
        drain_address <= '0;
        drain_bank <= !drain_bank;
      end else if (drain_issue) begin
        drain_address <= drain_last ? 8'd0 : drain_address + 1'b1;
        drain_bank <= drain_last ? !drain_bank : drain_bank;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_address[b] <= '0;
      end else begin
        bank_enable[b] <= (word_store && fill_bank == 1'(b)) || (drain_issue && drain_bank == 1'(b));
        bank_write[b] <= word_store && fill_bank == 1'(b);
        bank_address[b] <= drain_issue && drain_bank == 1'(b) ? drain_address : word_index[7:0];
      end
    end

    // a drained bank is freed only when its last word has entered the drain FIFO
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        bank_state[b] <= BANK_EMPTY;
      end else if (abort_drop && fill_bank == 1'(b)) begin
        bank_state[b] <= BANK_EMPTY;
      end else if (drain_write && read_last[1] && read_bank[1] == 1'(b)) begin
        bank_state[b] <= BANK_EMPTY;
      end else if (skip_drain && drain_bank == 1'(b)) begin
        bank_state[b] <= BANK_EMPTY;
      end else if (drain_issue && drain_last && drain_bank == 1'(b)) begin
        bank_state[b] <= BANK_DRAINING;
      end else if (turn_close && turn_accept && fill_bank == 1'(b)) begin
        bank_state[b] <= BANK_FULL;
      end else if (turn_start && turn_accept && fill_bank == 1'(b)) begin
        bank_state[b] <= BANK_FILLING;
      end
    end

    // fills of the bank, counted so that a fill and the next fills of the same bank in the drain FIFO differ
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        bank_generation[b] <= '0;
      end else if (turn_close && turn_accept && fill_bank == 1'(b)) begin
        bank_generation[b] <= bank_generation[b] + 3'd1;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        bank_last_address[b] <= '0;
      end else if (turn_close && turn_accept && fill_bank == 1'(b)) begin
        bank_last_address[b] <= word_index[8] ? 8'hff : word_index[7:0];
      end
    end

    fbc_sram_256x64 u_bank (
      .clk   (core_clk),
      .enable(bank_enable[b]),
      .write (bank_write[b]),
      .addr  (bank_address[b]),
      .wdata (write_data),
      .rdata (bank_read_data[b])
    );
  end

  // read pipeline into the drain FIFO
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      read_bank[0] <= 1'b0;
      read_bank[1] <= 1'b0;
      read_last[0] <= 1'b0;
      read_last[1] <= 1'b0;
    end else begin
      read_valid[0] <= drain_issue;
      read_valid[1] <= read_valid[0];
      read_bank[0] <= drain_bank;
      read_bank[1] <= read_bank[0];
      read_last[0] <= drain_issue && drain_last;
      read_last[1] <= read_last[0];
    end
  end

  assign drain_write = read_valid[1];
  assign drain_word = {bank_generation[read_bank[1]], read_bank[1], read_last[1], bank_read_data[read_bank[1]]};

  // bank free pulses, one per cycle
  logic [1:0] free_pending;
  logic [1:0] free_events;

  assign free_events = 2'(abort_drop) + 2'(drain_write && read_last[1]) + 2'(skip_drain);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_pending <= '0;
      bank_free <= 1'b0;
    end else begin
      free_pending <= free_pending + free_events - 2'(free_pending != 2'd0);
      bank_free <= free_pending != 2'd0;
    end
  end

  // drain FIFO
  logic        head_valid;
  logic [68:0] head_word;
  logic        head_pop;

  fbc_async_fifo #(
    .WIDTH(69),
    .DEPTH(8)
  ) u_drain_fifo (
    .write_clk  (core_clk),
    .write_rst_n(core_rst_n),
    .write_valid(drain_write),
    .write_data (drain_word),
    .write_freed(drain_freed),
    .read_clk   (dp_clk),
    .read_rst_n (dp_rst_n),
    .read_valid (head_valid),
    .read_data  (head_word),
    .read_pop   (head_pop)
  );

  // the rest of a bank cut short is dropped a word per port clock, up to its
  // last word or to the first word of the other bank, whichever comes first
  logic wbeat_bank;
  logic dropping;
  logic discard;
  logic discard_bank;
  logic head_stale;

  assign discard = dropping || wbeat_skip;
  assign discard_bank = wbeat_skip ? wbeat_bank : skip_bank;
  assign head_stale = head_valid && discard && head_word[65] == discard_bank;

  always_ff @(posedge dp_clk) begin
    if (!dp_rst_n) begin
      dropping <= 1'b0;
      skip_toggle <= 1'b0;
      skip_bank <= 1'b0;
      skip_generation <= '0;
    end else begin
      dropping <= discard && !(head_valid && (head_word[65] != discard_bank || head_word[64]));
      if (wbeat_skip) begin
        skip_toggle <= !skip_toggle;
        skip_bank <= wbeat_bank;
        skip_generation <= wbeat_generation;
      end
    end
  end

  // split and DBI encode into the beat register
  logic        beat_upper;
  logic        beat_load;
  logic [31:0] beat_bytes;
  logic [31:0] beat_encoded;
  logic [3:0]  beat_flags;

  assign beat_load = head_valid && !head_stale && (!wbeat_valid || wbeat_pop);
  assign head_pop = head_stale || (beat_load && beat_upper);
  assign beat_bytes = beat_upper ? head_word[63:32] : head_word[31:0];

  // a byte with more than four zero bits is sent inverted
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beat_flags[i] = cfg_dbi && few_ones(beat_bytes[8*i +: 8]);
      beat_encoded[8*i +: 8] = beat_flags[i] ? ~beat_bytes[8*i +: 8] : beat_bytes[8*i +: 8];
    end
  end

  always_ff @(posedge dp_clk) begin
    if (!dp_rst_n) begin
      beat_upper <= 1'b0;
      wbeat_valid <= 1'b0;
      wbeat_data <= '0;
      wbeat_dbi <= '0;
      wbeat_last <= 1'b0;
      wbeat_bank <= 1'b0;
      wbeat_generation <= '0;
    end else if (beat_load) begin
      beat_upper <= !beat_upper;
      wbeat_valid <= 1'b1;
      wbeat_data <= beat_encoded;
      wbeat_dbi <= beat_flags;
      wbeat_last <= beat_upper && head_word[64];
      wbeat_bank <= head_word[65];
      wbeat_generation <= head_word[68:66];
    end else begin
      if (head_stale) begin
        beat_upper <= 1'b0;
      end
      if (wbeat_pop) begin
        wbeat_valid <= 1'b0;
      end
    end
  end

endmodule
