module fbc_die_model
  import fbc_tb_pkg::*;
  import fbc_model_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         dp_clk,
  input  logic [1:0]   dp_ce_n,
  input  logic         dp_ca_valid,
  input  logic         dp_ca_cle,
  input  logic         dp_ca_ale,
  input  logic [7:0]   dp_ca_data,
  input  logic [1:0]   dp_re_toggle,
  input  logic [31:0]  dp_dq_out,
  input  logic [3:0]   dp_dbi_out,
  input  logic [1:0]   dp_dqs_toggle,
  input  logic         dp_dq_oe,
  input  logic [5:0]   dp_dqs_trim,
  input  logic [5:0]   dp_re_trim,
  output logic [127:0] dp_dq_samples,
  output logic [15:0]  dp_dqs_samples,
  output logic [1:0]   dp_rb_n
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 1024;
  localparam int CLOCKS = 256;

  // how the entry ahead of the next cycle ended
  localparam int END_NONE = 0;
  localparam int END_CYCLE = 1;
  localparam int END_READ = 2;
  localparam int END_WRITE = 3;

  // lane bits by arrival slot (one UI each), and clocks that carry returned data
  bit lane_bits[LANES][SLOTS];
  bit returned[CLOCKS];
  int returned_epoch[CLOCKS];
  int returned_bytes[CLOCKS];
  logic [1:0] phase_frame[CLOCKS];
  bit phase_frame_last[CLOCKS];
  bit last_sample[LANES];

  longint cycle;
  int read_index;
  int write_index;
  int ce_low_clocks[2];
  longint last_ca_cycle;
  longint last_data_cycle;
  longint first_data_cycle;
  longint end_cycle;
  real end_ns;
  int end_kind;
  bit in_data;
  bit release_due;
  int zq_step;
  int bursts_read;
  int bursts_written;
  bit duty_pending;
  int duty_error;
  bit duty_pending_2;
  int duty_error_2;
  real rise_ns;

  initial begin
    cycle = 100;
    last_ca_cycle = 0;
    last_data_cycle = 0;
    end_kind = END_NONE;
    read_index = 0;
    write_index = 0;
    zq_step = 0;
    dp_dq_samples = '0;
    dp_dqs_samples = '0;
    dp_rb_n = 2'b11;
  end

  function automatic bit tolerated();
    return $realtime < tolerate_until[PORT];
  endfunction

  function automatic string where_();
    return $sformatf("port %0d die", PORT);
  endfunction

  function automatic void check_ce(int ce, string what);
    logic [1:0] expected;
    expected = ce ? 2'b01 : 2'b10;
    if (dp_ce_n !== expected && !tolerated())
      mismatch($sformatf("%s: dp_ce_n during %s", where_(), what),
               $sformatf("%b", expected), $sformatf("%b", dp_ce_n));
  endfunction

  // CE low for exactly t_ce clocks ahead of a command cycle, and in the cycle itself
  function automatic void check_lead(int ce);
    checks++;
    if (ce_low_clocks[ce] != timing0[PORT][27:24] + 1 && !tolerated())
      mismatch($sformatf("%s: clocks of CE low up to a command cycle (t_ce + 1)", where_()),
               $sformatf("%0d", timing0[PORT][27:24] + 1), $sformatf("%0d", ce_low_clocks[ce]));
  endfunction

  // ZQ short calibration sent by the injector: D9 then 00 on CE 0, then on CE 1
  function automatic bit zq_cycle();
    logic [7:0] data;
    bit cle;
    int ce;
    if (zq_expected[PORT] == 0)
      return 0;
    data = zq_step % 2 == 0 ? 8'hD9 : 8'h00;
    cle = zq_step % 2 == 0;
    ce = zq_step / 2;
    if (dp_ca_data !== data || dp_ca_cle !== cle || dp_ca_ale !== !cle)
      return 0;
    check_ce(ce, "ZQ injection");
    check_lead(ce);
    release_due = 1;
    end_kind = END_NONE;
    zq_step++;
    if (zq_step == 4) begin
      zq_step = 0;
      zq_expected[PORT]--;
      zq_seen[PORT]++;
    end
    return 1;
  endfunction

  function automatic void command_cycle();
    die_item_t item;
    int t_ca;
    int t_data_ca;
    t_ca = timing0[PORT][5:0];
    t_data_ca = timing0[PORT][21:16];
    if (zq_step != 0 && zq_cycle())
      return;
    if (die_q[PORT].size() == 0 || die_q[PORT][0].kind > K_ADDR) begin
      if (zq_cycle())
        return;
      if (!tolerated())
        mismatch($sformatf("%s: command cycle 0x%02h", where_(), dp_ca_data),
                 die_q[PORT].size() == 0 ? "no cycle" : $sformatf("entry type %0d", die_q[PORT][0].kind),
                 $sformatf("cle %b ale %b", dp_ca_cle, dp_ca_ale));
      return;
    end
    item = die_q[PORT].pop_front();
    die_taken_ns[PORT] = $realtime;
    if (dp_ca_cle !== (item.kind == K_CMD) || dp_ca_ale !== (item.kind == K_ADDR) ||
        dp_ca_data !== item.data[7:0])
      mismatch($sformatf("%s: command cycle", where_()),
               $sformatf("%s 0x%02h", item.kind == K_CMD ? "cmd" : "addr", item.data[7:0]),
               $sformatf("cle %b ale %b 0x%02h", dp_ca_cle, dp_ca_ale, dp_ca_data));
    check_ce(item.ce, "command cycle");
    check_lead(item.ce);
    release_due = 1;
    if (last_ca_cycle != 0 && cycle - last_ca_cycle < t_ca && !tolerated())
      mismatch($sformatf("%s: clocks between command cycles (t_ca)", where_()),
               $sformatf(">= %0d", t_ca), $sformatf("%0d", cycle - last_ca_cycle));
    if (last_data_cycle > last_ca_cycle && cycle - last_data_cycle < t_data_ca && !tolerated())
      mismatch($sformatf("%s: clocks from data to command cycle (t_data_ca)", where_()),
               $sformatf(">= %0d", t_data_ca), $sformatf("%0d", cycle - last_data_cycle));
    if (!tolerated() && item.taken_ns <= end_ns - 40.0)
      check_exact_spacing();
    last_ca_cycle = cycle;
    entry_end(END_CYCLE);
  endfunction

  function automatic void entry_end(int kind);
    end_cycle = cycle;
    end_ns = $realtime;
    end_kind = kind;
  endfunction

  // an entry that was waiting follows the one ahead with no port clock added
  function automatic void check_exact_spacing();
    int t_ce;
    int spacing;
    int expected;
    string what;
    t_ce = timing0[PORT][27:24];
    if (end_kind == END_CYCLE) begin
      spacing = timing0[PORT][5:0];
      what = "command cycle to the next cycle, t_ca";
      exact_after_cycle[PORT]++;
    end else if (end_kind == END_READ) begin
      spacing = timing0[PORT][21:16];
      what = "last RE cycle to the next cycle, t_data_ca";
      exact_after_read[PORT]++;
    end else if (end_kind == END_WRITE) begin
      spacing = timing0[PORT][21:16];
      what = "last write byte to the next cycle, t_data_ca";
      exact_after_write[PORT]++;
    end else begin
      return;
    end
    expected = spacing > t_ce + 2 ? spacing : t_ce + 2;
    checks++;
    if (cycle - end_cycle - 1 != expected)
      mismatch($sformatf("%s: port clocks between a waiting entry's cycle and the %s %0d, t_ce %0d", where_(),
                         what, spacing, t_ce),
               $sformatf("%0d", expected), $sformatf("%0d", cycle - end_cycle - 1));
  endfunction

  function automatic void data_start(int ce);
    int t_ca_data;
    int t_data_ca;
    t_ca_data = timing0[PORT][13:8];
    t_data_ca = timing0[PORT][21:16];
    check_ce(ce, "data");
    if (!in_data) begin
      in_data = 1;
      first_re_ns[PORT] = $realtime;
      first_data_cycle = cycle;
      if (last_ca_cycle != 0 && last_ca_cycle > last_data_cycle && cycle - last_ca_cycle < t_ca_data &&
          !tolerated())
        mismatch($sformatf("%s: clocks from command cycle to data (t_ca_data)", where_()),
                 $sformatf(">= %0d", t_ca_data), $sformatf("%0d", cycle - last_ca_cycle));
      if (last_data_cycle != 0 && last_data_cycle > last_ca_cycle && !tolerated()) begin
        checks++;
        if (cycle - last_data_cycle - 1 < t_data_ca)
          mismatch($sformatf("%s: port clocks between a burst's last byte and the next burst (t_data_ca)", where_()),
                   $sformatf(">= %0d", t_data_ca), $sformatf("%0d", cycle - last_data_cycle - 1));
      end
    end
    last_data_cycle = cycle;
  endfunction

  // RE cycles: two bytes each, returned rd_return clocks later, early lanes ahead
  function automatic void read_cycles();
    die_item_t item;
    longint target;
    logic [7:0] b;
    int slot;
    if (die_q[PORT].size() == 0 || die_q[PORT][0].kind != K_READ) begin
      if (!tolerated())
        mismatch($sformatf("%s: RE toggle %b", where_(), dp_re_toggle),
                 die_q[PORT].size() == 0 ? "no read burst" : $sformatf("entry type %0d", die_q[PORT][0].kind),
                 "RE cycle");
      return;
    end
    item = die_q[PORT][0];
    data_start(item.ce);
    target = cycle + rd_return[PORT];
    for (int half = 0; half < 2; half++) begin
      if (!dp_re_toggle[half] || read_index >= item.len)
        continue;
      for (int j = 0; j < 2; j++) begin
        b = die_byte(PORT, item.serial, read_index, item.mode) ^
            die_flips(PORT, item.serial, read_index, item.density);
        for (int l = 0; l < LANES; l++) begin
          slot = int'((4 * target + 2 * half + j - skew_early[PORT][l]) % SLOTS);
          lane_bits[l][slot] = b[l];
        end
        read_index++;
      end
      returned[target % CLOCKS] = 1;
      returned_epoch[target % CLOCKS] = item.epoch;
      if (!item.train)
        returned_bytes[target % CLOCKS] += 2;
      if (item.train_step == 1) begin
        phase_frame[target % CLOCKS][half] = 1;
        phase_frame_last[target % CLOCKS] = read_index >= item.len;
      end
    end
    if (dp_re_toggle[1] && !dp_re_toggle[0])
      mismatch($sformatf("%s: RE toggle", where_()), "UI pair 0 before pair 1", "2'b10");
    if (read_index >= item.len) begin
      burst_end_ns[PORT] = $realtime + rd_return[PORT] * DP_PERIOD_NS;
      void'(die_q[PORT].pop_front());
      die_taken_ns[PORT] = $realtime;
      read_index = 0;
      in_data = 0;
      release_due = 1;
      bursts_read++;
      entry_end(END_READ);
    end
  endfunction

  // DQS cycles: write bytes after DBI decode against the bank contents
  function automatic void write_cycles();
    die_item_t item;
    logic [7:0] b;
    logic [7:0] expected;
    bit flag;
    if (die_q[PORT].size() == 0 || die_q[PORT][0].kind != K_WRITE) begin
      if (!tolerated())
        mismatch($sformatf("%s: DQS toggle %b", where_(), dp_dqs_toggle),
                 die_q[PORT].size() == 0 ? "no write burst" : $sformatf("entry type %0d", die_q[PORT][0].kind),
                 "DQS cycle");
      return;
    end
    item = die_q[PORT][0];
    data_start(item.ce);
    if (dp_dq_oe !== 1'b1)
      mismatch($sformatf("%s: dp_dq_oe with write data", where_()), "1", $sformatf("%b", dp_dq_oe));
    release_banks(PORT);
    for (int ui = 0; ui < 4; ui++) begin
      if (!dp_dqs_toggle[ui / 2] || write_index >= item.len)
        continue;
      b = dp_dq_out[8 * ui +: 8];
      flag = dp_dbi_out[ui];
      if (flag && !dbi[PORT])
        mismatch($sformatf("%s: DBI flag with DBI off, byte %0d", where_(), write_index), "0", "1");
      if (flag)
        b = ~b;
      if (dbi[PORT] && flag != (zeros8(b) > 4))
        mismatch($sformatf("%s: DBI flag of byte %0d (0x%02h)", where_(), write_index, b),
                 $sformatf("%0d", zeros8(b) > 4), $sformatf("%0d", flag));
      expected = wr_bytes[PORT].size() ? wr_bytes[PORT].pop_front() : 8'hxx;
      checks++;
      if (b !== expected)
        mismatch($sformatf("%s: write byte %0d of burst", where_(), write_index),
                 $sformatf("0x%02h", expected), $sformatf("0x%02h", b));
      write_index++;
      bytes_written[PORT]++;
    end
    if (write_index >= item.len) begin
      void'(die_q[PORT].pop_front());
      die_taken_ns[PORT] = $realtime;
      write_index = 0;
      in_data = 0;
      release_due = 1;
      bursts_written++;
      write_end_edge_ns[PORT] = rise_ns;
      entry_end(END_WRITE);
      release_banks(PORT);
      // the words of the bank past a short burst are dropped, not drained
      bank_done(PORT, $realtime + BANK_FREE_NS);
    end
  endfunction

  // with jitter a lane's edge moves a quarter UI in some UIs, never across the
  // phase that training is expected to pick, so every boundary gets its own count
  function automatic int ui_quarter(int lane, longint slot);
    int q;
    int unsigned h;
    q = skew_quarter[PORT][lane];
    if (!skew_jitter[PORT])
      return q;
    h = mix(PORT + 201, lane, int'(slot)) % 8;
    if (h == 0 && q >= 1)
      return q - 1;
    if (h >= 6 && q <= 2)
      return q + 1;
    return q;
  endfunction

  // boundary b lies between phase b and b + 1 of a UI, boundary 3 before phase 0 of the next
  function automatic void count_edges(logic [1:0] halves);
    bit earlier;
    bit later;
    for (int l = 0; l < LANES; l++)
      for (int ui = 0; ui < 4; ui++) begin
        if (!halves[ui / 2])
          continue;
        for (int b = 0; b < 4; b++) begin
          if (b < 3) begin
            earlier = dp_dq_samples[16 * l + 4 * ui + b];
            later = dp_dq_samples[16 * l + 4 * ui + b + 1];
          end else begin
            earlier = ui == 0 ? last_sample[l] : dp_dq_samples[16 * l + 4 * ui - 1];
            later = dp_dq_samples[16 * l + 4 * ui];
          end
          if (earlier != later && edge_count[PORT][l][b] < 4095)
            edge_count[PORT][l][b]++;
        end
      end
  endfunction

  // duty error grows with the trim codes, zero near the centre
  function automatic int high_samples();
    int x;
    int h;
    x = int'(dp_dqs_trim) + int'(dp_re_trim) - duty_centre[PORT];
    h = 8 + x / 4;
    if (h < 0)
      h = 0;
    if (h > 16)
      h = 16;
    return h;
  endfunction

  always @(posedge dp_clk)
    rise_ns = $realtime;

  always @(negedge dp_clk) begin
    logic [1:0] ce_low;
    int base;
    int h;
    int code;
    int quarter;

    // outputs of this port clock
    ce_low = ~dp_ce_n;
    for (int c = 0; c < 2; c++)
      ce_low_clocks[c] = ce_low[c] ? ce_low_clocks[c] + 1 : 0;

    // both chip enables high in the clock after an entry's last cycle or byte
    if (release_due && !tolerated()) begin
      checks++;
      if (dp_ce_n !== 2'b11)
        mismatch($sformatf("%s: dp_ce_n after the end of an entry", where_()), "11", $sformatf("%b", dp_ce_n));
    end
    release_due = 0;
    if (tolerated()) begin
      read_index = 0;
      write_index = 0;
      in_data = 0;
      zq_step = 0;
      duty_pending = 0;
      duty_pending_2 = 0;
      end_kind = END_NONE;
    end
    if (dp_ca_valid === 1'b1)
      command_cycle();
    if (dp_re_toggle !== 2'b00)
      read_cycles();
    if (dp_dqs_toggle !== 2'b00)
      write_cycles();
    if (!tolerated() && (dp_ca_valid === 1'bx || ^dp_re_toggle === 1'bx || ^dp_dqs_toggle === 1'bx))
      mismatch($sformatf("%s: control outputs known", where_()), "0 or 1",
               $sformatf("valid %b re %b dqs %b", dp_ca_valid, dp_re_toggle, dp_dqs_toggle));

    // samples of this port clock
    base = int'((4 * cycle) % SLOTS);
    for (int l = 0; l < LANES; l++)
      for (int ui = 0; ui < 4; ui++) begin
        quarter = ui_quarter(l, 4 * cycle + ui);
        for (int ph = 0; ph < 4; ph++)
          dp_dq_samples[16 * l + 4 * ui + ph] =
            ph >= quarter ? lane_bits[l][(base + ui) % SLOTS]
                          : lane_bits[l][(base + ui + SLOTS - 1) % SLOTS];
      end
    for (int l = 0; l < LANES; l++)
      for (int ui = -1; ui < 3; ui++)
        lane_bits[l][(base + ui + SLOTS) % SLOTS] = 0;

    // edges of the phase-training burst at each boundary, from the samples as sent
    if (phase_frame[cycle % CLOCKS] != 2'b00) begin
      if (returned_epoch[cycle % CLOCKS] == epoch[PORT])
        count_edges(phase_frame[cycle % CLOCKS]);
      if (returned_epoch[cycle % CLOCKS] == epoch[PORT] && phase_frame_last[cycle % CLOCKS])
        predict_training(PORT);
      phase_frame[cycle % CLOCKS] = 2'b00;
      phase_frame_last[cycle % CLOCKS] = 0;
    end
    for (int l = 0; l < LANES; l++)
      last_sample[l] = dp_dq_samples[16 * l + 15];

    // the error of the samples two clocks back goes to the code driven in this one
    if (duty_pending_2) begin
      code = loop_ctrl[PORT][1] ? int'(dp_dqs_trim) : int'(dp_re_trim);
      hist_die[PORT][code] += duty_error_2;
      duty_total[PORT] += duty_error_2;
      duty_clocks[PORT]++;
      if (duty_codes[PORT].size() == 0 || code != duty_codes[PORT][$])
        duty_codes[PORT].push_back(code);
      if (code < duty_code_min[PORT])
        duty_code_min[PORT] = code;
      if (code > duty_code_max[PORT])
        duty_code_max[PORT] = code;
      duty_pending_2 = 0;
    end
    duty_pending_2 = duty_pending;
    duty_error_2 = duty_error;
    duty_pending = 0;

    if (returned[cycle % CLOCKS]) begin
      h = high_samples();
      dp_dqs_samples = 16'((32'h1 << h) - 1);
      if (returned_epoch[cycle % CLOCKS] == epoch[PORT]) begin
        duty_pending = 1;
        duty_error = 2 * h - 16;
        delivered_bytes[PORT] += returned_bytes[cycle % CLOCKS];
      end
      returned[cycle % CLOCKS] = 0;
      returned_bytes[cycle % CLOCKS] = 0;
    end else begin
      dp_dqs_samples = '0;
    end
    dp_rb_n = {rb_n[PORT][1], rb_n[PORT][0]};
    cycle++;
  end

endmodule
