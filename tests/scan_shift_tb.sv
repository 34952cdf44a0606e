`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
`ifndef SCAN_PORTS
`define SCAN_PORTS 8
`endif
  localparam int PORTS = `SCAN_PORTS;
  localparam int CHAINS = 4 * PORTS + 2;
`else
  localparam int CHAINS = 4;
`endif
  localparam int PATTERN = 192;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // every clock of the level at 100 MHz, in phase
  always #5 clk = ~clk;

`ifdef TOP_LEVEL
  fbc_core dut (
    .core_clk  (clk),
    .dp_clk    ({PORTS{clk}}),
    .apb_clk   (clk),
    .core_rst_n(1'b1),
    .dp_rst_n  ('1),
    .apb_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  fbc_port dut (
    .core_clk  (clk),
    .dp_clk    (clk),
    .core_rst_n(1'b1),
    .dp_rst_n  (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // a walking one, alternating bits and a random word for each chain
  logic [PATTERN-1:0] pattern [CHAINS];
  logic               observed [CHAINS][];
  int                 flush;
  int                 total;
  int                 failures = 0;

  function automatic logic stream_bit(int chain, int cycle);
    if (cycle < flush || cycle >= flush + PATTERN) begin
      return 1'b0;
    end
    return pattern[chain][cycle - flush];
  endfunction

  initial begin
    if (!$value$plusargs("flush=%d", flush)) begin
      $fatal(1, "no +flush given");
    end
    total = 2 * flush + PATTERN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = '0;
      pattern[chain][0] = 1'b1;
      for (int index = 64; index < 128; index++) begin
        pattern[chain][index] = index[0];
      end
      for (int index = 128; index < PATTERN; index++) begin
        pattern[chain][index] = 1'($urandom);
      end
      observed[chain] = new[total + 1];
    end

    // drive bit n after the nth rising edge, and sample what that edge shifted out
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream_bit(chain, 0);
    end
    for (int cycle = 1; cycle <= total; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream_bit(chain, cycle);
      end
    end

    // the flush gives each chain's polarity, and the walking one its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic polarity;
      int   length;
      int   errors;
      polarity = observed[chain][flush];
      length = 0;
      errors = 0;
      if (!$isunknown(polarity)) begin
        for (int cycle = flush + 1; cycle <= flush + flush; cycle++) begin
          if (observed[chain][cycle] !== polarity) begin
            length = cycle - flush;
            break;
          end
        end
      end
      if (length > 0) begin
        for (int index = 0; index < PATTERN; index++) begin
          if (observed[chain][flush + length + index] !== (pattern[chain][index] ^ polarity)) begin
            errors++;
          end
        end
      end
      if (length == 0 || errors > 0) begin
        failures++;
      end
      $display("chain %0d length %0d polarity %s errors %0d %s", chain, length,
               $isunknown(polarity) ? "x" : (polarity ? "inverting" : "true"), errors,
               (length > 0 && errors == 0) ? "pass" : "FAIL");
    end
    $display("scan shift: %0d of %0d chains failed", failures, CHAINS);
    $finish;
  end

endmodule
