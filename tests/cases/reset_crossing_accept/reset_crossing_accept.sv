module reset_crossing_accept (
  input  logic clk,
  input  logic port_rst_n,
  input  logic core_rst_n,
  input  logic request,
  input  logic done,
  output logic busy,
  output logic started
);

  logic port_reset_n;
  logic core_reset_n;
  logic core_reset_seen;
  logic accept;

  fbc_reset_sync u_port_reset_sync (
    .clk      (clk),
    .rst_n_in (port_rst_n),
    .rst_n_out(port_reset_n)
  );

  fbc_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_reset_n)
  );

  // busy is cleared by the port reset alone, but its load reads the core reset's term
  assign accept = core_reset_n && request && !busy;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  // started reads the term's synchronous view, so it passes
  always_ff @(posedge clk) begin
    core_reset_seen <= core_reset_n;
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      started <= 1'b0;
    end else if (core_reset_seen && request) begin
      started <= 1'b1;
    end else if (done) begin
      started <= 1'b0;
    end
  end

endmodule
