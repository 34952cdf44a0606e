module fbc_spine_station (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [1:0]   dp_rst_n,
  input  logic         scan_en,

  input  logic [1:0]   bc_ca_valid,
  input  logic [1:0]   bc_ca_type,
  input  logic         bc_ca_ce,
  input  logic [15:0]  bc_ca_data,
  input  logic [1:0]   bc_wr_valid,
  input  logic [63:0]  bc_wr_data,
  input  logic         bc_wr_last,
  input  logic [1:0]   bc_wr_abort,
  input  logic [1:0]   bc_rd_pop,
  input  logic [1:0]   bc_reg_req,
  input  logic         bc_reg_write,
  input  logic [4:0]   bc_reg_addr,
  input  logic [31:0]  bc_reg_wdata,

  output logic [1:0]   sp_ca_valid,
  output logic [1:0]   sp_ca_type,
  output logic         sp_ca_ce,
  output logic [15:0]  sp_ca_data,
  output logic [1:0]   sp_wr_valid,
  output logic [63:0]  sp_wr_data,
  output logic         sp_wr_last,
  output logic [1:0]   sp_wr_abort,
  output logic [1:0]   sp_rd_pop,
  output logic [1:0]   sp_reg_req,
  output logic         sp_reg_write,
  output logic [4:0]   sp_reg_addr,
  output logic [31:0]  sp_reg_wdata,

  input  logic [1:0]   sp_ca_credit,
  input  logic [1:0]   sp_bank_free,
  input  logic [127:0] sp_rd_data,
  input  logic [15:0]  sp_rd_mask,
  input  logic [1:0]   sp_rd_credit,
  input  logic [1:0]   sp_reg_ack,
  input  logic [1:0]   sp_reg_err,
  input  logic [63:0]  sp_reg_rdata,
  input  logic [1:0]   sp_port_up,
  input  logic [1:0]   sp_port_idle,
  input  logic [3:0]   sp_rb_n,

  output logic [1:0]   st_ca_credit,
  output logic [1:0]   st_bank_free,
  output logic [1:0]   st_rd_credit,
  output logic [1:0]   st_port_up,
  output logic [1:0]   st_port_idle,
  output logic [3:0]   st_rb_n,
  output logic [1:0]   st_port_rst_n,
  output logic         st_reg_ack,
  output logic         st_reg_err,
  output logic [31:0]  st_reg_rdata,

  input  logic [71:0]  rd_chain_in,
  output logic [71:0]  rd_chain_out
);

  // each port's reset for the front end, synchronized beside the port's pins so that the raw pin stays short
  for (genvar i = 0; i < 2; i++) begin : g_port_reset
    fbc_reset_sync u_reset_sync (
      .clk      (core_clk),
      .rst_n_in (dp_rst_n[i]),
      .rst_n_out(st_port_rst_n[i])
    );
  end

  logic        data_enable;
  logic        data_clk;
  logic [1:0]  grant1;
  logic [1:0]  grant2;
  logic [1:0]  grant3;
  logic [71:0] pick;
  logic [71:0] pick_q;

  // per-port strobes
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sp_ca_valid <= '0;
      sp_wr_valid <= '0;
      sp_wr_abort <= '0;
      sp_rd_pop   <= '0;
      sp_reg_req  <= '0;
    end else begin
      sp_ca_valid <= bc_ca_valid;
      sp_wr_valid <= bc_wr_valid;
      sp_wr_abort <= bc_wr_abort;
      sp_rd_pop   <= bc_rd_pop;
      sp_reg_req  <= bc_reg_req;
    end
  end

  // shared fields, clocked only when the pair is addressed
  assign data_enable = (|bc_ca_valid) | (|bc_wr_valid) | (|bc_reg_req) | !rst_n;

  fbc_clock_gate u_data_gate (
    .clk        (core_clk),
    .enable     (data_enable),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      sp_ca_type   <= '0;
      sp_ca_ce     <= 1'b0;
      sp_ca_data   <= '0;
      sp_wr_data   <= '0;
      sp_wr_last   <= 1'b0;
      sp_reg_write <= 1'b0;
      sp_reg_addr  <= '0;
      sp_reg_wdata <= '0;
    end else begin
      sp_ca_type   <= bc_ca_type;
      sp_ca_ce     <= bc_ca_ce;
      sp_ca_data   <= bc_ca_data;
      sp_wr_data   <= bc_wr_data;
      sp_wr_last   <= bc_wr_last;
      sp_reg_write <= bc_reg_write;
      sp_reg_addr  <= bc_reg_addr;
      sp_reg_wdata <= bc_reg_wdata;
    end
  end

  // read grant follows the pop to the partition's read data
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      grant1 <= '0;
      grant2 <= '0;
      grant3 <= '0;
    end else begin
      grant1 <= sp_rd_pop;
      grant2 <= grant1;
      grant3 <= grant2;
    end
  end

  // pair pick, E2
  assign pick = ({72{grant3[0]}} & {sp_rd_mask[7:0], sp_rd_data[63:0]})
              | ({72{grant3[1]}} & {sp_rd_mask[15:8], sp_rd_data[127:64]});

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pick_q <= '0;
    end else begin
      pick_q <= pick;
    end
  end

  assign rd_chain_out = pick_q | rd_chain_in;

  // status toward the south region
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      st_ca_credit <= '0;
      st_bank_free <= '0;
      st_rd_credit <= '0;
      st_port_up   <= '0;
      st_port_idle <= '0;
      st_rb_n      <= '0;
      st_reg_ack   <= 1'b0;
      st_reg_err   <= 1'b0;
      st_reg_rdata <= '0;
    end else begin
      st_ca_credit <= sp_ca_credit;
      st_bank_free <= sp_bank_free;
      st_rd_credit <= sp_rd_credit;
      st_port_up   <= sp_port_up;
      st_port_idle <= sp_port_idle;
      st_rb_n      <= sp_rb_n;
      st_reg_ack   <= |sp_reg_ack;
      st_reg_err   <= |(sp_reg_ack & sp_reg_err);
      st_reg_rdata <= ({32{sp_reg_ack[0]}} & sp_reg_rdata[31:0])
                    | ({32{sp_reg_ack[1]}} & sp_reg_rdata[63:32]);
    end
  end

endmodule
