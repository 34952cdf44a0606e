module fbc_deskew_lane (
  input  logic        clk,
  input  logic        sample_clk,
  input  logic        rst_n,
  input  logic [15:0] samples,
  input  logic [1:0]  phase,
  input  logic [2:0]  slip,
  input  logic        edge_count,
  input  logic        edge_restart,
  input  logic [3:0]  edge_mask,
  input  logic [3:0]  match_reference,
  input  logic        match_check,
  input  logic        match_restart,
  input  logic [3:0]  match_mask,
  input  logic [3:0]  check_reference,
  input  logic [3:0]  check_mask,
  input  logic        error_clear,
  output logic [3:0]  deskewed,
  output logic [1:0]  trained_phase,
  output logic [2:0]  trained_slip,
  output logic        slip_found,
  output logic [15:0] error_count
);

  logic        previous_sample;
  logic [3:0]  edges [4];
  logic [2:0]  edge_total [4];
  logic        total_count;
  logic        total_restart;
  logic [11:0] edge_counter [4];
  logic [3:0]  picked;
  logic [7:0]  history;
  logic [11:0] window;
  logic [7:0]  candidate_fail;
  logic [7:0]  mismatch_seen;
  logic [3:0]  check_errors;
  logic [2:0]  check_total;
  logic [16:0] error_sum;

  // boundary 3 of a ui is counted against phase 3 of the ui before it
  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      previous_sample <= 1'b0;
    end else begin
      previous_sample <= samples[15];
    end
  end

  for (genvar ui = 0; ui < 4; ui++) begin : g_edge_ui
    for (genvar boundary = 0; boundary < 3; boundary++) begin : g_inner
      assign edges[boundary][ui] = edge_mask[ui] & (samples[4 * ui + boundary] ^ samples[4 * ui + boundary + 1]);
    end
    if (ui == 0) begin : g_first
      assign edges[3][ui] = edge_mask[ui] & (previous_sample ^ samples[0]);
    end else begin : g_later
      assign edges[3][ui] = edge_mask[ui] & (samples[4 * ui - 1] ^ samples[4 * ui]);
    end
  end

  // saturating edge counters, one stage behind the edge totals. each lane
  // keeps its own copy of the count controls to bound their fan-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_count <= 1'b0;
      total_restart <= 1'b0;
    end else begin
      total_count <= edge_count;
      total_restart <= edge_restart;
    end
  end

  for (genvar boundary = 0; boundary < 4; boundary++) begin : g_counter
    logic [2:0]  frame_edges;
    logic [12:0] counter_sum;

    assign frame_edges = 3'(edges[boundary][0]) + 3'(edges[boundary][1]) + 3'(edges[boundary][2]) + 3'(edges[boundary][3]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        edge_total[boundary] <= '0;
      end else begin
        edge_total[boundary] <= frame_edges;
      end
    end

    assign counter_sum = {1'b0, edge_counter[boundary]} + 13'(edge_total[boundary]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        edge_counter[boundary] <= '0;
      end else if (total_count && total_restart) begin
        edge_counter[boundary] <= 12'(edge_total[boundary]);
      end else if (total_count) begin
        edge_counter[boundary] <= counter_sum[12] ? 12'hfff : counter_sum[11:0];
      end
    end
  end

  // phase away from the busiest boundary, lowest boundary on a tie
  logic [1:0]  best_low;
  logic [11:0] count_low;
  logic [1:0]  best_high;
  logic [11:0] count_high;
  logic [1:0]  best_boundary;

  assign best_low = (edge_counter[1] > edge_counter[0]) ? 2'd1 : 2'd0;
  assign count_low = (edge_counter[1] > edge_counter[0]) ? edge_counter[1] : edge_counter[0];
  assign best_high = (edge_counter[3] > edge_counter[2]) ? 2'd3 : 2'd2;
  assign count_high = (edge_counter[3] > edge_counter[2]) ? edge_counter[3] : edge_counter[2];
  assign best_boundary = (count_high > count_low) ? best_high : best_low;
  assign trained_phase = best_boundary + 2'd2;

  // phase pick
  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      picked <= '0;
    end else begin
      for (int ui = 0; ui < 4; ui++) begin
        picked[ui] <= samples[4 * ui + int'(phase)];
      end
    end
  end

  // two frames of history for slips up to 7 ui
  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {picked, history[7:4]};
    end
  end

  assign window = {picked, history};

  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      deskewed <= '0;
    end else begin
      for (int ui = 0; ui < 4; ui++) begin
        deskewed[ui] <= window[4'(8 + ui) - 4'(slip)];
      end
    end
  end

  // every slip checked against the reference during slip training
  for (genvar candidate = 0; candidate < 8; candidate++) begin : g_candidate
    logic [3:0] candidate_bits;

    assign candidate_bits = window[11 - candidate -: 4];
    assign candidate_fail[candidate] = |((candidate_bits ^ match_reference) & match_mask);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_seen <= '0;
    end else if (match_check) begin
      mismatch_seen <= (match_restart ? 8'd0 : mismatch_seen) | candidate_fail;
    end
  end

  always_comb begin
    trained_slip = 3'd0;
    for (int candidate = 7; candidate >= 0; candidate--) begin
      if (!mismatch_seen[candidate]) begin
        trained_slip = 3'(candidate);
      end
    end
  end

  assign slip_found = ~&mismatch_seen;

  // saturating prbs error counter, one stage behind the deskewed bits
  assign check_errors = (deskewed ^ check_reference) & check_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_total <= '0;
    end else begin
      check_total <= 3'(check_errors[0]) + 3'(check_errors[1]) + 3'(check_errors[2]) + 3'(check_errors[3]);
    end
  end

  assign error_sum = {1'b0, error_count} + 17'(check_total);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (error_clear) begin
      error_count <= '0;
    end else begin
      error_count <= error_sum[16] ? 16'hffff : error_sum[15:0];
    end
  end

endmodule
