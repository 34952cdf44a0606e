module fbc_zq #(
  parameter int NUM_PORTS = 8
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 apb_rst_n,

  input  logic                 zq_comp,
  output logic                 zq_cal_en,
  output logic                 zq_cal_pd,
  output logic [5:0]           zq_pu_code,
  output logic [5:0]           zq_pd_code,

  input  logic                 start,
  input  logic                 die_zq,
  input  logic [3:0]           settle,
  input  logic [7:0]           period,
  output logic                 busy,
  output logic                 done,

  output logic [NUM_PORTS-1:0] own,
  input  logic [NUM_PORTS-1:0] port_quiet,
  output logic                 ca_valid,
  output logic [2:0]           ca_port,
  output logic                 ca_ce,
  output logic [1:0]           ca_type,
  output logic [7:0]           ca_data,
  input  logic                 ca_taken
);

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    CLAIM,
    SEND,
    RELEASE
  } state_t;

  state_t      state;
  logic        comp_sync;
  logic        pending;
  logic        period_due;
  logic [15:0] tick_count;
  logic [7:0]  period_count;
  logic [5:0]  trial;
  logic [7:0]  settle_count;
  logic [1:0]  claim_count;
  logic [1:0]  entry;
  logic [5:0]  kept;
  logic        last_port;
  logic [7:0]  quiet_wide;
  logic        leg_pd;
  logic        search_start;
  logic        search_step;
  logic        leg_done;
  logic [5:0]  step_code;
  logic        pu_load;
  logic        pd_load;
  logic [5:0]  pu_next;
  logic [5:0]  pd_next;

  // the search and the codes see the resets through a register each, so that
  // the codes, which neither reset alone clears, never see an assertion
  // between edges
  logic core_reset_seen;
  logic apb_reset_seen;

  always_ff @(posedge core_clk) begin
    core_reset_seen <= !rst_n;
    apb_reset_seen  <= !apb_rst_n;
  end

  fbc_sync u_comp_sync (
    .clk  (core_clk),
    .rst_n(!core_reset_seen),
    .d    (zq_comp),
    .q    (comp_sync)
  );

  // period timer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tick_count   <= '0;
      period_count <= '0;
      period_due   <= 1'b0;
    end else begin
      period_due <= 1'b0;
      if (period == 8'd0) begin
        tick_count   <= '0;
        period_count <= '0;
      end else begin
        tick_count <= tick_count + 16'd1;
        if (tick_count == 16'hffff) begin
          if (period_count + 8'd1 >= period) begin
            period_count <= '0;
            period_due   <= 1'b1;
          end else begin
            period_count <= period_count + 8'd1;
          end
        end
      end
    end
  end

  // successive approximation, pull-up leg first, then the die injector
  assign kept         = (leg_pd ? zq_pd_code : zq_pu_code) & ~(comp_sync ? trial : 6'd0);
  assign last_port    = ca_port == 3'(NUM_PORTS - 1);
  assign quiet_wide   = 8'(port_quiet);
  assign search_start = state == IDLE && pending;
  assign search_step  = state == SEARCH && settle_count == 8'd0;
  assign leg_done     = search_step && trial[0];
  assign step_code    = leg_done ? kept : kept | (trial >> 1);

  always_ff @(posedge core_clk) begin
    if (core_reset_seen) begin
      state        <= IDLE;
      pending      <= 1'b0;
      done         <= 1'b0;
      leg_pd       <= 1'b0;
      trial        <= '0;
      settle_count <= '0;
      claim_count  <= '0;
      entry        <= '0;
      ca_port      <= '0;
    end else begin
      done <= 1'b0;
      if (start || period_due) begin
        pending <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (pending) begin
            pending      <= 1'b0;
            leg_pd       <= 1'b0;
            trial        <= 6'b100000;
            settle_count <= {settle, 4'd0};
            state        <= SEARCH;
          end
        end

        SEARCH: begin
          if (settle_count != 8'd0) begin
            settle_count <= settle_count - 8'd1;
          end else begin
            settle_count <= {settle, 4'd0};
            if (!trial[0]) begin
              trial <= trial >> 1;
            end else if (!leg_pd) begin
              leg_pd <= 1'b1;
              trial  <= 6'b100000;
            end else begin
              leg_pd      <= 1'b0;
              done        <= 1'b1;
              ca_port     <= '0;
              claim_count <= 2'd3;
              state       <= die_zq ? CLAIM : IDLE;
            end
          end
        end

        // the host's ready falls one cycle after the claim, and an entry taken
        // before that reaches the port's places two cycles later
        CLAIM: begin
          if (claim_count != 2'd0) begin
            claim_count <= claim_count - 2'd1;
          end else if (quiet_wide[ca_port]) begin
            entry <= '0;
            state <= SEND;
          end else begin
            state <= RELEASE;
          end
        end

        SEND: begin
          if (ca_taken) begin
            entry <= entry + 2'd1;
            if (entry == 2'd3) begin
              state <= RELEASE;
            end
          end
        end

        RELEASE: begin
          if (last_port) begin
            state <= IDLE;
          end else begin
            ca_port     <= ca_port + 3'd1;
            claim_count <= 2'd3;
            state       <= CLAIM;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // calibration outputs, cleared from the reset edge ahead of the search
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      zq_cal_en <= 1'b0;
      zq_cal_pd <= 1'b0;
    end else if (search_start) begin
      zq_cal_en <= 1'b1;
      zq_cal_pd <= 1'b0;
    end else if (leg_done) begin
      zq_cal_en <= !leg_pd;
      zq_cal_pd <= !leg_pd;
    end
  end

  // codes, the code under test driven during the search
  assign pu_load = search_start || (search_step && !leg_pd);
  assign pd_load = search_step && (leg_pd || trial[0]);
  assign pu_next = search_start ? 6'b100000 : step_code;
  assign pd_next = leg_pd ? step_code : 6'b100000;

  // the codes are kept across a core reset or an APB reset alone, and
  // return to 32 only while both are asserted, as at power-on
  always_ff @(posedge core_clk) begin
    if (core_reset_seen && apb_reset_seen) begin
      zq_pu_code <= 6'd32;
      zq_pd_code <= 6'd32;
    end else if (!core_reset_seen) begin
      if (pu_load) begin
        zq_pu_code <= pu_next;
      end
      if (pd_load) begin
        zq_pd_code <= pd_next;
      end
    end
  end

  // ZQ short calibration: command 0xD9 then address 0x00, chip enable 0 then 1
  assign ca_valid = state == SEND;
  assign ca_ce    = entry[1];
  assign ca_type  = {1'b0, entry[0]};
  assign ca_data  = entry[0] ? 8'h00 : 8'hd9;
  assign busy     = state != IDLE;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      own[p] = (state == CLAIM || state == SEND) && ca_port == 3'(p);
    end
  end

endmodule
