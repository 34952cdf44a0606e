module fbc_host_fe #(
  parameter int NUM_PORTS = 8
) (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic [NUM_PORTS-1:0]   port_rst_n,

  input  logic                   host_ca_valid,
  input  logic [3:0]             host_ca_die,
  input  logic [1:0]             host_ca_type,
  input  logic [15:0]            host_ca_data,
  output logic [NUM_PORTS-1:0]   host_ca_ready,
  output logic                   host_ca_err,
  input  logic                   host_wr_valid,
  input  logic [2:0]             host_wr_port,
  input  logic [63:0]            host_wr_data,
  input  logic                   host_wr_last,
  output logic [NUM_PORTS-1:0]   host_wr_ready,
  input  logic                   host_rd_pop,
  input  logic [2:0]             host_rd_port,
  output logic [NUM_PORTS-1:0]   host_rd_ready,
  output logic                   host_rd_valid,
  output logic [63:0]            host_rd_data,
  output logic [7:0]             host_rd_mask,
  output logic                   host_rd_err,
  output logic [2*NUM_PORTS-1:0] host_rb_n,

  input  logic [3:0]             rd_latency,
  input  logic [6:0]             ready_words,
  input  logic [7:0]             turn_gap,

  input  logic [NUM_PORTS-1:0]   zq_own,
  input  logic                   zq_ca_valid,
  input  logic [2:0]             zq_ca_port,
  input  logic                   zq_ca_ce,
  input  logic [1:0]             zq_ca_type,
  input  logic [7:0]             zq_ca_data,
  output logic                   zq_ca_taken,
  output logic [NUM_PORTS-1:0]   port_quiet,

  output logic [NUM_PORTS-1:0]   port_up,
  output logic [NUM_PORTS-1:0]   port_idle,
  output logic [7:0]             pop_no_credit,
  output logic [7:0]             ca_refused,
  output logic [7:0]             wr_refused,

  output logic [NUM_PORTS-1:0]   bc_ca_valid,
  output logic [1:0]             bc_ca_type,
  output logic                   bc_ca_ce,
  output logic [15:0]            bc_ca_data,
  output logic [NUM_PORTS-1:0]   bc_wr_valid,
  output logic [63:0]            bc_wr_data,
  output logic                   bc_wr_last,
  output logic [NUM_PORTS-1:0]   bc_wr_abort,
  output logic [NUM_PORTS-1:0]   bc_rd_pop,

  input  logic [NUM_PORTS-1:0]   st_ca_credit,
  input  logic [NUM_PORTS-1:0]   st_bank_free,
  input  logic [NUM_PORTS-1:0]   st_rd_credit,
  input  logic [NUM_PORTS-1:0]   st_port_up,
  input  logic [NUM_PORTS-1:0]   st_port_idle,
  input  logic [2*NUM_PORTS-1:0] st_rb_n,
  input  logic [63:0]            st_rd_data,
  input  logic [7:0]             st_rd_mask
);

  localparam int DELAY_STAGES = 6;
  localparam int TRACK_STAGES = 7;

  // host pin registers
  logic        ca_valid_q;
  logic [3:0]  ca_die_q;
  logic [1:0]  ca_type_q;
  logic [15:0] ca_data_q;
  logic        wr_valid_q;
  logic [2:0]  wr_port_q;
  logic [63:0] wr_data_q;
  logic        wr_last_q;
  logic        pop_q;
  logic [2:0]  pop_port_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ca_valid_q <= 1'b0;
      ca_die_q   <= '0;
      ca_type_q  <= '0;
      ca_data_q  <= '0;
      wr_valid_q <= 1'b0;
      wr_port_q  <= '0;
      wr_data_q  <= '0;
      wr_last_q  <= 1'b0;
      pop_q      <= 1'b0;
      pop_port_q <= '0;
    end else begin
      ca_valid_q <= host_ca_valid;
      ca_die_q   <= host_ca_die;
      ca_type_q  <= host_ca_type;
      ca_data_q  <= host_ca_data;
      wr_valid_q <= host_wr_valid;
      wr_port_q  <= host_wr_port;
      wr_data_q  <= host_wr_data;
      wr_last_q  <= host_wr_last;
      pop_q      <= host_rd_pop;
      pop_port_q <= host_rd_port;
    end
  end

  // status capture from the stations
  logic [NUM_PORTS-1:0] up_q;
  logic [NUM_PORTS-1:0] idle_q;
  logic [NUM_PORTS-1:0] ca_credit_q;
  logic [NUM_PORTS-1:0] bank_free_q;
  logic [NUM_PORTS-1:0] rd_credit_q;
  logic [63:0]          e3_data;
  logic [7:0]           e3_mask;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      up_q        <= '0;
      idle_q      <= '0;
      ca_credit_q <= '0;
      bank_free_q <= '0;
      rd_credit_q <= '0;
      host_rb_n   <= '0;
      e3_data     <= '0;
      e3_mask     <= '0;
    end else begin
      up_q        <= st_port_up;
      idle_q      <= st_port_idle;
      ca_credit_q <= st_ca_credit;
      bank_free_q <= st_bank_free;
      rd_credit_q <= st_rd_credit;
      host_rb_n   <= st_rb_n;
      e3_data     <= st_rd_data;
      e3_mask     <= st_rd_mask;
    end
  end

  // each port's reset seen at one edge, for the decisions that its reset does not clear
  logic [NUM_PORTS-1:0] port_down_seen;
  logic [NUM_PORTS-1:0] up;

  always_ff @(posedge core_clk) begin
    port_down_seen <= ~port_rst_n;
  end

  assign up        = up_q & ~port_down_seen;
  assign port_up   = up;
  assign port_idle = idle_q;

  // command entries
  logic [2:0]           ca_port;
  logic [NUM_PORTS-1:0] ca_shown;
  logic [NUM_PORTS-1:0] ca_take;
  logic                 ca_accept;
  logic [NUM_PORTS-1:0] ca_spend;
  logic [4:0]           places [NUM_PORTS];
  logic [4:0]           places_next [NUM_PORTS];
  logic [NUM_PORTS-1:0] ca_ready_next;

  assign ca_port = ca_die_q[3:1];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      ca_take[p] = ca_valid_q && ca_port == 3'(p) && ca_shown[p] && up[p];
    end
  end

  assign ca_accept   = |ca_take;
  assign zq_ca_taken = zq_ca_valid && !ca_accept;

  // a place can go to an entry presented this cycle that is not yet seen, so the
  // last place is shown only in a cycle after one in which it was not shown
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic gain;
      logic loss;
      logic two_left;
      logic one_left;

      ca_spend[p] = ca_take[p] || (zq_ca_taken && zq_ca_port == 3'(p));
      gain = ca_credit_q[p] && !ca_spend[p];
      loss = ca_spend[p] && !ca_credit_q[p];

      if (!up[p]) begin
        places_next[p] = 5'd16;
      end else begin
        places_next[p] = places[p] + 5'(ca_credit_q[p]) - 5'(ca_spend[p]);
      end

      if (gain) begin
        two_left = places[p] >= 5'd1;
        one_left = places[p] == 5'd0;
      end else if (loss) begin
        two_left = places[p] >= 5'd3;
        one_left = places[p] == 5'd2;
      end else begin
        two_left = places[p] >= 5'd2;
        one_left = places[p] == 5'd1;
      end

      ca_ready_next[p] = up[p] && !zq_own[p] && (two_left || (one_left && !host_ca_ready[p]));
    end
  end

  // a port's reset clears its places and ready from edge A
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n || !port_rst_n[p]) begin
        places[p]        <= 5'd16;
        host_ca_ready[p] <= 1'b0;
      end else begin
        places[p]        <= places_next[p];
        host_ca_ready[p] <= ca_ready_next[p];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ca_shown    <= '0;
      host_ca_err <= 1'b0;
    end else begin
      ca_shown    <= host_ca_ready;
      host_ca_err <= ca_valid_q && !ca_accept;
    end
  end

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      ca_refused[q] = ca_valid_q && !ca_accept && ca_port == 3'(q);
    end
  end

  // command broadcast, host entries ahead of the injector
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bc_ca_valid <= '0;
      bc_ca_type  <= '0;
      bc_ca_ce    <= 1'b0;
      bc_ca_data  <= '0;
    end else begin
      bc_ca_valid <= ca_spend;
      if (ca_accept) begin
        bc_ca_type <= ca_type_q;
        bc_ca_ce   <= ca_die_q[0];
        bc_ca_data <= ca_data_q;
      end else begin
        bc_ca_type <= zq_ca_type;
        bc_ca_ce   <= zq_ca_ce;
        bc_ca_data <= {8'h00, zq_ca_data};
      end
    end
  end

  // write turns
  logic [NUM_PORTS-1:0] wr_open;
  logic [NUM_PORTS-1:0] wr_over;
  logic [NUM_PORTS-1:0] wr_drop;
  logic [NUM_PORTS-1:0] wr_aborted;
  logic [7:0]           wr_count [NUM_PORTS];
  logic [1:0]           banks [NUM_PORTS];
  logic [NUM_PORTS-1:0] wr_shown;
  logic [NUM_PORTS-1:0] wr_open_next;
  logic [NUM_PORTS-1:0] wr_over_next;
  logic [NUM_PORTS-1:0] wr_drop_next;
  logic [NUM_PORTS-1:0] wr_aborted_next;
  logic [7:0]           wr_count_next [NUM_PORTS];
  logic [1:0]           banks_next [NUM_PORTS];
  logic [NUM_PORTS-1:0] wr_ready_next;
  logic [NUM_PORTS-1:0] wr_forward;
  logic [NUM_PORTS-1:0] wr_cut;
  logic [NUM_PORTS-1:0] wr_abort;
  logic [NUM_PORTS-1:0] wr_lost;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic selected;
      logic no_turn;
      logic first;
      logic next;

      selected = wr_valid_q && wr_port_q == 3'(p);
      no_turn  = !wr_open[p] && !wr_over[p] && !wr_drop[p];
      first    = selected && no_turn && wr_shown[p] && up[p];
      next     = selected && wr_open[p] && up[p];

      wr_forward[p] = first || next;
      wr_cut[p]     = next && wr_count[p] == 8'd255;
      wr_abort[p]   = wr_open[p] && !up[p];
      wr_lost[p]    = (wr_open[p] || wr_over[p]) && !up[p];

      wr_open_next[p]    = wr_open[p];
      wr_over_next[p]    = wr_over[p];
      wr_drop_next[p]    = wr_drop[p];
      wr_aborted_next[p] = wr_aborted[p];
      wr_count_next[p]   = wr_count[p];

      if (first) begin
        wr_open_next[p]  = !wr_last_q;
        wr_count_next[p] = 8'd1;
      end

      if (next) begin
        wr_count_next[p] = wr_count[p] + 8'd1;
        wr_open_next[p]  = !wr_last_q && !wr_cut[p];
        wr_over_next[p]  = !wr_last_q && wr_cut[p];
      end

      if (selected && no_turn && !first) begin
        wr_drop_next[p] = !wr_last_q;
      end

      if (wr_lost[p]) begin
        wr_open_next[p]    = 1'b0;
        wr_over_next[p]    = 1'b0;
        wr_drop_next[p]    = !(selected && wr_last_q);
        wr_aborted_next[p] = !(selected && wr_last_q);
      end

      if (selected && wr_last_q && (wr_over[p] || wr_drop[p])) begin
        wr_over_next[p]    = 1'b0;
        wr_drop_next[p]    = 1'b0;
        wr_aborted_next[p] = 1'b0;
      end

      if (!up[p]) begin
        banks_next[p] = 2'd2;
      end else begin
        banks_next[p] = banks[p] + 2'(bank_free_q[p]) - 2'(first);
      end

      // a first word presented this cycle is not yet seen, so the last bank is
      // shown to an idle port only in alternate cycles
      wr_ready_next[p] = up[p] && !wr_aborted_next[p]
                       && (banks_next[p] == 2'd2
                           || (banks_next[p] == 2'd1
                               && !(host_wr_ready[p]
                                    && !wr_open_next[p] && !wr_over_next[p] && !wr_drop_next[p])));
    end
  end

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      wr_refused[q] = wr_valid_q && wr_port_q == 3'(q) && !(|wr_forward);
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      wr_refused[p] = wr_refused[p] || wr_lost[p];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wr_open    <= '0;
      wr_over    <= '0;
      wr_drop    <= '0;
      wr_aborted <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        wr_count[p] <= '0;
      end
      wr_shown   <= '0;
    end else begin
      wr_open    <= wr_open_next;
      wr_over    <= wr_over_next;
      wr_drop    <= wr_drop_next;
      wr_aborted <= wr_aborted_next;
      for (int p = 0; p < NUM_PORTS; p++) begin
        wr_count[p] <= wr_count_next[p];
      end
      wr_shown   <= host_wr_ready;
    end
  end

  // the open turn is aborted through port_down_seen, while the banks and the ready follow the reset
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n || !port_rst_n[p]) begin
        banks[p]         <= 2'd2;
        host_wr_ready[p] <= 1'b0;
      end else begin
        banks[p]         <= banks_next[p];
        host_wr_ready[p] <= wr_ready_next[p];
      end
    end
  end

  // write broadcast
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bc_wr_valid <= '0;
      bc_wr_data  <= '0;
      bc_wr_last  <= 1'b0;
      bc_wr_abort <= '0;
    end else begin
      bc_wr_valid <= wr_forward;
      bc_wr_data  <= wr_data_q;
      bc_wr_last  <= wr_last_q || (|wr_cut);
      bc_wr_abort <= wr_abort;
    end
  end

  // pops and read credits
  logic [6:0]           credits [NUM_PORTS];
  logic [6:0]           credits_next [NUM_PORTS];
  logic [NUM_PORTS-1:0] pop_take;
  logic                 pop_good;
  logic [2:0]           turn_port;
  logic                 turn_open;
  logic                 turn_end;
  logic [7:0]           gap_count [NUM_PORTS];
  logic [NUM_PORTS-1:0] rd_ready_next;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      pop_take[p] = pop_q && pop_port_q == 3'(p) && credits[p] != 7'd0;
      if (!up[p]) begin
        credits_next[p] = '0;
      end else begin
        credits_next[p] = credits[p] + 7'(rd_credit_q[p]) - 7'(pop_take[p]);
      end
      rd_ready_next[p] = up[p] && credits[p] >= ready_words && gap_count[p] >= turn_gap;
    end
  end

  assign pop_good = |pop_take;
  assign turn_end = pop_q && turn_open && pop_port_q != turn_port;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      pop_no_credit[q] = pop_q && !pop_good && pop_port_q == 3'(q);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        gap_count[p] <= '1;
      end
      turn_port <= '0;
      turn_open <= 1'b0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (turn_end && turn_port == 3'(p)) begin
          gap_count[p] <= '0;
        end else if (gap_count[p] != 8'hff) begin
          gap_count[p] <= gap_count[p] + 8'd1;
        end
      end
      if (pop_q) begin
        turn_port <= pop_port_q;
        turn_open <= 1'b1;
      end
    end
  end

  // a pop sampled from edge A on finds no credit
  always_ff @(posedge core_clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!rst_n || !port_rst_n[p]) begin
        credits[p]       <= '0;
        host_rd_ready[p] <= 1'b0;
      end else begin
        credits[p]       <= credits_next[p];
        host_rd_ready[p] <= rd_ready_next[p];
      end
    end
  end

  // pop delay for latencies above the minimum, entered at the tap for the latency;
  // a change of CTRL.rd_latency with pops in flight can merge two of them
  logic [3:0] extra_delay;
  logic [DELAY_STAGES:1] delay_valid;
  logic [DELAY_STAGES:1] delay_err;
  logic [2:0]            delay_port [DELAY_STAGES:1];
  logic                  issue_valid;
  logic                  issue_err;
  logic [2:0]            issue_port;

  assign extra_delay = rd_latency - 4'd9;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_err   <= '0;
      for (int i = 1; i <= DELAY_STAGES; i++) begin
        delay_port[i] <= '0;
      end
    end else begin
      for (int i = 1; i <= DELAY_STAGES; i++) begin
        if (extra_delay == 4'(i)) begin
          delay_valid[i] <= pop_q;
          delay_err[i]   <= !pop_good;
          delay_port[i]  <= pop_port_q;
        end else if (i < DELAY_STAGES) begin
          delay_valid[i] <= delay_valid[i+1];
          delay_err[i]   <= delay_err[i+1];
          delay_port[i]  <= delay_port[i+1];
        end else begin
          delay_valid[i] <= 1'b0;
          delay_err[i]   <= 1'b0;
          delay_port[i]  <= '0;
        end
      end
    end
  end

  always_comb begin
    if (extra_delay == 4'd0) begin
      issue_valid = pop_q;
      issue_err   = !pop_good;
      issue_port  = pop_port_q;
    end else begin
      issue_valid = delay_valid[1];
      issue_err   = delay_err[1];
      issue_port  = delay_port[1];
    end
  end

  // pop broadcast and its return slot
  logic [TRACK_STAGES-1:0] track_valid;
  logic [TRACK_STAGES-1:0] track_err;
  logic [2:0]              track_port [TRACK_STAGES];
  logic [7:0]              up_wide;
  logic                    return_ok;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bc_rd_pop   <= '0;
      track_valid <= '0;
      track_err   <= '0;
      for (int i = 0; i < TRACK_STAGES; i++) begin
        track_port[i] <= '0;
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        bc_rd_pop[p] <= issue_valid && !issue_err && issue_port == 3'(p);
      end
      track_valid[0] <= issue_valid;
      track_err[0]   <= issue_err;
      track_port[0]  <= issue_port;
      for (int i = 1; i < TRACK_STAGES; i++) begin
        track_valid[i] <= track_valid[i-1];
        track_err[i]   <= track_err[i-1];
        track_port[i]  <= track_port[i-1];
      end
    end
  end

  // a port that went down after the pop stays down far longer than a pop is in
  // flight, so checking it at the return slot catches every open pop
  assign up_wide   = 8'(up);
  assign return_ok = track_valid[TRACK_STAGES-1] && !track_err[TRACK_STAGES-1]
                   && up_wide[track_port[TRACK_STAGES-1]];

  // host read return, E4
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      host_rd_valid <= 1'b0;
      host_rd_err   <= 1'b0;
      host_rd_data  <= '0;
      host_rd_mask  <= '0;
    end else begin
      host_rd_valid <= return_ok;
      host_rd_err   <= track_valid[TRACK_STAGES-1] && !return_ok;
      host_rd_data  <= {64{return_ok}} & e3_data;
      host_rd_mask  <= {8{return_ok}} & e3_mask;
    end
  end

  // ports free for the injector
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_quiet <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        port_quiet[p] <= up[p] && idle_q[p] && places[p] == 5'd16
                       && !wr_open[p] && !wr_over[p] && !wr_drop[p]
                       && !(turn_open && turn_port == 3'(p));
      end
    end
  end

endmodule
