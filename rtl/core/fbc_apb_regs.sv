module fbc_apb_regs #(
  parameter int NUM_PORTS = 8
) (
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    apb_clk,
  input  logic                    apb_rst_n,
  input  logic                    core_rst_apb_n,
  input  logic                    apb_rst_core_n,

  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    host_irq,

  output logic [3:0]              rd_latency,
  output logic [6:0]              ready_words,
  output logic [7:0]              turn_gap,
  input  logic [7:0]              pop_no_credit,
  input  logic [7:0]              ca_refused,
  input  logic [7:0]              wr_refused,
  input  logic [NUM_PORTS-1:0]    port_up,
  input  logic [NUM_PORTS-1:0]    port_idle,

  output logic                    zq_start,
  output logic                    zq_die,
  output logic [3:0]              zq_settle,
  output logic [7:0]              zq_period,
  input  logic                    zq_busy,
  input  logic                    zq_done,
  input  logic [5:0]              zq_pu_code,
  input  logic [5:0]              zq_pd_code,

  output logic [NUM_PORTS-1:0]    bc_reg_req,
  output logic                    bc_reg_write,
  output logic [4:0]              bc_reg_addr,
  output logic [31:0]             bc_reg_wdata,
  input  logic [NUM_PORTS/2-1:0]  st_reg_ack,
  input  logic [NUM_PORTS/2-1:0]  st_reg_err,
  input  logic [16*NUM_PORTS-1:0] st_reg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h46424331;

  logic        req_toggle;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic        ack_err;
  logic [31:0] ack_rdata;

  fbc_apb_bridge u_bridge (
    .apb_clk    (apb_clk),
    .rst_n      (apb_rst_n),
    .core_rst_n (core_rst_apb_n),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_err    (ack_err),
    .ack_rdata  (ack_rdata)
  );

  // request handshake, cleared by either reset. the APB reset reaches it through
  // one register, so that req_seen and req_taken, which steer the access state
  // that only the core reset clears, are cleared at the same edge
  logic handshake_rst_n;
  logic req_seen;
  logic req_taken;
  logic apb_reset_seen;

  always_ff @(posedge core_clk) begin
    apb_reset_seen <= !apb_rst_core_n;
  end

  assign handshake_rst_n = core_rst_n & !apb_reset_seen;

  fbc_sync u_req_sync (
    .clk  (core_clk),
    .rst_n(handshake_rst_n),
    .d    (req_toggle),
    .q    (req_seen)
  );

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT
  } state_t;

  state_t      state;
  logic        new_request;
  logic        finish;
  logic        finish_err;
  logic [31:0] finish_rdata;

  assign new_request = state == IDLE && req_seen != req_taken;

  // an access that the APB reset interrupts still completes here, but its
  // acknowledge then matches the cleared request and is never seen
  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n) begin
      req_taken  <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (new_request) begin
        req_taken <= req_seen;
      end
      if (finish) begin
        ack_toggle <= req_taken;
      end
    end
  end

  // access capture, the APB side holds its fields until acknowledged
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bc_reg_write <= 1'b0;
      bc_reg_addr  <= '0;
      bc_reg_wdata <= '0;
    end else if (new_request) begin
      bc_reg_write <= req_write;
      bc_reg_addr  <= req_addr[4:0];
      bc_reg_wdata <= req_wdata;
    end
  end

  logic [9:5] access_page;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_page <= '0;
    end else if (new_request) begin
      access_page <= req_addr[9:5];
    end
  end

  // address decode
  logic       top_hit;
  logic [2:0] top_index;
  logic [2:0] port_number;
  logic [7:0] up_wide;
  logic       index_valid;
  logic       port_hit;

  assign top_hit     = access_page[9:6] == 4'd0 && access_page[5] == 1'b0 && bc_reg_addr[4:3] == 2'd0;
  assign top_index   = bc_reg_addr[2:0];
  assign port_number = access_page[7:5];
  assign up_wide     = 8'(port_up);
  assign index_valid = bc_reg_addr <= 5'd4 || (bc_reg_addr >= 5'd8 && bc_reg_addr <= 5'd23);
  assign port_hit    = access_page[9:8] == 2'b01 && {1'b0, port_number} < 4'(NUM_PORTS)
                     && up_wide[port_number] && index_valid;

  // port register responses
  logic        resp_ack;
  logic        resp_err;
  logic [31:0] resp_rdata;
  logic [31:0] station_rdata;

  always_comb begin
    station_rdata = '0;
    for (int k = 0; k < NUM_PORTS / 2; k++) begin
      station_rdata = station_rdata | st_reg_rdata[32*k +: 32];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      resp_ack   <= 1'b0;
      resp_err   <= 1'b0;
      resp_rdata <= '0;
    end else begin
      resp_ack   <= |st_reg_ack;
      resp_err   <= |st_reg_err;
      resp_rdata <= station_rdata;
    end
  end

  // top registers
  logic [2:0]  latency_low;
  logic [23:0] status;
  logic [23:0] irq_enable;
  logic        zq_done_flag;
  logic        top_write;
  logic [31:0] top_rdata;

  assign top_write  = state == DECODE && top_hit && bc_reg_write;
  assign rd_latency = {1'b1, latency_low};

  always_comb begin
    case (top_index)
      3'd0: top_rdata = ID_VALUE;
      3'd1: top_rdata = {28'd0, rd_latency};
      3'd2: top_rdata = {8'd0, status};
      3'd3: top_rdata = {8'd0, irq_enable};
      3'd4: top_rdata = {16'd0, 8'(port_idle), 8'(port_up)};
      3'd5: top_rdata = {16'd0, turn_gap, 1'b0, ready_words};
      3'd6: top_rdata = {16'd0, zq_period, zq_settle, 2'd0, zq_die, 1'b0};
      default: top_rdata = {10'd0, zq_pd_code, 2'd0, zq_pu_code, 6'd0, zq_done_flag, zq_busy};
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      latency_low  <= 3'd1;
      status       <= '0;
      irq_enable   <= '0;
      ready_words  <= 7'd49;
      turn_gap     <= 8'd64;
      zq_start     <= 1'b0;
      zq_die       <= 1'b0;
      zq_settle    <= 4'd4;
      zq_period    <= 8'd0;
      zq_done_flag <= 1'b0;
      host_irq     <= 1'b0;
    end else begin
      zq_start <= top_write && top_index == 3'd6 && bc_reg_wdata[0];

      if (top_write && top_index == 3'd1) begin
        latency_low <= bc_reg_wdata[3:0] < 4'd9 ? 3'd1 : bc_reg_wdata[2:0];
      end

      if (top_write && top_index == 3'd2) begin
        status <= (status & ~bc_reg_wdata[23:0]) | {wr_refused, ca_refused, pop_no_credit};
      end else begin
        status <= status | {wr_refused, ca_refused, pop_no_credit};
      end

      if (top_write && top_index == 3'd3) begin
        irq_enable <= bc_reg_wdata[23:0];
      end

      if (top_write && top_index == 3'd5) begin
        ready_words <= bc_reg_wdata[6:0];
        turn_gap    <= bc_reg_wdata[15:8];
      end

      if (top_write && top_index == 3'd6) begin
        zq_die    <= bc_reg_wdata[1];
        zq_settle <= bc_reg_wdata[7:4];
        zq_period <= bc_reg_wdata[15:8];
      end

      if (top_write && top_index == 3'd7 && bc_reg_wdata[1]) begin
        zq_done_flag <= zq_done;
      end else begin
        zq_done_flag <= zq_done_flag || zq_done;
      end

      host_irq <= |(status & irq_enable);
    end
  end

  // access sequence
  always_comb begin
    finish       = 1'b0;
    finish_err   = 1'b0;
    finish_rdata = '0;
    if (state == DECODE && top_hit) begin
      finish       = 1'b1;
      finish_rdata = bc_reg_write ? 32'd0 : top_rdata;
    end else if (state == DECODE && !port_hit) begin
      finish     = 1'b1;
      finish_err = 1'b1;
    end else if (state == WAIT && resp_ack) begin
      finish       = 1'b1;
      finish_err   = resp_err;
      finish_rdata = resp_err ? 32'd0 : resp_rdata;
    end
  end

  // the answer is held across a core reset, since the APB side can still take
  // an acknowledge sent before it, and is cleared with the handshake's APB side
  always_ff @(posedge core_clk) begin
    if (apb_reset_seen) begin
      ack_err   <= 1'b0;
      ack_rdata <= '0;
    end else if (finish) begin
      ack_err   <= finish_err;
      ack_rdata <= finish_rdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state      <= IDLE;
      bc_reg_req <= '0;
    end else begin
      bc_reg_req <= '0;
      case (state)
        IDLE: begin
          if (new_request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (finish) begin
            state <= IDLE;
          end else begin
            for (int p = 0; p < NUM_PORTS; p++) begin
              bc_reg_req[p] <= port_number == 3'(p);
            end
            state <= WAIT;
          end
        end
        WAIT: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
