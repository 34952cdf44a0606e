`timescale 1ns / 1ps

module reset_split_tb;

  localparam int EARLY = 0;
  localparam int LATE = 1;

  // port clock of 600 MHz, the core reset at its minimum length
  localparam real HIGH_NS = 0.833;
  localparam real LOW_NS = 0.834;
  localparam real CORE_RESET_NS = 40.0;
  localparam real SPLIT_NS = 0.020;

  localparam logic [5:0] T_CA = 6'd2;
  localparam logic [5:0] T_CA_DATA = 6'd4;
  localparam logic [5:0] T_DATA_CA = 6'd4;
  localparam logic [3:0] T_CE = 4'd1;
  localparam logic [4:0] RD_RETURN = 5'd4;
  localparam int STREAM_CLOCKS = 200;
  localparam int STREAM_BYTES = 8192;
  localparam int READ_BYTES = 32;

  // Entries offered after the release: a command, an address and a read of READ_BYTES. Each entry spends one
  // clock in IDLE, at most T_CA_DATA + 1 in GAP, T_CE + 1 in LEAD and one in CYCLE, and the read one clock per
  // four bytes in READ. Its last frame then needs RD_RETURN + 1 sample clocks in the line and three port clocks
  // in the return pipeline before in_flight reaches 0, and port_idle follows a clock later. Two clocks more cover
  // core_reset_seen and drop after the release.
  localparam int ENTRY_CLOCKS = 1 + (T_CA_DATA + 1) + (T_CE + 1) + 1;
  localparam int SETTLE_BOUND = 2 + 3 * ENTRY_CLOCKS + READ_BYTES / 4 + (RD_RETURN + 1) + 3 + 1;

  typedef struct packed {
    logic [1:0]  kind;
    logic        ce;
    logic [15:0] data;
  } entry_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] core_rst = '0;

  always begin
    #LOW_NS clk = 1'b1;
    #HIGH_NS clk = 1'b0;
  end

  // entries offered to both copies, each taking them at its own pace
  entry_t entries [3];
  int     entry_count = 0;
  int     next_entry [2];

  // two copies of the sequencer, driven alike but for the core reset
  logic [1:0] sample_clk;
  logic [1:0] cmd_pop;
  logic [1:0] drop;
  logic [1:0] port_idle;
  logic [1:0] sample_enable;
  logic [1:0] return_valid;
  logic [1:0] return_last;
  logic [2:0] valid_stages [2];
  logic [2:0] last_stages [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic   cmd_valid;
    entry_t entry;

    assign cmd_valid = next_entry[copy] < entry_count;
    assign entry = cmd_valid ? entries[next_entry[copy]] : '0;

    always @(posedge clk) begin
      if (cmd_pop[copy]) begin
        next_entry[copy] <= next_entry[copy] + 1;
      end
    end

    fbc_clock_gate u_sample_gate (
      .clk        (clk),
      .enable     (sample_enable[copy] || !rst_n),
      .test_enable(1'b0),
      .gated_clk  (sample_clk[copy])
    );

    // the lane deskew's marker stages from return_valid to exit_valid
    always @(posedge clk) begin
      if (!rst_n) begin
        valid_stages[copy] <= '0;
        last_stages[copy] <= '0;
      end else begin
        valid_stages[copy] <= {valid_stages[copy][1:0], return_valid[copy]};
        last_stages[copy] <= {last_stages[copy][1:0], return_valid[copy] && return_last[copy]};
      end
    end

    fbc_sequencer u_sequencer (
      .clk          (clk),
      .sample_clk   (sample_clk[copy]),
      .rst_n        (rst_n),
      .core_rst     (core_rst[copy]),
      .cmd_valid    (cmd_valid),
      .cmd_type     (entry.kind),
      .cmd_ce       (entry.ce),
      .cmd_data     (entry.data),
      .cmd_pop      (cmd_pop[copy]),
      .fifo_free    (7'd64),
      .wbeat_valid  (1'b0),
      .wbeat_last   (1'b0),
      .wbeat_pop    (),
      .wbeat_skip   (),
      .t_ca         (T_CA),
      .t_ca_data    (T_CA_DATA),
      .t_data_ca    (T_DATA_CA),
      .t_ce         (T_CE),
      .rd_return    (RD_RETURN),
      .exit_valid   (valid_stages[copy][2]),
      .exit_last    (last_stages[copy][2]),
      .ce_n         (),
      .ca_valid     (),
      .ca_cle       (),
      .ca_ale       (),
      .ca_data      (),
      .re_toggle    (),
      .dqs_toggle   (),
      .dq_oe        (),
      .return_valid (return_valid[copy]),
      .return_first (),
      .return_last  (return_last[copy]),
      .return_half  (),
      .drop         (drop[copy]),
      .port_idle    (port_idle[copy]),
      .sample_enable(sample_enable[copy]),
      .data_short   ()
    );
  end

  int failures = 0;

  // the delay line and return stages of copy `from` written into copy `into`
  task automatic take_return_side(int into, int from);
    int differ = 0;
    for (int position = 0; position < 33; position++) begin
      if (into == EARLY) begin
        differ += g_copy[EARLY].u_sequencer.delay_line[position] !== g_copy[LATE].u_sequencer.delay_line[position];
        g_copy[EARLY].u_sequencer.delay_line[position] = g_copy[LATE].u_sequencer.delay_line[position];
      end else begin
        differ += g_copy[LATE].u_sequencer.delay_line[position] !== g_copy[EARLY].u_sequencer.delay_line[position];
        g_copy[LATE].u_sequencer.delay_line[position] = g_copy[EARLY].u_sequencer.delay_line[position];
      end
    end
    differ += (valid_stages[into] !== valid_stages[from]) + (last_stages[into] !== last_stages[from]);
    valid_stages[into] = valid_stages[from];
    last_stages[into] = last_stages[from];
    $display("%s: %0d return-side registers differ at the split edge", order_name(into), differ);
  endtask

  function automatic string order_name(int into);
    return into == EARLY ? "early copy, late delay line" : "late copy, early delay line";
  endfunction

  function automatic int in_flight(int copy);
    return copy == EARLY ? g_copy[EARLY].u_sequencer.in_flight : g_copy[LATE].u_sequencer.in_flight;
  endfunction

  function automatic logic settled(int copy);
    return drop[copy] === 1'b0 && next_entry[copy] == 3 && port_idle[copy] === 1'b1;
  endfunction

  task automatic split_reset(int into);
    int clocks = 0;

    // port reset, then a long read streaming an re cycle every port clock
    rst_n = 1'b0;
    core_rst = '0;
    entry_count = 0;
    next_entry = '{0, 0};
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    entries[0] = '{kind: 2'd2, ce: 1'b0, data: 16'(STREAM_BYTES)};
    entry_count = 1;
    repeat (STREAM_CLOCKS) @(posedge clk);
    $display("%s: in_flight %0d before the core reset", order_name(into), in_flight(into));

    // The early copy takes the assertion at this edge and the late copy at the next one. One copy's return side
    // written into the other just after the edge gives the state of a port whose cones took the fall at different
    // edges, as the synchronizer's output can fall anywhere in the period.
    @(negedge clk);
    #(LOW_NS - SPLIT_NS) core_rst[EARLY] = 1'b1;
    #(1.5 * SPLIT_NS) take_return_side(into, 1 - into);
    #(SPLIT_NS / 2) core_rst[LATE] = 1'b1;
    entry_count = 0;
    next_entry = '{0, 0};

    #CORE_RESET_NS core_rst = '0;
    entries = '{'{kind: 2'd0, ce: 1'b0, data: 16'h0005}, '{kind: 2'd1, ce: 1'b0, data: 16'h0012},
                '{kind: 2'd2, ce: 1'b0, data: 16'(READ_BYTES)}};
    entry_count = 3;

    // settled, every entry taken and the port idle again
    while (!settled(into) && clocks < SETTLE_BOUND) begin
      @(posedge clk);
      clocks++;
    end
    if (settled(into)) begin
      $display("%s: drop 0, 3 of 3 entries taken and port_idle 1 after %0d port clocks (bound %0d)",
               order_name(into), clocks, SETTLE_BOUND);
    end else begin
      failures++;
      $display("FAIL  %s: the port did not settle within %0d port clocks of the release %s", order_name(into),
               SETTLE_BOUND, $sformatf("(drop %b, in_flight %0d, %0d of 3 entries taken, port_idle %b)", drop[into],
               in_flight(into), next_entry[into], port_idle[into]));
    end
  endtask

  initial begin
    split_reset(EARLY);
    split_reset(LATE);

    $display("reset split check: %0d of 2 orders failed: %s", failures, failures ? "FAIL" : "PASS");
    if (failures) begin
      $error("the port did not settle after a core reset split across a port clock edge");
    end
    $finish;
  end

endmodule
