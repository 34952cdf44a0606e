module fbc_apb_bridge (
  input  logic        apb_clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic        ack_err,
  input  logic [31:0] ack_rdata
);

  logic busy;
  logic start;
  logic ack_seen;
  logic ack_rst_n;
  logic core_reset_seen;

  // the core reset reaches the answer, busy and the toggles through this one
  // register, so that all of them see its assertion at the same edge
  always_ff @(posedge apb_clk) begin
    core_reset_seen <= !core_rst_n;
  end

  // the acknowledge toggle restarts with the core side
  assign ack_rst_n = rst_n & !core_reset_seen;

  fbc_sync u_ack_sync (
    .clk  (apb_clk),
    .rst_n(ack_rst_n),
    .d    (ack_toggle),
    .q    (ack_seen)
  );

  assign start = apb_psel && apb_penable && !busy && !apb_pready;

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      req_toggle  <= 1'b0;
      req_write   <= 1'b0;
      req_addr    <= '0;
      req_wdata   <= '0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;

      if (core_reset_seen) begin
        req_toggle <= 1'b0;
        busy       <= 1'b0;
        if (busy || start) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end
      end else if (start) begin
        busy       <= 1'b1;
        req_toggle <= !req_toggle;
        req_write  <= apb_pwrite;
        req_addr   <= apb_paddr[11:2];
        req_wdata  <= apb_pwdata;
      end else if (busy && ack_seen == req_toggle) begin
        busy        <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= ack_err;
        apb_prdata  <= ack_err ? 32'd0 : ack_rdata;
      end
    end
  end

endmodule
