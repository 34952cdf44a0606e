module fbc_port_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [4:0]   reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         port_idle,
  output logic         dsk_train,
  output logic         dsk_prbs_check,
  output logic [15:0]  dsk_phase,
  output logic [23:0]  dsk_slip,
  output logic         dsk_error_clear,
  input  logic         phase_load,
  input  logic [15:0]  phase_value,
  input  logic         slip_load,
  input  logic [23:0]  slip_value,
  input  logic         train_done,
  input  logic [7:0]   train_fail,
  input  logic [127:0] error_counts,
  output logic         loop_enable,
  output logic         loop_target,
  output logic [3:0]   loop_shift,
  output logic [7:0]   loop_window,
  output logic [5:0]   trim_dqs_field,
  output logic [5:0]   trim_re_field,
  input  logic [5:0]   dqs_trim,
  input  logic [5:0]   re_trim,
  output logic         hist_request,
  output logic [5:0]   hist_index,
  input  logic         hist_ack,
  input  logic [27:0]  hist_data,
  output logic         seq_dbi,
  input  logic         data_short,
  output logic [5:0]   t_ca,
  output logic [5:0]   t_ca_data,
  output logic [5:0]   t_data_ca,
  output logic [3:0]   t_ce,
  output logic [4:0]   rd_return
);

  localparam logic [4:0] DSK_CTRL = 5'd0;
  localparam logic [4:0] DSK_STATUS = 5'd1;
  localparam logic [4:0] DSK_PHASE = 5'd2;
  localparam logic [4:0] DSK_SLIP = 5'd3;
  localparam logic [4:0] DSK_ERR_CLEAR = 5'd4;
  localparam logic [4:0] LOOP_CTRL = 5'd16;
  localparam logic [4:0] TRIM = 5'd17;
  localparam logic [4:0] HIST_INDEX = 5'd18;
  localparam logic [4:0] HIST_DATA = 5'd19;
  localparam logic [4:0] SEQ_CTRL = 5'd20;
  localparam logic [4:0] SEQ_STATUS = 5'd21;
  localparam logic [4:0] SEQ_TIMING0 = 5'd22;
  localparam logic [4:0] SEQ_TIMING1 = 5'd23;

  logic [4:0]  access_address;
  logic        access_write;
  logic        target_change;
  logic        pending;
  logic        hist_wait;
  logic        quasi_static;
  logic        hist_read;
  logic        complete;
  logic        write_now;
  logic        trained;
  logic [7:0]  lane_fail;
  logic        short_seen;
  logic [31:0] read_value;

  // the request's fields are registered so that decoding starts at a flop.
  // loop_target cannot change before this access completes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_address <= '0;
      access_write <= 1'b0;
      target_change <= 1'b0;
    end else if (reg_req) begin
      access_address <= reg_addr;
      access_write <= reg_write;
      target_change <= reg_wdata[1] != loop_target;
    end
  end

  // quasi-static fields wait for an idle port
  always_comb begin
    case (access_address)
      DSK_PHASE: quasi_static = 1'b1;
      DSK_SLIP: quasi_static = 1'b1;
      SEQ_CTRL: quasi_static = 1'b1;
      SEQ_TIMING0: quasi_static = 1'b1;
      SEQ_TIMING1: quasi_static = 1'b1;
      LOOP_CTRL: quasi_static = target_change;
      default: quasi_static = 1'b0;
    endcase
  end

  assign hist_read = !access_write && (access_address == HIST_DATA);
  assign complete = pending && !hist_read && (!access_write || !quasi_static || port_idle);
  assign write_now = complete && access_write;
  assign dsk_error_clear = write_now && (access_address == DSK_ERR_CLEAR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      hist_wait <= 1'b0;
      hist_request <= 1'b0;
    end else begin
      hist_request <= 1'b0;
      if (reg_req) begin
        pending <= 1'b1;
      end else if (complete || hist_ack) begin
        pending <= 1'b0;
      end
      if (pending && hist_read && !hist_wait) begin
        hist_wait <= 1'b1;
        hist_request <= 1'b1;
      end else if (hist_ack) begin
        hist_wait <= 1'b0;
      end
    end
  end

  // deskew control and training results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_train <= 1'b0;
      dsk_prbs_check <= 1'b0;
      trained <= 1'b0;
      lane_fail <= '0;
    end else if (write_now && (access_address == DSK_CTRL)) begin
      dsk_train <= reg_wdata[0];
      dsk_prbs_check <= reg_wdata[1];
      if (reg_wdata[0]) begin
        trained <= 1'b0;
        lane_fail <= '0;
      end
    end else if (train_done) begin
      dsk_train <= 1'b0;
      trained <= 1'b1;
      lane_fail <= train_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_phase <= '0;
    end else if (write_now && (access_address == DSK_PHASE)) begin
      dsk_phase <= reg_wdata[15:0];
    end else if (phase_load) begin
      dsk_phase <= phase_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_slip <= '0;
    end else if (write_now && (access_address == DSK_SLIP)) begin
      dsk_slip <= reg_wdata[23:0];
    end else if (slip_load) begin
      dsk_slip <= slip_value;
    end
  end

  // duty loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_enable <= 1'b0;
      loop_target <= 1'b0;
      loop_shift <= 4'd4;
      loop_window <= 8'd16;
      trim_dqs_field <= 6'd32;
      trim_re_field <= 6'd32;
      hist_index <= '0;
    end else if (write_now) begin
      if (access_address == LOOP_CTRL) begin
        loop_enable <= reg_wdata[0];
        loop_target <= reg_wdata[1];
        loop_shift <= reg_wdata[7:4];
        loop_window <= reg_wdata[15:8];
      end
      if (access_address == TRIM) begin
        trim_dqs_field <= reg_wdata[5:0];
        trim_re_field <= reg_wdata[13:8];
      end
      if (access_address == HIST_INDEX) begin
        hist_index <= reg_wdata[5:0];
      end
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_dbi <= 1'b0;
      t_ca <= 6'd15;
      t_ca_data <= 6'd30;
      t_data_ca <= 6'd30;
      t_ce <= 4'd4;
      rd_return <= 5'd8;
    end else if (write_now) begin
      if (access_address == SEQ_CTRL) begin
        seq_dbi <= reg_wdata[0];
      end
      if (access_address == SEQ_TIMING0) begin
        t_ca <= reg_wdata[5:0];
        t_ca_data <= reg_wdata[13:8];
        t_data_ca <= reg_wdata[21:16];
        t_ce <= reg_wdata[27:24];
      end
      if (access_address == SEQ_TIMING1) begin
        rd_return <= (reg_wdata[4:0] < 5'd4) ? 5'd4 : reg_wdata[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_seen <= 1'b0;
    end else if (data_short) begin
      short_seen <= 1'b1;
    end else if (write_now && (access_address == SEQ_STATUS) && reg_wdata[8]) begin
      short_seen <= 1'b0;
    end
  end

  // read data, counters copied in the cycle of the answer
  always_comb begin
    read_value = '0;
    case (access_address)
      DSK_CTRL: read_value = {30'd0, dsk_prbs_check, dsk_train};
      DSK_STATUS: read_value = {16'd0, lane_fail, 7'd0, trained};
      DSK_PHASE: read_value = {16'd0, dsk_phase};
      DSK_SLIP: read_value = {8'd0, dsk_slip};
      LOOP_CTRL: read_value = {16'd0, loop_window, loop_shift, 2'd0, loop_target, loop_enable};
      TRIM: read_value = {18'd0, re_trim, 2'd0, dqs_trim};
      HIST_INDEX: read_value = {26'd0, hist_index};
      SEQ_CTRL: read_value = {31'd0, seq_dbi};
      SEQ_STATUS: read_value = {23'd0, short_seen, 7'd0, port_idle};
      SEQ_TIMING0: read_value = {4'd0, t_ce, 2'd0, t_data_ca, 2'd0, t_ca_data, 2'd0, t_ca};
      SEQ_TIMING1: read_value = {27'd0, rd_return};
      default: begin
        if (access_address[4:3] == 2'b01) begin
          read_value = {16'd0, error_counts[16 * access_address[2:0] +: 16]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= complete || hist_ack;
      if (hist_ack) begin
        reg_rdata <= {{4{hist_data[27]}}, hist_data};
      end else if (complete) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
