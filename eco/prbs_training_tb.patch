diff -ruN a/tb/fbc_die_model.sv b/tb/fbc_die_model.sv
--- a/tb/fbc_die_model.sv	2026-12-27 13:47:09.318668449 +0000
+++ b/tb/fbc_die_model.sv	2026-12-27 13:47:09.322587420 +0000
@@ -34,13 +34,16 @@
   localparam int END_READ = 2;
   localparam int END_WRITE = 3;
 
-  // lane bits by arrival slot (one UI each), and clocks that carry returned data
+  // lane bits by arrival slot (one UI each), the slots that a burst has filled, and
+  // clocks that carry returned data
   bit lane_bits[LANES][SLOTS];
+  bit lane_filled[LANES][SLOTS];
   bit returned[CLOCKS];
   int returned_epoch[CLOCKS];
   int returned_bytes[CLOCKS];
   logic [1:0] phase_frame[CLOCKS];
   bit phase_frame_last[CLOCKS];
+  bit ringing[CLOCKS];
   bit last_sample[LANES];
 
   longint cycle;
@@ -276,6 +279,7 @@
     longint target;
     logic [7:0] b;
     int slot;
+    int last_half;
     if (die_q[PORT].size() == 0 || die_q[PORT][0].kind != K_READ) begin
       if (!tolerated())
         mismatch($sformatf("%s: RE toggle %b", where_(), dp_re_toggle),
@@ -288,18 +292,21 @@
       read_start(item.serial);
     data_start(item.ce);
     target = cycle + rd_return[PORT];
+    last_half = -1;
     for (int half = 0; half < 2; half++) begin
       if (!dp_re_toggle[half] || read_index >= item.len)
         continue;
       for (int j = 0; j < 2; j++) begin
         b = die_byte(PORT, item.serial, read_index, item.mode) ^
-            die_flips(PORT, item.serial, read_index, item.density);
+            die_flips(PORT, item.serial, read_index, item.density) ^ planned_flips(read_index, item.flip_lanes);
         for (int l = 0; l < LANES; l++) begin
           slot = int'((4 * target + 2 * half + j - skew_early[PORT][l]) % SLOTS);
           lane_bits[l][slot] = b[l];
+          lane_filled[l][slot] = 1;
         end
         read_index++;
       end
+      last_half = half;
       returned[target % CLOCKS] = 1;
       returned_epoch[target % CLOCKS] = item.epoch;
       returned_serial[target % CLOCKS] = item.serial;
@@ -312,6 +319,8 @@
     end
     if (dp_re_toggle[1] && !dp_re_toggle[0])
       mismatch($sformatf("%s: RE toggle", where_()), "UI pair 0 before pair 1", "2'b10");
+    if (read_index >= item.len && last_half == 0)
+      ringing[target % CLOCKS] = 1;
     if (read_index >= item.len) begin
       burst_end_ns[PORT] = $realtime + rd_return[PORT] * DP_PERIOD_NS;
       in_read = 0;
@@ -487,9 +496,21 @@
       end
     if (trim_hit && returned[cycle % CLOCKS])
       dp_dq_samples = ~dp_dq_samples;
+
+    // a burst that ends in the first half of a port clock leaves UIs 2 and 3 undriven, and
+    // the bus rings there on lanes that no other burst fills. the ringing has its edges at
+    // boundary 0 and ends low, so the next frame's first boundary does not see it
+    if (ringing[cycle % CLOCKS]) begin
+      for (int l = 0; l < LANES; l++)
+        if (!lane_filled[l][(base + 2) % SLOTS] && !lane_filled[l][(base + 3) % SLOTS])
+          dp_dq_samples[16 * l + 8 +: 8] = 8'h1E;
+      ringing[cycle % CLOCKS] = 0;
+    end
     for (int l = 0; l < LANES; l++)
-      for (int ui = -1; ui < 3; ui++)
+      for (int ui = -1; ui < 3; ui++) begin
         lane_bits[l][(base + ui + SLOTS) % SLOTS] = 0;
+        lane_filled[l][(base + ui + SLOTS) % SLOTS] = 0;
+      end
 
     // edges of the phase-training burst at each boundary, from the samples as sent
     if (phase_frame[cycle % CLOCKS] != 2'b00) begin
diff -ruN a/tb/fbc_model_pkg.sv b/tb/fbc_model_pkg.sv
--- a/tb/fbc_model_pkg.sv	2026-12-27 13:47:09.318707296 +0000
+++ b/tb/fbc_model_pkg.sv	2026-12-27 13:47:09.322623354 +0000
@@ -32,6 +32,7 @@
   int epoch[NUM_PORTS];
   int mode[NUM_PORTS];
   int density[NUM_PORTS];
+  logic [7:0] flip_lanes[NUM_PORTS];
   real tolerate_until[NUM_PORTS];
   int zq_expected[NUM_PORTS];
   int zq_seen[NUM_PORTS];
@@ -198,6 +199,7 @@
       flush_port(p, 0.0);
       turn_state[p] = 0;
       reset_port_registers(p);
+      flip_lanes[p] = 0;
     end
   endfunction
 
@@ -242,6 +244,7 @@
     item.serial = 0;
     item.mode = mode[p];
     item.density = density[p];
+    item.flip_lanes = flip_lanes[p];
     item.train = 0;
     item.train_step = 0;
     item.epoch = epoch[p];
@@ -249,6 +252,7 @@
     if (kind == K_READ) begin
       serial[p]++;
       item.serial = serial[p];
+      // a training burst puts no word into the FIFO and adds nothing to the error counters
       if (train_left[p] > 0) begin
         item.train = 1;
         item.train_step = 3 - train_left[p];
@@ -266,18 +270,53 @@
     die_q[p].push_back(item);
   endfunction
 
+  // UIs by which lane l of port p is read ahead of its own bit: 0 on a trained lane, and
+  // other values where the phase and slip do not fit the lane's skew
+  function automatic int read_offset(int p, int l, int lane_phase, int lane_slip);
+    int s;
+    s = -4 * skew_early[p][l] + skew_quarter[p][l];
+    return ((lane_phase - s) >>> 2) - lane_slip;
+  endfunction
+
+  function automatic logic [7:0] sent_byte(int p, die_item_t item, int i);
+    return die_byte(p, item.serial, i, item.mode) ^ die_flips(p, item.serial, i, item.density) ^
+           planned_flips(i, item.flip_lanes);
+  endfunction
+
+  // byte i of a burst as the deskew reads it, each lane moved by its offset, zero outside the burst
+  function automatic logic [7:0] read_byte(int p, die_item_t item, int i, int offset[LANES]);
+    logic [7:0] b;
+    logic [7:0] sent;
+    int j;
+    b = 0;
+    for (int l = 0; l < LANES; l++) begin
+      j = i + offset[l];
+      if (j < 0 || j >= item.len)
+        continue;
+      sent = sent_byte(p, item, j);
+      b[l] = sent[l];
+    end
+    return b;
+  endfunction
+
   function automatic void push_read_words(int p, die_item_t item);
     rd_word_t word;
     logic [7:0] b;
-    logic [7:0] flips;
     logic [7:0] expected;
     int fill;
+    int offset[LANES];
+    bit aligned;
+    aligned = 1;
+    for (int l = 0; l < LANES; l++) begin
+      offset[l] = read_offset(p, l, phase[p][l], slip[p][l]);
+      if (offset[l] != 0)
+        aligned = 0;
+    end
     word.data = 0;
     word.mask = 0;
     fill = 0;
     for (int i = 0; i < item.len; i++) begin
-      flips = die_flips(p, item.serial, i, item.density);
-      b = die_byte(p, item.serial, i, item.mode) ^ flips;
+      b = aligned ? sent_byte(p, item, i) : read_byte(p, item, i, offset);
       if (prbs_check[p]) begin
         expected = prbs_bit(i) ? 8'hFF : 8'h00;
         for (int l = 0; l < LANES; l++)
@@ -479,7 +518,11 @@
   function automatic void port_reg_written(int p, int index, logic [31:0] v);
     case (index)
       R_DSK_CTRL: begin
-        train_left[p] = v[0] ? 2 : 0;
+        // train written 1 again while training runs does not restart it
+        if (!v[0])
+          train_left[p] = 0;
+        else if (train_left[p] == 0)
+          train_left[p] = 2;
         if (v[0])
           trained[p] = 0;
         prbs_check[p] = v[1];
diff -ruN a/tb/fbc_tb.sv b/tb/fbc_tb.sv
--- a/tb/fbc_tb.sv	2026-12-27 13:47:09.318740115 +0000
+++ b/tb/fbc_tb.sv	2026-12-27 13:47:09.322655492 +0000
@@ -1941,14 +1941,18 @@
   endtask
 
   task automatic train_port(int p, int phase_bytes = 512, int slip_bytes = 512, int phase_mode = MODE_PRBS);
-    logic [31:0] v;
-    real start;
     mode[p] = phase_mode;
     density[p] = 0;
     port_write(p, R_DSK_CTRL, 1);
     page_read(p, 0, phase_bytes, 1);
     mode[p] = MODE_PRBS;
     page_read(p, 0, slip_bytes, 2);
+    await_training(p);
+  endtask
+
+  task automatic await_training(int p);
+    logic [31:0] v;
+    real start;
     start = $realtime;
     do begin
       read_ok(port_addr(p, R_DSK_STATUS), v);
@@ -2127,6 +2131,25 @@
       end
       join_jobs();
     end
+
+    // phase bursts of ten bytes on every port, which end in the first half of a port clock.
+    // each lane has a single PRBS one, so the bus ringing after the last byte would outweigh
+    // its two edges on most lanes if those UIs counted
+    for (int p = 0; p < P; p++) begin
+      automatic int q = p;
+      move_skews(q, 3);
+      jobs_open++;
+      fork
+        begin
+          train_port(q, 10, 512);
+          mode[q] = MODE_DATA;
+          page_read(q, 1 - q % 2, 512, 40 + q);
+          drain(q);
+          jobs_open--;
+        end
+      join_none
+    end
+    join_jobs();
     for (int p = 0; p < P; p++)
       wait_port_idle(p);
   endtask
@@ -2145,6 +2168,542 @@
     wait_port_idle(p);
   endtask
 
+  // error counters with training bursts left out. every training of the run starts from
+  // lanes out of line with their skews, so that both of its bursts mismatch the pattern
+  task automatic run_prbs_count_training();
+    localparam int HELD = 0;
+    localparam int CLEARED = 1;
+    localparam int SWITCHED = P / 2;
+    localparam int FAILED = P - 1;
+
+    watchdog_ns = 150000.0;
+    for (int p = 0; p < P; p++)
+      move_skews(p, 0);
+
+    // train and prbs_check in one write, on every port at once
+    for (int p = 0; p < P; p++) begin
+      automatic int q = p;
+      jobs_open++;
+      fork
+        begin
+          train_with_check(q);
+          jobs_open--;
+        end
+      join_none
+    end
+    join_jobs();
+
+    train_during_burst(HELD);
+    check_during_burst(HELD, 1);
+    check_during_burst(HELD, 0);
+    train_before_burst(HELD);
+    train_after_kind(HELD);
+    train_near_kind(HELD, 0);
+    train_near_kind(HELD, 1);
+    clear_during_training(CLEARED);
+    check_during_training(SWITCHED, 1);
+    check_during_training(SWITCHED, 0);
+    failed_training(FAILED);
+    for (int p = 0; p < P; p++)
+      wait_port_idle(p);
+  endtask
+
+  // skews of their own on every port and in every round, each lane within the slip range
+  function automatic void move_skews(int p, int round);
+    int early[LANES] = '{0, 1, 2, 3, 4, 5, 6, 7};
+    int quarter[LANES] = '{0, 1, 2, 3, 1, 3, 0, 2};
+    for (int l = 0; l < LANES; l++) begin
+      skew_early[p][l] = early[(5 * l + 3 * p + round) % LANES];
+      skew_quarter[p][l] = quarter[(3 * l + p + 2 * round) % LANES];
+      if (skew_early[p][l] == 0 && skew_quarter[p][l] == 3)
+        skew_early[p][l] = 7;
+    end
+  endfunction
+
+  function automatic logic [7:0] planned_lanes(int p);
+    return 8'(32'h25 << (p % 4));
+  endfunction
+
+  // mismatches that a counting lane would see in a PRBS burst read through this phase and slip
+  function automatic int pattern_mismatches(int p, int l, int bytes, int lane_phase, int lane_slip);
+    int offset;
+    int j;
+    int n;
+    bit seen;
+    offset = read_offset(p, l, lane_phase, lane_slip);
+    n = 0;
+    for (int i = 0; i < bytes; i++) begin
+      j = i + offset;
+      seen = j >= 0 && j < bytes && prbs_bit(j);
+      if (seen != prbs_bit(i))
+        n++;
+    end
+    return n;
+  endfunction
+
+  function automatic int burst_mismatches(int p, int bytes, int lane_slip[LANES]);
+    int n;
+    n = 0;
+    for (int l = 0; l < LANES; l++)
+      n += pattern_mismatches(p, l, bytes, phase[p][l], lane_slip[l]);
+    return n;
+  endfunction
+
+  // the phase burst is read through the phases and slips before training, and the slip
+  // burst through the trained phases and the old slips
+  int phase_mismatches[P];
+  int old_slip[P][LANES];
+
+  function automatic void out_of_line_before(int p, int phase_bytes);
+    phase_mismatches[p] = burst_mismatches(p, phase_bytes, slip[p]);
+    old_slip[p] = slip[p];
+  endfunction
+
+  function automatic void out_of_line_after(int p, int slip_bytes);
+    int slip_mismatches;
+    slip_mismatches = burst_mismatches(p, slip_bytes, old_slip[p]);
+    $display("%0.3f ns port %0d trained: %0d and %0d pattern mismatches in its bursts", $realtime, p,
+             phase_mismatches[p], slip_mismatches);
+    check_true($sformatf("phase training burst of port %0d out of line with the pattern", p),
+               phase_mismatches[p] > 0);
+    check_true($sformatf("slip training burst of port %0d out of line with the pattern", p), slip_mismatches > 0);
+  endfunction
+
+  // every lane's counter, exactly as given and as the model holds it
+  task automatic expect_errors(int p, int expected[LANES], string when);
+    logic [31:0] v;
+    for (int l = 0; l < LANES; l++) begin
+      read_ok(port_addr(p, R_DSK_ERR0 + l), v);
+      check_eq($sformatf("DSK_ERR%0d of port %0d %s", l, p, when), expected[l], v);
+      check_eq($sformatf("model's DSK_ERR%0d of port %0d %s", l, p, when), expected[l], err_count[p][l]);
+    end
+  endtask
+
+  task automatic train_with_check(int p);
+    int zero[LANES];
+    int planned[LANES];
+    for (int l = 0; l < LANES; l++) begin
+      zero[l] = 0;
+      planned[l] = planned_count(planned_lanes(p), l, 0, 1024);
+    end
+    mode[p] = MODE_PRBS;
+    density[p] = 0;
+    flip_lanes[p] = 0;
+    out_of_line_before(p, 512);
+    port_write(p, R_DSK_CTRL, 3);
+    page_read(p, 0, 512, 1);
+    page_read(p, 0, 512, 2);
+    await_training(p);
+    out_of_line_after(p, 512);
+    expect_errors(p, zero, "after training with prbs_check set");
+
+    // a clean burst, then one with planned errors on three lanes
+    page_read(p, 1, 512, 3);
+    drain(p);
+    wait_port_idle(p);
+    expect_errors(p, zero, "after a clean PRBS burst");
+    flip_lanes[p] = planned_lanes(p);
+    page_read(p, 0, 1024, 4);
+    flip_lanes[p] = 0;
+    drain(p);
+    wait_port_idle(p);
+    expect_errors(p, planned, "after a burst with planned errors");
+  endtask
+
+  // a burst whose first bytes have passed the deskew when the task returns
+  task automatic start_burst(int p, int bytes, int row);
+    first_re_ns[p] = -1.0;
+    burst_end_ns[p] = 1.0e9;
+    page_read(p, 0, bytes, row);
+    while (first_re_ns[p] < 0.0)
+      @(negedge core_clk);
+    repeat (core_cycles(50.0))
+      @(negedge core_clk);
+  endtask
+
+  function automatic void check_within_burst(int p, string what);
+    check_true($sformatf("%s on port %0d after the first byte passed the deskew", what, p),
+               apb_psel_ns > first_re_ns[p] + (rd_return[p] + 4) * DP_PERIOD_NS,
+               $sformatf("PSEL at %0.1f ns, first RE cycle at %0.1f ns", apb_psel_ns, first_re_ns[p]));
+    check_true($sformatf("%s on port %0d before the last byte", what, p), apb_ready_ns < burst_end_ns[p],
+               $sformatf("PREADY at %0.1f ns, last byte at %0.1f ns", apb_ready_ns, burst_end_ns[p]));
+  endfunction
+
+  // train written during a burst: that burst counts, and the next two train and count nothing
+  task automatic train_during_burst(int p);
+    int expected[LANES];
+    for (int l = 0; l < LANES; l++)
+      expected[l] = err_count[p][l] + planned_count(planned_lanes(p), l, 0, 2048);
+    flip_lanes[p] = planned_lanes(p);
+    start_burst(p, 2048, 5);
+    flip_lanes[p] = 0;
+    fork
+      drain(p);
+      begin
+        port_write(p, R_DSK_CTRL, 3);
+        check_within_burst(p, "train written");
+      end
+    join
+    wait_port_idle(p);
+    expect_errors(p, expected, "after a burst during which train was written");
+    move_skews(p, 1);
+    out_of_line_before(p, 512);
+    page_read(p, 0, 512, 6);
+    page_read(p, 0, 512, 7);
+    await_training(p);
+    out_of_line_after(p, 512);
+    expect_errors(p, expected, "after the training that the write started");
+  endtask
+
+  function automatic string change_name(bit set);
+    if (set)
+      return "set";
+    return "cleared";
+  endfunction
+
+  // bytes of port p at the pins over time, sampled every core clock
+  delivery_t pin_bytes[$];
+  bit recording;
+
+  task automatic record_pin_bytes(int p);
+    delivery_t sample;
+    pin_bytes.delete();
+    recording = 1;
+    while (recording) begin
+      sample.at = $realtime;
+      sample.bytes = delivered_bytes[p];
+      pin_bytes.push_back(sample);
+      @(negedge core_clk);
+    end
+  endtask
+
+  function automatic int bytes_by(real at);
+    longint n;
+    n = pin_bytes[0].bytes;
+    foreach (pin_bytes[i])
+      if (pin_bytes[i].at <= at)
+        n = pin_bytes[i].bytes;
+    return int'(n - pin_bytes[0].bytes);
+  endfunction
+
+  // prbs_check set or cleared during a burst. a frame at the pins in port clock p counts
+  // when the bit is 1 in p + 3, and the write takes effect between the APB setup phase
+  // and PREADY, so each count lies between the errors of the frames that reach the pins
+  // from 3 port clocks before PREADY and those from 3 before the setup phase, with a
+  // port clock of margin on both sides
+  task automatic check_during_burst(int p, bit set);
+    localparam int BYTES = 2048;
+    int zero[LANES];
+    real psel_ns;
+    real ready_ns;
+    int bytes_setup;
+    int bytes_ready;
+    int low;
+    int high;
+    int spread;
+    logic [31:0] v;
+
+    port_write(p, R_DSK_ERR_CLEAR, 0);
+    port_write(p, R_DSK_CTRL, set ? 0 : 2);
+    flip_lanes[p] = planned_lanes(p);
+    fork
+      record_pin_bytes(p);
+    join_none
+    start_burst(p, BYTES, 8);
+    flip_lanes[p] = 0;
+    fork
+      drain(p);
+      begin
+        #20.0;
+        port_write(p, R_DSK_CTRL, set ? 2 : 0);
+        psel_ns = apb_psel_ns;
+        ready_ns = apb_ready_ns;
+        check_within_burst(p, $sformatf("prbs_check %s", change_name(set)));
+      end
+    join
+    wait_port_idle(p);
+    recording = 0;
+    bytes_setup = bytes_by(psel_ns + APB_PERIOD_NS / 2.0 - 4 * DP_PERIOD_NS);
+    bytes_ready = bytes_by(ready_ns - 2 * DP_PERIOD_NS);
+    check_true($sformatf("bytes of port %0d at the pins while prbs_check was written", p),
+               bytes_setup > 0 && bytes_ready < BYTES, $sformatf("bytes %0d to %0d", bytes_setup, bytes_ready));
+    spread = 0;
+    for (int l = 0; l < LANES; l++) begin
+      read_ok(port_addr(p, R_DSK_ERR0 + l), v);
+      if (set) begin
+        low = planned_count(planned_lanes(p), l, bytes_ready, BYTES);
+        high = planned_count(planned_lanes(p), l, bytes_setup, BYTES);
+      end else begin
+        low = planned_count(planned_lanes(p), l, 0, bytes_setup);
+        high = planned_count(planned_lanes(p), l, 0, bytes_ready);
+      end
+      spread += high - low;
+      check_true($sformatf("DSK_ERR%0d of port %0d with prbs_check %s during a burst", l, p, change_name(set)),
+                 v >= low && v <= high, $sformatf("0x%0h outside 0x%0h to 0x%0h", v, low, high));
+      if (planned_lanes(p) & (8'h1 << l))
+        check_true($sformatf("planned errors of lane %0d of port %0d on both sides of the write", l, p),
+                   low > 0 && high < planned_count(planned_lanes(p), l, 0, BYTES));
+    end
+    $display("%0.3f ns port %0d prbs_check %s from byte %0d to %0d of %0d, counts within %0d errors in all",
+             $realtime, p, change_name(set), bytes_setup, bytes_ready, BYTES, spread);
+    port_write(p, R_DSK_ERR_CLEAR, 0);
+    for (int l = 0; l < LANES; l++)
+      zero[l] = 0;
+    expect_errors(p, zero, "cleared after a burst with prbs_check written");
+  endtask
+
+  // port clock t + RD_RETURN + 1 of a burst whose first RE cycle came in t, in which the
+  // deskew takes the burst's kind. first_re_ns lies in the middle of port clock t
+  function automatic real kind_clock_ns(int p);
+    return first_re_ns[p] + (rd_return[p] + 0.5) * DP_PERIOD_NS;
+  endfunction
+
+  // a page read up to its read entry
+  task automatic read_setup(int p, int row);
+    ca_entry(p, 0, K_CMD, 8'h00);
+    ca_entry(p, 0, K_ADDR, 8'h00);
+    ca_entry(p, 0, K_ADDR, 8'h00);
+    ca_entry(p, 0, K_ADDR, row & 8'hFF);
+    ca_entry(p, 0, K_ADDR, (row >> 8) & 8'hFF);
+    ca_entry(p, 0, K_ADDR, p);
+    ca_entry(p, 0, K_CMD, 8'h30);
+  endtask
+
+  // from the read entry to the first RE cycle, and from PSEL to PREADY of a port write
+  real entry_to_re_ns;
+  real write_ns;
+
+  // train and prbs_check written with the read entry right after PREADY. the write lies
+  // wholly before the burst's kind clock, so the burst is the phase training burst
+  task automatic train_before_burst(int p);
+    int expected[LANES];
+    real entry_ns;
+    for (int l = 0; l < LANES; l++)
+      expected[l] = err_count[p][l];
+    move_skews(p, 6);
+    out_of_line_before(p, 512);
+    read_setup(p, 16);
+    wait_port_idle(p);
+    port_write(p, R_DSK_CTRL, 3);
+    first_re_ns[p] = -1.0;
+    entry_ns = $realtime;
+    ca_entry(p, 0, K_READ, 512);
+    while (first_re_ns[p] < 0.0)
+      @(negedge core_clk);
+    entry_to_re_ns = first_re_ns[p] - entry_ns;
+    write_ns = apb_ready_ns - apb_psel_ns;
+    check_true($sformatf("DSK_CTRL write of port %0d wholly before the kind clock", p),
+               apb_ready_ns < kind_clock_ns(p),
+               $sformatf("PREADY at %0.1f ns, kind clock from %0.1f ns", apb_ready_ns, kind_clock_ns(p)));
+    $display("%0.3f ns port %0d train written %0.1f ns before the kind clock, write %0.1f ns, entry to RE %0.1f ns",
+             $realtime, p, kind_clock_ns(p) - apb_ready_ns, write_ns, entry_to_re_ns);
+    page_read(p, 0, 512, 17);
+    await_training(p);
+    out_of_line_after(p, 512);
+    expect_errors(p, expected, "after train written just before a burst");
+  endtask
+
+  // train written from the port clock after the kind clock on: the burst counts every
+  // mismatch, and the next two train
+  task automatic train_after_kind(int p);
+    localparam int BYTES = 1024;
+    int expected[LANES];
+    for (int l = 0; l < LANES; l++)
+      expected[l] = err_count[p][l] + planned_count(planned_lanes(p), l, 0, BYTES);
+    port_write(p, R_DSK_CTRL, 2);
+    flip_lanes[p] = planned_lanes(p);
+    first_re_ns[p] = -1.0;
+    page_read(p, 0, BYTES, 18);
+    flip_lanes[p] = 0;
+    while (first_re_ns[p] < 0.0)
+      @(negedge core_clk);
+    #(kind_clock_ns(p) + DP_PERIOD_NS - $realtime);
+    fork
+      drain(p);
+      begin
+        port_write(p, R_DSK_CTRL, 3);
+        check_true($sformatf("DSK_CTRL write of port %0d wholly after the kind clock", p),
+                   apb_psel_ns > kind_clock_ns(p) + DP_PERIOD_NS,
+                   $sformatf("PSEL at %0.1f ns, kind clock to %0.1f ns", apb_psel_ns,
+                             kind_clock_ns(p) + DP_PERIOD_NS));
+      end
+    join
+    wait_port_idle(p);
+    expect_errors(p, expected, "after train written just after the kind clock");
+    page_read(p, 0, 512, 19);
+    page_read(p, 0, 512, 20);
+    await_training(p);
+    expect_errors(p, expected, "after the training that followed");
+  endtask
+
+  // a write whose PREADY comes after the read entry, with its APB window spanning the
+  // kind clock or ending two port clocks before it. a spanning write leaves the burst of
+  // either kind, counting nothing or all its planned errors, and the earlier one makes it
+  // the phase training burst. which kind it was shows in the number of later bursts that
+  // training takes
+  task automatic train_near_kind(int p, bit across);
+    localparam int BYTES = 256;
+    int earlier[LANES];
+    int counted[LANES];
+    real lead_ns;
+    real psel_ns;
+    real ready_ns;
+    real kind_ns;
+    logic [31:0] v;
+    bit trained_by_it;
+    string where;
+    where = across ? "across" : "just before";
+    for (int l = 0; l < LANES; l++) begin
+      earlier[l] = err_count[p][l];
+      counted[l] = earlier[l] + planned_count(planned_lanes(p), l, 0, BYTES);
+    end
+    port_write(p, R_DSK_CTRL, 2);
+    read_setup(p, across ? 21 : 24);
+    wait_port_idle(p);
+
+    // PSEL this long after the read entry puts the kind clock in the middle of the write,
+    // or PREADY two port clocks ahead of it, an APB clock early for the wait for PSEL
+    if (across)
+      lead_ns = entry_to_re_ns + (rd_return[p] + 1.0) * DP_PERIOD_NS - write_ns / 2.0;
+    else
+      lead_ns = entry_to_re_ns + (rd_return[p] - 1.5) * DP_PERIOD_NS - write_ns - APB_PERIOD_NS;
+    flip_lanes[p] = planned_lanes(p);
+    first_re_ns[p] = -1.0;
+    burst_end_ns[p] = 1.0e9;
+    fork
+      begin
+        if (lead_ns < 0.0)
+          #(-lead_ns);
+        ca_entry(p, 0, K_READ, BYTES);
+        flip_lanes[p] = 0;
+      end
+      begin
+        if (lead_ns > 0.0)
+          #(lead_ns);
+        port_write(p, R_DSK_CTRL, 3);
+      end
+    join
+    if (across)
+      check_true($sformatf("DSK_CTRL write of port %0d across the kind clock", p),
+                 apb_psel_ns + APB_PERIOD_NS < kind_clock_ns(p) &&
+                 apb_ready_ns > kind_clock_ns(p) + 2 * DP_PERIOD_NS,
+                 $sformatf("PSEL at %0.1f ns, PREADY at %0.1f ns, kind clock from %0.1f ns", apb_psel_ns,
+                           apb_ready_ns, kind_clock_ns(p)));
+    else
+      check_true($sformatf("DSK_CTRL write of port %0d after the read entry and before the kind clock", p),
+                 apb_ready_ns < kind_clock_ns(p) && apb_ready_ns > first_re_ns[p] - entry_to_re_ns,
+                 $sformatf("PREADY at %0.1f ns, kind clock from %0.1f ns", apb_ready_ns, kind_clock_ns(p)));
+    psel_ns = apb_psel_ns;
+    ready_ns = apb_ready_ns;
+    kind_ns = kind_clock_ns(p);
+    while ($realtime < burst_end_ns[p] + 20 * DP_PERIOD_NS)
+      @(negedge core_clk);
+
+    // one more burst ends training if the first was the phase training burst
+    page_read(p, 0, 512, across ? 22 : 25);
+    wait_port_idle(p);
+    read_ok(port_addr(p, R_DSK_STATUS), v);
+    trained_by_it = v[0];
+    $display("%0.3f ns port %0d train written %s the kind clock, PSEL %0.1f ns and PREADY %0.1f ns from it: %s burst",
+             $realtime, p, where, psel_ns - kind_ns, ready_ns - kind_ns, trained_by_it ? "a training" : "a normal");
+    if (!across)
+      check_true($sformatf("burst of port %0d with train written just before its kind clock trains", p),
+                 trained_by_it);
+    if (trained_by_it) begin
+      // the model took the burst as a normal one when its read entry was taken
+      for (int w = 0; w < BYTES / 8; w++)
+        void'(rd_words[p].pop_back());
+      stream_bytes[p] -= BYTES;
+      delivered_bytes[p] -= BYTES;
+      err_count[p] = earlier;
+      train_left[p] = 0;
+    end else begin
+      drain(p);
+      page_read(p, 0, 512, across ? 23 : 26);
+    end
+    await_training(p);
+    expect_errors(p, trained_by_it ? earlier : counted, $sformatf("after train written %s the kind clock", where));
+  endtask
+
+  // the counters read 0 from the clear to the end of the training burst
+  task automatic reads_after_clear(int p, string burst);
+    logic [31:0] v;
+    int reads;
+    port_write(p, R_DSK_ERR_CLEAR, 0);
+    check_within_burst(p, {"DSK_ERR_CLEAR in the ", burst});
+    reads = 0;
+    while ($realtime < burst_end_ns[p] + 20 * DP_PERIOD_NS) begin
+      for (int l = 0; l < LANES; l++) begin
+        read_ok(port_addr(p, R_DSK_ERR0 + l), v);
+        check_eq($sformatf("DSK_ERR%0d of port %0d after DSK_ERR_CLEAR in the %s", l, p, burst), 0, v);
+        reads++;
+      end
+    end
+    check_true($sformatf("counter reads of port %0d during the %s", p, burst), reads >= 8,
+               $sformatf("%0d", reads));
+  endtask
+
+  task automatic clear_during_training(int p);
+    int zero[LANES];
+    for (int l = 0; l < LANES; l++)
+      zero[l] = 0;
+    move_skews(p, 2);
+    out_of_line_before(p, 2048);
+    port_write(p, R_DSK_CTRL, 3);
+    start_burst(p, 2048, 9);
+    reads_after_clear(p, "phase training burst");
+    start_burst(p, 2048, 10);
+    reads_after_clear(p, "slip training burst");
+    await_training(p);
+    out_of_line_after(p, 2048);
+    expect_errors(p, zero, "after DSK_ERR_CLEAR in both training bursts");
+  endtask
+
+  // prbs_check set or cleared during the phase training burst: neither burst counts
+  task automatic check_during_training(int p, bit set);
+    int expected[LANES];
+    for (int l = 0; l < LANES; l++)
+      expected[l] = err_count[p][l];
+    move_skews(p, set ? 3 : 4);
+    out_of_line_before(p, 2048);
+    port_write(p, R_DSK_CTRL, set ? 1 : 3);
+    start_burst(p, 2048, 11);
+    port_write(p, R_DSK_CTRL, set ? 3 : 1);
+    check_within_burst(p, $sformatf("prbs_check %s in the phase training burst", change_name(set)));
+    page_read(p, 0, 512, 12);
+    await_training(p);
+    out_of_line_after(p, 512);
+    expect_errors(p, expected, $sformatf("after prbs_check was %s in training", change_name(set)));
+  endtask
+
+  // a lane beyond the slip range fails training, which counts nothing, and the next burst
+  // counts that lane's mismatches through the slip it kept
+  task automatic failed_training(int p);
+    int expected[LANES];
+    int zero[LANES];
+    for (int l = 0; l < LANES; l++)
+      zero[l] = 0;
+    port_write(p, R_DSK_ERR_CLEAR, 0);
+    move_skews(p, 5);
+    skew_early[p][5] = 9;
+    skew_quarter[p][5] = 1;
+    out_of_line_before(p, 512);
+    port_write(p, R_DSK_CTRL, 3);
+    page_read(p, 0, 512, 13);
+    page_read(p, 0, 512, 14);
+    await_training(p);
+    out_of_line_after(p, 512);
+    check_eq($sformatf("DSK_STATUS.fail of port %0d with lane 5 beyond the slip range", p), 8'h20, dsk_fail[p]);
+    expect_errors(p, zero, "after a training that failed");
+    for (int l = 0; l < LANES; l++)
+      expected[l] = l == 5 ? pattern_mismatches(p, l, 256, phase[p][l], slip[p][l]) : 0;
+    check_true($sformatf("mismatches of the failed lane of port %0d", p), expected[5] > 0);
+    page_read(p, 1, 256, 15);
+    drain(p);
+    wait_port_idle(p);
+    expect_errors(p, expected, "after a burst through the lane that failed");
+  endtask
+
   // every bin that the die has seen driven, and its neighbours, against the die's own record
   task automatic expect_hist(int p);
     logic [31:0] v;
@@ -3737,6 +4296,7 @@
       turn_end_cyc[p] = -1000;
       mode[p] = 0;
       density[p] = 0;
+      flip_lanes[p] = 0;
       skew_jitter[p] = 0;
       for (int l = 0; l < LANES; l++) begin
         skew_early[p][l] = 0;
@@ -3795,6 +4355,7 @@
   `BENCH_RUN(deskew)
   `BENCH_RUN(duty_loop)
   `BENCH_RUN(trim_mid_burst)
+  `BENCH_RUN(prbs_count_training)
   `BENCH_RUN(registers)
   `BENCH_RUN(reset_core)
   `BENCH_RUN(reset_port)
@@ -3820,6 +4381,7 @@
         "deskew",
         "duty_loop",
         "trim_mid_burst",
+        "prbs_count_training",
         "registers",
         "reset_core",
         "reset_port",
diff -ruN a/tb/fbc_tb_pkg.sv b/tb/fbc_tb_pkg.sv
--- a/tb/fbc_tb_pkg.sv	2026-12-27 13:47:09.318806785 +0000
+++ b/tb/fbc_tb_pkg.sv	2026-12-27 13:47:09.322727259 +0000
@@ -85,6 +85,7 @@
     int serial;
     int mode;
     int density;
+    logic [7:0] flip_lanes;
     bit train;
     int train_step;
     int epoch;
@@ -187,6 +188,27 @@
     return 8'h01 << ((h >> 16) % 8);
   endfunction
 
+  // planned bit errors on the chosen lanes: lane l flipped in byte 2l + 1 of every 2l + 5,
+  // so that each lane of the plan has a count of its own
+  function automatic logic [7:0] planned_flips(int index, logic [7:0] lanes);
+    logic [7:0] f;
+    for (int l = 0; l < 8; l++)
+      f[l] = lanes[l] && index % (2 * l + 5) == 2 * l + 1;
+    return f;
+  endfunction
+
+  function automatic int planned_count(logic [7:0] lanes, int lane, int from, int to);
+    logic [7:0] f;
+    int n;
+    n = 0;
+    for (int i = from; i < to; i++) begin
+      f = planned_flips(i, lanes);
+      if (f[lane])
+        n++;
+    end
+    return n;
+  endfunction
+
   function automatic int zeros8(logic [7:0] b);
     int n;
     n = 0;
