`ifndef FBC_NUM_PORTS
`define FBC_NUM_PORTS 8
`endif

  localparam int P = `FBC_NUM_PORTS;

  // core clock at 1.0 GHz, port clocks at 600 MHz with phases of their own, APB clock at 100 MHz
  logic         core_clk = 1'b0;
  logic [P-1:0] dp_clk = '0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [P-1:0] dp_rst_n = '0;
  logic         apb_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

  for (genvar port = 0; port < P; port++) begin : g_clock
    initial begin
      #(0.11 + 0.193 * port);
      forever begin
        #0.833 dp_clk[port] = 1'b1;
        #0.834 dp_clk[port] = 1'b0;
      end
    end
  end

  // host PHY, APB and ZQ inputs idle
  logic           host_ca_valid = 1'b0;
  logic [3:0]     host_ca_die = '0;
  logic [1:0]     host_ca_type = '0;
  logic [15:0]    host_ca_data = '0;
  logic [P-1:0]   host_ca_ready;
  logic           host_ca_err;
  logic           host_wr_valid = 1'b0;
  logic [2:0]     host_wr_port = '0;
  logic [63:0]    host_wr_data = '0;
  logic           host_wr_last = 1'b0;
  logic [P-1:0]   host_wr_ready;
  logic           host_rd_pop = 1'b0;
  logic [2:0]     host_rd_port = '0;
  logic [P-1:0]   host_rd_ready;
  logic           host_rd_valid;
  logic [63:0]    host_rd_data;
  logic [7:0]     host_rd_mask;
  logic           host_rd_err;
  logic [2*P-1:0] host_rb_n;
  logic           host_irq;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic       zq_comp = 1'b0;
  logic       zq_cal_en;
  logic       zq_cal_pd;
  logic [5:0] zq_pu_code;
  logic [5:0] zq_pd_code;

  // die PHY inputs quiet, every die ready
  logic [128*P-1:0] dp_dq_samples = '0;
  logic [16*P-1:0]  dp_dqs_samples = '0;
  logic [2*P-1:0]   dp_rb_n = '1;
  logic [2*P-1:0]   dp_ce_n;
  logic [P-1:0]     dp_ca_valid;
  logic [P-1:0]     dp_ca_cle;
  logic [P-1:0]     dp_ca_ale;
  logic [8*P-1:0]   dp_ca_data;
  logic [2*P-1:0]   dp_re_toggle;
  logic [32*P-1:0]  dp_dq_out;
  logic [4*P-1:0]   dp_dbi_out;
  logic [2*P-1:0]   dp_dqs_toggle;
  logic [P-1:0]     dp_dq_oe;
  logic [6*P-1:0]   dp_dqs_trim;
  logic [6*P-1:0]   dp_re_trim;

  logic           scan_en = 1'b0;
  logic [4*P+1:0] scan_in = '0;
  logic [4*P+1:0] scan_out;

  fbc_core dut (.*);
