`timescale 1ns / 1ps

module read_latency_tb;

`include "core_harness.svh"

  localparam int LIMIT = 6;
  localparam int WORDS = 2;

  // read enable of each port's FIFO storage, and beats written into each FIFO through forces
  logic [P-1:0] read_enable;
  logic [P-1:0] fill_request = '0;
  logic [P-1:0] fill_done = '0;

  for (genvar port = 0; port < P; port++) begin : g_port
    assign read_enable[port] = dut.g_port[port].u_port.u_rd_fifo.u_storage.u_macro.ren_in;

    logic        beat_valid = 1'b0;
    logic [31:0] beat_data = '0;
    logic        beat_last = 1'b0;

    always @(posedge fill_request[port]) begin
      force dut.g_port[port].u_port.u_rd_fifo.beat_valid = beat_valid;
      force dut.g_port[port].u_port.u_rd_fifo.beat_data = beat_data;
      force dut.g_port[port].u_port.u_rd_fifo.beat_half = 1'b0;
      force dut.g_port[port].u_port.u_rd_fifo.beat_last = beat_last;
      for (int beat = 0; beat < 2 * WORDS; beat++) begin
        @(negedge dp_clk[port]);
        beat_valid = 1'b1;
        beat_data = {8'(port), 24'(beat)};
        beat_last = beat == 2 * WORDS - 1;
      end
      @(negedge dp_clk[port]);
      beat_valid = 1'b0;
      beat_last = 1'b0;
      fill_done[port] = 1'b1;
    end
  end

  // E0 is the edge that samples a read enable, and a valid seen at edge n was set by edge n-1
  int     cycle = 0;
  int     e0_cycle = -1;
  int     e0_port = -1;
  int     latency = -1;
  logic   valid_seen = 1'b0;
  logic   error_seen = 1'b0;
  logic [63:0] word_seen;

  always @(posedge core_clk) begin
    cycle++;
    for (int port = 0; port < P; port++) begin
      if (read_enable[port] === 1'b1) begin
        e0_cycle = cycle;
        e0_port = port;
      end
    end
    if (host_rd_valid === 1'b1) begin
      valid_seen = 1'b1;
      latency = cycle - 1 - e0_cycle;
      word_seen = host_rd_data;
    end
    if (host_rd_err === 1'b1) begin
      error_seen = 1'b1;
    end
  end

  int failures = 0;

  initial begin
    #40 core_rst_n = 1'b1;
    dp_rst_n = '1;
    apb_rst_n = 1'b1;
    #250;

    for (int port = 0; port < P; port++) begin
      automatic int worst = -1;
      automatic string problem = "";
      fill_request[port] = 1'b1;
      wait (fill_done[port]);
      repeat (40) @(posedge core_clk);
      for (int word = 0; word < WORDS; word++) begin
        automatic logic [63:0] expected;
        expected = {8'(port), 24'(2 * word + 1), 8'(port), 24'(2 * word)};
        e0_cycle = -1;
        valid_seen = 1'b0;
        error_seen = 1'b0;
        @(negedge core_clk);
        host_rd_pop = 1'b1;
        host_rd_port = 3'(port);
        @(negedge core_clk);
        host_rd_pop = 1'b0;
        repeat (30) @(posedge core_clk);
        if (error_seen) begin
          problem = "pop refused";
        end else if (e0_cycle < 0 || e0_port != port) begin
          problem = "no FIFO read";
        end else if (!valid_seen) begin
          problem = "no host_rd_valid";
        end else if (word_seen !== expected) begin
          problem = $sformatf("word %h, expected %h", word_seen, expected);
        end
        worst = latency > worst ? latency : worst;
      end
      if (problem != "" || worst > LIMIT) begin
        failures++;
      end
      $display("port %0d: FIFO read to host_rd_valid %0d core cycles (limit %0d) %s", port, worst, LIMIT,
               problem != "" ? {"FAIL ", problem} : (worst > LIMIT ? "FAIL" : "pass"));
    end

    $display("read latency: %0d of %0d ports failed: %s", failures, P, failures ? "FAIL" : "PASS");
    if (failures) begin
      $error("read latency over the limit");
    end
    $finish;
  end

endmodule
