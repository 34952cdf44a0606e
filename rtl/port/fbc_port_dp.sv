module fbc_port_dp (
  input  logic         dp_clk,
  input  logic         dp_rst_n,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic [127:0] dp_dq_samples,
  input  logic [15:0]  dp_dqs_samples,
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

  input  logic         cmd_valid,
  input  logic [1:0]   cmd_type,
  input  logic         cmd_ce,
  input  logic [15:0]  cmd_data,
  output logic         cmd_pop,

  output logic         beat_valid,
  output logic [31:0]  beat_data,
  output logic         beat_half,
  output logic         beat_last,
  input  logic [6:0]   fifo_free,

  input  logic         wbeat_valid,
  input  logic [31:0]  wbeat_data,
  input  logic [3:0]   wbeat_dbi,
  input  logic         wbeat_last,
  output logic         wbeat_pop,
  output logic         wbeat_skip,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [4:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         port_idle,
  output logic         hist_ready,
  output logic         cfg_dbi
);

  logic         sample_clk;
  logic         sample_enable;
  logic [127:0] dq_samples;
  logic [15:0]  dqs_samples;

  logic [1:0]   ce_n;
  logic         ca_valid;
  logic         ca_cle;
  logic         ca_ale;
  logic [7:0]   ca_data;
  logic [1:0]   re_toggle;
  logic [1:0]   dqs_toggle;
  logic         dq_oe;
  logic [5:0]   dqs_trim;
  logic [5:0]   re_trim;

  logic         return_valid;
  logic         return_first;
  logic         return_last;
  logic         return_half;
  logic         drop;
  logic         exit_valid;
  logic         exit_last;
  logic         data_short;

  logic         dsk_train;
  logic         dsk_prbs_check;
  logic [15:0]  dsk_phase;
  logic [23:0]  dsk_slip;
  logic         dsk_error_clear;
  logic         phase_load;
  logic [15:0]  phase_value;
  logic         slip_load;
  logic [23:0]  slip_value;
  logic         train_done;
  logic [7:0]   train_fail;
  logic [127:0] error_counts;

  logic         loop_enable;
  logic         loop_target;
  logic [3:0]   loop_shift;
  logic [7:0]   loop_window;
  logic [5:0]   trim_dqs_field;
  logic [5:0]   trim_re_field;
  logic         hist_request;
  logic [5:0]   hist_index;
  logic         hist_ack;
  logic [27:0]  hist_data;

  logic [5:0]   t_ca;
  logic [5:0]   t_ca_data;
  logic [5:0]   t_data_ca;
  logic [3:0]   t_ce;
  logic [4:0]   rd_return;

  // sample registers run only while read data is owed
  fbc_clock_gate u_sample_gate (
    .clk        (dp_clk),
    .enable     (sample_enable || !dp_rst_n),
    .test_enable(scan_en),
    .gated_clk  (sample_clk)
  );

  // input pins
  always_ff @(posedge sample_clk) begin
    if (!dp_rst_n) begin
      dq_samples <= '0;
      dqs_samples <= '0;
    end else begin
      dq_samples <= dp_dq_samples;
      dqs_samples <= dp_dqs_samples;
    end
  end

  // output pins
  always_ff @(posedge dp_clk) begin
    if (!dp_rst_n) begin
      dp_ce_n <= 2'b11;
      dp_ca_valid <= 1'b0;
      dp_ca_cle <= 1'b0;
      dp_ca_ale <= 1'b0;
      dp_ca_data <= '0;
      dp_re_toggle <= '0;
      dp_dqs_toggle <= '0;
      dp_dq_oe <= 1'b0;
      dp_dqs_trim <= 6'd32;
      dp_re_trim <= 6'd32;
    end else begin
      dp_ce_n <= ce_n;
      dp_ca_valid <= ca_valid;
      dp_ca_cle <= ca_cle;
      dp_ca_ale <= ca_ale;
      dp_ca_data <= ca_data;
      dp_re_toggle <= re_toggle;
      dp_dqs_toggle <= dqs_toggle;
      dp_dq_oe <= dq_oe;
      dp_dqs_trim <= dqs_trim;
      dp_re_trim <= re_trim;
    end
  end

  always_ff @(posedge dp_clk) begin
    if (!dp_rst_n) begin
      dp_dq_out <= '0;
      dp_dbi_out <= '0;
    end else if (wbeat_pop) begin
      dp_dq_out <= wbeat_data;
      dp_dbi_out <= wbeat_dbi;
    end
  end

  fbc_sequencer u_sequencer (
    .clk          (dp_clk),
    .sample_clk   (sample_clk),
    .rst_n        (dp_rst_n),
    .core_rst     (core_rst),
    .cmd_valid    (cmd_valid),
    .cmd_type     (cmd_type),
    .cmd_ce       (cmd_ce),
    .cmd_data     (cmd_data),
    .cmd_pop      (cmd_pop),
    .fifo_free    (fifo_free),
    .wbeat_valid  (wbeat_valid),
    .wbeat_last   (wbeat_last),
    .wbeat_pop    (wbeat_pop),
    .wbeat_skip   (wbeat_skip),
    .t_ca         (t_ca),
    .t_ca_data    (t_ca_data),
    .t_data_ca    (t_data_ca),
    .t_ce         (t_ce),
    .rd_return    (rd_return),
    .exit_valid   (exit_valid),
    .exit_last    (exit_last),
    .ce_n         (ce_n),
    .ca_valid     (ca_valid),
    .ca_cle       (ca_cle),
    .ca_ale       (ca_ale),
    .ca_data      (ca_data),
    .re_toggle    (re_toggle),
    .dqs_toggle   (dqs_toggle),
    .dq_oe        (dq_oe),
    .return_valid (return_valid),
    .return_first (return_first),
    .return_last  (return_last),
    .return_half  (return_half),
    .drop         (drop),
    .port_idle    (port_idle),
    .sample_enable(sample_enable),
    .data_short   (data_short)
  );

  fbc_deskew u_deskew (
    .clk         (dp_clk),
    .sample_clk  (sample_clk),
    .rst_n       (dp_rst_n),
    .dq_samples  (dq_samples),
    .return_valid(return_valid),
    .return_first(return_first),
    .return_last (return_last),
    .return_half (return_half),
    .drop        (drop),
    .train       (dsk_train),
    .prbs_check  (dsk_prbs_check),
    .phase       (dsk_phase),
    .slip        (dsk_slip),
    .error_clear (dsk_error_clear),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_half   (beat_half),
    .beat_last   (beat_last),
    .exit_valid  (exit_valid),
    .exit_last   (exit_last),
    .phase_load  (phase_load),
    .phase_value (phase_value),
    .slip_load   (slip_load),
    .slip_value  (slip_value),
    .train_done  (train_done),
    .train_fail  (train_fail),
    .error_counts(error_counts)
  );

  fbc_duty_loop u_duty_loop (
    .clk           (dp_clk),
    .rst_n         (dp_rst_n),
    .dqs_samples   (dqs_samples),
    .return_valid  (return_valid),
    .loop_enable   (loop_enable),
    .loop_target   (loop_target),
    .loop_shift    (loop_shift),
    .loop_window   (loop_window),
    .trim_dqs_field(trim_dqs_field),
    .trim_re_field (trim_re_field),
    .hist_request  (hist_request),
    .hist_index    (hist_index),
    .hist_ack      (hist_ack),
    .hist_data     (hist_data),
    .dqs_trim      (dqs_trim),
    .re_trim       (re_trim),
    .hist_ready    (hist_ready)
  );

  fbc_port_regs u_regs (
    .clk            (dp_clk),
    .rst_n          (dp_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .port_idle      (port_idle),
    .dsk_train      (dsk_train),
    .dsk_prbs_check (dsk_prbs_check),
    .dsk_phase      (dsk_phase),
    .dsk_slip       (dsk_slip),
    .dsk_error_clear(dsk_error_clear),
    .phase_load     (phase_load),
    .phase_value    (phase_value),
    .slip_load      (slip_load),
    .slip_value     (slip_value),
    .train_done     (train_done),
    .train_fail     (train_fail),
    .error_counts   (error_counts),
    .loop_enable    (loop_enable),
    .loop_target    (loop_target),
    .loop_shift     (loop_shift),
    .loop_window    (loop_window),
    .trim_dqs_field (trim_dqs_field),
    .trim_re_field  (trim_re_field),
    .dqs_trim       (dqs_trim),
    .re_trim        (re_trim),
    .hist_request   (hist_request),
    .hist_index     (hist_index),
    .hist_ack       (hist_ack),
    .hist_data      (hist_data),
    .seq_dbi        (cfg_dbi),
    .data_short     (data_short),
    .t_ca           (t_ca),
    .t_ca_data      (t_ca_data),
    .t_data_ca      (t_data_ca),
    .t_ce           (t_ce),
    .rd_return      (rd_return)
  );

endmodule
