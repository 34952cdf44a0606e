`timescale 1ns / 1ps

module reset_x_tb;

`include "core_harness.svh"

  // minimum reset lengths and the longest release of all sides
  localparam real CORE_RESET_NS = 40.0;
  localparam real PORT_RESET_NS = 10.0;
  localparam real APB_RESET_NS = 40.0;
  localparam real RELEASE_NS = 3 * 1.0 + 67 * 1.667 + 4 * 1.0 + 3 * 10.0;

  logic checking = 1'b0;
  int   failures = 0;

  task automatic check(string name, logic unknown);
    if (checking && unknown) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL  %s is unknown at %0t ps", name, $time);
      end
    end
  endtask

  // control outputs, and data outputs while their valid is 1
  always @(negedge core_clk) begin
    check("host_ca_ready", $isunknown(host_ca_ready));
    check("host_ca_err", $isunknown(host_ca_err));
    check("host_wr_ready", $isunknown(host_wr_ready));
    check("host_rd_ready", $isunknown(host_rd_ready));
    check("host_rd_valid", $isunknown(host_rd_valid));
    check("host_rd_err", $isunknown(host_rd_err));
    check("host_rb_n", $isunknown(host_rb_n));
    check("host_irq", $isunknown(host_irq));
    check("host_rd_data", host_rd_valid === 1'b1 && $isunknown({host_rd_data, host_rd_mask}));
    check("apb_pready", $isunknown(apb_pready));
    check("apb_pslverr", $isunknown(apb_pslverr));
    check("apb_prdata", apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_prdata));
    check("zq_cal_en", $isunknown(zq_cal_en));
    check("zq_cal_pd", $isunknown(zq_cal_pd));
    check("zq_pu_code", $isunknown(zq_pu_code));
    check("zq_pd_code", $isunknown(zq_pd_code));
    check("dp_ce_n", $isunknown(dp_ce_n));
    check("dp_ca_valid", $isunknown(dp_ca_valid));
    check("dp_ca_cle", $isunknown(dp_ca_cle));
    check("dp_ca_ale", $isunknown(dp_ca_ale));
    check("dp_ca_data", $isunknown(dp_ca_data));
    check("dp_re_toggle", $isunknown(dp_re_toggle));
    check("dp_dq_out", $isunknown(dp_dq_out));
    check("dp_dbi_out", $isunknown(dp_dbi_out));
    check("dp_dqs_toggle", $isunknown(dp_dqs_toggle));
    check("dp_dq_oe", $isunknown(dp_dq_oe));
    check("dp_dqs_trim", $isunknown(dp_dqs_trim));
    check("dp_re_trim", $isunknown(dp_re_trim));
  end

  // an APB read of the top identity register, which must end known
  task automatic apb_read(logic [11:0] address);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    // power-up from unknown registers and SRAM words, each reset at its minimum length
    fork
      #CORE_RESET_NS core_rst_n = 1'b1;
      #PORT_RESET_NS dp_rst_n = '1;
      #APB_RESET_NS apb_rst_n = 1'b1;
    join
    #RELEASE_NS checking = 1'b1;
    $display("checking from %0t ps", $time);
    #200;
    apb_read(12'h000);

    // each reset alone at its minimum length, outputs watched throughout
    core_rst_n = 1'b0;
    #CORE_RESET_NS core_rst_n = 1'b1;
    #RELEASE_NS;
    for (int port = 0; port < P; port++) begin
      dp_rst_n[port] = 1'b0;
      #PORT_RESET_NS dp_rst_n[port] = 1'b1;
    end
    #RELEASE_NS;
    apb_rst_n = 1'b0;
    #APB_RESET_NS apb_rst_n = 1'b1;
    #RELEASE_NS;
    apb_read(12'h000);
    #500;

    $display("reset X check, %0d ports: %0d unknown samples on control outputs: %s", P, failures,
             failures ? "FAIL" : "PASS");
    if (failures) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
