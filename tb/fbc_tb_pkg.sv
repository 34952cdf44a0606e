`ifndef FBC_NUM_PORTS
`define FBC_NUM_PORTS 8
`endif

package fbc_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // figures of the interface specification
  localparam int NUM_PORTS = `FBC_NUM_PORTS;

  // per-port queues are held in arrays of eight, because the simulator loses queue
  // updates through a variable index into an array whose size is not a power of two
  localparam int QUEUE_PORTS = 8;
  localparam int LANES = 8;
  localparam int RD_TURN_MAX = 96;
  localparam int RD_READY_WORDS = 49;
  localparam int RD_TURN_GAP = 64;
  localparam int RD_LATENCY = 9;
  localparam int CA_FIFO_DEPTH = 16;
  localparam int BANK_WORDS = 256;
  localparam int DRAIN_FIFO_WORDS = 8;

  // a bank shows free at the host pins at most this long after its burst's last byte
  localparam real BANK_FREE_NS = 40.0;
  localparam int TOP_ID = 32'h46424331;
  localparam real DP_PERIOD_NS = 1.667;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_RESET_SEEN_NS = 3.0 * APB_PERIOD_NS;

  // answer from the partition pins to apb_pready: spine, register block and the APB crossing
  localparam real ANSWER_RETURN_NS = 4 * APB_PERIOD_NS;

  // host bus: one 64-bit word per 1.67 ns at most, three pops in each 5 ns
  localparam real HOST_WORD_NS = 1.67;
  localparam real HOST_POP_WINDOW_NS = 5.0;

  // minimum reset lengths
  localparam real CORE_RESET_NS = 40.0;
  localparam real PORT_RESET_NS = 10.0;
  localparam real APB_RESET_NS = 40.0;

  // top register addresses
  localparam int A_ID = 12'h000;
  localparam int A_CTRL = 12'h004;
  localparam int A_STATUS = 12'h008;
  localparam int A_IRQ_EN = 12'h00C;
  localparam int A_PORT_STATE = 12'h010;
  localparam int A_RD_TURN = 12'h014;
  localparam int A_ZQ_CTRL = 12'h018;
  localparam int A_ZQ_STATUS = 12'h01C;

  // port register indices
  localparam int R_DSK_CTRL = 0;
  localparam int R_DSK_STATUS = 1;
  localparam int R_DSK_PHASE = 2;
  localparam int R_DSK_SLIP = 3;
  localparam int R_DSK_ERR_CLEAR = 4;
  localparam int R_DSK_ERR0 = 8;
  localparam int R_LOOP_CTRL = 16;
  localparam int R_TRIM = 17;
  localparam int R_HIST_INDEX = 18;
  localparam int R_HIST_DATA = 19;
  localparam int R_SEQ_CTRL = 20;
  localparam int R_SEQ_STATUS = 21;
  localparam int R_SEQ_TIMING0 = 22;
  localparam int R_SEQ_TIMING1 = 23;

  // entry types
  localparam int K_CMD = 0;
  localparam int K_ADDR = 1;
  localparam int K_READ = 2;
  localparam int K_WRITE = 3;

  // die data modes
  localparam int MODE_DATA = 0;
  localparam int MODE_PRBS = 1;
  localparam int MODE_SPARSE = 2;

  typedef struct {
    int kind;
    int ce;
    int data;
    int len;
    int serial;
    int mode;
    int density;
    bit train;
    int train_step;
    int epoch;
    int words;
    real taken_ns;
  } die_item_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0] mask;
    longint end_byte;
  } rd_word_t;

  // longest read turn that is served in full
  function automatic int turn_limit(int ready_words);
    return 2 * (ready_words - 1) < RD_TURN_MAX ? 2 * (ready_words - 1) : RD_TURN_MAX;
  endfunction

  function automatic int port_addr(int port, int index);
    return 12'h400 + 12'h080 * port + 4 * index;
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned x;
    x = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // PRBS-7: register starts at all ones, bit = r[6] ^ r[5], shifted in at bit 0
  bit prbs_table[127];
  bit prbs_ready;

  function automatic bit prbs_bit(longint index);
    bit [6:0] r;
    bit b;
    if (!prbs_ready) begin
      r = 7'h7F;
      for (int i = 0; i < 127; i++) begin
        b = r[6] ^ r[5];
        r = {r[5:0], b};
        prbs_table[i] = b;
      end
      prbs_ready = 1;
    end
    return prbs_table[int'(index % 127)];
  endfunction

  // sparse data: isolated ones on mostly zero lanes, none in the first and last 32 bytes
  // of every 512, so that the edges of a phase-training burst never depend on its framing
  function automatic logic [7:0] sparse_byte(int port, int serial, int index);
    logic [7:0] b;
    b = 0;
    if (index % 512 < 32 || index % 512 >= 480)
      return b;
    for (int l = 0; l < 8; l++)
      b[l] = mix(port + 301, serial, 8 * index + l) % 16 == 0;
    return b;
  endfunction

  function automatic logic [7:0] die_byte(int port, int serial, int index, int mode);
    if (mode == MODE_PRBS)
      return prbs_bit(index) ? 8'hFF : 8'h00;
    if (mode == MODE_SPARSE)
      return sparse_byte(port, serial, index);
    return 8'(mix(port + 1, serial, index));
  endfunction

  // injected bit errors: one lane flipped in about one byte of density
  function automatic logic [7:0] die_flips(int port, int serial, int index, int density);
    int unsigned h;
    if (density == 0)
      return 8'h00;
    h = mix(port + 101, serial, index);
    if (h % density != 0)
      return 8'h00;
    return 8'h01 << ((h >> 16) % 8);
  endfunction

  function automatic int zeros8(logic [7:0] b);
    int n;
    n = 0;
    for (int i = 0; i < 8; i++)
      if (!b[i])
        n++;
    return n;
  endfunction

  function automatic logic [7:0] mask_of(int bytes);
    return 8'((16'h1 << bytes) - 1);
  endfunction

endpackage
