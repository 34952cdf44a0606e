module fbc_reg_bridge (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dp_up_core,
  input  logic        request,
  input  logic        request_write,
  input  logic [4:0]  request_address,
  input  logic [31:0] request_data,
  output logic        answer,
  output logic        answer_error,
  output logic [31:0] answer_data,

  input  logic        dp_clk,
  input  logic        dp_rst_n,
  input  logic        dp_both_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [4:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // the toggles restart from zero on either reset, so a cancelled request never runs later.
  // each side sees the other's reset through one register of its own clock, so that the
  // answer and pending, and busy and reg_req, see its assertion at the same edge
  logic port_down_seen;
  logic core_reset_seen;
  logic core_both_rst_n;
  logic port_both_rst_n;

  always_ff @(posedge core_clk) begin
    port_down_seen <= !dp_up_core;
  end

  always_ff @(posedge dp_clk) begin
    core_reset_seen <= !dp_both_rst_n;
  end

  assign core_both_rst_n = core_rst_n && !port_down_seen;
  assign port_both_rst_n = dp_rst_n && !core_reset_seen;

  // core side
  logic        pending;
  logic        request_toggle;
  logic        held_write;
  logic [4:0]  held_address;
  logic [31:0] held_data;
  logic        acknowledge_toggle;
  logic        acknowledge_synced;
  logic        acknowledge_seen;
  logic        done;
  logic        refused;
  logic        request_synced;
  logic        request_seen;
  logic        busy;
  logic        owed;
  logic        accept;
  logic [31:0] read_data;

  assign done = pending && acknowledge_synced != acknowledge_seen;
  assign refused = (request || pending) && port_down_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending <= 1'b0;
      held_write <= 1'b0;
      held_address <= '0;
      held_data <= '0;
    end else if (refused || done) begin
      pending <= 1'b0;
    end else if (request && !pending) begin
      pending <= 1'b1;
      held_write <= request_write;
      held_address <= request_address;
      held_data <= request_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_both_rst_n) begin
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
    end else begin
      if (request && !pending) begin
        request_toggle <= !request_toggle;
      end
      if (done) begin
        acknowledge_seen <= acknowledge_synced;
      end
    end
  end

  fbc_sync u_acknowledge_sync (
    .clk  (core_clk),
    .rst_n(core_both_rst_n),
    .d    (acknowledge_toggle),
    .q    (acknowledge_synced)
  );

  assign answer = done || refused;
  assign answer_error = refused;
  assign answer_data = done && !refused ? read_data : '0;

  // port side
  fbc_sync u_request_sync (
    .clk  (dp_clk),
    .rst_n(port_both_rst_n),
    .d    (request_toggle),
    .q    (request_synced)
  );

  // no access starts at the edge where a core reset takes hold, since that edge clears reg_req
  assign accept = !core_reset_seen && request_synced != request_seen && !busy;

  always_ff @(posedge dp_clk) begin
    if (!port_both_rst_n) begin
      request_seen <= 1'b0;
      owed <= 1'b0;
      acknowledge_toggle <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= accept;
      if (accept) begin
        request_seen <= request_synced;
        owed <= 1'b1;
      end else if (reg_ack && owed) begin
        owed <= 1'b0;
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // a core reset leaves an access running in the port, so busy and the fields follow the port reset only
  always_ff @(posedge dp_clk) begin
    if (!dp_rst_n) begin
      busy <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        reg_write <= held_write;
        reg_addr <= held_address;
        reg_wdata <= held_data;
      end else if (reg_ack) begin
        busy <= 1'b0;
      end
    end
  end

  // the read data has no reset. an answer that has left the port is still taken
  // on the core side after a port reset, which it must reach unchanged, and the
  // core side reads it only with an acknowledge
  always_ff @(posedge dp_clk) begin
    if (reg_ack && owed) begin
      read_data <= reg_rdata;
    end
  end

endmodule
