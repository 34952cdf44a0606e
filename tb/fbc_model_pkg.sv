package fbc_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import fbc_tb_pkg::*;

  int errors;
  int checks;
  string run_name;

  function automatic void mismatch(string what, string expected, string seen);
    errors++;
    $display("%0.3f ns MISMATCH %s: expected %s, seen %s", $realtime, what, expected, seen);
  endfunction

  function automatic void check_eq(string what, longint expected, longint seen);
    checks++;
    if (expected != seen)
      mismatch(what, $sformatf("0x%0h", expected), $sformatf("0x%0h", seen));
  endfunction

  function automatic void check_true(string what, bit condition, string detail = "");
    checks++;
    if (!condition)
      mismatch(what, "true", detail == "" ? "false" : detail);
  endfunction

  // die-side expectations
  die_item_t die_q[QUEUE_PORTS][$];
  real die_taken_ns[NUM_PORTS];
  logic [7:0] wr_bytes[QUEUE_PORTS][$];
  int serial[NUM_PORTS];
  int epoch[NUM_PORTS];
  int mode[NUM_PORTS];
  int density[NUM_PORTS];
  real tolerate_until[NUM_PORTS];
  int zq_expected[NUM_PORTS];
  int zq_seen[NUM_PORTS];
  bit rb_n[NUM_PORTS][2];

  // read stream seen by the host
  rd_word_t rd_words[QUEUE_PORTS][$];
  rd_word_t rd_flushed[QUEUE_PORTS][$];
  longint stream_bytes[NUM_PORTS];
  longint delivered_bytes[NUM_PORTS];
  longint words_read[NUM_PORTS];

  // write banks
  int turn_state[NUM_PORTS];
  bit aborted[NUM_PORTS];
  int turn_words[NUM_PORTS];
  logic [63:0] open_words[QUEUE_PORTS][$];
  logic [63:0] filled_words[QUEUE_PORTS][$];
  int filled_len[QUEUE_PORTS][$];
  int claimed[NUM_PORTS];
  int unfreed[NUM_PORTS];
  longint bytes_taken[NUM_PORTS];

  // claimed banks in turn order: the turn's words (-1 while open) and, once a burst has
  // taken it, the count of write bytes at that burst's end (-1 before)
  typedef struct {
    int words;
    longint end_byte;
  } claim_t;

  claim_t claims[QUEUE_PORTS][$];

  // bursts shorter than their turns, until their last byte: the rest of the turn stays ahead of
  // every later word until then
  typedef struct {
    longint end_byte;
    int rest;
  } cut_t;

  cut_t cuts[QUEUE_PORTS][$];
  real free_due[QUEUE_PORTS][$];
  bit data_short[NUM_PORTS];
  longint bytes_written[NUM_PORTS];

  // top registers
  logic [23:0] status;
  logic [23:0] irq_en;
  int rd_latency = RD_LATENCY;
  int ready_words = RD_READY_WORDS;
  int turn_gap = RD_TURN_GAP;
  logic [31:0] zq_ctrl = 32'h0000_0040;
  int zq_pu_ref;
  int zq_pd_ref;
  int zq_pu_result = 32;
  int zq_pd_result = 32;
  bit zq_done;

  // port registers and deskew
  int skew_early[NUM_PORTS][LANES];
  int skew_quarter[NUM_PORTS][LANES];
  bit skew_jitter[NUM_PORTS];
  int train_left[NUM_PORTS];
  bit trained[NUM_PORTS];
  logic [7:0] dsk_fail[NUM_PORTS];
  int phase[NUM_PORTS][LANES];
  int edge_count[NUM_PORTS][LANES][4];
  int slip[NUM_PORTS][LANES];
  bit prbs_check[NUM_PORTS];
  int err_count[NUM_PORTS][LANES];
  logic [31:0] loop_ctrl[NUM_PORTS];
  int trim_dqs[NUM_PORTS];
  int trim_re[NUM_PORTS];
  int hist_index[NUM_PORTS];
  int rd_return[NUM_PORTS];
  logic [31:0] timing0[NUM_PORTS];
  bit dbi[NUM_PORTS];

  // exact spacings judged by the die, to a cycle from a cycle, a read burst and a write burst
  int exact_after_cycle[NUM_PORTS];
  int exact_after_read[NUM_PORTS];
  int exact_after_write[NUM_PORTS];

  // duty loop as the die saw it
  int duty_centre[NUM_PORTS];
  longint hist_die[NUM_PORTS][64];
  longint duty_clocks[NUM_PORTS];
  longint duty_total[NUM_PORTS];
  int duty_code_min[NUM_PORTS];
  int duty_code_max[NUM_PORTS];
  int duty_codes[QUEUE_PORTS][$];
  real first_re_ns[NUM_PORTS];
  real burst_end_ns[NUM_PORTS];

  // port clock edge that drove the last DQS cycle of the latest write burst
  real write_end_edge_ns[NUM_PORTS];

  function automatic void reset_port_registers(int p);
    train_left[p] = 0;
    trained[p] = 0;
    dsk_fail[p] = 0;
    prbs_check[p] = 0;
    for (int l = 0; l < LANES; l++) begin
      phase[p][l] = 0;
      slip[p][l] = 0;
      err_count[p][l] = 0;
    end
    loop_ctrl[p] = 32'h0000_1040;
    trim_dqs[p] = 32;
    trim_re[p] = 32;
    hist_index[p] = 0;
    rd_return[p] = 8;
    timing0[p] = {4'd0, 4'd4, 2'd0, 6'd30, 2'd0, 6'd30, 2'd0, 6'd15};
    dbi[p] = 0;
    data_short[p] = 0;
    for (int b = 0; b < 64; b++)
      hist_die[p][b] = 0;
    duty_clocks[p] = 0;
    duty_total[p] = 0;
    duty_code_min[p] = 63;
    duty_code_max[p] = 0;
    duty_codes[p].delete();
  endfunction

  // everything queued toward or from port p is gone
  function automatic void flush_port(int p, real settle_ns);
    die_q[p].delete();
    wr_bytes[p].delete();
    rd_flushed[p] = rd_words[p];
    rd_words[p].delete();
    delivered_bytes[p] = stream_bytes[p];
    epoch[p]++;
    open_words[p].delete();
    filled_words[p].delete();
    filled_len[p].delete();
    claimed[p] = 0;
    claims[p].delete();
    cuts[p].delete();
    bytes_taken[p] = bytes_written[p];
    unfreed[p] = 0;
    free_due[p].delete();
    train_left[p] = 0;
    if ($realtime + settle_ns > tolerate_until[p])
      tolerate_until[p] = $realtime + settle_ns;
  endfunction

  function automatic void reset_model();
    status = 0;
    irq_en = 0;
    rd_latency = RD_LATENCY;
    ready_words = RD_READY_WORDS;
    turn_gap = RD_TURN_GAP;
    zq_ctrl = 32'h0000_0040;
    zq_pu_result = 32;
    zq_pd_result = 32;
    zq_done = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      flush_port(p, 0.0);
      turn_state[p] = 0;
      reset_port_registers(p);
    end
  endfunction

  // a core reset alone keeps the ZQ codes
  function automatic void core_reset();
    status = 0;
    irq_en = 0;
    rd_latency = RD_LATENCY;
    ready_words = RD_READY_WORDS;
    turn_gap = RD_TURN_GAP;
    zq_ctrl = 32'h0000_0040;
    zq_done = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      flush_port(p, 40.0);
      turn_state[p] = 0;
    end
  endfunction

  // the core and the APB reset together return the ZQ codes to 32
  function automatic void zq_power_on();
    zq_pu_result = 32;
    zq_pd_result = 32;
  endfunction

  function automatic void port_reset(int p);
    flush_port(p, 20.0);
    if (turn_state[p] != 0) begin
      turn_state[p] = 2;
      aborted[p] = 1;
      status[16 + p] = 1;
    end
    reset_port_registers(p);
  endfunction

  // host command entry taken by the front end
  function automatic void ca_taken(int p, int ce, int kind, int data);
    die_item_t item;
    item.kind = kind;
    item.ce = ce;
    item.data = data;
    item.len = data;
    item.serial = 0;
    item.mode = mode[p];
    item.density = density[p];
    item.train = 0;
    item.train_step = 0;
    item.epoch = epoch[p];
    item.taken_ns = $realtime;
    if (kind == K_READ) begin
      serial[p]++;
      item.serial = serial[p];
      if (train_left[p] > 0) begin
        item.train = 1;
        item.train_step = 3 - train_left[p];
        train_left[p]--;
        if (item.train_step == 1)
          for (int l = 0; l < LANES; l++)
            for (int b = 0; b < 4; b++)
              edge_count[p][l][b] = 0;
      end else begin
        push_read_words(p, item);
      end
    end
    if (kind == K_WRITE)
      take_bank(p, item);
    die_q[p].push_back(item);
  endfunction

  function automatic void push_read_words(int p, die_item_t item);
    rd_word_t word;
    logic [7:0] b;
    logic [7:0] flips;
    logic [7:0] expected;
    int fill;
    word.data = 0;
    word.mask = 0;
    fill = 0;
    for (int i = 0; i < item.len; i++) begin
      flips = die_flips(p, item.serial, i, item.density);
      b = die_byte(p, item.serial, i, item.mode) ^ flips;
      if (prbs_check[p]) begin
        expected = prbs_bit(i) ? 8'hFF : 8'h00;
        for (int l = 0; l < LANES; l++)
          if (b[l] != expected[l] && err_count[p][l] < 65535)
            err_count[p][l]++;
      end
      word.data[8*fill +: 8] = b;
      word.mask[fill] = 1;
      fill++;
      stream_bytes[p]++;
      if (fill == 8 || i == item.len - 1) begin
        word.end_byte = stream_bytes[p];
        rd_words[p].push_back(word);
        word.data = 0;
        word.mask = 0;
        fill = 0;
      end
    end
  endfunction

  // phase away from the busiest boundary of the edges that the die sent, then the
  // slip that reads the injected skew through that phase
  function automatic void predict_training(int p);
    int s;
    int k;
    int busiest;
    for (int l = 0; l < LANES; l++) begin
      busiest = 0;
      for (int b = 1; b < 4; b++)
        if (edge_count[p][l][b] > edge_count[p][l][busiest])
          busiest = b;
      phase[p][l] = (busiest + 2) % 4;
      s = -4 * skew_early[p][l] + skew_quarter[p][l];
      k = (phase[p][l] - s) >>> 2;
      if (k >= 0 && k <= 7)
        slip[p][l] = k;
      else
        dsk_fail[p][l] = 1;
    end
    trained[p] = 1;
  endfunction

  function automatic void take_bank(int p, ref die_item_t item);
    int words;
    int bytes;
    int waiting;
    if (filled_len[p].size() == 0) begin
      mismatch($sformatf("bench sequence: write burst to port %0d", p), "a filled bank", "none");
      item.len = 0;
      return;
    end
    words = filled_len[p].pop_front();
    item.words = words;
    bytes = item.len;
    if (bytes > 8 * words) begin
      bytes = 8 * words;
      data_short[p] = 1;
    end
    for (int i = 0; i < 8 * words; i++) begin
      if (i < bytes)
        wr_bytes[p].push_back(filled_words[p][i / 8][8 * (i % 8) +: 8]);
    end
    for (int w = 0; w < words; w++)
      void'(filled_words[p].pop_front());
    item.len = bytes;

    // the turn is still claimed when every filled turn not yet taken is
    waiting = 0;
    foreach (claims[p][i])
      if (claims[p][i].words >= 0 && claims[p][i].end_byte < 0)
        waiting++;
    bytes_taken[p] += bytes;
    if (bytes < 8 * words)
      cuts[p].push_back('{end_byte: bytes_taken[p], rest: 8 * words - bytes});
    if (waiting == filled_len[p].size() + 1)
      foreach (claims[p][i])
        if (claims[p][i].words >= 0 && claims[p][i].end_byte < 0) begin
          claims[p][i].end_byte = bytes_taken[p];
          break;
        end
    release_banks(p);
  endfunction

  // write word presented to the front end
  function automatic void wr_word(int p, logic [63:0] data, bit last, bit ready);
    if (turn_state[p] == 0) begin
      turn_words[p] = 0;
      if (ready) begin
        turn_state[p] = 1;
        claimed[p]++;
        claims[p].push_back('{words: -1, end_byte: -1});
        unfreed[p]++;
        check_true($sformatf("host_wr_ready[%0d] only with a free bank", p), claimed[p] <= 2,
                   $sformatf("%0d banks claimed", claimed[p]));
        open_words[p].delete();
      end else begin
        turn_state[p] = 2;
        status[16 + p] = 1;
      end
    end
    turn_words[p]++;
    if (turn_state[p] == 1) begin
      if (open_words[p].size() < BANK_WORDS)
        open_words[p].push_back(data);
      else
        status[16 + p] = 1;
    end
    if (last) begin
      aborted[p] = 0;
      if (turn_state[p] == 1) begin
        foreach (open_words[p][i])
          filled_words[p].push_back(open_words[p][i]);
        filled_len[p].push_back(open_words[p].size());
        if (claims[p].size() > 0)
          claims[p][claims[p].size() - 1].words = open_words[p].size();
        release_banks(p);
      end
      turn_state[p] = 0;
    end
  endfunction

  // A bank may be free once its last word has entered the drain FIFO, so once no more than the
  // FIFO's 8 words up to that one are left for the die. Taken bursts count with the bytes that they
  // still send, and with the rest of their turn up to their last byte. Filled turns that no burst
  // has taken yet count whole.
  function automatic void release_banks(int p);
    longint ahead;
    longint own;
    int waiting;
    while (cuts[p].size() > 0 && cuts[p][0].end_byte <= bytes_written[p])
      void'(cuts[p].pop_front());
    waiting = 0;
    foreach (claims[p][i])
      if (claims[p][i].words >= 0 && claims[p][i].end_byte < 0)
        waiting++;
    ahead = bytes_taken[p] - bytes_written[p];
    foreach (cuts[p][i])
      ahead += cuts[p][i].rest;
    for (int i = 0; i < filled_len[p].size() - waiting; i++)
      ahead += 8 * filled_len[p][i];
    while (claims[p].size() > 0 && claims[p][0].words >= 0) begin
      if (claims[p][0].end_byte >= 0) begin
        own = claims[p][0].end_byte - bytes_written[p];
        foreach (cuts[p][i])
          if (cuts[p][i].end_byte <= claims[p][0].end_byte)
            own += cuts[p][i].rest;
        if (own > 8 * DRAIN_FIFO_WORDS)
          break;
      end else begin
        ahead += 8 * claims[p][0].words;
        if (ahead > 8 * DRAIN_FIFO_WORDS)
          break;
      end
      void'(claims[p].pop_front());
      claimed[p]--;
    end
  endfunction

  // a bank is free for certain a while after its burst has ended
  function automatic void bank_done(int p, real due_ns);
    free_due[p].push_back(due_ns);
  endfunction

  function automatic void bank_settle(int p);
    while (free_due[p].size() > 0 && free_due[p][0] <= $realtime) begin
      void'(free_due[p].pop_front());
      if (unfreed[p] > 0)
        unfreed[p]--;
    end
  endfunction

  function automatic logic [31:0] port_reg_value(int p, int index);
    logic [31:0] v;
    v = 0;
    case (index)
      R_DSK_CTRL: v = {30'd0, prbs_check[p], train_left[p] != 0};
      R_DSK_STATUS: v = {16'd0, dsk_fail[p], 7'd0, trained[p]};
      R_DSK_PHASE: for (int l = 0; l < LANES; l++) v[2*l +: 2] = phase[p][l];
      R_DSK_SLIP: for (int l = 0; l < LANES; l++) v[3*l +: 3] = slip[p][l];
      R_LOOP_CTRL: v = loop_ctrl[p];
      R_TRIM: v = {18'd0, 6'(trim_re[p]), 2'd0, 6'(trim_dqs[p])};
      R_HIST_INDEX: v = hist_index[p];
      R_SEQ_CTRL: v = dbi[p];
      R_SEQ_STATUS: v = {23'd0, data_short[p], 8'd1};
      R_SEQ_TIMING0: v = timing0[p];
      R_SEQ_TIMING1: v = rd_return[p];
      default: begin
        if (index >= R_DSK_ERR0 && index < R_DSK_ERR0 + 8)
          v = err_count[p][index - R_DSK_ERR0];
      end
    endcase
    return v;
  endfunction

  function automatic bit port_reg_exists(int index);
    return index <= 4 || (index >= 8 && index <= 23);
  endfunction

  function automatic void port_reg_written(int p, int index, logic [31:0] v);
    case (index)
      R_DSK_CTRL: begin
        train_left[p] = v[0] ? 2 : 0;
        if (v[0])
          trained[p] = 0;
        prbs_check[p] = v[1];
      end
      R_DSK_PHASE: for (int l = 0; l < LANES; l++) phase[p][l] = v[2*l +: 2];
      R_DSK_SLIP: for (int l = 0; l < LANES; l++) slip[p][l] = v[3*l +: 3];
      R_DSK_ERR_CLEAR: for (int l = 0; l < LANES; l++) err_count[p][l] = 0;
      R_LOOP_CTRL: loop_ctrl[p] = v & 32'h0000_FFF3;
      R_TRIM: begin
        trim_dqs[p] = v[5:0];
        trim_re[p] = v[13:8];
      end
      R_HIST_INDEX: hist_index[p] = v[5:0];
      R_SEQ_CTRL: dbi[p] = v[0];
      R_SEQ_STATUS: if (v[8]) data_short[p] = 0;
      R_SEQ_TIMING0: timing0[p] = v & 32'h0F3F_3F3F;
      R_SEQ_TIMING1: rd_return[p] = v[4:0];
      default: ;
    endcase
  endfunction

  function automatic logic [31:0] top_reg_value(int addr);
    case (addr)
      A_ID: return TOP_ID;
      A_CTRL: return rd_latency;
      A_STATUS: return status;
      A_IRQ_EN: return irq_en;
      A_RD_TURN: return {16'd0, 8'(turn_gap), 1'b0, 7'(ready_words)};
      A_ZQ_CTRL: return zq_ctrl & 32'h0000_FFF2;
      A_ZQ_STATUS: return {10'd0, 6'(zq_pd_result), 2'd0, 6'(zq_pu_result), 6'd0, zq_done, 1'b0};
      default: return 0;
    endcase
  endfunction

  function automatic bit top_reg_exists(int addr);
    return addr >= 0 && addr <= A_ZQ_STATUS;
  endfunction

  function automatic void top_reg_written(int addr, logic [31:0] v);
    case (addr)
      A_CTRL: rd_latency = v[3:0] < 9 ? 9 : v[3:0];
      A_STATUS: status = status & ~v[23:0];
      A_IRQ_EN: irq_en = v[23:0];
      A_RD_TURN: begin
        ready_words = v[6:0];
        turn_gap = v[15:8];
      end
      A_ZQ_CTRL: zq_ctrl = v & 32'h0000_FFF2;
      A_ZQ_STATUS: if (v[1]) zq_done = 0;
      default: ;
    endcase
  endfunction

endpackage
