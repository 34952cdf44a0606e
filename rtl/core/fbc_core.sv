// port count of a derivative, set at synthesis and simulation
`ifndef FBC_NUM_PORTS
`define FBC_NUM_PORTS 8
`endif

module fbc_core #(
  parameter int NUM_PORTS = `FBC_NUM_PORTS
) (
  input  logic                     core_clk,
  input  logic [NUM_PORTS-1:0]     dp_clk,
  input  logic                     apb_clk,
  input  logic                     core_rst_n,
  input  logic [NUM_PORTS-1:0]     dp_rst_n,
  input  logic                     apb_rst_n,

  input  logic                     host_ca_valid,
  input  logic [3:0]               host_ca_die,
  input  logic [1:0]               host_ca_type,
  input  logic [15:0]              host_ca_data,
  output logic [NUM_PORTS-1:0]     host_ca_ready,
  output logic                     host_ca_err,
  input  logic                     host_wr_valid,
  input  logic [2:0]               host_wr_port,
  input  logic [63:0]              host_wr_data,
  input  logic                     host_wr_last,
  output logic [NUM_PORTS-1:0]     host_wr_ready,
  input  logic                     host_rd_pop,
  input  logic [2:0]               host_rd_port,
  output logic [NUM_PORTS-1:0]     host_rd_ready,
  output logic                     host_rd_valid,
  output logic [63:0]              host_rd_data,
  output logic [7:0]               host_rd_mask,
  output logic                     host_rd_err,
  output logic [2*NUM_PORTS-1:0]   host_rb_n,
  output logic                     host_irq,

  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  input  logic                     zq_comp,
  output logic                     zq_cal_en,
  output logic                     zq_cal_pd,
  output logic [5:0]               zq_pu_code,
  output logic [5:0]               zq_pd_code,

  input  logic [128*NUM_PORTS-1:0] dp_dq_samples,
  input  logic [16*NUM_PORTS-1:0]  dp_dqs_samples,
  input  logic [2*NUM_PORTS-1:0]   dp_rb_n,
  output logic [2*NUM_PORTS-1:0]   dp_ce_n,
  output logic [NUM_PORTS-1:0]     dp_ca_valid,
  output logic [NUM_PORTS-1:0]     dp_ca_cle,
  output logic [NUM_PORTS-1:0]     dp_ca_ale,
  output logic [8*NUM_PORTS-1:0]   dp_ca_data,
  output logic [2*NUM_PORTS-1:0]   dp_re_toggle,
  output logic [32*NUM_PORTS-1:0]  dp_dq_out,
  output logic [4*NUM_PORTS-1:0]   dp_dbi_out,
  output logic [2*NUM_PORTS-1:0]   dp_dqs_toggle,
  output logic [NUM_PORTS-1:0]     dp_dq_oe,
  output logic [6*NUM_PORTS-1:0]   dp_dqs_trim,
  output logic [6*NUM_PORTS-1:0]   dp_re_trim,

  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*NUM_PORTS+1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*NUM_PORTS+1:0]   scan_out
);

  localparam int PAIRS = NUM_PORTS / 2;

  // resets
  logic core_rst_sync_n;
  logic apb_rst_sync_n;
  logic core_rst_apb_n;
  logic apb_rst_core_n;

  fbc_reset_sync u_core_rst_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_rst_sync_n)
  );

  fbc_reset_sync u_apb_rst_sync (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .rst_n_out(apb_rst_sync_n)
  );

  // each side of the register handshake sees the other side's reset
  fbc_reset_sync u_core_rst_apb_sync (
    .clk      (apb_clk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_rst_apb_n)
  );

  fbc_reset_sync u_apb_rst_core_sync (
    .clk      (core_clk),
    .rst_n_in (apb_rst_n),
    .rst_n_out(apb_rst_core_n)
  );

  // the front end sees each port's reset from its pin, through a synchronizer in the port's station, so that
  // the port shows down from edge A
  logic [NUM_PORTS-1:0] dp_rst_core_n;

  // spine broadcast
  logic [NUM_PORTS-1:0] bc_ca_valid;
  logic [1:0]           bc_ca_type;
  logic                 bc_ca_ce;
  logic [15:0]          bc_ca_data;
  logic [NUM_PORTS-1:0] bc_wr_valid;
  logic [63:0]          bc_wr_data;
  logic                 bc_wr_last;
  logic [NUM_PORTS-1:0] bc_wr_abort;
  logic [NUM_PORTS-1:0] bc_rd_pop;
  logic [NUM_PORTS-1:0] bc_reg_req;
  logic                 bc_reg_write;
  logic [4:0]           bc_reg_addr;
  logic [31:0]          bc_reg_wdata;

  // spine status
  logic [NUM_PORTS-1:0]    st_ca_credit;
  logic [NUM_PORTS-1:0]    st_bank_free;
  logic [NUM_PORTS-1:0]    st_rd_credit;
  logic [NUM_PORTS-1:0]    st_port_up;
  logic [NUM_PORTS-1:0]    st_port_idle;
  logic [2*NUM_PORTS-1:0]  st_rb_n;
  logic [PAIRS-1:0]        st_reg_ack;
  logic [PAIRS-1:0]        st_reg_err;
  logic [32*PAIRS-1:0]     st_reg_rdata;
  logic [72*(PAIRS+1)-1:0] rd_chain;

  // partition side of the stations
  logic [NUM_PORTS-1:0]     sp_ca_valid;
  logic [2*PAIRS-1:0]       sp_ca_type;
  logic [PAIRS-1:0]         sp_ca_ce;
  logic [16*PAIRS-1:0]      sp_ca_data;
  logic [NUM_PORTS-1:0]     sp_ca_credit;
  logic [NUM_PORTS-1:0]     sp_wr_valid;
  logic [64*PAIRS-1:0]      sp_wr_data;
  logic [PAIRS-1:0]         sp_wr_last;
  logic [NUM_PORTS-1:0]     sp_wr_abort;
  logic [NUM_PORTS-1:0]     sp_bank_free;
  logic [NUM_PORTS-1:0]     sp_rd_pop;
  logic [64*NUM_PORTS-1:0]  sp_rd_data;
  logic [8*NUM_PORTS-1:0]   sp_rd_mask;
  logic [NUM_PORTS-1:0]     sp_rd_credit;
  logic [NUM_PORTS-1:0]     sp_reg_req;
  logic [PAIRS-1:0]         sp_reg_write;
  logic [5*PAIRS-1:0]       sp_reg_addr;
  logic [32*PAIRS-1:0]      sp_reg_wdata;
  logic [NUM_PORTS-1:0]     sp_reg_ack;
  logic [NUM_PORTS-1:0]     sp_reg_err;
  logic [32*NUM_PORTS-1:0]  sp_reg_rdata;
  logic [NUM_PORTS-1:0]     sp_port_up;
  logic [NUM_PORTS-1:0]     sp_port_idle;
  logic [2*NUM_PORTS-1:0]   sp_rb_n;

  // front end, ZQ and registers
  logic [3:0]           rd_latency;
  logic [6:0]           ready_words;
  logic [7:0]           turn_gap;
  logic [NUM_PORTS-1:0] port_up;
  logic [NUM_PORTS-1:0] port_idle;
  logic [NUM_PORTS-1:0] port_quiet;
  logic [7:0]           pop_no_credit;
  logic [7:0]           ca_refused;
  logic [7:0]           wr_refused;
  logic                 zq_start;
  logic                 zq_die;
  logic [3:0]           zq_settle;
  logic [7:0]           zq_period;
  logic                 zq_busy;
  logic                 zq_done;
  logic [NUM_PORTS-1:0] zq_own;
  logic                 zq_ca_valid;
  logic [2:0]           zq_ca_port;
  logic                 zq_ca_ce;
  logic [1:0]           zq_ca_type;
  logic [7:0]           zq_ca_data;
  logic                 zq_ca_taken;

  fbc_host_fe #(
    .NUM_PORTS(NUM_PORTS)
  ) u_host_fe (
    .core_clk     (core_clk),
    .rst_n        (core_rst_sync_n),
    .port_rst_n   (dp_rst_core_n),
    .host_ca_valid(host_ca_valid),
    .host_ca_die  (host_ca_die),
    .host_ca_type (host_ca_type),
    .host_ca_data (host_ca_data),
    .host_ca_ready(host_ca_ready),
    .host_ca_err  (host_ca_err),
    .host_wr_valid(host_wr_valid),
    .host_wr_port (host_wr_port),
    .host_wr_data (host_wr_data),
    .host_wr_last (host_wr_last),
    .host_wr_ready(host_wr_ready),
    .host_rd_pop  (host_rd_pop),
    .host_rd_port (host_rd_port),
    .host_rd_ready(host_rd_ready),
    .host_rd_valid(host_rd_valid),
    .host_rd_data (host_rd_data),
    .host_rd_mask (host_rd_mask),
    .host_rd_err  (host_rd_err),
    .host_rb_n    (host_rb_n),
    .rd_latency   (rd_latency),
    .ready_words  (ready_words),
    .turn_gap     (turn_gap),
    .zq_own       (zq_own),
    .zq_ca_valid  (zq_ca_valid),
    .zq_ca_port   (zq_ca_port),
    .zq_ca_ce     (zq_ca_ce),
    .zq_ca_type   (zq_ca_type),
    .zq_ca_data   (zq_ca_data),
    .zq_ca_taken  (zq_ca_taken),
    .port_quiet   (port_quiet),
    .port_up      (port_up),
    .port_idle    (port_idle),
    .pop_no_credit(pop_no_credit),
    .ca_refused   (ca_refused),
    .wr_refused   (wr_refused),
    .bc_ca_valid  (bc_ca_valid),
    .bc_ca_type   (bc_ca_type),
    .bc_ca_ce     (bc_ca_ce),
    .bc_ca_data   (bc_ca_data),
    .bc_wr_valid  (bc_wr_valid),
    .bc_wr_data   (bc_wr_data),
    .bc_wr_last   (bc_wr_last),
    .bc_wr_abort  (bc_wr_abort),
    .bc_rd_pop    (bc_rd_pop),
    .st_ca_credit (st_ca_credit),
    .st_bank_free (st_bank_free),
    .st_rd_credit (st_rd_credit),
    .st_port_up   (st_port_up),
    .st_port_idle (st_port_idle),
    .st_rb_n      (st_rb_n),
    .st_rd_data   (rd_chain[63:0]),
    .st_rd_mask   (rd_chain[71:64])
  );

  fbc_zq #(
    .NUM_PORTS(NUM_PORTS)
  ) u_zq (
    .core_clk  (core_clk),
    .rst_n     (core_rst_sync_n),
    .apb_rst_n (apb_rst_core_n),
    .zq_comp   (zq_comp),
    .zq_cal_en (zq_cal_en),
    .zq_cal_pd (zq_cal_pd),
    .zq_pu_code(zq_pu_code),
    .zq_pd_code(zq_pd_code),
    .start     (zq_start),
    .die_zq    (zq_die),
    .settle    (zq_settle),
    .period    (zq_period),
    .busy      (zq_busy),
    .done      (zq_done),
    .own       (zq_own),
    .port_quiet(port_quiet),
    .ca_valid  (zq_ca_valid),
    .ca_port   (zq_ca_port),
    .ca_ce     (zq_ca_ce),
    .ca_type   (zq_ca_type),
    .ca_data   (zq_ca_data),
    .ca_taken  (zq_ca_taken)
  );

  fbc_apb_regs #(
    .NUM_PORTS(NUM_PORTS)
  ) u_apb_regs (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_sync_n),
    .core_rst_apb_n(core_rst_apb_n),
    .apb_rst_core_n(apb_rst_core_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .host_irq      (host_irq),
    .rd_latency    (rd_latency),
    .ready_words   (ready_words),
    .turn_gap      (turn_gap),
    .pop_no_credit (pop_no_credit),
    .ca_refused    (ca_refused),
    .wr_refused    (wr_refused),
    .port_up       (port_up),
    .port_idle     (port_idle),
    .zq_start      (zq_start),
    .zq_die        (zq_die),
    .zq_settle     (zq_settle),
    .zq_period     (zq_period),
    .zq_busy       (zq_busy),
    .zq_done       (zq_done),
    .zq_pu_code    (zq_pu_code),
    .zq_pd_code    (zq_pd_code),
    .bc_reg_req    (bc_reg_req),
    .bc_reg_write  (bc_reg_write),
    .bc_reg_addr   (bc_reg_addr),
    .bc_reg_wdata  (bc_reg_wdata),
    .st_reg_ack    (st_reg_ack),
    .st_reg_err    (st_reg_err),
    .st_reg_rdata  (st_reg_rdata)
  );

  // spine stations, station 0 nearest the south region
  assign rd_chain[72*PAIRS +: 72] = '0;

  for (genvar k = 0; k < PAIRS; k++) begin : g_station
    fbc_spine_station u_station (
      .core_clk    (core_clk),
      .rst_n       (core_rst_sync_n),
      .dp_rst_n    (dp_rst_n[2*k +: 2]),
      .scan_en     (scan_en),
      .bc_ca_valid (bc_ca_valid[2*k +: 2]),
      .bc_ca_type  (bc_ca_type),
      .bc_ca_ce    (bc_ca_ce),
      .bc_ca_data  (bc_ca_data),
      .bc_wr_valid (bc_wr_valid[2*k +: 2]),
      .bc_wr_data  (bc_wr_data),
      .bc_wr_last  (bc_wr_last),
      .bc_wr_abort (bc_wr_abort[2*k +: 2]),
      .bc_rd_pop   (bc_rd_pop[2*k +: 2]),
      .bc_reg_req  (bc_reg_req[2*k +: 2]),
      .bc_reg_write(bc_reg_write),
      .bc_reg_addr (bc_reg_addr),
      .bc_reg_wdata(bc_reg_wdata),
      .sp_ca_valid (sp_ca_valid[2*k +: 2]),
      .sp_ca_type  (sp_ca_type[2*k +: 2]),
      .sp_ca_ce    (sp_ca_ce[k]),
      .sp_ca_data  (sp_ca_data[16*k +: 16]),
      .sp_wr_valid (sp_wr_valid[2*k +: 2]),
      .sp_wr_data  (sp_wr_data[64*k +: 64]),
      .sp_wr_last  (sp_wr_last[k]),
      .sp_wr_abort (sp_wr_abort[2*k +: 2]),
      .sp_rd_pop   (sp_rd_pop[2*k +: 2]),
      .sp_reg_req  (sp_reg_req[2*k +: 2]),
      .sp_reg_write(sp_reg_write[k]),
      .sp_reg_addr (sp_reg_addr[5*k +: 5]),
      .sp_reg_wdata(sp_reg_wdata[32*k +: 32]),
      .sp_ca_credit(sp_ca_credit[2*k +: 2]),
      .sp_bank_free(sp_bank_free[2*k +: 2]),
      .sp_rd_data  (sp_rd_data[128*k +: 128]),
      .sp_rd_mask  (sp_rd_mask[16*k +: 16]),
      .sp_rd_credit(sp_rd_credit[2*k +: 2]),
      .sp_reg_ack  (sp_reg_ack[2*k +: 2]),
      .sp_reg_err  (sp_reg_err[2*k +: 2]),
      .sp_reg_rdata(sp_reg_rdata[64*k +: 64]),
      .sp_port_up  (sp_port_up[2*k +: 2]),
      .sp_port_idle(sp_port_idle[2*k +: 2]),
      .sp_rb_n     (sp_rb_n[4*k +: 4]),
      .st_ca_credit(st_ca_credit[2*k +: 2]),
      .st_bank_free(st_bank_free[2*k +: 2]),
      .st_rd_credit(st_rd_credit[2*k +: 2]),
      .st_port_up  (st_port_up[2*k +: 2]),
      .st_port_idle(st_port_idle[2*k +: 2]),
      .st_rb_n     (st_rb_n[4*k +: 4]),
      .st_port_rst_n(dp_rst_core_n[2*k +: 2]),
      .st_reg_ack  (st_reg_ack[k]),
      .st_reg_err  (st_reg_err[k]),
      .st_reg_rdata(st_reg_rdata[32*k +: 32]),
      .rd_chain_in (rd_chain[72*(k+1) +: 72]),
      .rd_chain_out(rd_chain[72*k +: 72])
    );
  end

  // die-port partitions, pair k holds ports 2k and 2k+1
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    fbc_port u_port (
      .core_clk      (core_clk),
      .dp_clk        (dp_clk[p]),
      .core_rst_n    (core_rst_n),
      .dp_rst_n      (dp_rst_n[p]),
      .dp_dq_samples (dp_dq_samples[128*p +: 128]),
      .dp_dqs_samples(dp_dqs_samples[16*p +: 16]),
      .dp_rb_n       (dp_rb_n[2*p +: 2]),
      .dp_ce_n       (dp_ce_n[2*p +: 2]),
      .dp_ca_valid   (dp_ca_valid[p]),
      .dp_ca_cle     (dp_ca_cle[p]),
      .dp_ca_ale     (dp_ca_ale[p]),
      .dp_ca_data    (dp_ca_data[8*p +: 8]),
      .dp_re_toggle  (dp_re_toggle[2*p +: 2]),
      .dp_dq_out     (dp_dq_out[32*p +: 32]),
      .dp_dbi_out    (dp_dbi_out[4*p +: 4]),
      .dp_dqs_toggle (dp_dqs_toggle[2*p +: 2]),
      .dp_dq_oe      (dp_dq_oe[p]),
      .dp_dqs_trim   (dp_dqs_trim[6*p +: 6]),
      .dp_re_trim    (dp_re_trim[6*p +: 6]),
      .sp_ca_valid   (sp_ca_valid[p]),
      .sp_ca_type    (sp_ca_type[2*(p/2) +: 2]),
      .sp_ca_ce      (sp_ca_ce[p/2]),
      .sp_ca_data    (sp_ca_data[16*(p/2) +: 16]),
      .sp_ca_credit  (sp_ca_credit[p]),
      .sp_wr_valid   (sp_wr_valid[p]),
      .sp_wr_data    (sp_wr_data[64*(p/2) +: 64]),
      .sp_wr_last    (sp_wr_last[p/2]),
      .sp_wr_abort   (sp_wr_abort[p]),
      .sp_bank_free  (sp_bank_free[p]),
      .sp_rd_pop     (sp_rd_pop[p]),
      .sp_rd_data    (sp_rd_data[64*p +: 64]),
      .sp_rd_mask    (sp_rd_mask[8*p +: 8]),
      .sp_rd_credit  (sp_rd_credit[p]),
      .sp_reg_req    (sp_reg_req[p]),
      .sp_reg_write  (sp_reg_write[p/2]),
      .sp_reg_addr   (sp_reg_addr[5*(p/2) +: 5]),
      .sp_reg_wdata  (sp_reg_wdata[32*(p/2) +: 32]),
      .sp_reg_ack    (sp_reg_ack[p]),
      .sp_reg_err    (sp_reg_err[p]),
      .sp_reg_rdata  (sp_reg_rdata[32*p +: 32]),
      .sp_port_up    (sp_port_up[p]),
      .sp_port_idle  (sp_port_idle[p]),
      .sp_rb_n       (sp_rb_n[2*p +: 2]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[4*p+2 +: 4]),
      .scan_out      (scan_out[4*p+2 +: 4])
    );
  end

  // the top's own chains are stitched in the layout
  assign scan_out[1:0] = '0;

endmodule
