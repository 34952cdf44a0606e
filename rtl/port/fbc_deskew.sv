module fbc_deskew (
  input  logic         clk,
  input  logic         sample_clk,
  input  logic         rst_n,
  input  logic [127:0] dq_samples,
  input  logic         return_valid,
  input  logic         return_first,
  input  logic         return_last,
  input  logic         return_half,
  input  logic         drop,
  input  logic         train,
  input  logic         prbs_check,
  input  logic [15:0]  phase,
  input  logic [23:0]  slip,
  input  logic         error_clear,
  output logic         beat_valid,
  output logic [31:0]  beat_data,
  output logic         beat_half,
  output logic         beat_last,
  output logic         exit_valid,
  output logic         exit_last,
  output logic         phase_load,
  output logic [15:0]  phase_value,
  output logic         slip_load,
  output logic [23:0]  slip_value,
  output logic         train_done,
  output logic [7:0]   train_fail,
  output logic [127:0] error_counts
);

  logic       slip_step;
  logic       held_train;
  logic       held_slip_step;
  logic       train_0;
  logic       slip_step_0;
  logic [3:0] mask_0;

  logic       valid_1;
  logic       first_1;
  logic       last_1;
  logic       half_1;
  logic       train_1;
  logic       slip_step_1;
  logic [3:0] mask_1;

  logic       valid_2;
  logic       last_2;
  logic       half_2;
  logic       train_2;
  logic       slip_step_2;
  logic [3:0] mask_2;
  logic [3:0] reference_2;

  logic [3:0] reference_1;
  logic       phase_end;
  logic       slip_end;

  logic [3:0] lane_deskewed [8];
  logic [1:0] lane_phase [8];
  logic [2:0] lane_slip [8];
  logic [7:0] lane_found;

  // burst kind, taken when the first frame reaches the pins
  assign train_0 = return_first ? train : held_train;
  assign slip_step_0 = return_first ? slip_step : held_slip_step;
  assign mask_0 = return_half ? 4'b0011 : 4'b1111;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_train <= 1'b0;
      held_slip_step <= 1'b0;
    end else if (return_valid && return_first) begin
      held_train <= train;
      held_slip_step <= slip_step;
    end
  end

  // training steps: phases first, then slips. the phase step ends a frame
  // later than the counters see its last edges, as they add a stage
  assign phase_end = valid_2 && last_2 && train_2 && !slip_step_2;
  assign slip_end = valid_2 && last_2 && train_2 && slip_step_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slip_step <= 1'b0;
    end else if (!train || slip_end) begin
      slip_step <= 1'b0;
    end else if (phase_end) begin
      slip_step <= 1'b1;
    end
  end

  // frame markers through the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
      half_1 <= 1'b0;
      train_1 <= 1'b0;
      slip_step_1 <= 1'b0;
      valid_2 <= 1'b0;
      last_2 <= 1'b0;
      half_2 <= 1'b0;
      train_2 <= 1'b0;
      slip_step_2 <= 1'b0;
      reference_2 <= '0;
    end else begin
      valid_1 <= return_valid;
      first_1 <= return_first;
      last_1 <= return_last;
      half_1 <= return_half;
      train_1 <= train_0;
      slip_step_1 <= slip_step_0;
      valid_2 <= valid_1;
      last_2 <= last_1;
      half_2 <= half_1;
      train_2 <= train_1;
      slip_step_2 <= slip_step_1;
      reference_2 <= reference_1;
    end
  end

  assign mask_1 = half_1 ? 4'b0011 : 4'b1111;
  assign mask_2 = half_2 ? 4'b0011 : 4'b1111;

  fbc_prbs7 u_reference (
    .clk    (clk),
    .rst_n  (rst_n),
    .restart(first_1),
    .advance(valid_1),
    .pattern(reference_1)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    fbc_deskew_lane u_lane (
      .clk            (clk),
      .sample_clk     (sample_clk),
      .rst_n          (rst_n),
      .samples        (dq_samples[16 * lane +: 16]),
      .phase          (phase[2 * lane +: 2]),
      .slip           (slip[3 * lane +: 3]),
      .edge_count     (return_valid && train_0 && !slip_step_0),
      .edge_restart   (return_first),
      .edge_mask      (mask_0),
      .match_reference(reference_1),
      .match_check    (valid_1 && train_1 && slip_step_1),
      .match_restart  (first_1),
      .match_mask     (mask_1),
      .check_reference(reference_2),
      .check_mask     ((valid_2 && prbs_check) ? mask_2 : 4'b0000),
      .error_clear    (error_clear),
      .deskewed       (lane_deskewed[lane]),
      .trained_phase  (lane_phase[lane]),
      .trained_slip   (lane_slip[lane]),
      .slip_found     (lane_found[lane]),
      .error_count    (error_counts[16 * lane +: 16])
    );
  end

  // training results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_load <= 1'b0;
      phase_value <= '0;
      slip_load <= 1'b0;
      slip_value <= '0;
      train_done <= 1'b0;
      train_fail <= '0;
    end else begin
      phase_load <= phase_end;
      slip_load <= slip_end;
      train_done <= slip_end;
      if (phase_end) begin
        for (int lane = 0; lane < 8; lane++) begin
          phase_value[2 * lane +: 2] <= lane_phase[lane];
        end
      end
      if (slip_end) begin
        for (int lane = 0; lane < 8; lane++) begin
          slip_value[3 * lane +: 3] <= lane_found[lane] ? lane_slip[lane] : slip[3 * lane +: 3];
        end
        train_fail <= ~lane_found;
      end
    end
  end

  // beat to the read fifo, byte u holding ui u of every lane
  always_ff @(posedge sample_clk) begin
    if (!rst_n) begin
      beat_data <= '0;
    end else begin
      for (int ui = 0; ui < 4; ui++) begin
        for (int lane = 0; lane < 8; lane++) begin
          beat_data[8 * ui + lane] <= lane_deskewed[lane][ui];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_half <= 1'b0;
      beat_last <= 1'b0;
      exit_valid <= 1'b0;
      exit_last <= 1'b0;
    end else begin
      beat_valid <= valid_2 && !train_2 && !drop;
      beat_half <= half_2;
      beat_last <= last_2;
      exit_valid <= valid_2;
      exit_last <= valid_2 && last_2;
    end
  end

endmodule
