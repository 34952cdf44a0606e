module fbc_sequencer (
  input  logic        clk,
  input  logic        sample_clk,
  input  logic        rst_n,
  input  logic        core_rst,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_type,
  input  logic        cmd_ce,
  input  logic [15:0] cmd_data,
  output logic        cmd_pop,
  input  logic [6:0]  fifo_free,
  input  logic        wbeat_valid,
  input  logic        wbeat_last,
  output logic        wbeat_pop,
  output logic        wbeat_skip,
  input  logic [5:0]  t_ca,
  input  logic [5:0]  t_ca_data,
  input  logic [5:0]  t_data_ca,
  input  logic [3:0]  t_ce,
  input  logic [4:0]  rd_return,
  input  logic        exit_valid,
  input  logic        exit_last,
  output logic [1:0]  ce_n,
  output logic        ca_valid,
  output logic        ca_cle,
  output logic        ca_ale,
  output logic [7:0]  ca_data,
  output logic [1:0]  re_toggle,
  output logic [1:0]  dqs_toggle,
  output logic        dq_oe,
  output logic        return_valid,
  output logic        return_first,
  output logic        return_last,
  output logic        return_half,
  output logic        drop,
  output logic        port_idle,
  output logic        sample_enable,
  output logic        data_short
);

  typedef enum logic [2:0] {
    IDLE,
    GAP,
    LEAD,
    CYCLE,
    READ,
    WRITE
  } state_t;

  localparam logic [1:0] COMMAND = 2'd0;
  localparam logic [1:0] ADDRESS = 2'd1;

  state_t      state;
  state_t      action_state;
  logic [1:0]  entry_type;
  logic        entry_ce;
  logic [15:0] entry_data;
  logic [3:0]  lead_left;

  logic        take;
  logic        start;
  logic        ce_low;
  logic        request;
  logic        send;
  logic        burst_empty;
  logic        burst_final;
  logic        burst_half;

  logic [5:0]  since_last;
  logic        last_was_data;
  logic [1:0]  since_take;
  logic [5:0]  gap_needed;
  logic        gap_ok;
  logic        settle_ok;
  logic        data_ready;

  logic        burst_started;
  logic        word_open;
  logic        exit_open;
  logic [6:0]  outstanding_words;
  logic [1:0]  release_delay;
  logic [6:0]  fifo_free_seen;
  logic        space_ok;
  logic        commit;
  logic        release_word;
  logic [5:0]  in_flight;
  logic        settled;

  logic [5:0]  insert_position;
  logic [3:0]  marker;
  logic [3:0]  delay_line [33];

  // the core reset's synchronizer falls at any time in the period, so every
  // register here takes it from this one flop and sees it at the same edge
  logic        core_reset_seen;

  always_ff @(posedge clk) begin
    core_reset_seen <= core_rst;
  end

  // entry intake
  assign take = (state == IDLE) && cmd_valid && !core_reset_seen && !drop;
  assign cmd_pop = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_type <= COMMAND;
      entry_ce <= 1'b0;
    end else if (take) begin
      entry_type <= cmd_type;
      entry_ce <= cmd_ce;
    end
  end

  // spacing from the last cycle or byte, and settling time for the trims
  assign gap_needed = last_was_data ? t_data_ca : (entry_type[1] ? t_ca_data : t_ca);
  assign gap_ok = 7'(since_last) + 7'(t_ce) + 7'd1 >= 7'(gap_needed);
  assign settle_ok = !entry_type[1] || (5'(since_take) + 5'(t_ce) >= 5'd3);

  // the chip enable lead starts only once the first bytes can go
  always_comb begin
    case (action_state)
      READ: data_ready = space_ok;
      WRITE: data_ready = wbeat_valid;
      default: data_ready = 1'b1;
    endcase
  end
  assign start = (state == GAP) && gap_ok && settle_ok && data_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_last <= 6'd63;
      last_was_data <= 1'b0;
    end else if (ca_valid) begin
      since_last <= '0;
      last_was_data <= 1'b0;
    end else if (request || send) begin
      since_last <= '0;
      last_was_data <= 1'b1;
    end else if (since_last != 6'd63) begin
      since_last <= since_last + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_take <= 2'd3;
    end else if (take) begin
      since_take <= '0;
    end else if (since_take != 2'd3) begin
      since_take <= since_take + 2'd1;
    end
  end

  // entry states
  always_comb begin
    case (entry_type)
      COMMAND: action_state = CYCLE;
      ADDRESS: action_state = CYCLE;
      2'd2: action_state = READ;
      default: action_state = WRITE;
    endcase
  end

  assign burst_empty = entry_data == 16'd0;
  assign burst_final = entry_data <= 16'd4;
  assign burst_half = entry_data <= 16'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lead_left <= '0;
    end else if (core_reset_seen) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= GAP;
          end
        end
        GAP: begin
          if (start) begin
            state <= (t_ce == 4'd0) ? action_state : LEAD;
            lead_left <= t_ce - 4'd1;
          end
        end
        LEAD: begin
          if (lead_left == 4'd0) begin
            state <= action_state;
          end
          lead_left <= lead_left - 4'd1;
        end
        CYCLE: begin
          state <= IDLE;
        end
        READ: begin
          if (burst_empty || (request && burst_final)) begin
            state <= IDLE;
          end
        end
        WRITE: begin
          if (burst_empty) begin
            state <= IDLE;
          end else if (send && (burst_final || wbeat_last)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_data <= '0;
    end else if (take) begin
      entry_data <= cmd_data;
    end else if (request || send) begin
      entry_data <= burst_final ? 16'd0 : entry_data - 16'd4;
    end
  end

  // die pins, registered again at the partition edge
  assign ce_low = ((state == LEAD) || (state == CYCLE) || (state == READ) || (state == WRITE)) && !core_reset_seen;
  assign ce_n[0] = !(ce_low && !entry_ce);
  assign ce_n[1] = !(ce_low && entry_ce);
  assign ca_valid = (state == CYCLE) && !core_reset_seen;
  assign ca_cle = ca_valid && (entry_type == COMMAND);
  assign ca_ale = ca_valid && (entry_type == ADDRESS);
  assign ca_data = entry_data[7:0];

  assign request = (state == READ) && !burst_empty && space_ok && !core_reset_seen;
  assign re_toggle = request ? {!burst_half, 1'b1} : 2'b00;

  assign send = (state == WRITE) && !burst_empty && wbeat_valid && !core_reset_seen;
  assign dqs_toggle = send ? {!burst_half, 1'b1} : 2'b00;
  assign dq_oe = (state == WRITE) && !core_reset_seen;
  assign wbeat_pop = send;
  assign data_short = send && !burst_final && wbeat_last;

  // a burst that ends before its bank's last word leaves the rest to the write stage to drop
  assign wbeat_skip = send && burst_final && !wbeat_last;

  // fifo space: a burst's word is claimed by its first re cycle and given
  // back two port clocks after its last beat, so fifo_free must count the
  // word within two port clocks of that beat to keep the fifo from overflowing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_free_seen <= '0;
    end else begin
      fifo_free_seen <= fifo_free;
    end
  end

  assign space_ok = word_open || (outstanding_words < fifo_free_seen);
  assign commit = request && !word_open;
  assign release_word = release_delay[1];
  assign settled = (state == IDLE) && (in_flight == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_started <= 1'b0;
      word_open <= 1'b0;
    end else if (take) begin
      burst_started <= 1'b0;
      word_open <= 1'b0;
    end else if (request) begin
      burst_started <= 1'b1;
      word_open <= !word_open;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_open <= 1'b0;
      release_delay <= '0;
      outstanding_words <= '0;
    end else if (drop && settled && !core_reset_seen) begin
      exit_open <= 1'b0;
      release_delay <= '0;
      outstanding_words <= '0;
    end else begin
      if (exit_valid) begin
        exit_open <= !exit_open && !exit_last;
      end
      release_delay <= {release_delay[0], exit_valid && (exit_open || exit_last)};
      outstanding_words <= outstanding_words + 7'(commit) - 7'(release_word);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 6'(request) - 6'(exit_valid);
    end
  end

  // returned bytes are dropped from a core reset until the port settles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else if (core_reset_seen) begin
      drop <= 1'b1;
    end else if (settled) begin
      drop <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_idle <= 1'b1;
    end else begin
      port_idle <= (state == IDLE) && !cmd_valid && (in_flight == 6'd0);
    end
  end

  // re cycle to returned frame: the marker enters rd_return + 1 places
  // down the line, so it leaves as the frame's samples leave the pins
  assign insert_position = 6'(rd_return) + 6'd1;
  assign marker = {1'b1, !burst_started, burst_final, burst_half};
  assign sample_enable = (in_flight != 6'd0) || request;

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      for (int position = 0; position < 33; position++) begin
        delay_line[position] <= '0;
      end
    end else begin
      for (int position = 0; position < 32; position++) begin
        if (request && (insert_position == 6'(position))) begin
          delay_line[position] <= marker;
        end else begin
          delay_line[position] <= delay_line[position + 1];
        end
      end
      if (request && (insert_position == 6'd32)) begin
        delay_line[32] <= marker;
      end else begin
        delay_line[32] <= '0;
      end
    end
  end

  assign return_valid = delay_line[0][3];
  assign return_first = delay_line[0][2];
  assign return_last = delay_line[0][1];
  assign return_half = delay_line[0][0];

endmodule
