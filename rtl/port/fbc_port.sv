module fbc_port (
  input  logic         core_clk,
  input  logic         dp_clk,
  input  logic         core_rst_n,
  input  logic         dp_rst_n,

  // die PHY
  input  logic [127:0] dp_dq_samples,
  input  logic [15:0]  dp_dqs_samples,
  input  logic [1:0]   dp_rb_n,
  output logic [1:0]   dp_ce_n,
  output logic         dp_ca_valid,
  output logic         dp_ca_cle,
  output logic         dp_ca_ale,
  output logic [7:0]   dp_ca_data,
  output logic [1:0]   dp_re_toggle,
  output logic [31:0]  dp_dq_out,
  output logic [3:0]   dp_dbi_out,
  output logic [1:0]   dp_dqs_toggle,
  output logic         dp_dq_oe,
  output logic [5:0]   dp_dqs_trim,
  output logic [5:0]   dp_re_trim,

  // spine
  input  logic         sp_ca_valid,
  input  logic [1:0]   sp_ca_type,
  input  logic         sp_ca_ce,
  input  logic [15:0]  sp_ca_data,
  output logic         sp_ca_credit,
  input  logic         sp_wr_valid,
  input  logic [63:0]  sp_wr_data,
  input  logic         sp_wr_last,
  input  logic         sp_wr_abort,
  output logic         sp_bank_free,
  input  logic         sp_rd_pop,
  output logic [63:0]  sp_rd_data,
  output logic [7:0]   sp_rd_mask,
  output logic         sp_rd_credit,
  input  logic         sp_reg_req,
  input  logic         sp_reg_write,
  input  logic [4:0]   sp_reg_addr,
  input  logic [31:0]  sp_reg_wdata,
  output logic         sp_reg_ack,
  output logic         sp_reg_err,
  output logic [31:0]  sp_reg_rdata,
  output logic         sp_port_up,
  output logic         sp_port_idle,
  output logic [1:0]   sp_rb_n,

  // scan chains are stitched in the layout
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  assign scan_out = '0;

  // reset synchronizers
  logic core_reset_n;
  logic dp_reset_n;
  logic dp_reset_n_core;
  logic core_reset_n_dp;
  logic core_release_seen;
  logic core_both_rst_n;
  logic dp_both_rst_n;
  logic dp_up_core;

  fbc_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_reset_n)
  );

  fbc_reset_sync u_dp_reset_sync (
    .clk      (dp_clk),
    .rst_n_in (dp_rst_n),
    .rst_n_out(dp_reset_n)
  );

  // each side sees the other's reset from its pin, asserted at once and released on its own clock
  fbc_reset_sync u_dp_reset_core_sync (
    .clk      (core_clk),
    .rst_n_in (dp_rst_n),
    .rst_n_out(dp_reset_n_core)
  );

  fbc_reset_sync u_core_reset_dp_sync (
    .clk      (dp_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_reset_n_dp)
  );

  // the core side waits until the port clock side has seen the core release
  fbc_sync u_core_release_sync (
    .clk  (core_clk),
    .rst_n(core_reset_n),
    .d    (core_reset_n_dp),
    .q    (core_release_seen)
  );

  assign dp_up_core = dp_reset_n_core && core_release_seen;
  assign core_both_rst_n = core_reset_n && dp_up_core;
  assign dp_both_rst_n = dp_reset_n && core_reset_n_dp;

  // spine interface
  logic        ca_valid;
  logic [18:0] ca_entry;
  logic        ca_credit;
  logic        wr_valid;
  logic [63:0] wr_data;
  logic        wr_last;
  logic        wr_abort;
  logic        bank_free;
  logic        rd_pop;
  logic        rd_credit;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic [1:0]  rd_mask_code;
  logic        bridge_request;
  logic        bridge_write;
  logic [4:0]  bridge_address;
  logic [31:0] bridge_data;
  logic        bridge_answer;
  logic        bridge_error;
  logic [31:0] bridge_read_data;
  logic        hist_ready;
  logic        port_idle;

  fbc_spine_if u_spine_if (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .dp_up_core   (dp_up_core),
    .sp_ca_valid  (sp_ca_valid),
    .sp_ca_type   (sp_ca_type),
    .sp_ca_ce     (sp_ca_ce),
    .sp_ca_data   (sp_ca_data),
    .sp_ca_credit (sp_ca_credit),
    .sp_wr_valid  (sp_wr_valid),
    .sp_wr_data   (sp_wr_data),
    .sp_wr_last   (sp_wr_last),
    .sp_wr_abort  (sp_wr_abort),
    .sp_bank_free (sp_bank_free),
    .sp_rd_pop    (sp_rd_pop),
    .sp_rd_data   (sp_rd_data),
    .sp_rd_mask   (sp_rd_mask),
    .sp_rd_credit (sp_rd_credit),
    .sp_reg_req   (sp_reg_req),
    .sp_reg_write (sp_reg_write),
    .sp_reg_addr  (sp_reg_addr),
    .sp_reg_wdata (sp_reg_wdata),
    .sp_reg_ack   (sp_reg_ack),
    .sp_reg_err   (sp_reg_err),
    .sp_reg_rdata (sp_reg_rdata),
    .sp_port_up   (sp_port_up),
    .sp_port_idle (sp_port_idle),
    .sp_rb_n      (sp_rb_n),
    .hist_ready   (hist_ready),
    .port_idle    (port_idle),
    .dp_rb_n      (dp_rb_n),
    .ca_valid     (ca_valid),
    .ca_entry     (ca_entry),
    .ca_credit    (ca_credit),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_last      (wr_last),
    .wr_abort     (wr_abort),
    .bank_free    (bank_free),
    .rd_pop       (rd_pop),
    .rd_credit    (rd_credit),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_mask_code (rd_mask_code),
    .reg_request  (bridge_request),
    .reg_write    (bridge_write),
    .reg_address  (bridge_address),
    .reg_data     (bridge_data),
    .reg_answer   (bridge_answer),
    .reg_error    (bridge_error),
    .reg_read_data(bridge_read_data)
  );

  // command FIFO
  logic        cmd_valid;
  logic [1:0]  cmd_type;
  logic        cmd_ce;
  logic [15:0] cmd_data;
  logic        cmd_pop;

  fbc_async_fifo #(
    .WIDTH(19),
    .DEPTH(16)
  ) u_cmd_fifo (
    .write_clk  (core_clk),
    .write_rst_n(core_both_rst_n),
    .write_valid(ca_valid),
    .write_data (ca_entry),
    .write_freed(ca_credit),
    .read_clk   (dp_clk),
    .read_rst_n (dp_both_rst_n),
    .read_valid (cmd_valid),
    .read_data  ({cmd_type, cmd_ce, cmd_data}),
    .read_pop   (cmd_pop)
  );

  // read FIFO
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_half;
  logic        beat_last;
  logic [6:0]  fifo_free;

  fbc_rd_fifo u_rd_fifo (
    .dp_clk        (dp_clk),
    .dp_rst_n      (dp_both_rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_half     (beat_half),
    .beat_last     (beat_last),
    .fifo_free     (fifo_free),
    .core_clk      (core_clk),
    .core_rst_n    (core_both_rst_n),
    .pop           (rd_pop),
    .credit        (rd_credit),
    .read_valid    (rd_valid),
    .read_data     (rd_data),
    .read_mask_code(rd_mask_code)
  );

  // write staging
  logic        cfg_dbi;
  logic        wbeat_valid;
  logic [31:0] wbeat_data;
  logic [3:0]  wbeat_dbi;
  logic        wbeat_last;
  logic        wbeat_pop;
  logic        wbeat_skip;

  fbc_wr_stage u_wr_stage (
    .core_clk   (core_clk),
    .core_rst_n (core_both_rst_n),
    .scan_en    (scan_en),
    .word_valid (wr_valid),
    .word_data  (wr_data),
    .word_last  (wr_last),
    .turn_abort (wr_abort),
    .bank_free  (bank_free),
    .dp_clk     (dp_clk),
    .dp_rst_n   (dp_both_rst_n),
    .cfg_dbi    (cfg_dbi),
    .wbeat_valid(wbeat_valid),
    .wbeat_data (wbeat_data),
    .wbeat_dbi  (wbeat_dbi),
    .wbeat_last (wbeat_last),
    .wbeat_pop  (wbeat_pop),
    .wbeat_skip (wbeat_skip)
  );

  // register bridge
  logic        reg_req;
  logic        reg_write;
  logic [4:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  fbc_reg_bridge u_reg_bridge (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .dp_up_core     (dp_up_core),
    .request        (bridge_request),
    .request_write  (bridge_write),
    .request_address(bridge_address),
    .request_data   (bridge_data),
    .answer         (bridge_answer),
    .answer_error   (bridge_error),
    .answer_data    (bridge_read_data),
    .dp_clk         (dp_clk),
    .dp_rst_n       (dp_reset_n),
    .dp_both_rst_n  (dp_both_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // port clock engine
  fbc_port_dp u_port_dp (
    .dp_clk        (dp_clk),
    .dp_rst_n      (dp_reset_n),
    .core_rst      (!core_reset_n_dp),
    .scan_en       (scan_en),
    .dp_dq_samples (dp_dq_samples),
    .dp_dqs_samples(dp_dqs_samples),
    .dp_ce_n       (dp_ce_n),
    .dp_ca_valid   (dp_ca_valid),
    .dp_ca_cle     (dp_ca_cle),
    .dp_ca_ale     (dp_ca_ale),
    .dp_ca_data    (dp_ca_data),
    .dp_re_toggle  (dp_re_toggle),
    .dp_dq_out     (dp_dq_out),
    .dp_dbi_out    (dp_dbi_out),
    .dp_dqs_toggle (dp_dqs_toggle),
    .dp_dq_oe      (dp_dq_oe),
    .dp_dqs_trim   (dp_dqs_trim),
    .dp_re_trim    (dp_re_trim),
    .cmd_valid     (cmd_valid),
    .cmd_type      (cmd_type),
    .cmd_ce        (cmd_ce),
    .cmd_data      (cmd_data),
    .cmd_pop       (cmd_pop),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_half     (beat_half),
    .beat_last     (beat_last),
    .fifo_free     (fifo_free),
    .wbeat_valid   (wbeat_valid),
    .wbeat_data    (wbeat_data),
    .wbeat_dbi     (wbeat_dbi),
    .wbeat_last    (wbeat_last),
    .wbeat_pop     (wbeat_pop),
    .wbeat_skip    (wbeat_skip),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .port_idle     (port_idle),
    .hist_ready    (hist_ready),
    .cfg_dbi       (cfg_dbi)
  );

endmodule
