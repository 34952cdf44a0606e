diff -ruN a/tb/fbc_die_model.sv b/tb/fbc_die_model.sv
--- a/tb/fbc_die_model.sv	2026-12-27 13:47:09.275228141 +0000
+++ b/tb/fbc_die_model.sv	2026-12-27 13:47:09.278896851 +0000
@@ -225,6 +225,51 @@
     last_data_cycle = cycle;
   endfunction
 
+  // a trim change must come TRIM_SETTLE port clocks ahead of a burst's first RE cycle,
+  // less two for the registers between port_idle and the pins
+  localparam int TRIM_STEADY = 2;
+
+  int returned_serial[CLOCKS];
+  bit in_read;
+  longint return_until = 0;
+  bit trim_hit;
+  logic [5:0] last_dqs_trim;
+  logic [5:0] last_re_trim;
+  longint last_move_cycle = 0;
+
+  function automatic void read_start(int serial);
+    in_read = 1;
+    trim_hit = 0;
+    if (!trim_idle_rule)
+      return;
+    burst_spans[PORT].push_back('{serial, cycle, -1});
+    checks++;
+    if (cycle - last_move_cycle < TRIM_STEADY)
+      mismatch($sformatf("%s: clocks from the last trim change to the first RE cycle", where_()),
+               $sformatf(">= %0d", TRIM_STEADY), $sformatf("%0d", cycle - last_move_cycle));
+  endfunction
+
+  // a trim step under returning read data shifts DQS under the locked deskew phase,
+  // so the die returns the rest of that burst with every bit wrong
+  function automatic void watch_trims();
+    bit reading;
+    reading = in_read || cycle <= return_until;
+    if (dp_dqs_trim === last_dqs_trim && dp_re_trim === last_re_trim)
+      return;
+    last_dqs_trim = dp_dqs_trim;
+    last_re_trim = dp_re_trim;
+    if (!trim_idle_rule || tolerated())
+      return;
+    last_move_cycle = cycle;
+    trim_moves[PORT].push_back('{cycle, int'(dp_dqs_trim), int'(dp_re_trim)});
+    checks++;
+    if (reading || dp_ce_n !== 2'b11)
+      mismatch($sformatf("%s: trim change to dqs %0d re %0d", where_(), dp_dqs_trim, dp_re_trim),
+               "port idle", reading ? "read data returning" : $sformatf("dp_ce_n %b", dp_ce_n));
+    if (reading)
+      trim_hit = 1;
+  endfunction
+
   // RE cycles: two bytes each, returned rd_return clocks later, early lanes ahead
   function automatic void read_cycles();
     die_item_t item;
@@ -239,6 +284,8 @@
       return;
     end
     item = die_q[PORT][0];
+    if (!in_data)
+      read_start(item.serial);
     data_start(item.ce);
     target = cycle + rd_return[PORT];
     for (int half = 0; half < 2; half++) begin
@@ -255,6 +302,7 @@
       end
       returned[target % CLOCKS] = 1;
       returned_epoch[target % CLOCKS] = item.epoch;
+      returned_serial[target % CLOCKS] = item.serial;
       if (!item.train)
         returned_bytes[target % CLOCKS] += 2;
       if (item.train_step == 1) begin
@@ -266,6 +314,10 @@
       mismatch($sformatf("%s: RE toggle", where_()), "UI pair 0 before pair 1", "2'b10");
     if (read_index >= item.len) begin
       burst_end_ns[PORT] = $realtime + rd_return[PORT] * DP_PERIOD_NS;
+      in_read = 0;
+      return_until = target;
+      if (trim_idle_rule && burst_spans[PORT].size() > 0)
+        burst_spans[PORT][$].last_return = target;
       void'(die_q[PORT].pop_front());
       die_taken_ns[PORT] = $realtime;
       read_index = 0;
@@ -406,6 +458,7 @@
       read_index = 0;
       write_index = 0;
       in_data = 0;
+      in_read = 0;
       zq_step = 0;
       duty_pending = 0;
       duty_pending_2 = 0;
@@ -420,6 +473,7 @@
     if (!tolerated() && (dp_ca_valid === 1'bx || ^dp_re_toggle === 1'bx || ^dp_dqs_toggle === 1'bx))
       mismatch($sformatf("%s: control outputs known", where_()), "0 or 1",
                $sformatf("valid %b re %b dqs %b", dp_ca_valid, dp_re_toggle, dp_dqs_toggle));
+    watch_trims();
 
     // samples of this port clock
     base = int'((4 * cycle) % SLOTS);
@@ -431,6 +485,8 @@
             ph >= quarter ? lane_bits[l][(base + ui) % SLOTS]
                           : lane_bits[l][(base + ui + SLOTS - 1) % SLOTS];
       end
+    if (trim_hit && returned[cycle % CLOCKS])
+      dp_dq_samples = ~dp_dq_samples;
     for (int l = 0; l < LANES; l++)
       for (int ui = -1; ui < 3; ui++)
         lane_bits[l][(base + ui + SLOTS) % SLOTS] = 0;
@@ -472,6 +528,9 @@
         duty_pending = 1;
         duty_error = 2 * h - 16;
         delivered_bytes[PORT] += returned_bytes[cycle % CLOCKS];
+        if (trim_idle_rule)
+          duty_frames[PORT].push_back('{returned_serial[cycle % CLOCKS], duty_error,
+                                        loop_ctrl[PORT][1] ? int'(dp_dqs_trim) : int'(dp_re_trim)});
       end
       returned[cycle % CLOCKS] = 0;
       returned_bytes[cycle % CLOCKS] = 0;
diff -ruN a/tb/fbc_model_pkg.sv b/tb/fbc_model_pkg.sv
--- a/tb/fbc_model_pkg.sv	2026-12-27 13:47:09.275348971 +0000
+++ b/tb/fbc_model_pkg.sv	2026-12-27 13:47:09.278940175 +0000
@@ -128,6 +128,13 @@
   // port clock edge that drove the last DQS cycle of the latest write burst
   real write_end_edge_ns[NUM_PORTS];
 
+  // runs of a loop that moves the trims only while the port is idle set trim_idle_rule.
+  // the die then corrupts a read burst under a trim change and keeps the records below
+  bit trim_idle_rule;
+  trim_move_t trim_moves[NUM_PORTS][$];
+  burst_span_t burst_spans[NUM_PORTS][$];
+  duty_frame_t duty_frames[NUM_PORTS][$];
+
   function automatic void reset_port_registers(int p);
     train_left[p] = 0;
     trained[p] = 0;
diff -ruN a/tb/fbc_tb.sv b/tb/fbc_tb.sv
--- a/tb/fbc_tb.sv	2026-12-27 13:47:09.275390794 +0000
+++ b/tb/fbc_tb.sv	2026-12-27 13:47:09.278982789 +0000
@@ -2164,30 +2164,190 @@
     check_eq($sformatf("histogram total of port %0d", p), duty_total[p], total);
   endtask
 
-  // codes driven by a loop whose die error does not depend on the code
-  task automatic expect_trajectory(int p, int error, int start_code);
-    int code;
+  // the die's records of port p start again, with the loop as the model now holds it
+  function automatic void watch_loop(int p);
+    trim_moves[p].delete();
+    burst_spans[p].delete();
+    duty_frames[p].delete();
+  endfunction
+
+  // every burst runs at one code, and the step of the last window that ended in it is
+  // applied once the port is idle, one code a port clock, stopping at the range. the
+  // first step may trail the last returned byte by the deskew and the pin registers
+  localparam int STEP_START_CLOCKS = 16;
+
+  task automatic expect_idle_steps(int p, int start_code, output int code);
     int window;
+    int shift;
+    bit target;
+    int other;
+    int count;
+    int sum;
+    int step;
+    int direction;
+    int wanted;
+    int frame;
     int move;
-    int expected[$];
+    int moves;
+    int seen;
+    int wrong_code;
+    longint next_re;
+    longint last_cycle;
+    string name;
+    string trail;
     logic [31:0] v;
     window = 16 * loop_ctrl[p][15:8];
+    shift = loop_ctrl[p][7:4];
+    target = loop_ctrl[p][1];
+    other = target ? trim_re[p] : trim_dqs[p];
     code = start_code;
-    expected.push_back(code);
-    // a window that ends with the burst moves the trim after the die's last sample
-    for (longint left = duty_clocks[p]; left >= window; left -= window) begin
-      move = -((window * error) >>> loop_ctrl[p][7:4]);
-      move = move > 4 ? 4 : move < -4 ? -4 : move;
-      code = code + move > 63 ? 63 : code + move < 0 ? 0 : code + move;
-      if (code != expected[$] && left > window)
-        expected.push_back(code);
-    end
-    check_eq($sformatf("trim codes driven on port %0d", p), expected.size(), duty_codes[p].size());
-    foreach (expected[i])
-      if (i < duty_codes[p].size())
-        check_eq($sformatf("trim code %0d driven on port %0d", i, p), expected[i], duty_codes[p][i]);
+    count = 0;
+    sum = 0;
+    frame = 0;
+    move = 0;
+    trail = $sformatf("%0d", code);
+    check_true($sformatf("bursts of port %0d seen by the die", p), burst_spans[p].size() > 0);
+    while (move < trim_moves[p].size() && burst_spans[p].size() > 0 &&
+           trim_moves[p][move].cycle < burst_spans[p][0].first_re) begin
+      mismatch($sformatf("trims of port %0d before its first burst", p), "steady",
+               $sformatf("change in die clock %0d", trim_moves[p][move].cycle));
+      move++;
+    end
+    foreach (burst_spans[p][b]) begin
+      name = $sformatf("burst %0d of port %0d", b, p);
+
+      // window sums of the burst's frames
+      step = 0;
+      wrong_code = -1;
+      while (frame < duty_frames[p].size() && duty_frames[p][frame].serial == burst_spans[p][b].serial) begin
+        if (duty_frames[p][frame].code != code && wrong_code < 0)
+          wrong_code = duty_frames[p][frame].code;
+        sum += duty_frames[p][frame].error;
+        count++;
+        if (count == window) begin
+          step = -(sum >>> shift);
+          step = step > 4 ? 4 : step < -4 ? -4 : step;
+          sum = 0;
+          count = 0;
+        end
+        frame++;
+      end
+      check_true($sformatf("trim code %0d driven through %s", code, name), wrong_code < 0,
+                 $sformatf("code %0d", wrong_code));
+
+      // steps between its last returned byte and the next burst's first RE cycle
+      direction = step < 0 ? -1 : 1;
+      wanted = step < 0 ? -step : step;
+      if (direction > 0 && wanted > 63 - code)
+        wanted = 63 - code;
+      if (direction < 0 && wanted > code)
+        wanted = code;
+      next_re = b + 1 < burst_spans[p].size() ? burst_spans[p][b + 1].first_re : 64'h7FFF_FFFF_FFFF_FFFF;
+      last_cycle = burst_spans[p][b].last_return;
+      moves = 0;
+      while (move < trim_moves[p].size() && trim_moves[p][move].cycle < next_re) begin
+        seen = target ? trim_moves[p][move].dqs : trim_moves[p][move].re;
+        if (moves >= wanted)
+          mismatch($sformatf("trim change after %s", name), $sformatf("%0d steps", wanted),
+                   $sformatf("code %0d in die clock %0d", seen, trim_moves[p][move].cycle));
+        else
+          check_eq($sformatf("code of step %0d after %s", moves, name), code + direction * (moves + 1), seen);
+        check_eq($sformatf("trim of port %0d that the loop does not drive, step %0d after %s", p, moves, name),
+                 other, target ? trim_moves[p][move].re : trim_moves[p][move].dqs);
+        if (moves == 0) begin
+          trail = {trail, $sformatf(" (%0d clocks)", trim_moves[p][move].cycle - last_cycle)};
+          check_true($sformatf("first step after %s within %0d port clocks of its last byte", name,
+                               STEP_START_CLOCKS),
+                     trim_moves[p][move].cycle > last_cycle && trim_moves[p][move].cycle <= last_cycle + STEP_START_CLOCKS,
+                     $sformatf("%0d port clocks", trim_moves[p][move].cycle - last_cycle));
+        end else
+          check_eq($sformatf("port clocks between steps %0d and %0d after %s", moves - 1, moves, name), 1,
+                   trim_moves[p][move].cycle - last_cycle);
+        last_cycle = trim_moves[p][move].cycle;
+        moves++;
+        move++;
+      end
+      check_eq($sformatf("trim steps after %s", name), wanted, moves);
+      code = code + direction * wanted;
+      trail = {trail, $sformatf(" %0d", code)};
+    end
+    $display("%0.3f ns port %0d trim after each burst, with the first step's delay: %s", $realtime, p, trail);
+    check_eq($sformatf("duty frames of port %0d in its bursts", p), duty_frames[p].size(), frame);
     read_ok(port_addr(p, R_TRIM), v);
-    check_eq($sformatf("driven trim of port %0d", p), code, loop_ctrl[p][1] ? v[5:0] : v[13:8]);
+    check_eq($sformatf("driven trim of port %0d", p), code, target ? v[5:0] : v[13:8]);
+  endtask
+
+  // a trim request in the middle of a burst on every port. the error asks for a step in
+  // every window, of one size in the first windows and of another in the later ones, and
+  // only the last window's step may be applied, after the burst. one port ends on each rail
+  task automatic run_trim_mid_burst();
+    int target_of[8] = '{0, 1, 0, 1, 0, 1, 0, 1};
+    int window_of[8] = '{1, 1, 2, 2, 1, 1, 2, 2};
+    int shift_of[8] = '{4, 3, 6, 5, 2, 5, 7, 6};
+    int start_of[8] = '{30, 12, 61, 40, 2, 50, 33, 20};
+    // trim codes summed less the duty centre, in the first windows and in the later ones
+    int first_of[8] = '{40, -6, -40, 20, 100, 8, -60, 5};
+    int last_of[8] = '{-6, 10, -40, -13, 100, -13, 30, -5};
+    int target[P];
+    int window[P];
+    int shift[P];
+    int start_code[P];
+    int first_offset[P];
+    int last_offset[P];
+    int other[P];
+    int code;
+    logic [31:0] v;
+
+    watchdog_ns = 40000.0;
+    trim_idle_rule = 1;
+    for (int p = 0; p < P; p++) begin
+      target[p] = target_of[settings_of(p)];
+      window[p] = window_of[settings_of(p)];
+      shift[p] = shift_of[settings_of(p)];
+      start_code[p] = start_of[settings_of(p)];
+      first_offset[p] = first_of[settings_of(p)];
+      last_offset[p] = last_of[settings_of(p)];
+      other[p] = 24 + p;
+      duty_centre[p] = start_code[p] + other[p] - first_offset[p];
+      if (target[p])
+        port_write(p, R_TRIM, {18'd0, 6'(other[p]), 2'd0, 6'(start_code[p])});
+      else
+        port_write(p, R_TRIM, {18'd0, 6'(start_code[p]), 2'd0, 6'(other[p])});
+      port_write(p, R_LOOP_CTRL, {16'd0, 8'(window[p]), 4'(shift[p]), 2'd0, 1'(target[p]), 1'b1});
+      watch_loop(p);
+    end
+    for (int p = 0; p < P; p++) begin
+      automatic int q = p;
+      jobs_open++;
+      fork
+        begin
+          // 256 port clocks of data that pause for FIFO room after about 128, with a
+          // window's step pending, then 16, a whole window or half of one
+          page_read(q, q % 2, 1024, 4);
+          while (duty_frames[q].size() < 96)
+            @(negedge core_clk);
+          duty_centre[q] = start_code[q] + other[q] - last_offset[q];
+          #150.0;
+          drain(q);
+          wait_port_idle(q);
+          page_read(q, 1 - q % 2, 64, 5);
+          drain(q);
+          wait_port_idle(q);
+          jobs_open--;
+        end
+      join_none
+    end
+    join_jobs();
+    for (int p = 0; p < P; p++) begin
+      expect_idle_steps(p, start_code[p], code);
+      check_eq($sformatf("bursts of port %0d", p), 2, burst_spans[p].size());
+      read_ok(port_addr(p, R_TRIM), v);
+      check_eq($sformatf("trim of port %0d that the loop does not drive", p), other[p],
+               target[p] ? v[13:8] : v[5:0]);
+      expect_hist(p);
+      port_write(p, R_LOOP_CTRL, loop_ctrl[p] & 32'hFFFF_FFFE);
+      expect_port(p, R_TRIM);
+    end
   endtask
 
   // register reads of the loop on every port while bursts run
@@ -2211,14 +2371,21 @@
   endtask
 
   task automatic run_duty_loop();
+    localparam int BURSTS = 6;
+    int burst_bytes[BURSTS] = '{32, 160, 96, 224, 64, 448};
+    int rail_code[4] = '{10, 52, 14, 50};
     logic [31:0] v;
     int start_code[P];
     int settle[P];
+    int code;
 
     watchdog_ns = 150000.0;
+    trim_idle_rule = 1;
 
     // every port at once against a constant error: saturation at 63 or at 0, or steps
-    // of two, on either trim, with its own start code, shift and window
+    // of one or two, on either trim, with its own start code, shift and window. bursts
+    // of 8 to 112 port clocks hold no window end, one, or several, and the loop steps
+    // between them
     for (int p = 0; p < P; p++) begin
       int target;
       int shift;
@@ -2228,14 +2395,14 @@
       target = (source / 2) % 2;
       window = 1 + source % 3;
       shift = source < 4 ? 6 + window : source;
-      start_code[p] = 16 + 4 * source;
+      start_code[p] = source < 4 ? 16 + 4 * source : rail_code[source - 4];
       duty_centre[p] = source % 2 ? 1000 : -1000;
       if (target)
         port_write(p, R_TRIM, {18'd0, 6'(63 - start_code[p]), 2'd0, 6'(start_code[p])});
       else
         port_write(p, R_TRIM, {18'd0, 6'(start_code[p]), 2'd0, 6'(63 - start_code[p])});
       port_write(p, R_LOOP_CTRL, {16'd0, 8'(window), 4'(shift), 2'd0, 1'(target), 1'b1});
-      page_read(p, p % 2, 1024, 1);
+      watch_loop(p);
     end
     duty_reads_on = 1;
     jobs_open++;
@@ -2250,20 +2417,24 @@
       jobs_open++;
       fork
         begin
-          drain(q);
-          wait_port_idle(q);
+          for (int b = 0; b < BURSTS; b++) begin
+            page_read(q, q % 2, burst_bytes[b], 1 + b);
+            drain(q);
+            wait_port_idle(q);
+          end
           jobs_open--;
         end
       join_none
     end
-    for (int p = 0; p < P; p++)
-      while (duty_clocks[p] < 256 || !all_sent(p) || words_left(p) > 0)
-        @(negedge core_clk);
+    while (jobs_open > 1)
+      @(negedge core_clk);
     duty_reads_on = 0;
     join_jobs();
     for (int p = 0; p < P; p++) begin
       check_eq($sformatf("die clocks of returned data on port %0d", p), 256, duty_clocks[p]);
-      expect_trajectory(p, settings_of(p) % 2 ? -16 : 16, start_code[p]);
+      expect_idle_steps(p, start_code[p], code);
+      if (settings_of(p) >= 4)
+        check_eq($sformatf("trim of port %0d at the end of its range", p), settings_of(p) % 2 ? 63 : 0, code);
       read_ok(port_addr(p, R_TRIM), v);
       check_eq($sformatf("trim of port %0d that the loop does not drive", p), 63 - start_code[p],
                loop_ctrl[p][1] ? v[13:8] : v[5:0]);
@@ -2274,7 +2445,8 @@
       expect_port(p, R_TRIM);
     end
 
-    // a live loop stepping every window on every port, each settling at its own code
+    // a live loop on every port, stepping after each burst and settling at its own code.
+    // the first burst pauses for FIFO room, and the trims must hold through the pauses
     for (int p = 0; p < P; p++) begin
       int fixed;
       fixed = 24 + 3 * p;
@@ -2285,6 +2457,7 @@
       else
         port_write(p, R_TRIM, {18'd0, 6'(20 + 5 * p), 2'd0, 6'(fixed)});
       port_write(p, R_LOOP_CTRL, {16'd0, 8'd1, 4'd2, 2'd0, 1'(p % 2), 1'b1});
+      watch_loop(p);
       first_re_ns[p] = -1.0;
       burst_end_ns[p] = 1.0e9;
       page_read(p, 1 - p % 2, 4096, 2);
@@ -2312,20 +2485,23 @@
         begin
           drain(q);
           wait_port_idle(q);
+          for (int b = 0; b < 3; b++) begin
+            page_read(q, 1 - q % 2, 96, 3 + b);
+            drain(q);
+            wait_port_idle(q);
+          end
           jobs_open--;
         end
       join_none
     end
-    for (int p = 0; p < P; p++)
-      while (first_re_ns[p] < 0.0 || $realtime < burst_end_ns[p] || words_left(p) > 0)
-        @(negedge core_clk);
+    while (jobs_open > 1)
+      @(negedge core_clk);
     duty_reads_on = 0;
     join_jobs();
     for (int p = 0; p < P; p++) begin
-      read_ok(port_addr(p, R_TRIM), v);
+      expect_idle_steps(p, 20 + 5 * p, code);
       check_true($sformatf("driven trim of port %0d settles at its duty centre", p),
-                 (p % 2 ? v[5:0] : v[13:8]) >= settle[p] - 6 && (p % 2 ? v[5:0] : v[13:8]) <= settle[p] + 4,
-                 $sformatf("0x%04h, centre %0d", v, settle[p]));
+                 code >= settle[p] - 6 && code <= settle[p] + 4, $sformatf("%0d, centre %0d", code, settle[p]));
       expect_hist(p);
       port_write(p, R_LOOP_CTRL, loop_ctrl[p] & 32'hFFFF_FFFE);
       expect_port(p, R_TRIM);
@@ -3618,6 +3794,7 @@
   `BENCH_RUN(odd_bursts)
   `BENCH_RUN(deskew)
   `BENCH_RUN(duty_loop)
+  `BENCH_RUN(trim_mid_burst)
   `BENCH_RUN(registers)
   `BENCH_RUN(reset_core)
   `BENCH_RUN(reset_port)
@@ -3642,6 +3819,7 @@
         "odd_bursts",
         "deskew",
         "duty_loop",
+        "trim_mid_burst",
         "registers",
         "reset_core",
         "reset_port",
diff -ruN a/tb/fbc_tb_pkg.sv b/tb/fbc_tb_pkg.sv
--- a/tb/fbc_tb_pkg.sv	2026-12-27 13:47:09.275478514 +0000
+++ b/tb/fbc_tb_pkg.sv	2026-12-27 13:47:09.279057440 +0000
@@ -98,6 +98,25 @@
     longint end_byte;
   } rd_word_t;
 
+  // die-side record of the trims and of the bursts they must not move in
+  typedef struct {
+    longint cycle;
+    int dqs;
+    int re;
+  } trim_move_t;
+
+  typedef struct {
+    int serial;
+    longint first_re;
+    longint last_return;
+  } burst_span_t;
+
+  typedef struct {
+    int serial;
+    int error;
+    int code;
+  } duty_frame_t;
+
   // longest read turn that is served in full
   function automatic int turn_limit(int ready_words);
     return 2 * (ready_words - 1) < RD_TURN_MAX ? 2 * (ready_words - 1) : RD_TURN_MAX;
