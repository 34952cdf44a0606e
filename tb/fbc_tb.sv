module fbc_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import fbc_tb_pkg::*;
  import fbc_model_pkg::*;

  localparam int P = NUM_PORTS;

  // clocks and resets
  logic core_clk = 0;
  logic [P-1:0] dp_clk;
  logic apb_clk = 0;
  logic core_rst_n = 0;
  logic [P-1:0] dp_rst_n = '0;
  logic apb_rst_n = 0;
  real core_period = 1.0;

  // host PHY
  logic host_ca_valid = 0;
  logic [3:0] host_ca_die = 0;
  logic [1:0] host_ca_type = 0;
  logic [15:0] host_ca_data = 0;
  logic [P-1:0] host_ca_ready;
  logic host_ca_err;
  logic host_wr_valid = 0;
  logic [2:0] host_wr_port = 0;
  logic [63:0] host_wr_data = 0;
  logic host_wr_last = 0;
  logic [P-1:0] host_wr_ready;
  logic host_rd_pop = 0;
  logic [2:0] host_rd_port = 0;
  logic [P-1:0] host_rd_ready;
  logic host_rd_valid;
  logic [63:0] host_rd_data;
  logic [7:0] host_rd_mask;
  logic host_rd_err;
  logic [2*P-1:0] host_rb_n;
  logic host_irq;

  // APB
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // ZQ
  logic zq_comp = 0;
  logic zq_cal_en;
  logic zq_cal_pd;
  logic [5:0] zq_pu_code;
  logic [5:0] zq_pd_code;

  // die PHY
  logic [128*P-1:0] dp_dq_samples;
  logic [16*P-1:0] dp_dqs_samples;
  logic [2*P-1:0] dp_rb_n;
  logic [2*P-1:0] dp_ce_n;
  logic [P-1:0] dp_ca_valid;
  logic [P-1:0] dp_ca_cle;
  logic [P-1:0] dp_ca_ale;
  logic [8*P-1:0] dp_ca_data;
  logic [2*P-1:0] dp_re_toggle;
  logic [32*P-1:0] dp_dq_out;
  logic [4*P-1:0] dp_dbi_out;
  logic [2*P-1:0] dp_dqs_toggle;
  logic [P-1:0] dp_dq_oe;
  logic [6*P-1:0] dp_dqs_trim;
  logic [6*P-1:0] dp_re_trim;

  // scan held off
  logic scan_en = 0;
  logic [4*P+1:0] scan_in = '0;
  logic [4*P+1:0] scan_out;

  fbc_core dut (.*);

  // the half period is rounded to the 1 ps precision, and core_period is the period that
  // the clock then has (0.834 ns for +period_ns=0.8333)
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_period = 2.0 * $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;

  // port clocks at 1.667 ns, each with its own phase
  for (genvar g = 0; g < P; g++) begin : g_port
    logic clock = 0;

    initial begin
      #(0.11 + 0.193 * g);
      forever begin
        #0.833 clock = 1;
        #0.834 clock = 0;
      end
    end

    assign dp_clk[g] = clock;

    fbc_die_model #(.PORT(g)) u_die (
      .dp_clk        (dp_clk[g]),
      .dp_ce_n       (dp_ce_n[2*g +: 2]),
      .dp_ca_valid   (dp_ca_valid[g]),
      .dp_ca_cle     (dp_ca_cle[g]),
      .dp_ca_ale     (dp_ca_ale[g]),
      .dp_ca_data    (dp_ca_data[8*g +: 8]),
      .dp_re_toggle  (dp_re_toggle[2*g +: 2]),
      .dp_dq_out     (dp_dq_out[32*g +: 32]),
      .dp_dbi_out    (dp_dbi_out[4*g +: 4]),
      .dp_dqs_toggle (dp_dqs_toggle[2*g +: 2]),
      .dp_dq_oe      (dp_dq_oe[g]),
      .dp_dqs_trim   (dp_dqs_trim[6*g +: 6]),
      .dp_re_trim    (dp_re_trim[6*g +: 6]),
      .dp_dq_samples (dp_dq_samples[128*g +: 128]),
      .dp_dqs_samples(dp_dqs_samples[16*g +: 16]),
      .dp_rb_n       (dp_rb_n[2*g +: 2])
    );
  end

  // ZQ comparator: the leg is stronger than the reference above its threshold
  always @(negedge core_clk)
    zq_comp <= zq_cal_en === 1'b1 &&
               (zq_cal_pd ? int'(zq_pd_code) > zq_pd_ref : int'(zq_pu_code) > zq_pu_ref);

  // output snapshot at mid-cycle: the values that the next core clock edge samples
  logic [P-1:0] snap_ca_ready;
  logic [P-1:0] snap_wr_ready;
  logic [P-1:0] snap_rd_ready;
  logic snap_ca_err;
  logic snap_irq;
  logic snap_rd_valid;
  logic snap_rd_err;
  logic [63:0] snap_rd_data;
  logic [7:0] snap_rd_mask;

  always @(negedge core_clk) begin
    snap_ca_ready = host_ca_ready;
    snap_wr_ready = host_wr_ready;
    snap_rd_ready = host_rd_ready;
    snap_ca_err = host_ca_err;
    snap_irq = host_irq;
    snap_rd_valid = host_rd_valid;
    snap_rd_err = host_rd_err;
    snap_rd_data = host_rd_data;
    snap_rd_mask = host_rd_mask;
  end

  // reset bookkeeping in core cycles
  longint cyc = 0;
  longint core_assert_cyc = 0;
  longint core_release_cyc = 0;
  longint port_assert_cyc[P];
  real port_release_ns[P];
  bit check_ready = 1;

  // ready outputs against the model
  real up_ns[P];
  bit last_wr_ready[P];
  int turn_idle[P];
  int claimed_seen[P];
  int queued_seen[P];
  bit last_ca_ready[P];
  int last_claimed[P];
  int last_queued[P];
  real ca_suspect_ns[P] = '{P{-1.0}};
  longint ca_suspect_cyc[P];
  string ca_suspect[P];
  int wr_free_cycles[P];
  longint turn_end_cyc[P];
  longint last_pop_cyc[P];
  int turn_port = -1;
  real ca_idle_ns[P];

  // host_irq against STATUS and IRQ_EN, judged where the model has been steady around it.
  // the model takes a register write when its access has ended, up to about 45 ns after
  // the RTL, so the window is a time
  localparam real IRQ_SETTLE_NS = 5 * APB_PERIOD_NS;
  bit irq_seen[128];
  bit irq_expected;
  longint irq_changed_cyc;

  function automatic void check_irq();
    bit expected;
    int settle;
    settle = core_cycles(IRQ_SETTLE_NS);
    expected = |(status & irq_en);
    irq_seen[cyc % 128] = snap_irq === 1'b1;
    if (core_quiet() || expected != irq_expected) begin
      irq_expected = expected;
      irq_changed_cyc = cyc;
    end
    if (cyc - irq_changed_cyc >= 2 * settle)
      check_eq($sformatf("host_irq in cycle %0d, STATUS 0x%06h", cyc - settle, status), expected,
               irq_seen[(cyc - settle) % 128]);
  endfunction

  typedef struct {
    real at;
    longint bytes;
  } delivery_t;

  delivery_t deliveries[QUEUE_PORTS][$];

  // words queued in order of their last byte
  function automatic int words_delivered(int p, longint bytes);
    int low;
    int high;
    int middle;
    low = 0;
    high = rd_words[p].size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (rd_words[p][middle].end_byte <= bytes)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // a port is up from the first rise of host_ca_ready after its later release
  function automatic bit settled(int p);
    return up_ns[p] >= 0.0 && $realtime > up_ns[p] + 5.0 * core_period && !core_quiet() &&
           !tolerated_port(p);
  endfunction

  function automatic bit tolerated_port(int p);
    return $realtime < tolerate_until[p];
  endfunction

  // host_rd_ready falls three cycles after the pop that ends the port's turn, two later
  // than the ready outputs' one cycle; the gap's margin covers it
  localparam int TURN_END_SEEN = 3;

  function automatic void check_ready_outputs(int p);
    longint low_bytes;
    int credit_high;
    int credit_low;
    delivery_t delivery;

    // port up
    if (!dp_rst_n[p] || !core_rst_n)
      up_ns[p] = -1.0;
    else if (up_ns[p] < 0.0 && snap_ca_ready[p] === 1'b1)
      up_ns[p] = $realtime - core_period / 2.0;

    // write banks
    bank_settle(p);
    turn_idle[p] = turn_state[p] == 0 && !aborted[p] ? turn_idle[p] + 1 : 0;
    wr_free_cycles[p] = unfreed[p] == 0 ? wr_free_cycles[p] + 1 : 0;
    if (settled(p)) begin
      if (snap_wr_ready[p] === 1'b1 && claimed_seen[p] >= 2)
        mismatch($sformatf("host_wr_ready[%0d]", p), "0 with both banks claimed", $sformatf("1 in cycle %0d", cyc));
      if (turn_idle[p] >= 3 && snap_wr_ready[p] === 1'b1 && last_wr_ready[p] && last_claimed[p] >= 1)
        mismatch($sformatf("host_wr_ready[%0d] with a single free bank", p), "shown every other cycle",
                 $sformatf("1 in cycles %0d and %0d", cyc - 1, cyc));
      if (turn_idle[p] >= 3 && wr_free_cycles[p] >= 4 && snap_wr_ready[p] !== 1'b1)
        mismatch($sformatf("host_wr_ready[%0d] with both banks free", p), "1", $sformatf("0 in cycle %0d", cyc));
      if (turn_idle[p] >= 3 && unfreed[p] <= 1 && snap_wr_ready[p] !== 1'b1 && !last_wr_ready[p])
        mismatch($sformatf("host_wr_ready[%0d] with a free bank", p), "1 in every other cycle",
                 $sformatf("0 in cycles %0d and %0d", cyc - 1, cyc));
    end
    last_wr_ready[p] = snap_wr_ready[p] === 1'b1;
    last_claimed[p] = claimed_seen[p];

    // read credit, bounded by the words the die has sent now and 60 ns ago. the fields are
    // set one by one, because the simulator cuts $realtime to whole ns in a pattern
    delivery.at = $realtime;
    delivery.bytes = delivered_bytes[p];
    deliveries[p].push_back(delivery);
    while (deliveries[p].size() > 1 && deliveries[p][1].at <= $realtime - 60.0)
      void'(deliveries[p].pop_front());
    low_bytes = deliveries[p][0].at <= $realtime - 60.0 ? deliveries[p][0].bytes : 0;
    if (settled(p) && outstanding[p] == 0 && cyc - last_pop_cyc[p] > rd_latency + 2) begin
      credit_high = words_delivered(p, delivered_bytes[p]);
      credit_low = words_delivered(p, low_bytes);
      if (snap_rd_ready[p] === 1'b1 && credit_high < ready_words)
        mismatch($sformatf("host_rd_ready[%0d]", p), $sformatf("0 with at most %0d words", credit_high),
                 $sformatf("1 in cycle %0d", cyc));
      if (snap_rd_ready[p] === 1'b1 && cyc - turn_end_cyc[p] >= TURN_END_SEEN && cyc - turn_end_cyc[p] < turn_gap)
        mismatch($sformatf("host_rd_ready[%0d]", p), $sformatf("0 for %0d cycles after its turn", turn_gap),
                 $sformatf("1 %0d cycles after", cyc - turn_end_cyc[p]));
      if (snap_rd_ready[p] !== 1'b1 && credit_low >= ready_words && cyc - turn_end_cyc[p] > turn_gap + 4)
        mismatch($sformatf("host_rd_ready[%0d]", p), $sformatf("1 with at least %0d words", credit_low),
                 $sformatf("0 in cycle %0d", cyc));
    end

    // command places: the FIFO and the sequencer hold at most 17 entries; an entry whose
    // cycle is still on its way to the pins is counted, so a case is judged only when the
    // die has taken no entry within the next 8 ns
    if (ca_suspect_ns[p] >= 0.0 && $realtime - ca_suspect_ns[p] > 8.0) begin
      if (die_taken_ns[p] < ca_suspect_ns[p])
        mismatch($sformatf("host_ca_ready[%0d]", p), ca_suspect[p], $sformatf("1 in cycle %0d", ca_suspect_cyc[p]));
      ca_suspect_ns[p] = -1.0;
    end
    if (settled(p) && zq_expected[p] == 0 && ca_suspect_ns[p] < 0.0) begin
      if (queued_seen[p] > CA_FIFO_DEPTH && snap_ca_ready[p] === 1'b1) begin
        ca_suspect_ns[p] = $realtime;
        ca_suspect_cyc[p] = cyc;
        ca_suspect[p] = $sformatf("0 with %0d entries queued", queued_seen[p]);
      end else if (last_queued[p] >= CA_FIFO_DEPTH && queued_seen[p] >= CA_FIFO_DEPTH && snap_ca_ready[p] === 1'b1 &&
                   last_ca_ready[p]) begin
        ca_suspect_ns[p] = $realtime;
        ca_suspect_cyc[p] = cyc;
        ca_suspect[p] = "shown every other cycle with one place at most";
      end
    end
    last_ca_ready[p] = snap_ca_ready[p] === 1'b1;
    last_queued[p] = queued_seen[p];

    // a port whose entries have all reached the die takes more
    if (die_q[p].size() != 0 || zq_expected[p] != 0)
      ca_idle_ns[p] = $realtime;
    if (settled(p) && $realtime - ca_idle_ns[p] > 100.0 && snap_ca_ready[p] !== 1'b1)
      mismatch($sformatf("host_ca_ready[%0d] with an empty command FIFO", p), "1", $sformatf("0 in cycle %0d", cyc));
  endfunction

  function automatic bit core_quiet();
    return !core_rst_n || cyc - core_release_cyc < 2 || cyc - core_assert_cyc < 6;
  endfunction

  // core cycles that last at least a time, with room for the rounding of +period_ns
  function automatic int core_cycles(real ns);
    return int'($ceil(ns / core_period - 0.01));
  endfunction

  // the last words of a burst reach the credit count this long after the die sent them
  localparam real TAIL_WAIT_NS = 40.0;

  // scoreboard of host pops
  typedef struct {
    longint cycle;
    int port;
    bit strict;
    bit flushed;
    longint delivered;
  } pop_t;

  pop_t pops[$];
  int outstanding[P];
  int pop_errors[P];
  int pop_words[P];
  longint word_cycles[$];
  bit record_words = 0;
  longint ca_err_due[$];
  int ca_refused_count[P];
  int ca_taken_count[P];

  // accesses to the ports of an eight-port top that this derivative does not have
  int absent_pops;
  int absent_entries;
  int absent_words;

  function automatic void pop_result(pop_t pop);
    rd_word_t word;
    string name;
    name = $sformatf("host read of port %0d popped in cycle %0d", pop.port, pop.cycle);
    if (pop.port >= P) begin
      absent_pops++;
      status[pop.port] = 1;
      check_eq({name, ": host_rd_err of a port that does not exist"}, 1, snap_rd_err);
      check_eq({name, ": data and mask of a port that does not exist"}, 0, {snap_rd_data, snap_rd_mask});
      return;
    end
    outstanding[pop.port]--;
    if (snap_rd_err) begin
      pop_errors[pop.port]++;
      status[pop.port] = 1;
      check_eq({name, ": data and mask with host_rd_err"}, 0, {snap_rd_data, snap_rd_mask});
      if (pop.strict)
        mismatch({name, ": credit in a turn within the limit"}, "word", "host_rd_err");
      return;
    end
    if (pop.flushed && rd_flushed[pop.port].size() > 0) begin
      word = rd_flushed[pop.port].pop_front();
    end else if (rd_words[pop.port].size() == 0) begin
      mismatch(name, "host_rd_err (no word expected)", $sformatf("word %h mask %h", snap_rd_data, snap_rd_mask));
      return;
    end else begin
      word = rd_words[pop.port].pop_front();
      if (word.end_byte > pop.delivered)
        mismatch({name, ": word given before the die sent it"},
                 $sformatf("byte %0d sent", word.end_byte), $sformatf("%0d sent", pop.delivered));
    end
    pop_words[pop.port]++;
    words_read[pop.port]++;
    checks++;
    if (snap_rd_mask !== word.mask)
      mismatch({name, $sformatf(": mask of word %0d", words_read[pop.port] - 1)},
               $sformatf("%h", word.mask), $sformatf("%h", snap_rd_mask));
    for (int i = 0; i < 8; i++)
      if (word.mask[i] && snap_rd_data[8*i +: 8] !== word.data[8*i +: 8]) begin
        mismatch({name, $sformatf(": data of word %0d", words_read[pop.port] - 1)},
                 $sformatf("%h", word.data), $sformatf("%h", snap_rd_data));
        break;
      end
    if (record_words)
      word_cycles.push_back(cyc);
  endfunction

  bit pop_strict = 0;

  always @(posedge core_clk) begin
    pop_t pop;
    int p;

    // the ready outputs of this cycle cannot see the turns it starts
    for (int i = 0; i < P; i++) begin
      claimed_seen[i] = claimed[i];
      queued_seen[i] = die_q[i].size();
    end

    // read returns
    if (core_quiet()) begin
      pops.delete();
      turn_port = -1;
      for (int i = 0; i < P; i++) begin
        outstanding[i] = 0;
        turn_end_cyc[i] = -1000;
      end
    end else begin
      if (host_rd_pop) begin
        if (host_rd_port < P && turn_port != host_rd_port && cyc - turn_end_cyc[host_rd_port] < TURN_END_SEEN)
          mismatch($sformatf("read turn of port %0d", host_rd_port),
                   $sformatf("a start at least %0d cycles after its last turn ended in cycle %0d", TURN_END_SEEN,
                             turn_end_cyc[host_rd_port]), $sformatf("a start in cycle %0d", cyc));
        if (turn_port >= 0 && turn_port < P && turn_port != host_rd_port)
          turn_end_cyc[turn_port] = cyc;
        turn_port = host_rd_port;
        pop.cycle = cyc;
        pop.port = host_rd_port;
        pop.strict = pop_strict;
        pop.flushed = 0;
        pop.delivered = 0;
        if (host_rd_port < P) begin
          last_pop_cyc[host_rd_port] = cyc;
          pop.delivered = delivered_bytes[host_rd_port];
          outstanding[host_rd_port]++;
        end
        pops.push_back(pop);
      end
      // a pop without credit returns host_rd_err in place of host_rd_valid
      checks++;
      if (snap_rd_valid !== 1'b0 && snap_rd_err !== 1'b0)
        mismatch("host_rd_valid with host_rd_err", "one of them", $sformatf("valid %b err %b in cycle %0d",
                 snap_rd_valid, snap_rd_err, cyc));
      if (snap_rd_valid === 1'b1 || snap_rd_err === 1'b1) begin
        if (pops.size() == 0 || pops[0].cycle + rd_latency != cyc)
          mismatch(snap_rd_err ? "host_rd_err" : "host_rd_valid", pops.size() == 0 ? "no pop outstanding" :
                   $sformatf("cycle %0d", pops[0].cycle + rd_latency),
                   $sformatf("valid in cycle %0d", cyc));
        else
          pop_result(pops.pop_front());
      end else if (pops.size() > 0 && pops[0].cycle + rd_latency <= cyc) begin
        mismatch("host_rd_valid", $sformatf("1 in cycle %0d for the pop of cycle %0d",
                 pops[0].cycle + rd_latency, pops[0].cycle), $sformatf("%b", snap_rd_valid));
        if (pops[0].port < P)
          outstanding[pops[0].port]--;
        void'(pops.pop_front());
      end
    end

    // command entries. a port whose reset pin is low at the edge takes nothing, although
    // its ready output may still show the value from before the assertion
    if (!core_quiet()) begin
      while (ca_err_due.size() > 0 && ca_err_due[0] < cyc) begin
        mismatch("host_ca_err", $sformatf("pulse in cycle %0d", ca_err_due[0]), "none");
        void'(ca_err_due.pop_front());
      end
      if (ca_err_due.size() > 0 && ca_err_due[0] == cyc) begin
        if (snap_ca_err !== 1'b1)
          mismatch("host_ca_err", $sformatf("pulse in cycle %0d", cyc), $sformatf("%b", snap_ca_err));
        void'(ca_err_due.pop_front());
      end else if (snap_ca_err !== 1'b0) begin
        mismatch("host_ca_err", "0", $sformatf("%b in cycle %0d", snap_ca_err, cyc));
      end
      if (host_ca_valid) begin
        p = host_ca_die / 2;
        if (p < P && snap_ca_ready[p] && dp_rst_n[p]) begin
          ca_taken(p, host_ca_die % 2, host_ca_type, host_ca_data);
          ca_taken_count[p]++;
        end else begin
          ca_err_due.push_back(cyc + 2);
          status[8 + p] = 1;
          if (p < P)
            ca_refused_count[p]++;
          else
            absent_entries++;
        end
      end
    end else begin
      ca_err_due.delete();
    end

    // write words; an aborted turn keeps its port busy up to its last word. every word
    // to a port that does not exist is discarded
    if (host_wr_valid && !core_quiet() && host_wr_port >= P) begin
      absent_words++;
      status[16 + host_wr_port] = 1;
    end else if (host_wr_valid && !core_quiet()) begin
      if (aborted[host_wr_port] && cyc - port_assert_cyc[host_wr_port] >= 8)
        check_eq($sformatf("host_wr_ready[%0d] within an aborted turn", host_wr_port), 0,
                 snap_wr_ready[host_wr_port]);
      wr_word(host_wr_port, host_wr_data, host_wr_last, snap_wr_ready[host_wr_port] && dp_rst_n[host_wr_port]);
    end
    if (core_quiet())
      for (int i = 0; i < P; i++) begin
        turn_state[i] = 0;
        aborted[i] = 0;
      end

    // nothing is ready while its logic is in reset
    if (check_ready && !core_rst_n && cyc - core_assert_cyc >= 3)
      check_eq("ready outputs during the core reset", 0, {snap_ca_ready, snap_wr_ready, snap_rd_ready});
    if (check_ready && core_rst_n && cyc - core_release_cyc < 3)
      check_eq($sformatf("ready outputs %0d cycles after the core reset", cyc - core_release_cyc), 0,
               {snap_ca_ready, snap_wr_ready, snap_rd_ready});
    for (int i = 0; i < P; i++) begin
      if (check_ready && !dp_rst_n[i] && cyc - port_assert_cyc[i] >= 8)
        check_eq($sformatf("ready outputs of port %0d during its reset", i), 0,
                 {snap_ca_ready[i], snap_wr_ready[i], snap_rd_ready[i]});
      if (check_ready && dp_rst_n[i] && $realtime < port_release_ns[i] + 64 * DP_PERIOD_NS)
        check_eq($sformatf("ready outputs of port %0d before its histogram is clear", i), 0,
                 {snap_ca_ready[i], snap_wr_ready[i], snap_rd_ready[i]});
      check_ready_outputs(i);
    end
    check_irq();

    cyc++;
  end

  // host, APB and ZQ outputs in every cycle of a reset of one domain alone. the monitor
  // numbers the clock edges itself and judges each edge half a cycle later, from the
  // times at which the pins changed, so that a pin that moves at an edge is told apart
  localparam int HISTORY = 128;
  localparam int PORT_UP_DP_EDGES = 66;
  localparam int CORE_UP_DP_EDGES = 2;
  localparam int UP_CORE_EDGES = 6;

  // a pin's level at time t, or 2 where it changed at t, from its level now and the level and
  // time of its last recorded change; a change not yet recorded came after t
  function automatic int level_at(bit level, bit recorded, real changed_ns, real t);
    if (level != recorded)
      return !level;
    if (changed_ns == t)
      return 2;
    return changed_ns < t ? level : !level;
  endfunction

  real core_pin_ns = -1.0;
  real apb_pin_ns = -1.0;
  real port_pin_ns[P] = '{P{-1.0}};
  bit core_pin_level = 0;
  bit apb_pin_level = 0;
  bit port_pin_level[P] = '{P{1'b0}};
  real rb_changed_ns[2*P] = '{2*P{-1.0}};
  bit rb_level[2*P];

  always @(posedge core_rst_n or negedge core_rst_n) begin
    core_pin_ns = $realtime;
    core_pin_level = core_rst_n;
  end

  always @(posedge apb_rst_n or negedge apb_rst_n) begin
    apb_pin_ns = $realtime;
    apb_pin_level = apb_rst_n;
  end

  for (genvar b = 0; b < 2 * P; b++) begin : g_rb_pins
    always @(posedge dp_rb_n[b] or negedge dp_rb_n[b]) begin
      rb_changed_ns[b] = $realtime;
      rb_level[b] = dp_rb_n[b];
    end
  end

  // edges and the inputs that they sample
  longint edge_core = 0;
  longint edge_apb = 0;
  real core_edge_ns[HISTORY];
  real apb_edge_ns[HISTORY];
  bit entry_seen[HISTORY];
  bit entry_shown[HISTORY];
  bit pop_seen[HISTORY];
  int pop_port[HISTORY];
  logic [2*P-1:0] rb_seen[HISTORY];
  bit rb_tie[HISTORY];
  bit psel_seen[HISTORY];
  bit penable_seen[HISTORY];
  real dp_edge_ns[P][HISTORY];
  longint dp_edges[P] = '{P{64'd0}};

  always @(posedge core_clk) begin
    edge_core++;
    core_edge_ns[edge_core % HISTORY] = $realtime;
    entry_seen[edge_core % HISTORY] = host_ca_valid;
    entry_shown[edge_core % HISTORY] = host_ca_die / 2 < P && snap_ca_ready[host_ca_die / 2] === 1'b1;
    pop_seen[edge_core % HISTORY] = host_rd_pop;
    pop_port[edge_core % HISTORY] = host_rd_port;
  end

  // rising apb_clk edges since the core reset pin rose
  int apb_edges_up = 0;

  always @(posedge apb_clk) begin
    apb_edges_up = core_rst_n ? apb_edges_up + 1 : 0;
    edge_apb++;
    apb_edge_ns[edge_apb % HISTORY] = $realtime;
    psel_seen[edge_apb % HISTORY] = apb_psel;
    penable_seen[edge_apb % HISTORY] = apb_penable;
  end

  for (genvar g = 0; g < P; g++) begin : g_reset_pins
    always @(posedge dp_rst_n[g] or negedge dp_rst_n[g]) begin
      port_pin_ns[g] = $realtime;
      port_pin_level[g] = dp_rst_n[g];
    end

    always @(posedge dp_clk[g]) begin
      dp_edges[g]++;
      dp_edge_ns[g][dp_edges[g] % HISTORY] = $realtime;
    end
  end

  // rising core_clk edges after time t, from the last HISTORY edges
  function automatic int core_edges_after(real t);
    int n;
    n = 0;
    for (longint i = edge_core; i > 0 && i > edge_core - HISTORY; i--)
      if (core_edge_ns[i % HISTORY] > t)
        n++;
    return n;
  endfunction

  // time of the n-th port clock edge after time t, -1 while it has not come, -2 where an edge met t
  function automatic real dp_edge_after(int p, real t, int n);
    longint first;
    first = dp_edges[p] - HISTORY + 1 > 1 ? dp_edges[p] - HISTORY + 1 : 1;
    for (longint i = first; i <= dp_edges[p]; i++) begin
      if (dp_edge_ns[p][i % HISTORY] == t)
        return -2.0;
      if (dp_edge_ns[p][i % HISTORY] > t)
        return i + n - 1 <= dp_edges[p] ? dp_edge_ns[p][(i + n - 1) % HISTORY] : -1.0;
    end
    return -1.0;
  endfunction

  // reset windows: 0 none, 1 pin low, 2 released. kinds: 0 core reset at the host pins,
  // 1 port reset, 2 APB reset, 3 core reset at the APB pins
  int core_phase = 0;
  int core_apb_phase = 0;
  int port_phase[P] = '{P{0}};
  int apb_phase = 0;
  bit core_alone = 0;
  bit core_apb_alone = 0;
  bit port_alone[P] = '{P{0}};
  bit apb_alone = 0;
  bit core_together = 0;
  bit core_apb_together = 0;
  bit port_together[P] = '{P{0}};
  bit apb_together = 0;
  longint core_a = 0;
  longint core_r = 0;
  int core_high = 0;
  longint core_up[P] = '{P{0}};
  int core_up_count[P] = '{P{0}};
  longint core_b = 0;
  longint core_q = 0;
  int core_apb_high = 0;
  longint port_a[P] = '{P{0}};
  int port_up_count[P] = '{P{0}};
  longint port_up[P] = '{P{0}};
  bit port_turn_aborted[P] = '{P{0}};
  longint apb_b = 0;
  longint apb_q = 0;
  int apb_high = 0;
  int resets_judged[4] = '{4{0}};
  int resets_unjudged[4] = '{4{0}};
  logic last_pready;
  logic [31:0] last_prdata;
  // the ZQ codes keep their values from edge A, where a search step due at A may still move one
  logic [11:0] zq_codes_last;
  logic [11:0] zq_codes_kept;
  bit zq_searching;

  function automatic int resets_low();
    int n;
    n = !core_rst_n + !apb_rst_n;
    for (int p = 0; p < P; p++)
      n += !dp_rst_n[p];
    return n;
  endfunction

  function automatic int windows_open();
    int n;
    n = (core_phase != 0 || core_apb_phase != 0) + (apb_phase != 0);
    for (int p = 0; p < P; p++)
      n += port_phase[p] != 0;
    return n;
  endfunction

  // resets asserted together are never judged; a reset alone that meets another or a clock edge is listed
  function automatic void reset_judged(int kind, bit alone, bit together, string what);
    if (alone) begin
      resets_judged[kind]++;
    end else if (!together) begin
      resets_unjudged[kind]++;
      $display("%0.3f ns reset monitor: %s not judged, another reset or a pin change at a clock edge", $realtime,
               what);
    end
  endfunction

  // die state at edge e as the ready/busy synchronizer took it
  function automatic bit rb_matches(longint e, logic [2*P-1:0] seen);
    return seen === rb_seen[e % HISTORY] || (rb_tie[e % HISTORY] && seen === rb_seen[(e + 1) % HISTORY]);
  endfunction

  always @(negedge core_clk) begin
    longint j;
    real t;
    int pin;
    logic [3*P-1:0] ready_mask;
    logic [3*P-1:0] ready_expected;
    bit err_expected;
    longint e;

    j = edge_core;
    t = core_edge_ns[j % HISTORY];
    rb_tie[j % HISTORY] = 0;
    for (int b = 0; b < 2 * P; b++) begin
      rb_seen[j % HISTORY][b] = rb_changed_ns[b] >= t || dp_rb_n[b] !== rb_level[b] ? !dp_rb_n[b] : dp_rb_n[b];
      if (rb_changed_ns[b] == t)
        rb_tie[j % HISTORY] = 1;
    end

    // a second reset ends the judging of every open window
    if (resets_low() > 1 || windows_open() > 1) begin
      core_alone = 0;
      core_apb_alone = 0;
      apb_alone = 0;
      for (int p = 0; p < P; p++)
        port_alone[p] = 0;
    end

    // core reset: edges A, R and each port's U
    pin = level_at(core_rst_n, core_pin_level, core_pin_ns, t);
    if (core_phase == 0 && pin != 1) begin
      core_phase = 1;
      core_a = j;
      core_r = -1;
      core_together = resets_low() > 1;
      core_alone = pin == 0 && resets_low() == 1 && windows_open() == 1;
      zq_codes_kept = zq_searching ? {zq_pu_code, zq_pd_code} : zq_codes_last;
      for (int p = 0; p < P; p++) begin
        core_up[p] = -1;
        core_up_count[p] = 0;
      end
    end else if (core_phase == 1 && pin != 0) begin
      core_phase = 2;
      core_high = 0;
    end
    if (core_phase != 0 && pin == 2)
      core_alone = 0;
    if (core_phase == 2) begin
      core_high++;
      if (core_high == 2)
        core_r = j;
      for (int p = 0; p < P; p++) begin
        real d;
        d = dp_edge_after(p, core_pin_ns, CORE_UP_DP_EDGES);
        if (d == -2.0)
          core_alone = 0;
        if (d >= 0.0 && t > d)
          core_up_count[p]++;
        if (core_up[p] < 0 && core_r >= 0 && core_up_count[p] >= UP_CORE_EDGES && j >= core_r + 6)
          core_up[p] = j;
      end
    end

    // core reset: values from edge j
    if (core_phase != 0 && core_alone) begin
      bit all_up;
      all_up = core_r >= 0;
      ready_mask = '0;
      ready_expected = '0;
      for (int p = 0; p < P; p++) begin
        ready_mask[2 * P + p] = 1;
        if (core_up[p] < 0 || j <= core_up[p]) begin
          ready_mask[p] = 1;
          ready_mask[P + p] = 1;
        end
        if (core_up[p] >= 0 && j == core_up[p]) begin
          ready_expected[p] = 1;
          ready_expected[P + p] = 1;
        end
        all_up &= core_up[p] >= 0 && j >= core_up[p];
      end
      check_eq($sformatf("ready outputs from edge %0d of a core reset (A %0d, R %0d)", j, core_a, core_r),
               ready_expected, {host_rd_ready, host_wr_ready, host_ca_ready} & ready_mask);

      e = j - 1;
      err_expected = core_r >= 0 && e > core_r && entry_seen[e % HISTORY] && !entry_shown[e % HISTORY];
      check_eq($sformatf("host_ca_err from edge %0d of a core reset (A %0d, R %0d)", j, core_a, core_r),
               err_expected, host_ca_err);

      e = j - (RD_LATENCY - 1);
      err_expected = core_r >= 0 && e > core_r && pop_seen[e % HISTORY];
      check_true($sformatf("host_rd_valid, host_rd_err, data and mask from edge %0d of a core reset (A %0d, R %0d)",
                           j, core_a, core_r),
                 {host_rd_valid, host_rd_err, host_rd_data, host_rd_mask} === {1'b0, err_expected, 72'h0},
                 $sformatf("valid %b, err %b, data %h, mask %h against err %b", host_rd_valid, host_rd_err,
                           host_rd_data, host_rd_mask, err_expected));

      if (core_r < 0 || j <= core_r + 4)
        check_eq($sformatf("host_rb_n from edge %0d of a core reset (A %0d, R %0d)", j, core_a, core_r), 0,
                 host_rb_n);
      else
        check_true($sformatf("host_rb_n from edge %0d of a core reset (R %0d), the dies four edges earlier", j,
                             core_r), rb_matches(j - 4, host_rb_n),
                   $sformatf("%h against %h", host_rb_n, rb_seen[(j - 4) % HISTORY]));

      check_eq($sformatf("host_irq from edge %0d of a core reset", j), 0, host_irq);
      check_eq($sformatf("ZQ outputs from edge %0d of a core reset (A %0d), codes kept", j, core_a),
               {2'b00, zq_codes_kept}, {zq_cal_en, zq_cal_pd, zq_pu_code, zq_pd_code});

      if (all_up) begin
        core_phase = 0;
        reset_judged(0, 1, 0, "core reset at the host pins");
      end
    end else if (core_phase == 2) begin
      // a window that is not judged closes once every port is up again
      if (core_r >= 0 && j > core_r + 40 && host_ca_ready === {P{1'b1}}) begin
        core_phase = 0;
        reset_judged(0, 0, core_together, "core reset at the host pins");
      end
    end

    // port resets: edges A and U
    for (int p = 0; p < P; p++) begin
      pin = level_at(dp_rst_n[p], port_pin_level[p], port_pin_ns[p], t);
      if (port_phase[p] == 0 && pin != 1) begin
        port_phase[p] = 1;
        port_a[p] = j;
        port_together[p] = resets_low() > 1;
        port_alone[p] = pin == 0 && resets_low() == 1 && windows_open() == 1;
        port_turn_aborted[p] = 0;
        port_up_count[p] = 0;
        port_up[p] = -1;
      end else if (port_phase[p] == 1 && pin != 0) begin
        port_phase[p] = 2;
      end
      if (port_phase[p] != 0 && pin == 2)
        port_alone[p] = 0;
      if (port_phase[p] != 0 && aborted[p])
        port_turn_aborted[p] = 1;
      if (port_phase[p] == 2 && port_up[p] < 0) begin
        real d;
        d = dp_edge_after(p, port_pin_ns[p], PORT_UP_DP_EDGES);
        if (d == -2.0)
          port_alone[p] = 0;
        if (d >= 0.0 && t > d)
          port_up_count[p]++;
        if (port_up_count[p] == UP_CORE_EDGES)
          port_up[p] = j;
      end

      // port reset: values from edge j
      if (port_phase[p] != 0 && port_alone[p]) begin
        bit up;
        up = port_up[p] >= 0 && j >= port_up[p];
        if (!up)
          check_eq($sformatf("ready outputs of port %0d from edge %0d of its reset (A %0d)", p, j, port_a[p]), 0,
                   {host_ca_ready[p], host_wr_ready[p], host_rd_ready[p]});
        if (up && !port_turn_aborted[p])
          check_eq($sformatf("ready outputs of port %0d up from edge %0d after its reset", p, j), 3'b110,
                   {host_ca_ready[p], host_wr_ready[p], host_rd_ready[p]});
        else if (up)
          check_eq($sformatf("host_ca_ready and host_rd_ready of port %0d up from edge %0d after its reset", p, j),
                   2'b10, {host_ca_ready[p], host_rd_ready[p]});

        e = j - (rd_latency - 1);
        if (pop_seen[e % HISTORY] && pop_port[e % HISTORY] == p && j >= port_a[p] + 1)
          check_true($sformatf("answer from edge %0d to a pop of port %0d in its reset (A %0d)", j, p, port_a[p]),
                     {host_rd_valid, host_rd_err, host_rd_data, host_rd_mask} === {1'b0, 1'b1, 72'h0},
                     $sformatf("valid %b, err %b, data %h, mask %h", host_rd_valid, host_rd_err, host_rd_data,
                               host_rd_mask));

        check_true($sformatf("host_rb_n from edge %0d of a reset of port %0d, the dies four edges earlier", j, p),
                   rb_matches(j - 4, host_rb_n), $sformatf("%h against %h", host_rb_n, rb_seen[(j - 4) % HISTORY]));

        if (up) begin
          port_phase[p] = 0;
          reset_judged(1, 1, 0, $sformatf("reset of port %0d", p));
        end
      end else if (port_phase[p] == 2 && host_ca_ready[p] === 1'b1 && t > port_pin_ns[p] + 20.0) begin
        port_phase[p] = 0;
        reset_judged(1, 0, port_together[p], $sformatf("reset of port %0d", p));
      end
    end

    zq_codes_last = {zq_pu_code, zq_pd_code};
    zq_searching = zq_cal_en === 1'b1;
  end

  // APB outputs in the core reset and in the APB reset, from edge g
  always @(negedge apb_clk) begin
    longint g;
    real t;
    int pin;
    bit pready_expected;

    g = edge_apb;
    t = apb_edge_ns[g % HISTORY];

    // core reset: edges B and Q
    pin = level_at(core_rst_n, core_pin_level, core_pin_ns, t);
    if (core_apb_phase == 0 && pin != 1) begin
      core_apb_phase = 1;
      core_b = g;
      core_q = -1;
      core_apb_together = resets_low() > 1;
      core_apb_alone = pin == 0 && resets_low() == 1 && windows_open() == 1;
    end else if (core_apb_phase == 1 && pin != 0) begin
      core_apb_phase = 2;
      core_apb_high = 0;
    end
    if (core_apb_phase != 0 && pin == 2)
      core_apb_alone = 0;
    if (core_apb_phase == 2) begin
      core_apb_high++;
      if (core_apb_high == 2)
        core_q = g;
    end
    // the APB side decides from B + 1 and runs again from Q + 2, and an access in progress at B
    // may still be answered normally there
    if (core_apb_phase != 0 && core_apb_alone) begin
      pready_expected = psel_seen[g % HISTORY] && penable_seen[g % HISTORY] && !last_pready;
      if (g == core_b && pready_expected) begin
        check_true($sformatf("apb_pready and apb_pslverr at APB edge B %0d of a core reset", g),
                   {apb_pready, apb_pslverr} === 2'b10 || {apb_pready, apb_pslverr, apb_prdata} === {2'b00, last_prdata},
                   $sformatf("pready %b, pslverr %b, prdata %h", apb_pready, apb_pslverr, apb_prdata));
      end else if (g == core_b) begin
        check_eq($sformatf("apb_pready, apb_pslverr and apb_prdata at APB edge B %0d of a core reset", g),
                 {2'b00, last_prdata}, {apb_pready, apb_pslverr, apb_prdata});
      end else if (core_q < 0 || g <= core_q + 1) begin
        check_eq($sformatf("apb_pready, apb_pslverr and apb_prdata from APB edge %0d of a core reset (B %0d)",
                           g, core_b), {pready_expected, pready_expected, pready_expected ? 32'h0 : last_prdata},
                 {apb_pready, apb_pslverr, apb_prdata});
      end else begin
        check_eq($sformatf("apb_pready, apb_pslverr and apb_prdata in the first APB cycle after a core reset (Q %0d)",
                           core_q), {2'b00, last_prdata}, {apb_pready, apb_pslverr, apb_prdata});
        core_apb_phase = 0;
        reset_judged(3, 1, 0, "core reset at the APB pins");
      end
    end else if (core_apb_phase == 2 && core_q >= 0 && g > core_q + 1) begin
      core_apb_phase = 0;
      reset_judged(3, 0, core_apb_together, "core reset at the APB pins");
    end

    // APB reset: edges B and Q
    pin = level_at(apb_rst_n, apb_pin_level, apb_pin_ns, t);
    if (apb_phase == 0 && pin != 1) begin
      apb_phase = 1;
      apb_b = g;
      apb_q = -1;
      apb_together = resets_low() > 1;
      apb_alone = pin == 0 && resets_low() == 1 && windows_open() == 1;
    end else if (apb_phase == 1 && pin != 0) begin
      apb_phase = 2;
      apb_high = 0;
    end
    if (apb_phase != 0 && pin == 2)
      apb_alone = 0;
    if (apb_phase == 2) begin
      apb_high++;
      if (apb_high == 2)
        apb_q = g;
    end
    if (apb_phase != 0 && apb_alone) begin
      check_eq($sformatf("apb_pready, apb_pslverr and apb_prdata from APB edge %0d of an APB reset (B %0d)", g,
                         apb_b), 0, {apb_pready, apb_pslverr, apb_prdata});
      if (apb_q >= 0 && g == apb_q + 1) begin
        apb_phase = 0;
        reset_judged(2, 1, 0, "APB reset");
      end
    end else if (apb_phase == 2 && apb_q >= 0 && g > apb_q) begin
      apb_phase = 0;
      reset_judged(2, 0, apb_together, "APB reset");
    end

    last_pready = apb_pready;
    last_prdata = apb_prdata;
  end

  // host drivers: inputs change at the falling edge. ports driven at once share
  // each host bus, so a driver holds its bus from its first to its last cycle
  bit ca_busy;
  bit wr_busy;
  bit rd_busy;
  bit apb_busy;

  // threads started for the ports, waited for together
  int jobs_open;

  task automatic join_jobs();
    while (jobs_open > 0)
      @(negedge core_clk);
  endtask

  task automatic ca_entry(int p, int ce, int kind, int data, bit wait_ready = 1);
    @(negedge core_clk);
    while (ca_busy || (wait_ready && !host_ca_ready[p]))
      @(negedge core_clk);
    ca_busy = 1;
    host_ca_valid = 1;
    host_ca_die = 4'(2 * p + ce);
    host_ca_type = 2'(kind);
    host_ca_data = 16'(data);
    @(negedge core_clk);
    host_ca_valid = 0;
    host_ca_data = 0;
    ca_busy = 0;
  endtask

  task automatic page_read(int p, int ce, int bytes, int row = 0);
    ca_entry(p, ce, K_CMD, 8'h00);
    ca_entry(p, ce, K_ADDR, 8'h00);
    ca_entry(p, ce, K_ADDR, 8'h00);
    ca_entry(p, ce, K_ADDR, row & 8'hFF);
    ca_entry(p, ce, K_ADDR, (row >> 8) & 8'hFF);
    ca_entry(p, ce, K_ADDR, p);
    ca_entry(p, ce, K_CMD, 8'h30);
    ca_entry(p, ce, K_READ, bytes);
  endtask

  task automatic page_program(int p, int ce, int bytes, int row = 0);
    ca_entry(p, ce, K_CMD, 8'h80);
    ca_entry(p, ce, K_ADDR, 8'h00);
    ca_entry(p, ce, K_ADDR, 8'h00);
    ca_entry(p, ce, K_ADDR, row & 8'hFF);
    ca_entry(p, ce, K_ADDR, (row >> 8) & 8'hFF);
    ca_entry(p, ce, K_ADDR, p);
    ca_entry(p, ce, K_WRITE, bytes);
    ca_entry(p, ce, K_CMD, 8'h10);
  endtask

  // one word per cycle, or with a gap every fourth word
  task automatic write_turn(int p, int words, int seed, bit wait_ready = 1, bit gaps = 0);
    @(negedge core_clk);
    while (wr_busy || (wait_ready && !host_wr_ready[p]))
      @(negedge core_clk);
    wr_busy = 1;
    for (int w = 0; w < words; w++) begin
      host_wr_valid = 1;
      host_wr_port = 3'(p);
      host_wr_data = {mix(p, seed, 2 * w), mix(p, seed, 2 * w + 1)};
      host_wr_last = w == words - 1;
      @(negedge core_clk);
      if (gaps && w % 4 == 3) begin
        host_wr_valid = 0;
        @(negedge core_clk);
      end
    end
    host_wr_valid = 0;
    host_wr_last = 0;
    wr_busy = 0;
  endtask

  // pops at the host bus rate: at most three in each 5 ns of time, in the first three
  // cycles that begin in it
  function automatic bit pop_slot(longint c);
    real frame;
    longint first;
    frame = $floor(c * core_period / HOST_POP_WINDOW_NS + 1.0e-9);
    first = longint'($ceil(frame * HOST_POP_WINDOW_NS / core_period - 1.0e-6));
    return c - first < 3;
  endfunction

  task automatic pop_turn(int p, int words, bit strict);
    int done;
    done = 0;
    @(negedge core_clk);
    while (rd_busy)
      @(negedge core_clk);
    rd_busy = 1;

    // host_rd_ready shows a turn's end up to three cycles late, so a new turn waits that long
    while (p < P && turn_port != p && cyc - turn_end_cyc[p] < TURN_END_SEEN)
      @(negedge core_clk);
    while (done < words) begin
      if (pop_slot(cyc)) begin
        host_rd_pop = 1;
        host_rd_port = 3'(p);
        pop_strict = strict;
        done++;
      end
      @(negedge core_clk);
      host_rd_pop = 0;
    end
    rd_busy = 0;
  endtask

  function automatic int words_left(int p);
    return rd_words[p].size() - outstanding[p];
  endfunction

  function automatic bit all_sent(int p);
    if (rd_words[p].size() == 0)
      return 1;
    return delivered_bytes[p] >= rd_words[p][rd_words[p].size() - 1].end_byte;
  endfunction

  task automatic wait_results();
    repeat (rd_latency + 3)
      @(negedge core_clk);
  endtask

  // pop everything port p still owes; turns while ready, the tail once sent
  task automatic drain(int p, int timeout_cycles = 200000);
    longint start;
    longint sent_at;
    start = cyc;
    sent_at = -1;
    while (words_left(p) > 0 || outstanding[p] > 0) begin
      if (cyc - start > timeout_cycles) begin
        mismatch($sformatf("read words of port %0d", p), "all popped",
                 $sformatf("%0d left", words_left(p)));
        return;
      end
      if (words_left(p) == 0) begin
        @(negedge core_clk);
        continue;
      end
      if (all_sent(p) && sent_at < 0)
        sent_at = cyc;
      if (host_rd_ready[p] && words_left(p) > 0)
        pop_turn(p, words_left(p) < turn_limit(ready_words) ? words_left(p) : turn_limit(ready_words), 0);
      else if (sent_at >= 0 && cyc - sent_at > core_cycles(TAIL_WAIT_NS)) begin
        pop_turn(p, words_left(p), 0);
        wait_results();
      end else
        @(negedge core_clk);
      wait_results();
    end
  endtask

  // APB master
  int apb_cycles;
  real apb_psel_ns;
  real apb_ready_ns;
  real apb_read_start_ns;

  task automatic apb_access(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit err, input int timeout = 400);
    int n;
    @(negedge apb_clk);
    while (apb_busy)
      @(negedge apb_clk);
    apb_busy = 1;
    apb_psel = 1;
    apb_psel_ns = $realtime;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = 12'(addr);
    apb_pwdata = write ? wdata : 32'h0;
    @(negedge apb_clk);
    apb_penable = 1;
    n = 1;
    while (apb_pready !== 1'b1 && n < timeout) begin
      @(negedge apb_clk);
      n++;
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    apb_cycles = n;
    apb_ready_ns = $realtime - APB_PERIOD_NS / 2.0;
    if (n >= timeout)
      mismatch($sformatf("APB %s of 0x%03h", write ? "write" : "read", addr), "PREADY", "none");
    else if (!err && n < 3)
      mismatch($sformatf("APB access cycles of 0x%03h", addr), ">= 3", $sformatf("%0d", n));
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    apb_busy = 0;
  endtask

  task automatic reg_read(int addr, output logic [31:0] data, output bit err);
    apb_access(0, addr, 0, data, err);
  endtask

  task automatic reg_write(int addr, logic [31:0] data, output bit err);
    logic [31:0] unused;
    apb_access(1, addr, data, unused, err);
    if (!err) begin
      if (addr >= 12'h400 && (addr - 12'h400) / 12'h80 < P)
        port_reg_written((addr - 12'h400) / 12'h80, ((addr - 12'h400) % 12'h80) / 4, data);
      else
        top_reg_written(addr, data);
    end
  endtask

  task automatic write_ok(int addr, logic [31:0] data);
    bit err;
    reg_write(addr, data, err);
    check_eq($sformatf("PSLVERR of a write to 0x%03h", addr), 0, err);
  endtask

  task automatic read_ok(int addr, output logic [31:0] data);
    bit err;
    reg_read(addr, data, err);
    check_eq($sformatf("PSLVERR of a read of 0x%03h", addr), 0, err);
  endtask

  task automatic expect_top(int addr, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] v;
    read_ok(addr, v);
    check_eq($sformatf("top register 0x%03h", addr), top_reg_value(addr) & mask, v & mask);
  endtask

  task automatic expect_port(int p, int index, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] v;
    read_ok(port_addr(p, index), v);
    check_eq($sformatf("port %0d register %0d", p, index), port_reg_value(p, index) & mask, v & mask);
  endtask

  task automatic port_write(int p, int index, logic [31:0] data);
    write_ok(port_addr(p, index), data);
  endtask

  task automatic expect_error(bit write, int addr);
    logic [31:0] v;
    bit err;
    apb_access(write, addr, 32'h5A5A_0001, v, err);
    check_eq($sformatf("PSLVERR of %s 0x%03h", write ? "write" : "read", addr), 1, err);
    if (!write)
      check_eq($sformatf("read data of 0x%03h with PSLVERR", addr), 0, v);
  endtask

  task automatic wait_port_idle(int p, int timeout_ns = 20000);
    logic [31:0] v;
    real start;
    start = $realtime;
    do begin
      read_ok(A_PORT_STATE, v);
      if ($realtime - start > timeout_ns) begin
        mismatch($sformatf("PORT_STATE.idle of port %0d", p), "1", "0 until timeout");
        return;
      end
    end while (!v[8 + p]);
  endtask

  // resets
  task automatic core_reset_pulse(real length_ns);
    @(negedge core_clk);
    core_rst_n = 0;
    core_assert_cyc = cyc;
    core_reset();
    #(length_ns);
    core_rst_n = 1;
    core_release_cyc = cyc;
  endtask

  task automatic port_reset_pulse(int p, real length_ns);
    dp_rst_n[p] = 0;
    port_assert_cyc[p] = cyc;
    for (int i = 0; i < pops.size(); i++)
      if (pops[i].port == p)
        pops[i].flushed = 1;
    port_reset(p);
    #(length_ns);
    dp_rst_n[p] = 1;
    port_release_ns[p] = $realtime;
  endtask

  task automatic apb_reset_pulse(real length_ns);
    apb_rst_n = 0;
    #(length_ns);
    apb_rst_n = 1;
  endtask

  // port up within the bound after the later release
  task automatic wait_up(int p, real from_ns);
    real limit;
    limit = from_ns + 67 * DP_PERIOD_NS + 6 * core_period;
    while (up_ns[p] < 0.0 && $realtime < limit + 100)
      @(negedge core_clk);
    $display("%0.3f ns port %0d up %0.1f ns after the release", $realtime, p, up_ns[p] - from_ns);
    check_true($sformatf("port %0d up %0.1f ns after the release", p, up_ns[p] - from_ns),
               up_ns[p] >= 0.0 && up_ns[p] <= limit, $sformatf("up at %0.1f ns, bound %0.1f ns", up_ns[p], limit));
  endtask

  // every port up, and the APB side running again: an access started at or after edge Q + 2
  // of a core reset is answered normally
  task automatic wait_all_up();
    for (int p = 0; p < P; p++)
      while (!host_ca_ready[p])
        @(negedge core_clk);
    while (apb_edges_up < 2)
      @(negedge apb_clk);
  endtask

  task automatic check_no_x(string when);
    logic [4095:0] all;
    all = {host_ca_ready, host_ca_err, host_wr_ready, host_rd_ready, host_rd_valid, host_rd_data,
           host_rd_mask, host_rd_err, host_rb_n, host_irq, apb_prdata, apb_pready, apb_pslverr,
           zq_cal_en, zq_cal_pd, zq_pu_code, zq_pd_code, dp_ce_n, dp_ca_valid, dp_ca_cle, dp_ca_ale,
           dp_ca_data, dp_re_toggle, dp_dq_out, dp_dbi_out, dp_dqs_toggle, dp_dq_oe, dp_dqs_trim,
           dp_re_trim};
    checks++;
    if ($isunknown(all))
      mismatch({"outputs known ", when}, "no X", "X on an output");
  endtask

  task automatic power_on();
    reset_model();

    // the die model may drive ready/busy from time 0 without an edge, so the monitor takes
    // the level here rather than from an uninitialized record
    for (int b = 0; b < 2 * P; b++) begin
      rb_level[b] = dp_rb_n[b];
      rb_changed_ns[b] = -1.0;
    end
    for (int p = 0; p < P; p++)
      tolerate_until[p] = CORE_RESET_NS;
    for (int p = 0; p < P; p++) begin
      turn_end_cyc[p] = -1000;
      port_assert_cyc[p] = 0;
      port_release_ns[p] = -1000.0;
      rb_n[p][0] = 1;
      rb_n[p][1] = 1;
    end
    #(CORE_RESET_NS + 5.0);
    dp_rst_n = '1;
    apb_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    core_release_cyc = cyc;
    for (int p = 0; p < P; p++)
      port_release_ns[p] = $realtime;
    wait_all_up();
    repeat (10)
      @(negedge core_clk);
    check_no_x("after reset");

    // every STATUS bit raises host_irq, except where the run tests IRQ_EN itself
    if (run_name != "registers")
      write_ok(A_IRQ_EN, 32'h00FF_FFFF);
  endtask

  task automatic run_workload();
    localparam int BYTES = 32768;
    localparam int SKIP = 300;
    int ports;
    int current;
    int n;
    longint sent_at[2];
    longint first;
    longint last;
    int count;
    real figure;

    // +workload_ports=1 streams port 0 alone in one burst of about the same words, which the
    // throughput check must fail
    watchdog_ns = 60000.0;
    if (!$value$plusargs("workload_ports=%d", ports))
      ports = 2;
    if (ports == 1) begin
      page_read(0, 0, 2 * BYTES - 8, 1);
    end else begin
      page_read(0, 0, BYTES, 1);
      page_read(1, 1, BYTES, 2);
    end

    // alternate turns of at most the turn limit
    record_words = 1;
    current = 0;
    sent_at[0] = -1;
    sent_at[1] = -1;
    while (words_left(0) + words_left(1) > 0) begin
      if (words_left(current) == 0) begin
        current = 1 - current;
        continue;
      end
      @(negedge core_clk);
      while (!host_rd_ready[current]) begin
        if (all_sent(current) && sent_at[current] < 0)
          sent_at[current] = cyc;
        if (sent_at[current] >= 0 && cyc - sent_at[current] > core_cycles(TAIL_WAIT_NS))
          break;
        @(negedge core_clk);
      end
      n = words_left(current) < turn_limit(ready_words) ? words_left(current) : turn_limit(ready_words);
      pop_turn(current, n, host_rd_ready[current]);
      current = 1 - current;
    end
    wait_results();
    record_words = 0;

    // steady window between the first and the last host word, held to the host bus rate in ns
    count = word_cycles.size() - 2 * SKIP;
    check_true("words in the workload window", count > 4000, $sformatf("%0d", count));
    if (count > 1) begin
      first = word_cycles[SKIP];
      last = word_cycles[word_cycles.size() - 1 - SKIP];
      figure = real'(last - first) / real'(count - 1);
      $display("workload window: %0d words from cycle %0d to %0d", count, first, last);
      $display("FIGURE host_word_cycles %0.4f", figure);
      $display("FIGURE host_word_ns %0.4f", figure * core_period);
      check_true($sformatf("host_word_ns within %0.2f", HOST_WORD_NS), figure * core_period <= HOST_WORD_NS,
                 $sformatf("%0.4f", figure * core_period));
    end
    check_eq("words read from port 0", ports == 1 ? (2 * BYTES - 8) / 8 : BYTES / 8, pop_words[0]);
    check_eq("words read from port 1", ports == 1 ? 0 : BYTES / 8, pop_words[1]);
  endtask

  // with fewer than eight ports, ports 0 and 1 take the loop settings of ports P and P + 1,
  // so that the loop runs still reach both ends of the trim range
  function automatic int settings_of(int p);
    return p < 2 && P < 8 ? p + P : p;
  endfunction

  // PORT_STATE.idle stays low until the last returned byte has passed
  task automatic check_idle_after_read(int p);
    logic [31:0] v;
    real done_ns;
    int late_reads;
    bit err;
    write_ok(port_addr(p, R_SEQ_TIMING1), 31);
    first_re_ns[p] = -1.0;
    burst_end_ns[p] = 1.0e9;
    page_read(p, 0, 512, 7);
    while (first_re_ns[p] < 0.0)
      @(negedge core_clk);
    late_reads = 0;
    fork
      drain(p);
      begin
        do begin
          reg_read(A_PORT_STATE, v, err);
          done_ns = $realtime;
          if (done_ns < burst_end_ns[p])
            check_eq($sformatf("PORT_STATE.idle of port %0d before its last byte returned (%0.1f ns)", p,
                               burst_end_ns[p]), 0, v[8 + p]);
          else
            late_reads++;
        end while (!v[8 + p] && done_ns < burst_end_ns[p] + 2000.0);
        check_eq($sformatf("PORT_STATE.idle of port %0d after its read", p), 1, v[8 + p]);
      end
    join
    write_ok(port_addr(p, R_SEQ_TIMING1), 8);
    expect_port(p, R_SEQ_STATUS);
  endtask

  task automatic run_read_paths();
    localparam int FAR_EVEN = P - 2;
    localparam int FAR_ODD = P - 1;
    int start_count;
    longint stopped_bytes;

    watchdog_ns = 120000.0;

    // nearest and farthest pairs, both orientations, a turn at the limit each
    page_read(0, 0, 4096, 10);
    page_read(1, 1, 4096, 11);
    page_read(FAR_EVEN, 0, 4096, 12);
    page_read(FAR_ODD, 1, 4096, 13);
    foreach (pop_words[i])
      pop_words[i] = 0;
    for (int i = 0; i < 4; i++) begin
      int p;
      p = i < 2 ? i : i + P - 4;
      @(negedge core_clk);
      while (!host_rd_ready[p])
        @(negedge core_clk);
      pop_turn(p, turn_limit(ready_words), 1);
      wait_results();
      check_eq($sformatf("words of the limit turn on port %0d", p), turn_limit(ready_words), pop_words[p]);
    end
    for (int i = 0; i < 4; i++)
      drain(i < 2 ? i : i + P - 4);

    // one port at host rate: reads
    page_read(FAR_ODD, 1, 16384, 14);
    while (words_left(FAR_ODD) >= turn_limit(ready_words)) begin
      @(negedge core_clk);
      while (!host_rd_ready[FAR_ODD])
        @(negedge core_clk);
      pop_turn(FAR_ODD, turn_limit(ready_words), 1);
    end
    drain(FAR_ODD);

    // one port at host rate: writes
    for (int t = 0; t < 4; t++) begin
      write_turn(1, BANK_WORDS, 100 + t);
      page_program(1, t % 2, 8 * BANK_WORDS, t);
    end

    // a turn beyond the limit: errors, nothing lost or repeated
    page_read(0, 0, 8192, 15);
    start_count = pop_errors[0];
    @(negedge core_clk);
    while (!host_rd_ready[0])
      @(negedge core_clk);
    pop_turn(0, 2 * turn_limit(ready_words), 0);
    wait_results();
    check_true("host_rd_err in a turn beyond the limit", pop_errors[0] > start_count,
               $sformatf("%0d errors", pop_errors[0] - start_count));
    drain(0);
    expect_top(A_STATUS);
    write_ok(A_STATUS, 32'h00FF_FFFF);
    expect_top(A_STATUS);

    // a full FIFO waits through a long write turn elsewhere, then a turn at the limit
    page_read(FAR_EVEN, 0, 4096, 16);
    repeat (core_cycles(600.0))
      @(negedge core_clk);
    write_turn(FAR_ODD, BANK_WORDS, 200);
    @(negedge core_clk);
    check_eq($sformatf("host_rd_ready of the full port %0d after the write turn", FAR_EVEN), 1,
             host_rd_ready[FAR_EVEN]);
    pop_turn(FAR_EVEN, turn_limit(ready_words), 1);
    drain(FAR_EVEN);
    page_program(FAR_ODD, 0, 8 * BANK_WORDS, 3);

    // the longest read latency delays each FIFO read and so the restart, and its rd_return
    // bound gives that back: a stopped port still serves a full-rate turn of RD_TURN_MAX
    wait_results();
    write_ok(A_CTRL, 15);
    port_write(FAR_EVEN, R_SEQ_TIMING1, 7);
    page_read(FAR_EVEN, 0, 4096, 17);
    repeat (core_cycles(600.0))
      @(negedge core_clk);
    stopped_bytes = delivered_bytes[FAR_EVEN];
    repeat (core_cycles(100.0))
      @(negedge core_clk);
    check_eq($sformatf("bytes sent to the full FIFO of port %0d with RE stopped", FAR_EVEN), stopped_bytes,
             delivered_bytes[FAR_EVEN]);
    check_eq($sformatf("words stored by the stopped port %0d", FAR_EVEN), 64,
             words_delivered(FAR_EVEN, delivered_bytes[FAR_EVEN]));
    check_eq($sformatf("host_rd_ready of the stopped port %0d", FAR_EVEN), 1, host_rd_ready[FAR_EVEN]);
    check_eq("turn limit at the reset RD_TURN", RD_TURN_MAX, turn_limit(ready_words));
    pop_words[FAR_EVEN] = 0;
    start_count = pop_errors[FAR_EVEN];
    pop_turn(FAR_EVEN, RD_TURN_MAX, 1);
    wait_results();
    check_eq($sformatf("words of the full turn on port %0d at rd_latency 15", FAR_EVEN), RD_TURN_MAX,
             pop_words[FAR_EVEN]);
    check_eq("host_rd_err in that turn", 0, pop_errors[FAR_EVEN] - start_count);
    drain(FAR_EVEN);
    wait_results();
    write_ok(A_CTRL, 9);
    port_write(FAR_EVEN, R_SEQ_TIMING1, 8);

    check_idle_after_read(1);
    wait_port_idle(1);
    wait_port_idle(FAR_ODD);
    for (int p = 0; p < P; p++)
      check_eq($sformatf("die entries left on port %0d", p), 0, die_q[p].size());
  endtask

  task automatic run_write_pages();
    logic [31:0] v;
    int start_count;

    watchdog_ns = 120000.0;
    port_write(2, R_SEQ_CTRL, 1);
    port_write(3, R_SEQ_CTRL, 0);

    // both banks, then a turn refused for want of a bank
    write_turn(2, BANK_WORDS, 1);
    write_turn(2, BANK_WORDS, 2);
    repeat (4)
      @(negedge core_clk);
    check_eq("host_wr_ready[2] with both banks filled", 0, host_wr_ready[2]);
    write_turn(2, 10, 3, 0);
    expect_top(A_STATUS);
    write_ok(A_STATUS, 32'h0004_0000);

    // the host is held off the draining bank until no more than the drain FIFO is left
    start_count = bytes_written[2];
    page_program(2, 0, 8 * BANK_WORDS, 1);
    while (bytes_written[2] < start_count + 8 * (BANK_WORDS - DRAIN_FIFO_WORDS)) begin
      @(negedge core_clk);
      if (host_wr_ready[2] === 1'b1 && bytes_written[2] < start_count + 8 * (BANK_WORDS - DRAIN_FIFO_WORDS)) begin
        mismatch("host_wr_ready[2] while its bank drains", "0",
                 $sformatf("1 after %0d bytes", bytes_written[2] - start_count));
        break;
      end
    end
    page_program(2, 1, 8 * BANK_WORDS, 2);
    wait_port_idle(2);
    check_eq("host_wr_ready[2] with both banks drained", 1, host_wr_ready[2]);

    // turns to two ports interleaved word by word, DBI on port 2 only
    @(negedge core_clk);
    while (!host_wr_ready[2] || !host_wr_ready[3])
      @(negedge core_clk);
    for (int w = 0; w < 2 * 128; w++) begin
      host_wr_valid = 1;
      host_wr_port = 3'(2 + w % 2);
      host_wr_data = w % 8 == 0 ? 64'h0 : {mix(7, w, 1), mix(7, w, 2)};
      host_wr_last = w >= 2 * 128 - 2;
      @(negedge core_clk);
    end
    host_wr_valid = 0;
    host_wr_last = 0;
    page_program(2, 1, 8 * 128, 4);
    page_program(3, 0, 8 * 128, 4);

    // a burst shorter than the bank drops the rest, a longer one ends early
    write_turn(3, BANK_WORDS, 5);
    page_program(3, 0, 1000, 5);
    write_turn(3, 100, 6);
    page_program(3, 1, 8 * BANK_WORDS, 6);
    wait_port_idle(3);
    expect_port(3, R_SEQ_STATUS);
    port_write(3, R_SEQ_STATUS, 32'h100);
    expect_port(3, R_SEQ_STATUS);

    // words past the 256th are discarded
    write_turn(3, BANK_WORDS + 44, 7);
    page_program(3, 0, 8 * BANK_WORDS, 7);
    wait_port_idle(3);
    wait_port_idle(2);
    expect_top(A_STATUS);
    for (int p = 2; p < 4; p++) begin
      check_eq($sformatf("die entries left on port %0d", p), 0, die_q[p].size());
      check_eq($sformatf("write bytes left for port %0d", p), 0, wr_bytes[p].size());
    end
    short_burst_then_command(3);

    // DBI pages to every port at once: both banks, then a short turn into a full page
    for (int p = 0; p < P; p++)
      port_write(p, R_SEQ_CTRL, 1);
    for (int p = 0; p < P; p++) begin
      automatic int q = p;
      jobs_open++;
      fork
        begin
          write_turn(q, BANK_WORDS, 300 + q, 1, q % 2);
          write_turn(q, BANK_WORDS, 310 + q);
          page_program(q, q % 2, 8 * BANK_WORDS, 30 + q);
          page_program(q, 1 - q % 2, 8 * BANK_WORDS, 40 + q);
          write_turn(q, 40 + 9 * q, 320 + q, 1, 1);
          page_program(q, q % 2, 8 * BANK_WORDS, 50 + q);
          wait_port_idle(q);
          jobs_open--;
        end
      join_none
    end
    join_jobs();
    for (int p = 0; p < P; p++) begin
      check_eq($sformatf("die entries left on port %0d", p), 0, die_q[p].size());
      check_eq($sformatf("write bytes left for port %0d", p), 0, wr_bytes[p].size());
      expect_port(p, R_SEQ_STATUS);
      port_write(p, R_SEQ_STATUS, 32'h100);
      port_write(p, R_SEQ_CTRL, 0);
      expect_port(p, R_SEQ_STATUS);
    end
    expect_top(A_STATUS);

    // bursts cut short from each bank in turn on every port, then whole ones
    for (int p = 0; p < P; p++) begin
      automatic int q = p;
      jobs_open++;
      fork
        begin
          short_bursts_both_banks(q, 500 + 10 * q);
          jobs_open--;
        end
      join_none
    end
    join_jobs();
    for (int p = 0; p < P; p++) begin
      check_eq($sformatf("die entries left on port %0d", p), 0, die_q[p].size());
      check_eq($sformatf("write bytes left for port %0d", p), 0, wr_bytes[p].size());
    end

    // short turns written ahead of their bursts on every port at once
    for (int p = 0; p < P; p++) begin
      automatic int q = p;
      turns_written[p] = 0;
      jobs_open += 2;
      fork
        begin
          short_turns_written(q, 600 + 10 * q);
          jobs_open--;
        end
        begin
          short_turns_taken(q, 600 + 10 * q);
          jobs_open--;
        end
      join_none
    end
    join_jobs();
    for (int p = 0; p < P; p++) begin
      wait_port_idle(p);
      check_eq($sformatf("die entries left on port %0d", p), 0, die_q[p].size());
      check_eq($sformatf("write bytes left for port %0d", p), 0, wr_bytes[p].size());
      expect_port(p, R_SEQ_STATUS);
      port_write(p, R_SEQ_STATUS, 32'h100);
    end
  endtask

  // Turns of up to 8 words leave their bank for the drain FIFO at once, so a bank can be filled
  // again before the burst that cuts its previous fill short has freed it. The first four turns
  // (4, 1, 16 and 4 words) are all written before their bursts of 28, 8, 128 and 40 bytes. The
  // rest are drawn, and each is taken by a burst shorter than, equal to or longer than it.
  localparam int SHORT_TURNS = 32;
  localparam int SHORT_FIXED = 4;

  int turns_written[P];

  function automatic int short_turn_words(int p, int seed, int i);
    int words[SHORT_FIXED] = '{4, 1, 16, 4};
    int unsigned draw;
    if (i < SHORT_FIXED)
      return words[i];
    draw = mix(p, seed, i);
    return draw % 5 == 0 ? 16 : 1 + draw / 5 % 4;
  endfunction

  function automatic int short_burst_bytes(int p, int seed, int i);
    int bytes[SHORT_FIXED] = '{28, 8, 128, 40};
    int words;
    int unsigned draw;
    if (i < SHORT_FIXED)
      return bytes[i];
    words = short_turn_words(p, seed, i);
    draw = mix(p, seed + 1, i);
    case (draw % 3)
      0: return words == 1 ? 2 + 2 * (draw / 3 % 3) : 2 + 2 * (draw / 3 % (4 * words - 1));
      1: return 8 * words;
      default: return 8 * words + 2 + 2 * (draw / 3 % 16);
    endcase
  endfunction

  task automatic short_turns_written(int p, int seed);
    for (int i = 0; i < SHORT_TURNS; i++) begin
      write_turn(p, short_turn_words(p, seed, i), seed + i);
      turns_written[p]++;
    end
  endtask

  task automatic short_turns_taken(int p, int seed);
    for (int i = 0; i < SHORT_TURNS; i++) begin
      while (turns_written[p] <= i || turns_written[p] < SHORT_FIXED)
        @(negedge core_clk);
      page_program(p, i % 2, short_burst_bytes(p, seed, i), 80 + i);
    end
  endtask

  // three turns in a row whose bursts stop well before the bank's last word, so that each bank
  // has its rest dropped at least once and the drain must move on to the other bank each time,
  // then three turns sent whole, each burst taking the oldest filled turn
  task automatic short_bursts_both_banks(int p, int seed);
    int words[6] = '{BANK_WORDS, 200, BANK_WORDS - 1, 64, 64, 64};
    int bytes[6] = '{8, 1000, 512, 512, 512, 512};

    for (int i = 0; i < 6; i++) begin
      write_turn(p, words[i], seed + i);
      page_program(p, i % 2, bytes[i], 70 + i);
    end
    wait_port_idle(p);
  endtask

  // a burst of 8 bytes from a full bank and a command entry in the next cycle: the command follows
  // the last byte at the exact spacing, and the bank is free at once
  task automatic short_burst_then_command(int p);
    int judged;
    longint start_bytes;
    real last_edge_ns;

    write_turn(p, BANK_WORDS, 9);
    ca_entry(p, 0, K_CMD, 8'h80);
    for (int i = 0; i < 5; i++)
      ca_entry(p, 0, K_ADDR, i == 4 ? p : 0);
    judged = exact_after_write[p];
    start_bytes = bytes_written[p];
    @(negedge core_clk);
    while (ca_busy || host_ca_ready[p] !== 1'b1)
      @(negedge core_clk);
    ca_busy = 1;
    host_ca_valid = 1;
    host_ca_die = 4'(2 * p);
    host_ca_type = K_WRITE;
    host_ca_data = 16'd8;
    @(negedge core_clk);
    check_eq($sformatf("host_ca_ready[%0d] for the command after the short burst", p), 1, host_ca_ready[p]);
    host_ca_type = K_CMD;
    host_ca_data = 16'h10;
    @(negedge core_clk);
    host_ca_valid = 0;
    host_ca_data = 0;
    ca_busy = 0;

    // both banks free from the eighth core edge after the port clock edge of the last DQS cycle,
    // so host_wr_ready in every cycle from there
    while (bytes_written[p] < start_bytes + 8)
      @(negedge core_clk);
    last_edge_ns = write_end_edge_ns[p];
    while (core_edges_after(last_edge_ns) < 8)
      @(negedge core_clk);
    repeat (2) begin
      check_eq($sformatf("host_wr_ready[%0d] from edge %0d after the port clock edge of a short burst's last DQS cycle",
                         p, core_edges_after(last_edge_ns)), 1, host_wr_ready[p]);
      @(negedge core_clk);
    end
    wait_port_idle(p);
    check_eq($sformatf("exact spacings judged after a write burst of port %0d", p), judged + 1, exact_after_write[p]);
  endtask

  task automatic run_odd_bursts();
    localparam int MIDDLE = P / 2;
    int lengths[4] = '{2, 4, 6, 4100};
    int last_bytes[4] = '{1, 4, 2, 3};

    watchdog_ns = 80000.0;
    for (int p = MIDDLE; p < MIDDLE + 2; p++)
      foreach (lengths[i]) begin
        page_read(p, p % 2, lengths[i], i);
        page_read(p, p % 2, 512, 10 + i);
        drain(p);
      end
    for (int p = MIDDLE; p < MIDDLE + 2; p++) begin
      wait_port_idle(p);
      check_eq($sformatf("words read from port %0d", p), 1 + 1 + 1 + 513 + 4 * 64, pop_words[p]);
    end

    // short bursts back to back at tight spacing on every port at once, so that words
    // of every mask wait together in the FIFO; four batches pass every FIFO place twice,
    // each ending on a word of another mask
    for (int p = 0; p < P; p++)
      port_write(p, R_SEQ_TIMING0, 32'h0102_0202);
    for (int p = 0; p < P; p++) begin
      automatic int q = p;
      jobs_open++;
      fork
        begin
          for (int batch = 0; batch < 4; batch++) begin
            int words;
            int bytes;
            words = 0;
            for (int i = 0; words < 40; i++) begin
              bytes = words >= 38 ? 2 * last_bytes[(batch + q) % 4] : 2 * (1 + mix(batch + 4 * q, i, 9) % 12);
              ca_entry(q, i % 2, K_READ, bytes);
              words += (bytes + 7) / 8;
            end
            drain(q);
          end
          jobs_open--;
        end
      join_none
    end
    join_jobs();

    // command timing of its own on every port: cycles, program and read bursts, and a
    // status command straight after a burst. the second round has even t_ca and t_data_ca
    // above t_ce + 2, where a port clock added to a spacing shows
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < P; p++) begin
        wait_port_idle(p);
        if (round == 0)
          port_write(p, R_SEQ_TIMING0,
                     {4'd0, 4'(2 + p), 2'd0, 6'(33 + 4 * p), 2'd0, 6'(63 - 5 * p), 2'd0, 6'(7 + 7 * p)});
        else
          port_write(p, R_SEQ_TIMING0,
                     {4'd0, 4'(1 + p), 2'd0, 6'(10 + 4 * p), 2'd0, 6'(21 + 2 * p), 2'd0, 6'(8 + 6 * p)});
        port_write(p, R_SEQ_TIMING1, round == 0 ? 10 + 3 * p : 31 - 2 * p);
        expect_port(p, R_SEQ_TIMING0);
        expect_port(p, R_SEQ_TIMING1);
        exact_after_cycle[p] = 0;
        exact_after_read[p] = 0;
      end
      for (int p = 0; p < P; p++) begin
        automatic int q = p;
        automatic int r = round;
        jobs_open++;
        fork
          begin
            write_turn(q, 32, 400 + 10 * r + q);
            page_program(q, q % 2, 256, 60 + q);
            page_read(q, 1 - q % 2, 512, 61 + q);
            ca_entry(q, 1 - q % 2, K_CMD, 8'h70);
            page_read(q, q % 2, 64 + 16 * q, 62 + q);
            ca_entry(q, q % 2, K_CMD, 8'h70);
            drain(q);
            wait_port_idle(q);
            jobs_open--;
          end
        join_none
      end
      join_jobs();
      for (int p = 0; p < P; p++) begin
        check_true($sformatf("exact cycle spacings judged on port %0d, timing round %0d", p, round),
                   exact_after_cycle[p] >= 8, $sformatf("%0d", exact_after_cycle[p]));
        check_true($sformatf("exact read to cycle spacings judged on port %0d, timing round %0d", p, round),
                   exact_after_read[p] >= 2, $sformatf("%0d", exact_after_read[p]));
      end
    end
    for (int p = 0; p < P; p++) begin
      port_write(p, R_SEQ_TIMING0, 32'h041E_1E0F);
      port_write(p, R_SEQ_TIMING1, 8);
    end

    // a slip write while a burst runs is held until the port is idle
    held_write_during_read(MIDDLE + 1, R_DSK_SLIP, 32'h00FA_C688);
    port_write(MIDDLE + 1, R_DSK_SLIP, 0);
    page_read(MIDDLE + 1, 1, 512, 21);
    drain(MIDDLE + 1);
    wait_port_idle(MIDDLE + 1);
  endtask

  // the write must complete once the last byte is in, and not before
  task automatic held_write_during_read(int p, int index, logic [31:0] value, int bytes = 4096);
    real limit;
    first_re_ns[p] = -1.0;
    burst_end_ns[p] = 1.0e9;
    page_read(p, 1, bytes, 20);
    while (first_re_ns[p] < 0.0)
      @(negedge core_clk);
    fork
      drain(p);
      begin
        repeat (50)
          @(negedge core_clk);
        port_write(p, index, value);
        limit = burst_end_ns[p] + (16 + 64) * DP_PERIOD_NS + 8 * core_period + ANSWER_RETURN_NS;
        check_true($sformatf("held write to port %0d register %0d answered after the last byte", p, index),
                   apb_ready_ns >= burst_end_ns[p],
                   $sformatf("PREADY at %0.1f ns, last byte at %0.1f ns", apb_ready_ns, burst_end_ns[p]));
        check_true($sformatf("held write to port %0d register %0d answered once the port is idle", p, index),
                   apb_ready_ns <= limit, $sformatf("PREADY at %0.1f ns, bound %0.1f ns", apb_ready_ns, limit));
      end
    join
    expect_port(p, index);
  endtask

  task automatic train_port(int p, int phase_bytes = 512, int slip_bytes = 512, int phase_mode = MODE_PRBS);
    logic [31:0] v;
    real start;
    mode[p] = phase_mode;
    density[p] = 0;
    port_write(p, R_DSK_CTRL, 1);
    page_read(p, 0, phase_bytes, 1);
    mode[p] = MODE_PRBS;
    page_read(p, 0, slip_bytes, 2);
    start = $realtime;
    do begin
      read_ok(port_addr(p, R_DSK_STATUS), v);
    end while (!v[0] && $realtime - start < 20000.0);
    expect_port(p, R_DSK_STATUS);
    expect_port(p, R_DSK_CTRL);
    expect_port(p, R_DSK_PHASE);
    expect_port(p, R_DSK_SLIP);
  endtask

  task automatic run_deskew();
    // ports 4 and 6 of the eight-port top, folded onto the ports that exist
    localparam int BEYOND = 4 % P;
    localparam int JITTER = 6 % P;
    int early[LANES] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int quarter[LANES] = '{0, 1, 2, 3, 1, 3, 0, 2};
    logic [31:0] v;
    int last_count[LANES];
    int reads;
    int first_quarter[P][LANES];

    watchdog_ns = 120000.0;

    // lane skew: early by whole UIs and late by quarter UIs, its own on every port
    for (int p = 0; p < P; p++)
      for (int l = 0; l < LANES; l++) begin
        skew_early[p][l] = early[(3 * l + p) % LANES];
        skew_quarter[p][l] = quarter[(l + 5 * p) % LANES];
      end
    for (int l = 0; l < LANES; l++) begin
      skew_early[3][l] = early[l];
      skew_quarter[3][l] = quarter[l];
      skew_early[BEYOND][l] = early[LANES - 1 - l];
      skew_quarter[BEYOND][l] = quarter[(l + 3) % LANES];
    end
    skew_early[BEYOND][5] = 9;
    skew_quarter[BEYOND][5] = 1;
    skew_jitter[JITTER] = 1;
    skew_jitter[2] = 1;
    first_quarter = skew_quarter;

    // every port trains at once
    for (int p = 0; p < P; p++) begin
      automatic int q = p;
      jobs_open++;
      fork
        begin
          train_port(q);
          jobs_open--;
        end
      join_none
    end
    join_jobs();

    // the lane beyond the slip range comes back into it, with the slip it kept
    skew_early[BEYOND][5] = slip[BEYOND][5];

    // error counters against injected bit errors on every port, port 3's read while they move
    for (int p = 0; p < P; p++) begin
      port_write(p, R_DSK_ERR_CLEAR, 0);
      port_write(p, R_DSK_CTRL, 2);
      density[p] = 37 - 2 * p;
      first_re_ns[p] = -1.0;
      burst_end_ns[p] = 1.0e9;
    end
    foreach (last_count[l])
      last_count[l] = 0;
    reads = 0;
    for (int p = 0; p < P; p++) begin
      automatic int q = p;
      jobs_open++;
      fork
        begin
          page_read(q, q % 2, q == 3 ? 8192 : 2048, 3);
          drain(q);
          jobs_open--;
        end
      join_none
    end
    while (first_re_ns[3] < 0.0 || $realtime < burst_end_ns[3]) begin
      for (int l = 0; l < LANES; l++) begin
        read_ok(port_addr(3, R_DSK_ERR0 + l), v);
        reads++;
        check_true($sformatf("DSK_ERR%0d of port 3 never falls", l), v >= last_count[l],
                   $sformatf("0x%0h after 0x%0h", v, last_count[l]));
        check_true($sformatf("DSK_ERR%0d of port 3 within the injected errors", l),
                   v <= err_count[3][l], $sformatf("0x%0h over 0x%0h", v, err_count[3][l]));
        last_count[l] = v;
      end
    end
    join_jobs();
    for (int p = 0; p < P; p++) begin
      wait_port_idle(p);
      for (int l = 0; l < LANES; l++)
        expect_port(p, R_DSK_ERR0 + l);
    end
    check_true("moving error counter reads", reads > 8, $sformatf("%0d", reads));
    port_write(3, R_DSK_ERR_CLEAR, 0);
    expect_port(3, R_DSK_ERR0);

    // trained lanes carry ordinary data; the counters hold with checking off
    for (int p = 0; p < P; p++) begin
      port_write(p, R_DSK_CTRL, 0);
      mode[p] = MODE_DATA;
      density[p] = 0;
    end
    for (int p = 0; p < P; p++) begin
      automatic int q = p;
      jobs_open++;
      fork
        begin
          page_read(q, 1 - q % 2, 2048, 4);
          drain(q);
          wait_port_idle(q);
          jobs_open--;
        end
      join_none
    end
    join_jobs();
    for (int p = 0; p < P; p++)
      expect_port(p, R_DSK_ERR0 + p);

    // a port reset clears training and counters
    for (int p = 0; p < P; p++)
      port_reset_pulse(p, PORT_RESET_NS);
    for (int p = 0; p < P; p++)
      wait_up(p, port_release_ns[p]);
    for (int p = 0; p < P; p++) begin
      expect_port(p, R_DSK_STATUS);
      expect_port(p, R_DSK_PHASE);
      for (int l = 0; l < LANES; l++)
        expect_port(p, R_DSK_ERR0 + l);
    end

    // port 0 trained three times as its skew drifts: every lane gets an odd slip,
    // slips 6 and 7 appear on lane 2, and each lane's busiest boundary moves.
    // the slip bursts differ in length so that their last frames differ
    retrain(0, '{1, 3, 7, 2, 5, 8, 0, 6}, '{0, 0, 1, 2, 1, 3, 2, 3}, 0, 512, 512);
    // the second training runs while 60 words wait in the FIFO, so its RE cycles pause
    page_read(0, 1, 480, 19);
    while (words_delivered(0, delivered_bytes[0]) < rd_words[0].size())
      @(negedge core_clk);
    retrain(0, '{4, 5, 7, 1, 0, 2, 3, 6}, '{3, 2, 3, 1, 0, 2, 1, 0}, 1, 1024, 516);
    retrain(0, '{6, 2, 3, 5, 7, 1, 4, 0}, '{1, 0, 2, 3, 2, 0, 3, 1}, 1, 512, 522);

    // three more trainings of every port, each quarter skew one further, so that every
    // lane is trained to every phase. the phase bursts carry sparse ones, which leave each
    // boundary few edges, and ordinary data follows each training
    for (int round = 1; round < 4; round++) begin
      for (int p = 0; p < P; p++) begin
        skew_jitter[p] = 0;
        for (int l = 0; l < LANES; l++) begin
          skew_early[p][l] = early[(3 * l + p + round) % LANES];
          skew_quarter[p][l] = (first_quarter[p][l] + round) % 4;
        end
      end

      // a lane three quarters late with no whole UI early is beyond the slip range. keep
      // every lane within it, so that no fail bit carries over from one training to the next
      for (int p = 0; p < P; p++)
        for (int l = 0; l < LANES; l++)
          if (skew_early[p][l] == 0 && skew_quarter[p][l] == 3)
            skew_early[p][l] = 7;
      for (int p = 0; p < P; p++) begin
        automatic int q = p;
        jobs_open++;
        fork
          begin
            train_port(q, 512, 512, MODE_SPARSE);
            mode[q] = MODE_DATA;
            page_read(q, q % 2, 512, 30 + q);
            drain(q);
            jobs_open--;
          end
        join_none
      end
      join_jobs();
    end
    for (int p = 0; p < P; p++)
      wait_port_idle(p);
  endtask

  // new skew at the die, training, then ordinary data through the trained lanes
  task automatic retrain(int p, int early[LANES], int quarter[LANES], bit jitter, int phase_bytes, int slip_bytes);
    for (int l = 0; l < LANES; l++) begin
      skew_early[p][l] = early[l];
      skew_quarter[p][l] = quarter[l];
    end
    skew_jitter[p] = jitter;
    train_port(p, phase_bytes, slip_bytes);
    mode[p] = MODE_DATA;
    page_read(p, 1, 2048, 20 + phase_bytes);
    drain(p);
    wait_port_idle(p);
  endtask

  // every bin that the die has seen driven, and its neighbours, against the die's own record
  task automatic expect_hist(int p);
    logic [31:0] v;
    longint total;
    total = 0;
    for (int b = 0; b < 64; b++) begin
      if (hist_die[p][b] == 0 && (b == 0 || hist_die[p][b - 1] == 0) && (b == 63 || hist_die[p][b + 1] == 0))
        continue;
      port_write(p, R_HIST_INDEX, b);
      read_ok(port_addr(p, R_HIST_DATA), v);
      total += longint'(signed'(v));
      checks++;
      if (longint'(signed'(v)) != hist_die[p][b])
        mismatch($sformatf("histogram bin %0d of port %0d", b, p), $sformatf("%0d", hist_die[p][b]),
                 $sformatf("%0d", signed'(v)));
    end
    check_eq($sformatf("histogram total of port %0d", p), duty_total[p], total);
  endtask

  // codes driven by a loop whose die error does not depend on the code
  task automatic expect_trajectory(int p, int error, int start_code);
    int code;
    int window;
    int move;
    int expected[$];
    logic [31:0] v;
    window = 16 * loop_ctrl[p][15:8];
    code = start_code;
    expected.push_back(code);
    // a window that ends with the burst moves the trim after the die's last sample
    for (longint left = duty_clocks[p]; left >= window; left -= window) begin
      move = -((window * error) >>> loop_ctrl[p][7:4]);
      move = move > 4 ? 4 : move < -4 ? -4 : move;
      code = code + move > 63 ? 63 : code + move < 0 ? 0 : code + move;
      if (code != expected[$] && left > window)
        expected.push_back(code);
    end
    check_eq($sformatf("trim codes driven on port %0d", p), expected.size(), duty_codes[p].size());
    foreach (expected[i])
      if (i < duty_codes[p].size())
        check_eq($sformatf("trim code %0d driven on port %0d", i, p), expected[i], duty_codes[p][i]);
    read_ok(port_addr(p, R_TRIM), v);
    check_eq($sformatf("driven trim of port %0d", p), code, loop_ctrl[p][1] ? v[5:0] : v[13:8]);
  endtask

  // register reads of the loop on every port while bursts run
  bit duty_reads_on;

  task automatic duty_reads();
    logic [31:0] v;
    int code;
    int p;
    p = 0;
    while (duty_reads_on) begin
      read_ok(port_addr(p, R_TRIM), v);
      code = loop_ctrl[p][1] ? v[5:0] : v[13:8];
      if (duty_clocks[p] > 0 && loop_ctrl[p][0])
        check_true($sformatf("TRIM of port %0d reads a code in use", p),
                   code >= duty_code_min[p] - 4 && code <= duty_code_max[p] + 4,
                   $sformatf("0x%04h outside %0d to %0d", v, duty_code_min[p], duty_code_max[p]));
      read_ok(port_addr(p, R_HIST_DATA), v);
      p = (p + 3) % P;
    end
  endtask

  task automatic run_duty_loop();
    logic [31:0] v;
    int start_code[P];
    int settle[P];

    watchdog_ns = 150000.0;

    // every port at once against a constant error: saturation at 63 or at 0, or steps
    // of two, on either trim, with its own start code, shift and window
    for (int p = 0; p < P; p++) begin
      int target;
      int shift;
      int window;
      int source;
      source = settings_of(p);
      target = (source / 2) % 2;
      window = 1 + source % 3;
      shift = source < 4 ? 6 + window : source;
      start_code[p] = 16 + 4 * source;
      duty_centre[p] = source % 2 ? 1000 : -1000;
      if (target)
        port_write(p, R_TRIM, {18'd0, 6'(63 - start_code[p]), 2'd0, 6'(start_code[p])});
      else
        port_write(p, R_TRIM, {18'd0, 6'(start_code[p]), 2'd0, 6'(63 - start_code[p])});
      port_write(p, R_LOOP_CTRL, {16'd0, 8'(window), 4'(shift), 2'd0, 1'(target), 1'b1});
      page_read(p, p % 2, 1024, 1);
    end
    duty_reads_on = 1;
    jobs_open++;
    fork
      begin
        duty_reads();
        jobs_open--;
      end
    join_none
    for (int p = 0; p < P; p++) begin
      automatic int q = p;
      jobs_open++;
      fork
        begin
          drain(q);
          wait_port_idle(q);
          jobs_open--;
        end
      join_none
    end
    for (int p = 0; p < P; p++)
      while (duty_clocks[p] < 256 || !all_sent(p) || words_left(p) > 0)
        @(negedge core_clk);
    duty_reads_on = 0;
    join_jobs();
    for (int p = 0; p < P; p++) begin
      check_eq($sformatf("die clocks of returned data on port %0d", p), 256, duty_clocks[p]);
      expect_trajectory(p, settings_of(p) % 2 ? -16 : 16, start_code[p]);
      read_ok(port_addr(p, R_TRIM), v);
      check_eq($sformatf("trim of port %0d that the loop does not drive", p), 63 - start_code[p],
               loop_ctrl[p][1] ? v[13:8] : v[5:0]);
      expect_hist(p);
    end
    for (int p = 0; p < P; p++) begin
      port_write(p, R_LOOP_CTRL, loop_ctrl[p] & 32'hFFFF_FFFE);
      expect_port(p, R_TRIM);
    end

    // a live loop stepping every window on every port, each settling at its own code
    for (int p = 0; p < P; p++) begin
      int fixed;
      fixed = 24 + 3 * p;
      settle[p] = 30 + 2 * p;
      duty_centre[p] = fixed + settle[p];
      if (p % 2)
        port_write(p, R_TRIM, {18'd0, 6'(fixed), 2'd0, 6'(20 + 5 * p)});
      else
        port_write(p, R_TRIM, {18'd0, 6'(20 + 5 * p), 2'd0, 6'(fixed)});
      port_write(p, R_LOOP_CTRL, {16'd0, 8'd1, 4'd2, 2'd0, 1'(p % 2), 1'b1});
      first_re_ns[p] = -1.0;
      burst_end_ns[p] = 1.0e9;
      page_read(p, 1 - p % 2, 4096, 2);

      // a LOOP_CTRL write that keeps the target is not held by the burst
      while (first_re_ns[p] < 0.0)
        @(negedge core_clk);
      port_write(p, R_LOOP_CTRL, loop_ctrl[p]);
      check_true($sformatf("LOOP_CTRL write to port %0d with its target kept, answered during the burst", p),
                 apb_ready_ns < burst_end_ns[p],
                 $sformatf("PREADY at %0.1f ns, last byte at %0.1f ns", apb_ready_ns, burst_end_ns[p]));
    end
    duty_reads_on = 1;
    jobs_open++;
    fork
      begin
        duty_reads();
        jobs_open--;
      end
    join_none
    for (int p = 0; p < P; p++) begin
      automatic int q = p;
      jobs_open++;
      fork
        begin
          drain(q);
          wait_port_idle(q);
          jobs_open--;
        end
      join_none
    end
    for (int p = 0; p < P; p++)
      while (first_re_ns[p] < 0.0 || $realtime < burst_end_ns[p] || words_left(p) > 0)
        @(negedge core_clk);
    duty_reads_on = 0;
    join_jobs();
    for (int p = 0; p < P; p++) begin
      read_ok(port_addr(p, R_TRIM), v);
      check_true($sformatf("driven trim of port %0d settles at its duty centre", p),
                 (p % 2 ? v[5:0] : v[13:8]) >= settle[p] - 6 && (p % 2 ? v[5:0] : v[13:8]) <= settle[p] + 4,
                 $sformatf("0x%04h, centre %0d", v, settle[p]));
      expect_hist(p);
      port_write(p, R_LOOP_CTRL, loop_ctrl[p] & 32'hFFFF_FFFE);
      expect_port(p, R_TRIM);
    end

    // a LOOP_CTRL write that changes the target during a burst is held until the port is idle
    for (int p = 0; p < P; p++) begin
      held_write_during_read(p, R_LOOP_CTRL, loop_ctrl[p] ^ 32'h2, 1024);
      expect_port(p, R_TRIM);
    end
  endtask

  // entries to both dies, a write turn and pops of each port that this derivative does not have
  task automatic absent_port_accesses(int seed);
    for (int p = P; p < 8; p++) begin
      ca_entry(p, 0, K_CMD, 8'h70, 0);
      ca_entry(p, 1, K_READ, 512, 0);
      write_turn(p, 3 + p, seed + p, 0);
      pop_turn(p, 3, 0);
    end
  endtask

  // STATUS cleared while pops without credit set the same bit. a pop later than the APB
  // crossing and W1C_PATH core cycles of its own path after the clear's PREADY must leave
  // the bit set, and one before its PSEL must not. either is allowed in between
  localparam real W1C_CROSSING_NS = 3 * APB_PERIOD_NS;
  localparam int W1C_PATH = 10;

  task automatic w1c_race(int p);
    real offsets[$];
    real event_ns;
    real clear_start_ns;
    real clear_done_ns;
    real read_start_ns;
    real start_ns;
    int cleared;
    int kept;
    int free_set;
    int free_clear;
    real first_kept;
    logic [31:0] v;

    // offsets from PSEL in ns: every core cycle around the clear, then past PREADY
    for (int o = -4; o < 20; o++)
      offsets.push_back(o * core_period);
    for (int o = 30; o <= 170; o += 10)
      offsets.push_back(o);
    cleared = 0;
    kept = 0;
    free_set = 0;
    free_clear = 0;
    first_kept = 1000;
    @(negedge core_clk);
    while (rd_busy)
      @(negedge core_clk);
    rd_busy = 1;
    foreach (offsets[i]) begin
      // an event well before the clear, then the clear with an event at the offset
      host_rd_pop = 1;
      host_rd_port = 3'(p);
      pop_strict = 0;
      @(negedge core_clk);
      host_rd_pop = 0;
      repeat (20)
        @(negedge core_clk);
      @(negedge apb_clk);
      start_ns = $realtime;
      fork
        write_ok(A_STATUS, 32'(1) << p);
        begin
          #(APB_PERIOD_NS + offsets[i] - 0.25);
          @(negedge core_clk);
          host_rd_pop = 1;
          event_ns = $realtime;
          @(negedge core_clk);
          host_rd_pop = 0;
        end
      join
      clear_start_ns = apb_psel_ns;
      clear_done_ns = apb_ready_ns;
      while ($realtime < start_ns + APB_PERIOD_NS + 200.0)
        @(negedge core_clk);
      read_ok(A_STATUS, v);
      read_start_ns = apb_psel_ns;
      if (event_ns < clear_start_ns) begin
        check_eq($sformatf("POP_NO_CREDIT[%0d] after a clear that began %0.1f ns after the last pop", p,
                           clear_start_ns - event_ns), 0, v[p]);
        cleared++;
      end else if (event_ns >= clear_done_ns + W1C_CROSSING_NS + W1C_PATH * core_period &&
                   event_ns < read_start_ns) begin
        check_eq($sformatf("POP_NO_CREDIT[%0d] set by a pop %0.1f ns after the clear's PREADY", p,
                           event_ns - clear_done_ns), 1, v[p]);
        kept++;
      end else if (v[p]) begin
        free_set++;
        if (offsets[i] < first_kept)
          first_kept = offsets[i];
      end else begin
        free_clear++;
      end
    end
    rd_busy = 0;
    wait_results();
    $display("%0.3f ns W1C race on POP_NO_CREDIT[%0d]: %0d cleared, %0d kept, %0d near the clear (%0d set, from %0.1f ns after PSEL)",
             $realtime, p, cleared, kept, free_set + free_clear, free_set, first_kept);
    check_true("W1C race cases before the clear and after the margin", cleared > 0 && kept > 0,
               $sformatf("%0d and %0d", cleared, kept));

    // events stopped, one more clear
    write_ok(A_STATUS, 32'(1) << p);
    read_ok(A_STATUS, v);
    check_eq($sformatf("POP_NO_CREDIT[%0d] after the last clear", p), 0, v[p]);
    expect_top(A_STATUS);
  endtask

  task automatic run_registers();
    localparam int BUSY = P / 2;
    logic [31:0] v;
    int indices[18] = '{0, 1, 2, 3, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21};
    int rw[7] = '{2, 3, 16, 17, 18, 20, 22};
    logic [31:0] pattern;

    watchdog_ns = 150000.0;

    // top registers
    expect_top(A_ID);
    expect_top(A_CTRL);
    expect_top(A_STATUS);
    expect_top(A_IRQ_EN);
    expect_top(A_RD_TURN);
    expect_top(A_ZQ_CTRL);
    expect_top(A_ZQ_STATUS);
    read_ok(A_PORT_STATE, v);
    check_eq("PORT_STATE after reset", {2{8'((1 << P) - 1)}}, v);
    write_ok(A_CTRL, 3);
    expect_top(A_CTRL);
    write_ok(A_CTRL, 12);
    expect_top(A_CTRL);
    page_read(0, 0, 256, 1);
    drain(0);
    write_ok(A_CTRL, 9);
    write_ok(A_RD_TURN, 32'h0000_5028);
    expect_top(A_RD_TURN);
    write_ok(A_RD_TURN, 32'h0000_4031);
    write_ok(A_ZQ_CTRL, 32'h0000_3A52);
    expect_top(A_ZQ_CTRL);
    write_ok(A_ZQ_CTRL, 32'h0000_0040);

    // interrupt from a pop without credit
    pop_turn(2, 1, 0);
    wait_results();
    expect_top(A_STATUS);
    check_eq("host_irq with IRQ_EN clear", 0, host_irq);
    write_ok(A_IRQ_EN, 32'h0000_0004);
    repeat (4)
      @(negedge core_clk);
    check_eq("host_irq with POP_NO_CREDIT[2] enabled", 1, host_irq);
    write_ok(A_STATUS, 32'h0000_0004);
    repeat (4)
      @(negedge core_clk);
    check_eq("host_irq after the W1C", 0, host_irq);
    write_ok(A_IRQ_EN, 0);

    // clears that meet their own bit's events
    w1c_race(2);

    // a full command FIFO refuses entries
    for (int i = 0; i < 24; i++)
      ca_entry(BUSY, i % 2, K_CMD, 8'h70, 0);
    check_true("entries refused by a full command FIFO", ca_refused_count[BUSY] > 0,
               $sformatf("%0d", ca_refused_count[BUSY]));
    wait_port_idle(BUSY);
    expect_top(A_STATUS);
    write_ok(A_STATUS, 32'h00FF_FFFF);

    // host accesses to the ports that this derivative does not have are refused, and no
    // other port's entries, banks, credits or data change
    if (P < 8) begin
      // words of a write turn to port 0 alternate with words to the missing ports
      @(negedge core_clk);
      while (!host_wr_ready[0])
        @(negedge core_clk);
      for (int w = 0; w < 2 * 64; w++) begin
        host_wr_valid = 1;
        host_wr_port = 3'(w % 2 ? P + (w / 2) % (8 - P) : 0);
        host_wr_data = {mix(8, w, 1), mix(8, w, 2)};
        host_wr_last = w >= 2 * 64 - 2;
        @(negedge core_clk);
      end
      host_wr_valid = 0;
      host_wr_last = 0;
      page_program(0, 1, 8 * 64, 90);

      // entries, turns and pops to the missing ports between those of every port
      for (int p = 0; p < P; p++) begin
        automatic int q = p;
        jobs_open++;
        fork
          begin
            write_turn(q, 64, 500 + q);
            page_program(q, q % 2, 512, 80 + q);
            page_read(q, 1 - q % 2, 1024, 81 + q);
            drain(q);
            wait_port_idle(q);
            jobs_open--;
          end
        join_none
      end
      jobs_open++;
      fork
        begin
          for (int round = 0; round < 4; round++) begin
            absent_port_accesses(700 + 10 * round);
            repeat (100)
              @(negedge core_clk);
          end
          jobs_open--;
        end
      join_none
      join_jobs();
      wait_results();
      wait_port_idle(0);
      check_eq("entries refused to the missing ports", 4 * 2 * (8 - P), absent_entries);
      check_eq("pops answered with host_rd_err on the missing ports", 4 * 3 * (8 - P), absent_pops);
      check_eq("write words discarded on the missing ports", 64 + 4 * (3 * (8 - P) + (8 - P) * (P + 7) / 2),
               absent_words);
      for (int p = 0; p < P; p++) begin
        check_eq($sformatf("die entries left on port %0d", p), 0, die_q[p].size());
        check_eq($sformatf("write bytes left for port %0d", p), 0, wr_bytes[p].size());
        check_eq($sformatf("read words left on port %0d", p), 0, words_left(p));
      end
      read_ok(A_PORT_STATE, v);
      check_eq("PORT_STATE with the missing ports", {2{8'((1 << P) - 1)}}, v);
      expect_top(A_STATUS);
      write_ok(A_STATUS, 32'h00FF_FFFF);
      expect_top(A_STATUS);
    end

    // every partition: reset values, writable fields, holes
    for (int p = 0; p < P; p++) begin
      foreach (indices[i])
        expect_port(p, indices[i]);
      expect_port(p, R_SEQ_TIMING0);
      expect_port(p, R_SEQ_TIMING1);
      foreach (rw[i]) begin
        pattern = mix(p, rw[i], 3);
        if (rw[i] == R_LOOP_CTRL)
          pattern[0] = 0;
        port_write(p, rw[i], pattern);
        expect_port(p, rw[i]);
      end
      port_write(p, R_SEQ_TIMING0, 32'hFFFF_FFFF);
      expect_port(p, R_SEQ_TIMING0);
      port_write(p, R_SEQ_TIMING0, 32'h0);
      expect_port(p, R_SEQ_TIMING0);
      port_write(p, R_SEQ_TIMING1, 32'h1F);
      expect_port(p, R_SEQ_TIMING1);
      port_write(p, R_SEQ_TIMING1, 32'h15 ^ p);
      expect_port(p, R_SEQ_TIMING1);
      port_write(p, R_SEQ_TIMING1, 32'h0A ^ p);
      expect_port(p, R_SEQ_TIMING1);
      port_write(p, R_DSK_PHASE, 0);
      port_write(p, R_DSK_SLIP, 0);
      port_write(p, R_LOOP_CTRL, 32'h1040);
      port_write(p, R_TRIM, 32'h2020);
      port_write(p, R_SEQ_CTRL, 0);
      port_write(p, R_SEQ_TIMING0, 32'h041E_1E0F);
      port_write(p, R_SEQ_TIMING1, 8);
      expect_error(0, port_addr(p, 5));
      expect_error(1, port_addr(p, 24));
      expect_error(0, port_addr(p, 31));
    end
    expect_error(0, 12'h0FC);
    expect_error(0, 12'h200);
    expect_error(0, 12'h800);
    expect_error(1, 12'hC04);
    expect_error(0, 12'hFFC);

    // counters moving under a fast error stream
    mode[BUSY] = MODE_PRBS;
    density[BUSY] = 3;
    port_write(BUSY, R_DSK_CTRL, 2);
    first_re_ns[BUSY] = -1.0;
    burst_end_ns[BUSY] = 1.0e9;
    page_read(BUSY, 0, 8192, 2);
    fork
      drain(BUSY);
      begin
        int last;
        last = 0;
        while (first_re_ns[BUSY] < 0.0 || $realtime < burst_end_ns[BUSY]) begin
          read_ok(port_addr(BUSY, R_DSK_ERR0 + 2), v);
          check_true($sformatf("DSK_ERR2 of port %0d never falls", BUSY), v >= last,
                     $sformatf("0x%0h after 0x%0h", v, last));
          check_true($sformatf("DSK_ERR2 of port %0d within the injected errors", BUSY), v <= err_count[BUSY][2],
                     $sformatf("0x%0h over 0x%0h", v, err_count[BUSY][2]));
          last = v;
        end
      end
    join
    wait_port_idle(BUSY);
    for (int l = 0; l < LANES; l++)
      expect_port(BUSY, R_DSK_ERR0 + l);

    // TRIM written while read data returns, with the loop off: each write moves the current
    // bin in mid-burst, and every bin must still hold exactly the errors of its own code
    for (int p = 0; p < P; p++) begin
      first_re_ns[p] = -1.0;
      burst_end_ns[p] = 1.0e9;
      page_read(p, p % 2, 2048, 95);
      while (first_re_ns[p] < 0.0)
        @(negedge core_clk);
      fork
        drain(p);
        for (int i = 0; i < 3; i++) begin
          repeat (30)
            @(negedge core_clk);
          port_write(p, R_TRIM, {18'd0, 6'(20 + 9 * i + p), 2'd0, 6'd32});
          check_true($sformatf("TRIM write %0d to port %0d answered while its read returns", i, p),
                     apb_ready_ns < burst_end_ns[p],
                     $sformatf("PREADY at %0.1f ns, last byte at %0.1f ns", apb_ready_ns, burst_end_ns[p]));
        end
      join
      wait_port_idle(p);
      expect_hist(p);
      port_write(p, R_TRIM, 32'h2020);
    end

    // register pages of the ports that this derivative does not have: every access fails,
    // a read returns zero, and no port's registers change, its error counters included
    if (P < 8) begin
      for (int p = P; p < 8; p++) begin
        foreach (indices[i])
          expect_error(0, port_addr(p, indices[i]));
        foreach (rw[i])
          expect_error(1, port_addr(p, rw[i]));
        expect_error(1, port_addr(p, R_DSK_CTRL));
        expect_error(1, port_addr(p, R_DSK_ERR_CLEAR));
        expect_error(1, port_addr(p, R_SEQ_TIMING1));
      end
      for (int p = 0; p < P; p++) begin
        foreach (indices[i])
          expect_port(p, indices[i]);
        expect_port(p, R_SEQ_TIMING0);
        expect_port(p, R_SEQ_TIMING1);
      end
      expect_top(A_STATUS);
    end

    // ready/busy reaches the host
    rb_n[BUSY + 1][1] = 0;
    rb_n[2][0] = 0;
    repeat (core_cycles(20.0))
      @(negedge core_clk);
    for (int d = 0; d < 2 * P; d++)
      check_eq($sformatf("host_rb_n[%0d]", d), rb_n[d / 2][d % 2], host_rb_n[d]);
    rb_n[BUSY + 1][1] = 1;
    rb_n[2][0] = 1;
    repeat (core_cycles(20.0))
      @(negedge core_clk);
    check_eq("host_rb_n all ready", {2 * P{1'b1}}, host_rb_n);
  endtask

  // an APB access with a reset asserted some time into it
  bit apb_done;
  real apb_done_ns;
  logic [31:0] apb_data;
  bit apb_err;

  task automatic apb_read_background(int addr);
    apb_done = 0;
    apb_read_start_ns = $realtime;
    apb_access(0, addr, 0, apb_data, apb_err, 2000);
    apb_done = 1;
    apb_done_ns = $realtime;
  endtask

  // host inputs in every cycle while ports are down: an entry, a pop and a one-word turn, each
  // to a port of its own, or all to one port, so that every one is refused or ignored
  task automatic host_inputs(int cycles, int target = -1);
    for (int n = 0; n < cycles; n++) begin
      host_ca_valid = 1;
      host_ca_die = 4'(target >= 0 ? 2 * target + n % 2 : (2 * n + n / P) % (2 * P));
      host_ca_type = K_CMD;
      host_ca_data = 16'h70;
      host_rd_pop = 1;
      host_rd_port = 3'(target >= 0 ? target : (n + 1) % P);
      host_wr_valid = 1;
      host_wr_port = 3'(target >= 0 ? target : (n + 2) % P);
      host_wr_data = {32'(n), 32'hA5A5_0000};
      host_wr_last = 1;
      @(negedge core_clk);
    end
    host_ca_valid = 0;
    host_ca_data = 0;
    host_rd_pop = 0;
    host_wr_valid = 0;
    host_wr_last = 0;
  endtask

  task automatic set_busy_dies(bit busy);
    rb_n[0][1] = !busy;
    rb_n[P - 1][0] = !busy;
    rb_n[P / 2][1] = !busy;
    repeat (20)
      @(negedge core_clk);
  endtask

  // an entry in the first cycle that port p shows up after a reset, which the die must see
  task automatic entry_when_up(int p);
    while (host_ca_ready[p] !== 1'b1)
      @(negedge core_clk);
    ca_busy = 1;
    host_ca_valid = 1;
    host_ca_die = 4'(2 * p);
    host_ca_type = K_CMD;
    host_ca_data = 16'h70;
    @(negedge core_clk);
    host_ca_valid = 0;
    host_ca_data = 0;
    ca_busy = 0;
  endtask

  // core reset alone, asserted phase_ns after a falling edge of core_clk, with host inputs
  // around the release and a register access that the reset meets apb_offset_ns after PSEL
  task automatic core_reset_alone(real phase_ns, real hold_ns, bit busy, real apb_offset_ns);
    int judged;
    judged = resets_judged[0];
    if (busy)
      set_busy_dies(1);
    fork
      if (apb_offset_ns >= 0.0)
        apb_read_background(port_addr(P - 1, R_HIST_DATA));
      begin
        if (apb_offset_ns >= 0.0) begin
          @(posedge apb_psel);
          #(apb_offset_ns);
        end
        @(negedge core_clk);
        #(phase_ns);
        core_rst_n = 0;
        core_assert_cyc = cyc;
        core_reset();
        fork
          host_inputs(int'(hold_ns / core_period) - 2);
        join_none
        #(hold_ns);
        core_rst_n = 1;
        core_release_cyc = cyc;
        @(negedge core_clk);
        host_inputs(6);
      end
    join
    entry_when_up(0);
    entry_when_up(P - 1);
    wait_all_up();
    if (busy)
      set_busy_dies(0);
    check_true("core reset alone judged at the host pins", resets_judged[0] > judged);
    write_ok(A_STATUS, 32'h00FF_FFFF);
  endtask

  // an APB access whose access phase starts at edge Q + offset of a core reset, Q being the
  // second rising apb_clk edge after the pin rises; up to Q + 1 it ends with PSLVERR, after it normally
  task automatic core_reset_apb_start(int offset, real hold_ns);
    real rise_ns;
    real start_ns;
    logic [31:0] v;
    bit err;
    while (apb_busy)
      @(negedge apb_clk);
    apb_busy = 1;
    @(negedge core_clk);
    #(0.37);
    core_rst_n = 0;
    core_assert_cyc = cyc;
    core_reset();
    rise_ns = $realtime + hold_ns;
    apb_psel = 1;
    apb_pwrite = 0;
    apb_paddr = 12'(port_addr(P - 2, R_TRIM));

    // rising apb_clk edges lie at 5 ns + 10 ns n, and PENABLE is raised half a cycle ahead
    start_ns = APB_PERIOD_NS / 2.0 + APB_PERIOD_NS * ($ceil((rise_ns - APB_PERIOD_NS / 2.0) / APB_PERIOD_NS) + 1 +
               offset);
    fork
      begin
        #(hold_ns);
        core_rst_n = 1;
        core_release_cyc = cyc;
      end
      begin
        #(start_ns - APB_PERIOD_NS / 2.0 - $realtime);
        apb_penable = 1;
        while (apb_pready !== 1'b1)
          @(negedge apb_clk);
        v = apb_prdata;
        err = apb_pslverr;
        @(negedge apb_clk);
        apb_psel = 0;
        apb_penable = 0;
      end
    join
    apb_busy = 0;
    if (offset <= 1) begin
      check_eq($sformatf("PSLVERR of an access started at Q + (%0d) of a core reset", offset), 1, err);
      check_eq($sformatf("read data of an access started at Q + (%0d) of a core reset", offset), 0, v);
    end else begin
      check_eq($sformatf("PSLVERR of an access started at Q + (%0d) of a core reset", offset), 0, err);
      check_eq($sformatf("TRIM read started at Q + (%0d) of a core reset", offset), port_reg_value(P - 2, R_TRIM), v);
    end
    wait_all_up();
  endtask

  // APB reset alone phase_ns into an access; a held access completes after the release
  task automatic apb_reset_alone(real phase_ns, bit hold);
    int judged;
    logic [31:0] v;
    bit err;
    int n;
    judged = resets_judged[2];
    while (apb_busy)
      @(negedge apb_clk);
    apb_busy = 1;
    @(negedge apb_clk);
    apb_psel = 1;
    apb_pwrite = 0;
    apb_paddr = 12'(port_addr(1, R_TRIM));
    @(negedge apb_clk);
    apb_penable = 1;
    #(phase_ns);
    apb_rst_n = 0;
    if (!hold) begin
      apb_psel = 0;
      apb_penable = 0;
    end
    #(APB_RESET_NS + phase_ns / 3.0);
    apb_rst_n = 1;
    if (hold) begin
      n = 0;
      while (apb_pready !== 1'b1 && n < 40) begin
        @(negedge apb_clk);
        n++;
      end
      v = apb_prdata;
      err = apb_pslverr;
      check_true("access held across an APB reset completes", n >= 4 && n < 40,
                 $sformatf("%0d APB cycles after the release", n));
      check_eq("PSLVERR of an access held across an APB reset", 0, err);
      check_eq("TRIM read held across an APB reset", port_reg_value(1, R_TRIM), v);
      @(negedge apb_clk);
      apb_psel = 0;
      apb_penable = 0;
    end
    apb_busy = 0;
    repeat (4)
      @(negedge apb_clk);
    check_true("APB reset alone judged", resets_judged[2] > judged);
  endtask

  // port reset alone, asserted phase_ns after a falling edge of core_clk, with host inputs
  // during it and the first entry in the cycle after it ends
  task automatic port_reset_alone(int p, real phase_ns, bit busy);
    int judged;
    judged = resets_judged[1];
    if (busy)
      set_busy_dies(1);
    @(negedge core_clk);
    #(phase_ns);
    fork
      port_reset_pulse(p, PORT_RESET_NS + phase_ns);
      begin
        logic [31:0] v;

        host_inputs(30, p);
        read_ok(A_PORT_STATE, v);
        check_eq($sformatf("PORT_STATE.up of port %0d in its reset", p), 0, v[p]);
      end
    join
    entry_when_up(p);
    wait_up(p, port_release_ns[p]);
    if (busy)
      set_busy_dies(0);
    check_true($sformatf("reset of port %0d alone judged", p), resets_judged[1] > judged);
    write_ok(A_STATUS, 32'h00FF_FFFF);
  endtask

  // a port reset in a read burst while the port shows every ready: the entries, first write words
  // and pops sampled at edges A to A + 2 are refused or find no credit
  task automatic port_reset_in_burst(int p);
    int judged;

    judged = resets_judged[1];
    page_read(p, 0, 1024, 12);
    @(negedge core_clk);
    while ({host_ca_ready[p], host_wr_ready[p], host_rd_ready[p]} !== 3'b111)
      @(negedge core_clk);
    ca_busy = 1;
    wr_busy = 1;
    rd_busy = 1;
    #(0.3);
    fork
      port_reset_pulse(p, PORT_RESET_NS);
      begin
        for (int n = 0; n < 3; n++) begin
          host_ca_valid = 1;
          host_ca_die = 4'(2 * p + n % 2);
          host_ca_type = K_CMD;
          host_ca_data = 16'h70;
          host_wr_valid = 1;
          host_wr_port = 3'(p);
          host_wr_data = {32'(n), 32'h5A5A_0000};
          host_wr_last = 1;
          host_rd_pop = 1;
          host_rd_port = 3'(p);
          @(negedge core_clk);
        end
        host_ca_valid = 0;
        host_ca_data = 0;
        host_wr_valid = 0;
        host_wr_last = 0;
        host_rd_pop = 0;
      end
    join
    ca_busy = 0;
    wr_busy = 0;
    rd_busy = 0;
    wait_up(p, port_release_ns[p]);
    check_true($sformatf("reset of port %0d in a read burst judged", p), resets_judged[1] > judged);
    expect_top(A_STATUS);
    write_ok(A_STATUS, 32'h00FF_FFFF);
    page_read(p, 0, 256, 13);
    drain(p);
  endtask

  task automatic run_reset_core();
    logic [31:0] v;
    bit err;
    real release_ns;

    watchdog_ns = 120000.0;

    // mid-read, with words of a short burst waiting in every other port's FIFO
    for (int p = 0; p < P; p++)
      if (p != 1)
        page_read(p, 0, 256, 9);
    port_write(1, R_TRIM, 32'h1A25);
    page_read(1, 0, 8192, 1);
    @(negedge core_clk);
    while (!host_rd_ready[1])
      @(negedge core_clk);
    pop_turn(1, turn_limit(ready_words), 1);
    fork
      pop_turn(1, 30, 0);
      begin
        repeat (20)
          @(negedge core_clk);
        core_reset_pulse(CORE_RESET_NS);
      end
    join

    // first cycle after the pin release: entry, pop and write word
    host_ca_valid = 1;
    host_ca_die = 0;
    host_ca_type = K_CMD;
    host_ca_data = 8'hFF;
    host_rd_pop = 1;
    host_rd_port = 1;
    host_wr_valid = 1;
    host_wr_port = 2;
    host_wr_data = 64'hDEAD_BEEF_0BAD_F00D;
    host_wr_last = 1;
    @(negedge core_clk);
    host_ca_valid = 0;
    host_rd_pop = 0;
    host_wr_valid = 0;
    host_wr_last = 0;
    release_ns = $realtime;
    for (int p = 0; p < P; p++)
      wait_up(p, release_ns);
    wait_all_up();
    expect_top(A_CTRL);
    expect_top(A_RD_TURN);
    expect_port(1, R_TRIM);
    page_read(1, 0, 1024, 2);
    drain(1);

    // the core reset emptied every FIFO, so the next burst's words come first
    for (int p = 0; p < P; p++)
      if (p != 1) begin
        page_read(p, 1, 256, 10);
        drain(p);
      end
    write_turn(2, 64, 3);
    page_program(2, 0, 512, 3);
    wait_port_idle(2);

    // mid-program
    write_turn(3, BANK_WORDS, 4);
    page_program(3, 1, 8 * BANK_WORDS, 4);
    while (bytes_written[3] < 600)
      @(negedge core_clk);
    core_reset_pulse(CORE_RESET_NS);
    release_ns = $realtime;
    wait_all_up();
    check_eq("host_wr_ready[3] after the core reset", 1, host_wr_ready[3]);
    write_turn(3, 128, 5);
    page_program(3, 1, 1024, 5);
    wait_port_idle(3);

    // mid-read with the longest return time: bytes of RE cycles sent before the
    // reset come back after it ends and must not reach the next read
    port_write(2, R_SEQ_TIMING1, 31);
    first_re_ns[2] = -1.0;
    page_read(2, 1, 4096, 7);
    while (first_re_ns[2] < 0.0)
      @(negedge core_clk);
    repeat (core_cycles(30.0))
      @(negedge core_clk);
    core_reset_pulse(CORE_RESET_NS);
    wait_all_up();
    page_read(2, 1, 1024, 8);
    drain(2);
    wait_port_idle(2);
    check_eq("die entries left on port 2 after the core reset", 0, die_q[2].size());
    port_write(2, R_SEQ_TIMING1, 8);

    // mid-register-access: a held transfer ends with PSLVERR
    fork
      apb_read_background(port_addr(P - 2, R_HIST_DATA));
      begin
        #25.0;
        core_reset_pulse(CORE_RESET_NS);
      end
    join
    check_eq("PSLVERR of an access held across a core reset", 1, apb_err);
    check_eq("read data of an access ended by a core reset", 0, apb_data);
    wait_all_up();

    // an access that starts in the first APB cycle after the core pin release
    fork
      core_reset_pulse(CORE_RESET_NS);
      begin
        @(posedge core_rst_n);
        apb_access(0, port_addr(1, R_TRIM), 0, v, err, 2000);
        if (!err)
          check_eq("TRIM read right after the core reset", port_reg_value(1, R_TRIM), v);
      end
    join
    wait_all_up();
    expect_port(1, R_TRIM);

    // APB reset alone, mid-access, with a read stream running
    page_read(0, 0, 4096, 6);
    fork
      drain(0);
      begin
        @(negedge apb_clk);
        apb_psel = 1;
        apb_pwrite = 0;
        apb_paddr = port_addr(1, R_TRIM);
        @(negedge apb_clk);
        apb_penable = 1;
        #15.0;
        apb_rst_n = 0;
        repeat (4) begin
          @(negedge apb_clk);
          check_eq("PREADY during the APB reset", 0, apb_pready);
        end
        apb_rst_n = 1;
        apb_psel = 0;
        apb_penable = 0;
        apb_access(0, port_addr(1, R_TRIM), 0, v, err, 2000);
        check_true("APB access after the APB reset waits three cycles", apb_cycles >= 3,
                   $sformatf("%0d cycles", apb_cycles));
        check_eq("PSLVERR after the APB reset", 0, err);
        check_eq("TRIM after the APB reset", port_reg_value(1, R_TRIM), v);
      end
    join
    expect_top(A_CTRL);

    // each core reset alone from idle, with dies ready and busy, at several phases, and met by a register access
    core_reset_alone(0.13, CORE_RESET_NS, 0, -1.0);
    core_reset_alone(0.61 * core_period, CORE_RESET_NS + 0.29, 1, -1.0);
    core_reset_alone(0.29, CORE_RESET_NS + 0.77 * core_period, 1, 13.3);
    core_reset_alone(0.83 * core_period, CORE_RESET_NS + 0.41, 0, 41.7);
  endtask

  task automatic run_reset_port();
    localparam int WRITER = P / 2;
    localparam int TARGET = P / 2 + 1;
    logic [31:0] v;
    bit err;
    bit busy_seen;

    watchdog_ns = 120000.0;

    // mid-read on port 3 with port 0 streaming beside it
    port_write(3, R_LOOP_CTRL, 32'h2250);
    port_write(3, R_TRIM, 32'h0A0A);
    page_read(3, 0, 8192, 1);
    page_read(0, 0, 8192, 1);
    fork
      drain(0);
      begin
        @(negedge core_clk);
        while (!host_rd_ready[3])
          @(negedge core_clk);
        pop_turn(3, turn_limit(ready_words), 1);
        fork
          pop_turn(3, 40, 0);
          begin
            repeat (20)
              @(negedge core_clk);
            @(posedge dp_clk[3]);
            port_reset_pulse(3, PORT_RESET_NS);
          end
        join
        @(negedge core_clk);
        ca_entry(3, 0, K_CMD, 8'h70, 0);
        pop_turn(3, 1, 0);
        wait_up(3, port_release_ns[3]);
        expect_port(3, R_LOOP_CTRL);
        expect_port(3, R_TRIM);
        page_read(3, 0, 512, 2);
        drain(3);
      end
    join

    // mid-write turn: the rest of the turn is discarded, the port busy until its last word
    fork
      write_turn(WRITER, 200, 3);
      begin
        repeat (50)
          @(negedge core_clk);
        port_reset_pulse(WRITER, PORT_RESET_NS);
        busy_seen = 0;
        while (host_wr_valid) begin
          @(negedge core_clk);
          if (host_wr_ready[WRITER] !== 1'b0 && host_wr_valid)
            busy_seen = 1;
        end
        check_eq($sformatf("host_wr_ready[%0d] before the aborted turn's last word", WRITER), 0, busy_seen);
        $display("%0.3f ns port %0d: aborted turn's last word %0.1f ns after the release, host_ca_ready up %0.1f ns after",
                 $realtime, WRITER, $realtime - port_release_ns[WRITER], up_ns[WRITER] - port_release_ns[WRITER]);
      end
    join
    wait_up(WRITER, port_release_ns[WRITER]);
    expect_top(A_STATUS);
    write_ok(A_STATUS, 32'h00FF_FFFF);
    write_turn(WRITER, 64, 4);
    page_program(WRITER, 0, 512, 4);
    wait_port_idle(WRITER);

    // mid-register-access
    fork
      apb_read_background(port_addr(TARGET, R_HIST_DATA));
      begin
        @(posedge apb_penable);
        #5.0;
        port_reset_pulse(TARGET, PORT_RESET_NS);
      end
    join
    check_eq("PSLVERR of a port register access across its port reset", 1, apb_err);
    wait_up(TARGET, port_release_ns[TARGET]);
    expect_port(TARGET, R_TRIM);
    wait_port_idle(0);

    port_reset_in_burst(1);

    // a near, a far and a middle port reset alone from idle, with dies ready and busy
    port_reset_alone(0, 0.21, 0);
    port_reset_alone(P - 1, 0.67 * core_period, 1);
    port_reset_alone(P / 2, 0.43, 1);
  endtask

  task automatic run_reset_sweep();
    localparam int FAR_EVEN = P - 2;
    localparam int FAR_ODD = P - 1;
    logic [31:0] v;
    bit err;
    real assert_ns;
    real latency_max;
    int first_complete;
    int last_error;

    watchdog_ns = 200000.0;
    port_write(FAR_EVEN, R_TRIM, 32'h1122);

    // longest answer of a plain access, for the port reset sweep
    latency_max = 0.0;
    repeat (4) begin
      apb_read_background(port_addr(FAR_EVEN, R_TRIM));
      if (apb_ready_ns - apb_psel_ns > latency_max)
        latency_max = apb_ready_ns - apb_psel_ns;
    end

    // core reset at its minimum length across a register crossing
    for (int offset = 0; offset < core_cycles(90.0); offset++) begin
      fork
        apb_read_background(port_addr(FAR_EVEN, R_TRIM));
        begin
          @(posedge apb_psel);
          repeat (offset)
            @(posedge core_clk);
          assert_ns = $realtime;
          core_reset_pulse(CORE_RESET_NS);
        end
      join
      // the APB side sees the core reset three apb_clk cycles late, and an answer already there completes
      if (assert_ns < apb_ready_ns && (apb_err || apb_ready_ns - assert_ns > APB_RESET_SEEN_NS))
        check_eq($sformatf("PSLVERR of an access held at a core reset %0d cycles in", offset), 1, apb_err);
      else if (assert_ns < apb_ready_ns)
        check_eq($sformatf("TRIM read completing as a core reset lands %0d cycles in", offset), 32'h1122, apb_data);
      else if (!apb_err)
        check_eq($sformatf("TRIM read before a core reset %0d cycles in", offset), 32'h1122, apb_data);
      wait_all_up();
      apb_access(0, port_addr(FAR_EVEN, R_TRIM), 0, v, err, 200);
      check_eq($sformatf("TRIM read after a core reset %0d cycles into the last access", offset), 32'h1122,
               err ? 32'hFFFF_FFFF : v);

      // a register path that hangs would hold every later access, so the sweep stops there
      if (apb_cycles >= 200)
        break;
    end

    // port reset at its minimum length across the same crossing
    first_complete = -1;
    last_error = -1;
    for (int offset = 0; offset < core_cycles(120.0); offset++) begin
      logic [31:0] trim_value;
      trim_value = port_reg_value(FAR_EVEN, R_TRIM);
      fork
        apb_read_background(port_addr(FAR_EVEN, R_TRIM));
        begin
          @(posedge apb_psel);
          repeat (offset)
            @(posedge core_clk);
          assert_ns = $realtime;
          port_reset_pulse(FAR_EVEN, PORT_RESET_NS);
        end
      join
      // an answer that has left the port completes, a request still there fails
      if (apb_err) begin
        last_error = offset;
        check_eq($sformatf("read data with PSLVERR at a port reset %0d cycles in", offset), 0, apb_data);
        check_true($sformatf("PSLVERR at a port reset %0d cycles in, after a normal answer", offset),
                   assert_ns - apb_psel_ns < latency_max,
                   $sformatf("reset %0.1f ns after PSEL, answer within %0.1f ns", assert_ns - apb_psel_ns, latency_max));
      end else begin
        if (first_complete < 0)
          first_complete = offset;
        check_eq($sformatf("TRIM read across a port reset %0d cycles in", offset), trim_value, apb_data);
        check_true($sformatf("access completed at a port reset %0d cycles in, answer still at the port", offset),
                   assert_ns >= apb_ready_ns - ANSWER_RETURN_NS,
                   $sformatf("reset %0.1f ns before PREADY", apb_ready_ns - assert_ns));
      end
      wait_up(FAR_EVEN, port_release_ns[FAR_EVEN]);
    end
    $display("port reset sweep: PSLVERR up to %0d cycles after PSEL, completed from %0d, answer within %0.1f ns",
             last_error, first_complete, latency_max);
    check_true("port reset sweep reaches both outcomes", last_error >= 0 && first_complete >= 0);
    expect_port(FAR_EVEN, R_TRIM);

    // APB reset at its minimum length in each cycle of an access
    for (int offset = 0; offset < 8; offset++) begin
      @(negedge apb_clk);
      apb_psel = 1;
      apb_pwrite = 0;
      apb_paddr = port_addr(FAR_EVEN, R_TRIM);
      for (int c = 0; c < offset; c++) begin
        @(negedge apb_clk);
        apb_penable = 1;
        if (apb_pready === 1'b1)
          break;
      end
      #1.0;
      apb_rst_n = 0;
      apb_psel = 0;
      apb_penable = 0;
      #(APB_RESET_NS);
      apb_rst_n = 1;
      apb_access(0, port_addr(FAR_EVEN, R_TRIM), 0, v, err, 2000);
      check_eq($sformatf("TRIM read after an APB reset %0d cycles in", offset), port_reg_value(FAR_EVEN, R_TRIM), v);
    end

    // core reset in each cycle of a read crossing
    for (int offset = 0; offset < 10; offset++) begin
      first_re_ns[FAR_ODD] = -1.0;
      page_read(FAR_ODD, 1, 512, offset);
      while (first_re_ns[FAR_ODD] < 0.0)
        @(posedge core_clk);
      repeat (20 + offset)
        @(posedge core_clk);
      core_reset_pulse(CORE_RESET_NS);
      wait_all_up();
      page_read(FAR_ODD, 1, 256, 100 + offset);
      drain(FAR_ODD);
    end

    // every reset at once, each at its minimum
    @(negedge core_clk);
    core_rst_n = 0;
    apb_rst_n = 0;
    dp_rst_n = '0;
    core_assert_cyc = cyc;
    core_reset();
    zq_power_on();
    for (int p = 0; p < P; p++) begin
      port_assert_cyc[p] = cyc;
      port_reset(p);
    end
    #(PORT_RESET_NS);
    dp_rst_n = '1;
    for (int p = 0; p < P; p++)
      port_release_ns[p] = $realtime;
    #(CORE_RESET_NS - PORT_RESET_NS);
    core_rst_n = 1;
    apb_rst_n = 1;
    core_release_cyc = cyc;
    for (int p = 0; p < P; p++)
      wait_up(p, $realtime);
    check_no_x("after every reset");
    expect_top(A_CTRL);
    expect_port(FAR_EVEN, R_TRIM);
    for (int p = 0; p < P; p++)
      page_read(p, p % 2, 64, 200 + p);
    for (int p = 0; p < P; p++)
      drain(p);

    // an access started at each APB edge around the core reset's release, and APB resets
    // alone across an access that is held or dropped
    for (int offset = -3; offset <= 3; offset++)
      core_reset_apb_start(offset, CORE_RESET_NS + 0.11 * (offset + 3));
    for (int i = 0; i < 6; i++)
      apb_reset_alone(1.3 + 7.7 * i, i % 2 == 0);
  endtask

  // SAR steps seen on the ZQ pins
  int zq_steps[$];
  int zq_step_cycles[$];

  task automatic watch_zq(real limit_ns);
    int code;
    int held;
    zq_steps.delete();
    zq_step_cycles.delete();
    while (zq_cal_en !== 1'b1 && $realtime < limit_ns)
      @(posedge core_clk);
    code = -1;
    held = 0;
    while (zq_cal_en === 1'b1 && $realtime < limit_ns) begin
      if ({zq_cal_pd, zq_cal_pd ? zq_pd_code : zq_pu_code} != code) begin
        if (code >= 0)
          zq_step_cycles.push_back(held);
        code = {zq_cal_pd, zq_cal_pd ? zq_pd_code : zq_pu_code};
        zq_steps.push_back(code);
        held = 0;
      end
      held++;
      @(posedge core_clk);
    end
    zq_step_cycles.push_back(held);
  endtask

  task automatic check_zq(int pu, int pd, int settle, bit read_status = 1);
    int expected[$];
    int result;
    logic [31:0] v;
    for (int leg = 0; leg < 2; leg++) begin
      result = 0;
      for (int b = 5; b >= 0; b--) begin
        expected.push_back(64 * leg + (result | (1 << b)));
        if ((result | (1 << b)) <= (leg ? pd : pu))
          result = result | (1 << b);
      end
    end
    check_eq("ZQ search steps", expected.size(), zq_steps.size());
    foreach (zq_steps[i]) begin
      if (i < expected.size())
        check_eq($sformatf("ZQ step %0d: leg and code", i), expected[i], zq_steps[i]);
      if (i < zq_step_cycles.size() && i + 1 < zq_steps.size())
        check_true($sformatf("ZQ step %0d held for settle x 16 cycles", i),
                   zq_step_cycles[i] >= 16 * settle && zq_step_cycles[i] <= 16 * settle + 16,
                   $sformatf("%0d cycles", zq_step_cycles[i]));
    end
    zq_pu_result = pu;
    zq_pd_result = pd;
    zq_done = 1;
    if (read_status)
      expect_top(A_ZQ_STATUS);
    check_eq("zq_pu_code", pu, zq_pu_code);
    check_eq("zq_pd_code", pd, zq_pd_code);
  endtask

  task automatic run_zq();
    logic [31:0] v;
    int refused;
    bit owned;
    int judged;

    watchdog_ns = 60000.0;
    check_eq("zq codes after reset", {6'd32, 6'd32}, {zq_pu_code, zq_pd_code});

    // search against the comparator, then both ends of the code range
    zq_pu_ref = 41;
    zq_pd_ref = 22;
    fork
      watch_zq($realtime + 20000.0);
      write_ok(A_ZQ_CTRL, 32'h0000_0011);
    join
    check_zq(41, 22, 1);
    write_ok(A_ZQ_STATUS, 32'h2);
    zq_done = 0;
    expect_top(A_ZQ_STATUS);
    zq_pu_ref = 63;
    zq_pd_ref = 0;
    fork
      watch_zq($realtime + 20000.0);
      write_ok(A_ZQ_CTRL, 32'h0000_0041);
    join
    check_zq(63, 0, 4);

    // ZQ short calibration to every idle die; port 3 refuses host entries meanwhile
    for (int p = 0; p < P; p++)
      zq_expected[p] = 1;
    zq_pu_ref = 30;
    zq_pd_ref = 33;
    refused = 0;
    owned = 0;
    fork
      watch_zq($realtime + 20000.0);
      write_ok(A_ZQ_CTRL, 32'h0000_0013);
      begin
        real limit;
        limit = $realtime + 20000.0;
        while (zq_seen[3] == 0 && $realtime < limit) begin
          @(negedge core_clk);
          if (zq_cal_en === 1'b0 && host_ca_ready[3] === 1'b0 && zq_seen[3] == 0) begin
            owned = 1;
            host_ca_valid = 1;
            host_ca_die = 6;
            host_ca_type = K_CMD;
            host_ca_data = 8'h70;
            @(negedge core_clk);
            host_ca_valid = 0;
            refused++;
          end
        end
      end
    join
    check_zq(30, 33, 1, 0);
    repeat (core_cycles(2000.0))
      @(negedge core_clk);
    expect_top(A_ZQ_STATUS);
    check_true("port 3 held by the ZQ injector", owned);
    check_eq("host entries refused on port 3", refused, ca_refused_count[3]);
    for (int p = 0; p < P; p++) begin
      check_eq($sformatf("ZQ short calibrations sent on port %0d", p), 1, zq_seen[p]);
      zq_expected[p] = 0;
    end
    expect_top(A_STATUS);

    // the codes are kept across an APB reset alone and a core reset alone, and return to 32
    // when both are asserted together
    zq_pu_ref = 44;
    zq_pd_ref = 7;
    fork
      watch_zq($realtime + 20000.0);
      write_ok(A_ZQ_CTRL, 32'h0000_0011);
    join
    check_zq(44, 7, 1);
    fork
      apb_reset_pulse(APB_RESET_NS);
      repeat (core_cycles(APB_RESET_NS + 4 * APB_PERIOD_NS)) begin
        @(negedge core_clk);
        check_eq("ZQ outputs in an APB reset alone", {2'b00, 6'd44, 6'd7}, {zq_cal_en, zq_cal_pd, zq_pu_code, zq_pd_code});
      end
    join
    expect_top(A_ZQ_STATUS);
    judged = resets_judged[0];
    core_reset_pulse(CORE_RESET_NS);
    wait_all_up();
    repeat (4)
      @(negedge core_clk);
    check_true("core reset alone judged at the host pins", resets_judged[0] > judged);
    check_eq("ZQ codes after a core reset alone", {6'd44, 6'd7}, {zq_pu_code, zq_pd_code});
    expect_top(A_ZQ_STATUS);
    @(negedge core_clk);
    core_rst_n = 0;
    apb_rst_n = 0;
    core_assert_cyc = cyc;
    core_reset();
    zq_power_on();
    #(CORE_RESET_NS);
    core_rst_n = 1;
    apb_rst_n = 1;
    core_release_cyc = cyc;
    wait_all_up();
    check_eq("ZQ codes after a core and an APB reset together", {6'd32, 6'd32}, {zq_pu_code, zq_pd_code});
    expect_top(A_ZQ_STATUS);
  endtask

  // watchdog, from the start of each run in the list
  real watchdog_ns = 600000.0;
  real run_start_ns = 0.0;

  initial begin
    #1;
    while ($realtime < run_start_ns + watchdog_ns)
      #1000;
    $display("%0.3f ns WATCHDOG run %s did not finish", $realtime, run_name);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  // every reset at once, each at its minimum, between two runs of a list. the next run
  // starts from the die and model state of power-on
  task automatic restart();
    for (int p = 0; p < P; p++)
      wait_port_idle(p);
    @(negedge core_clk);
    core_rst_n = 0;
    apb_rst_n = 0;
    dp_rst_n = '0;
    core_assert_cyc = cyc;
    core_reset();
    zq_power_on();
    for (int p = 0; p < P; p++) begin
      port_assert_cyc[p] = cyc;
      port_reset(p);
      turn_end_cyc[p] = -1000;
      mode[p] = 0;
      density[p] = 0;
      skew_jitter[p] = 0;
      for (int l = 0; l < LANES; l++) begin
        skew_early[p][l] = 0;
        skew_quarter[p][l] = 0;
      end
    end
    #(PORT_RESET_NS);
    dp_rst_n = '1;
    for (int p = 0; p < P; p++)
      port_release_ns[p] = $realtime;
    #(CORE_RESET_NS - PORT_RESET_NS);
    core_rst_n = 1;
    apb_rst_n = 1;
    core_release_cyc = cyc;
    for (int p = 0; p < P; p++)
      wait_up(p, $realtime);
    repeat (10)
      @(negedge core_clk);
    check_no_x("after the resets between runs");
    if (run_name != "registers")
      write_ok(A_IRQ_EN, 32'h00FF_FFFF);
  endtask

  // +test= takes one run or a list of runs separated by commas, run in order
  string run_list;
  string runs[$];

  function automatic void split_runs(string list);
    int from;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        runs.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // each run is a process of its own, because the simulator's C++ compiler takes minutes
  // on one process that holds every run
  event run_start;
  event run_end;

  `define BENCH_RUN(name) \
    initial forever begin \
      @(run_start); \
      if (run_name == `"name`") begin \
        run_``name(); \
        -> run_end; \
      end \
    end

  `BENCH_RUN(workload)
  `BENCH_RUN(read_paths)
  `BENCH_RUN(write_pages)
  `BENCH_RUN(odd_bursts)
  `BENCH_RUN(deskew)
  `BENCH_RUN(duty_loop)
  `BENCH_RUN(registers)
  `BENCH_RUN(reset_core)
  `BENCH_RUN(reset_port)
  `BENCH_RUN(reset_sweep)
  `BENCH_RUN(zq)

  initial begin
    if (!$value$plusargs("test=%s", run_list))
      run_list = "workload";
    split_runs(run_list);
    foreach (runs[i]) begin
      run_name = runs[i];
      run_start_ns = $realtime;
      if (i == 0)
        power_on();
      else
        restart();
      case (run_name)
        "workload",
        "read_paths",
        "write_pages",
        "odd_bursts",
        "deskew",
        "duty_loop",
        "registers",
        "reset_core",
        "reset_port",
        "reset_sweep",
        "zq": begin
          -> run_start;
          @(run_end);
        end
        default: mismatch("run name", "a known run", run_name);
      endcase
      repeat (20)
        @(negedge core_clk);
      check_no_x("at the end");
    end
    $display("%0.3f ns run %s: %0d checks, %0d mismatches", $realtime, run_list, checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
