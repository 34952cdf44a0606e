module fbc_spine_if (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        dp_up_core,

  // spine pins
  input  logic        sp_ca_valid,
  input  logic [1:0]  sp_ca_type,
  input  logic        sp_ca_ce,
  input  logic [15:0] sp_ca_data,
  output logic        sp_ca_credit,
  input  logic        sp_wr_valid,
  input  logic [63:0] sp_wr_data,
  input  logic        sp_wr_last,
  input  logic        sp_wr_abort,
  output logic        sp_bank_free,
  input  logic        sp_rd_pop,
  output logic [63:0] sp_rd_data,
  output logic [7:0]  sp_rd_mask,
  output logic        sp_rd_credit,
  input  logic        sp_reg_req,
  input  logic        sp_reg_write,
  input  logic [4:0]  sp_reg_addr,
  input  logic [31:0] sp_reg_wdata,
  output logic        sp_reg_ack,
  output logic        sp_reg_err,
  output logic [31:0] sp_reg_rdata,
  output logic        sp_port_up,
  output logic        sp_port_idle,
  output logic [1:0]  sp_rb_n,

  // port clock status, synchronized here
  input  logic        hist_ready,
  input  logic        port_idle,
  input  logic [1:0]  dp_rb_n,

  // toward the units
  output logic        ca_valid,
  output logic [18:0] ca_entry,
  input  logic        ca_credit,
  output logic        wr_valid,
  output logic [63:0] wr_data,
  output logic        wr_last,
  output logic        wr_abort,
  input  logic        bank_free,
  output logic        rd_pop,
  input  logic        rd_credit,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic [1:0]  rd_mask_code,
  output logic        reg_request,
  output logic        reg_write,
  output logic [4:0]  reg_address,
  output logic [31:0] reg_data,
  input  logic        reg_answer,
  input  logic        reg_error,
  input  logic [31:0] reg_read_data
);

  // port state
  logic hist_ready_synced;
  logic port_up;

  fbc_sync u_hist_ready_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (hist_ready),
    .q    (hist_ready_synced)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_up <= 1'b0;
    end else begin
      port_up <= dp_up_core && hist_ready_synced;
    end
  end

  assign sp_port_up = port_up;

  // input registers, dropped while the port is down
  logic reg_refused;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ca_valid <= 1'b0;
      ca_entry <= '0;
      wr_valid <= 1'b0;
      wr_data <= '0;
      wr_last <= 1'b0;
      wr_abort <= 1'b0;
      rd_pop <= 1'b0;
      reg_request <= 1'b0;
      reg_refused <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_data <= '0;
    end else begin
      ca_valid <= sp_ca_valid && port_up;
      ca_entry <= {sp_ca_type, sp_ca_ce, sp_ca_data};
      wr_valid <= sp_wr_valid && port_up;
      wr_data <= sp_wr_data;
      wr_last <= sp_wr_last;
      wr_abort <= sp_wr_abort && port_up;
      rd_pop <= sp_rd_pop && port_up;
      reg_request <= sp_reg_req && port_up;
      reg_refused <= sp_reg_req && !port_up;
      reg_write <= sp_reg_write;
      reg_address <= sp_reg_addr;
      reg_data <= sp_reg_wdata;
    end
  end

  // output registers
  logic       port_idle_synced;
  logic [1:0] rb_n_synced;
  logic [7:0] rd_mask;

  fbc_sync u_port_idle_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (port_idle),
    .q    (port_idle_synced)
  );

  fbc_sync #(
    .WIDTH(2)
  ) u_rb_n_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (dp_rb_n),
    .q    (rb_n_synced)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rd_mask[2*i +: 2] = {2{rd_mask_code >= 2'(i)}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sp_ca_credit <= 1'b0;
      sp_bank_free <= 1'b0;
      sp_rd_data <= '0;
      sp_rd_mask <= '0;
      sp_rd_credit <= 1'b0;
      sp_reg_ack <= 1'b0;
      sp_reg_err <= 1'b0;
      sp_reg_rdata <= '0;
      sp_port_idle <= 1'b0;
      sp_rb_n <= '0;
    end else begin
      sp_ca_credit <= ca_credit;
      sp_bank_free <= bank_free;
      sp_rd_data <= rd_valid ? rd_data : '0;
      sp_rd_mask <= rd_valid ? rd_mask : '0;
      sp_rd_credit <= rd_credit;
      sp_reg_ack <= reg_answer || reg_refused;
      sp_reg_err <= reg_error || reg_refused;
      sp_reg_rdata <= reg_answer ? reg_read_data : '0;
      sp_port_idle <= port_idle_synced;
      sp_rb_n <= rb_n_synced;
    end
  end

endmodule
