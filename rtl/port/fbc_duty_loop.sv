module fbc_duty_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] dqs_samples,
  input  logic        return_valid,
  input  logic        loop_enable,
  input  logic        loop_target,
  input  logic [3:0]  loop_shift,
  input  logic [7:0]  loop_window,
  input  logic [5:0]  trim_dqs_field,
  input  logic [5:0]  trim_re_field,
  input  logic        hist_request,
  input  logic [5:0]  hist_index,
  output logic        hist_ack,
  output logic [27:0] hist_data,
  output logic [5:0]  dqs_trim,
  output logic [5:0]  re_trim,
  output logic        hist_ready
);

  typedef enum logic [2:0] {
    CLEAR,
    ACCUMULATE,
    FETCH,
    LOAD,
    MERGE,
    LOOKUP
  } hist_state_t;

  hist_state_t        state;
  logic [5:0]         clear_address;
  logic [5:0]         bin_code;
  logic signed [27:0] bin_sum;
  logic signed [7:0]  aside;
  logic               hist_pending;
  logic               swap_start;
  logic               lookup_start;
  logic               current_lookup;
  logic               accumulate;
  logic signed [7:0]  operand;
  logic signed [28:0] bin_total;
  logic signed [27:0] bin_next;

  logic               sram_enable;
  logic               sram_write;
  logic [5:0]         sram_address;
  logic [27:0]        sram_wdata;
  logic [27:0]        sram_rdata;

  logic [4:0]         sample_ones;
  logic signed [5:0]  error_sample;
  logic               error_valid;

  logic [11:0]        window_count;
  logic               window_end;
  logic signed [17:0] window_sum;
  logic signed [17:0] window_next;
  logic signed [17:0] window_total;
  logic               window_done;
  logic signed [17:0] window_shifted;
  logic signed [3:0]  step;
  logic               step_valid;

  logic               target_seen;
  logic               loop_active;
  logic [5:0]         loop_code;
  logic [5:0]         start_code;
  logic signed [7:0]  stepped;
  logic [5:0]         stepped_code;
  logic [5:0]         target_code;
  logic [5:0]         pin_code;

  // duty error of each returned frame: ones less zeros
  always_comb begin
    sample_ones = '0;
    for (int sample = 0; sample < 16; sample++) begin
      sample_ones = sample_ones + 5'(dqs_samples[sample]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_sample <= '0;
      error_valid <= 1'b0;
    end else begin
      error_sample <= return_valid ? 6'({sample_ones, 1'b0} - 6'd16) : 6'sd0;
      error_valid <= return_valid;
    end
  end

  // trim codes in use
  assign loop_active = loop_enable && (loop_target == target_seen);
  assign start_code = loop_target ? trim_dqs_field : trim_re_field;
  assign dqs_trim = (loop_active && loop_target) ? loop_code : trim_dqs_field;
  assign re_trim = (loop_active && !loop_target) ? loop_code : trim_re_field;
  assign target_code = loop_target ? dqs_trim : re_trim;

  // bins follow the driven code as the pin registers show it, a cycle
  // behind target_code, which keeps the trim muxes off the swap decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_seen <= 1'b0;
      pin_code <= 6'd32;
    end else begin
      target_seen <= loop_target;
      pin_code <= target_code;
    end
  end

  // loop filter window
  assign window_end = error_valid && (window_count == {loop_window, 4'd0} - 12'd1);
  assign window_next = window_sum + 18'(error_sample);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      window_sum <= '0;
      window_total <= '0;
      window_done <= 1'b0;
    end else begin
      window_done <= loop_active && window_end;
      if (!loop_active) begin
        window_count <= '0;
        window_sum <= '0;
      end else if (window_end) begin
        window_count <= '0;
        window_sum <= '0;
        window_total <= window_next;
      end else if (error_valid) begin
        window_count <= window_count + 12'd1;
        window_sum <= window_next;
      end
    end
  end

  // step of -(sum >>> shift), limited to four codes either way
  assign window_shifted = window_total >>> loop_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      step_valid <= 1'b0;
    end else begin
      step_valid <= window_done;
      if (window_shifted >= 18'sd4) begin
        step <= -4'sd4;
      end else if (window_shifted <= -18'sd4) begin
        step <= 4'sd4;
      end else begin
        step <= -4'(window_shifted);
      end
    end
  end

  assign stepped = 8'(loop_code) + 8'(step);

  always_comb begin
    if (stepped < 8'sd0) begin
      stepped_code = 6'd0;
    end else if (stepped > 8'sd63) begin
      stepped_code = 6'd63;
    end else begin
      stepped_code = stepped[5:0];
    end
  end

  // trim update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_code <= 6'd32;
    end else if (!loop_active) begin
      loop_code <= start_code;
    end else if (step_valid) begin
      loop_code <= stepped_code;
    end
  end

  // the current bin is summed in bin_sum and the others rest in the sram.
  // frames that arrive during a swap are summed in aside and merged after it
  assign swap_start = (state == ACCUMULATE) && (pin_code != bin_code);
  assign current_lookup = hist_pending && (hist_index == bin_code);
  assign lookup_start = (state == ACCUMULATE) && !swap_start && hist_pending && !current_lookup;
  assign accumulate = (state == ACCUMULATE) || (state == MERGE) || (state == LOOKUP);
  assign operand = aside + 8'(error_sample);
  assign bin_total = 29'(bin_sum) + 29'(operand);

  always_comb begin
    if (bin_total[28] != bin_total[27]) begin
      bin_next = bin_total[28] ? 28'sh8000000 : 28'sh7ffffff;
    end else begin
      bin_next = bin_total[27:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      clear_address <= '0;
      bin_code <= '0;
      bin_sum <= '0;
      aside <= '0;
      hist_ready <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          clear_address <= clear_address + 6'd1;
          if (clear_address == 6'd63) begin
            state <= ACCUMULATE;
            bin_code <= pin_code;
            hist_ready <= 1'b1;
          end
        end
        ACCUMULATE: begin
          if (swap_start) begin
            state <= FETCH;
            bin_code <= pin_code;
          end else if (lookup_start) begin
            state <= LOOKUP;
          end
        end
        FETCH: begin
          state <= LOAD;
        end
        LOAD: begin
          state <= MERGE;
        end
        default: begin
          state <= ACCUMULATE;
        end
      endcase
      if (state == CLEAR) begin
        bin_sum <= '0;
      end else if (state == LOAD) begin
        bin_sum <= sram_rdata;
      end else if (accumulate && !swap_start) begin
        bin_sum <= bin_next;
      end
      if (accumulate && !swap_start) begin
        aside <= '0;
      end else if (state != CLEAR) begin
        aside <= operand;
      end
    end
  end

  // register reads of a bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_pending <= 1'b0;
      hist_ack <= 1'b0;
      hist_data <= '0;
    end else begin
      hist_ack <= 1'b0;
      if (hist_request) begin
        hist_pending <= 1'b1;
      end
      if ((state == ACCUMULATE) && !swap_start && current_lookup) begin
        hist_pending <= 1'b0;
        hist_ack <= 1'b1;
        hist_data <= bin_sum;
      end else if (state == LOOKUP) begin
        hist_pending <= 1'b0;
        hist_ack <= 1'b1;
        hist_data <= sram_rdata;
      end
    end
  end

  assign sram_enable = (state == CLEAR) || swap_start || (state == FETCH) || lookup_start;
  assign sram_write = (state == CLEAR) || swap_start;
  assign sram_wdata = (state == CLEAR) ? 28'd0 : bin_sum;

  always_comb begin
    if (state == CLEAR) begin
      sram_address = clear_address;
    end else if (swap_start || (state == FETCH)) begin
      sram_address = bin_code;
    end else begin
      sram_address = hist_index;
    end
  end

  fbc_sram_64x28 u_histogram (
    .clk   (clk),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_address),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

endmodule
