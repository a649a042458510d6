--- a/design.json
+++ b/design.json
@@ -85,16 +85,16 @@
     "plusargs": [
       "+test=format_workload",
       "+test=format_capacity +ka_ns=13.888 +x_ns=13.888",
-      "+test=model +case_folder=@SOURCE@/tests/cases +cases=model_channels,model_range,model_r1,model_filter,model_format_a,model_format_b,model_format_c",
-      "+test=formats,registers,dump_requests",
+      "+test=model +case_folder=@SOURCE@/tests/cases +cases=model_channels,model_range,model_r1,model_filter,model_format_a,model_format_b,model_format_c,model_loops",
+      "+test=formats,registers,dump_requests,gain_fields",
       "+test=format_locked,review",
       "+test=format_resets,resets",
       "+test=resets,format_resets +verilator+rand+reset+2 +verilator+seed+12",
       "+test=lane_phases,phases,held_half",
       "+test=lane_phases,held_half +ka_ns=13.888 +x_ns=13.888",
-      "+test=banks",
-      "+test=breaks,lane_stops",
-      "+test=stream,arithmetic"
+      "+test=banks,switch_wait",
+      "+test=breaks,lane_stops,range_code",
+      "+test=stream,arithmetic,stop_at_start"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -117,15 +117,15 @@
     return chip ? 1 : -1;
   endfunction
 
-  // combined chip, sign(4 c1 + c2 + c3 + c4 + c5 + c6)
+  // T4B chip, sign(4 c1 + c2 - c3 - c4 + c5 - c6)
   function automatic bit range_chip(input longint index);
     int sum;
     sum = 4 * chip_sign(C1[index % 2]);
     sum += chip_sign(C2[index % 7]);
-    sum += chip_sign(C3[index % 11]);
-    sum += chip_sign(C4[index % 15]);
+    sum -= chip_sign(C3[index % 11]);
+    sum -= chip_sign(C4[index % 15]);
     sum += chip_sign(C5[index % 19]);
-    sum += chip_sign(C6[index % 23]);
+    sum -= chip_sign(C6[index % 23]);
     return sum > 0;
   endfunction
 
--- a/tb/cittern_nav_tb.sv
+++ b/tb/cittern_nav_tb.sv
@@ -197,8 +197,13 @@
   logic ka_range_lock_before = 0;
   logic x_range_lock_before = 0;
 
+  // the pin is checked from the edge after the one at which reset was seen, because the
+  // asynchronous clear and this check can fall in the same time step
+  logic reset_seen = 0;
+
   always @(negedge core_clk) begin
-    if (exciter_checking && core_rst_n !== 1'b1 && {exc_ka_chip, exc_ka_carrier_lock, exc_ka_range_lock, exc_x_chip,
+    reset_seen <= core_rst_n !== 1'b1;
+    if (exciter_checking && reset_seen && core_rst_n !== 1'b1 && {exc_ka_chip, exc_ka_carrier_lock, exc_ka_range_lock, exc_x_chip,
         exc_x_carrier_lock, exc_x_range_lock} !== 6'd0) begin
       exciter_errors++;
       if (exciter_errors <= 10)
@@ -945,6 +950,308 @@
     end
   endtask
 
+  // lanes at the rated ratio of 4 core cycles to 5 lane cycles
+  task automatic rated_ratio_lanes(output longint tag_offset);
+    logic [31:0] data;
+    longint count;
+
+    // Both lanes run at exactly 1.25 core periods and start on a core edge, so that the processed samples repeat
+    // every five cycles and the dumps of an interval of N samples come exactly 5N/4 cycles apart.
+    fork
+      ka_lane.stop();
+      x_lane.stop();
+    join
+    ka_lane.period_ns = 1.25 * core_period_ns;
+    x_lane.period_ns = 1.25 * core_period_ns;
+    @(posedge core_clk);
+    fork
+      ka_lane.start(0.0);
+      x_lane.start(0.0);
+    join
+
+    // time tag against the bench cycle count, from a read that returns the tag of cycle 1 of its request
+    @(negedge core_clk);
+    count = stream.cycles_since_reset;
+    read(TIME_TAG, data);
+    tag_offset = longint'(data) - (count + 2);
+  endtask
+
+  // read with the time tag of its request cycle on the configuration bus
+  task automatic tagged_read(input logic [7:0] address, input longint tag_offset, output logic [31:0] data,
+                             output longint tag);
+    @(negedge core_clk);
+    tag = stream.cycles_since_reset + tag_offset + 2;
+    read(address, data);
+  endtask
+
+  // request whose reg_req rises in the cycle with time tag first_tag
+  task automatic aimed_access(input bit is_write, input logic [7:0] address, input logic [31:0] data,
+                              input longint first_tag, input longint tag_offset, output logic [31:0] read_data,
+                              output int latency, output bit late);
+    @(negedge core_clk);
+    late = stream.cycles_since_reset + tag_offset + 1 > first_tag;
+    if (late)
+      return;
+    while (stream.cycles_since_reset + tag_offset + 1 < first_tag)
+      @(negedge core_clk);
+    registers.access(is_write, address, data, read_data, latency);
+  endtask
+
+  // first cycle not busy after an update start, by the count of kinds
+  function automatic int update_length(input logic [3:0] kinds);
+    return 1914 + 564 * $countones(kinds);
+  endfunction
+
+  // bank switch while every update ends in the cycle of a Ka dump
+  task automatic run_switch_wait();
+    // INTEGRATION 24 puts a Ka dump every 30 cycles, and a four-kind update lasts 4170 = 139 x 30 cycles
+    localparam int SPACING = 30;
+    // a PRED_SELECT write with the filter idle is taken 2 cycles after reg_req rises and acknowledged 33 after
+    localparam int TAKE_DELAY = 2;
+    localparam int SWITCH_LATENCY = 33;
+    longint tag_offset;
+    longint request_tag;
+    longint busy_tag;
+    longint update_tag;
+    longint take_tag;
+    longint read_tag;
+    longint expected_skipped;
+    logic [31:0] data;
+    logic [31:0] status;
+    logic [31:0] ka_status;
+    logic [31:0] x_status;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    logic [31:0] skipped;
+    logic [95:0] record;
+    int bound;
+    int latency;
+    int expected_latency;
+    int polls;
+    bit found;
+
+    watchdog_us = 300.0;
+    power_up(1);
+    rated_ratio_lanes(tag_offset);
+
+    // both channels locked at INTEGRATION 24
+    // Range lock is needed here and not its offset, so the range threshold passes every search result.
+    standard_tones();
+    for (int band = 0; band < 2; band++)
+      configure(band, 24, tone_frequency[band], tone_chip[band], 32'h1F1F, 32'h1F1F, 7, 32'h80000000);
+    flush_records();
+    stream.keep_records = 1;
+    write(KA + CONTROL, ENABLE);
+    write(X + CONTROL, ENABLE);
+    release_lanes();
+    polls = 0;
+    do begin
+      read(KA + STATUS, ka_status);
+      read(X + STATUS, x_status);
+      polls++;
+    end while ((ka_status & x_status & 32'h3) != 32'h3 && polls < 2000);
+    if ((ka_status & x_status & 32'h3) != 32'h3) begin
+      fail($sformatf("switch: channels not locked, Ka STATUS 0x%08x, X STATUS 0x%08x", ka_status, x_status));
+      return;
+    end
+
+    // Ka dump cycles from a record tag
+    next_record(0, record, 2000, found);
+    if (!found)
+      return;
+    stream.keep_records = 0;
+
+    // filter running, a write made once the first update has started
+    load_filter(32'h0, 32'h0, 32'h0, 32'h0, 32'h0);
+    write(FILTER_CONTROL, START);
+    polls = 0;
+    do begin
+      tagged_read(FILTER_STATUS, tag_offset, status, busy_tag);
+      polls++;
+    end while (!status[0] && polls < 1000);
+    if (!status[0]) begin
+      fail("switch: no update started after START");
+      return;
+    end
+    // the update started on the last Ka dump before the first read of BUSY
+    update_tag = busy_tag - 1 - (busy_tag - 1 - longint'(record[31:0])) % SPACING;
+    read(UPDATE_COUNT, count_before);
+
+    // the wait is bounded by the rest of the running update, then the switch
+    bound = update_length(4'hF) + SWITCH_LATENCY;
+    take_tag = update_tag + update_length(4'hF);
+    @(negedge core_clk);
+    request_tag = stream.cycles_since_reset + tag_offset + 1;
+    $display("switch: lanes at %0.4f ns, update from time tag %0d, PRED_SELECT write from %0d", 1.25 * core_period_ns,
+             update_tag, request_tag);
+    registers.timeout_cycles = 2 * bound;
+    registers.access(1, PRED_SELECT, 1, data, latency);
+    registers.timeout_cycles = 20000;
+    if (latency == 0) begin
+      fail($sformatf("switch: PRED_SELECT write during an update not acknowledged within %0d cycles, bound %0d",
+                     2 * bound, bound));
+      return;
+    end
+    $display("switch: PRED_SELECT write acknowledged after %0d cycles, bound %0d", latency, bound);
+    if (latency > bound)
+      fail($sformatf("switch: PRED_SELECT write acknowledged after %0d cycles, bound %0d", latency, bound));
+    expected_latency = take_tag + SWITCH_LATENCY - TAKE_DELAY - request_tag;
+    if (latency != expected_latency)
+      fail($sformatf("switch: PRED_SELECT write acknowledged after %0d cycles, expected %0d from the update end",
+                     latency, expected_latency));
+
+    // the update that ran had four kinds, and the dump after the switch started the next one
+    tagged_read(FILTER_STATUS, tag_offset, status, read_tag);
+    if (status[7:4] != 4'hF)
+      fail($sformatf("switch: the update during the write took kinds 0x%01x, expected 0xf", status[7:4]));
+    if (!status[0] || status[2] || read_tag >= take_tag + 2 * SPACING)
+      fail($sformatf("switch: STATUS 0x%08x at time tag %0d, expected an update from the dump at %0d", status,
+                     read_tag, take_tag + SPACING));
+    read(UPDATE_COUNT, count_after);
+    if (count_after != count_before + 1)
+      fail($sformatf("switch: UPDATE_COUNT moved from %0d to %0d across the switch, expected one update", count_before,
+                     count_after));
+    expect_read(PRED_SELECT, 1, 32'hFFFFFFFF, "switch: bank after the switch");
+
+    // every dump from the first update on is skipped, but the one that starts the update after the switch
+    tagged_read(SKIPPED_DUMPS, tag_offset, skipped, read_tag);
+    expected_skipped = (read_tag - 1 - update_tag) / SPACING - 1;
+    $display("switch: SKIPPED_DUMPS %0d at time tag %0d, dump at the take %0d", skipped, read_tag, take_tag);
+    if (longint'(skipped) != expected_skipped)
+      fail($sformatf("switch: SKIPPED_DUMPS %0d, expected %0d with the dump at the take counted", skipped,
+                     expected_skipped));
+  endtask
+
+  // stop requested in the cycle of a Ka dump that starts an update
+  task automatic run_stop_at_start();
+    // INTEGRATION 100 puts a Ka dump every 125 cycles, and updates with no kind last 1914 cycles
+    localparam int SPACING = 125;
+    logic [31:0] stops [3];
+    longint tag_offset;
+    longint aimed_tag;
+    longint first_stopped;
+    longint control_tag;
+    longint status_tag;
+    logic [31:0] data;
+    logic [31:0] control;
+    logic [31:0] status;
+    logic [31:0] count_before;
+    logic [31:0] skipped_before;
+    logic [31:0] first_start;
+    logic [31:0] aimed_start;
+    logic [31:0] skipped;
+    logic [31:0] count;
+    int length;
+    int latency;
+    int polls;
+    int aid_lost;
+    bit late;
+
+    watchdog_us = 400.0;
+    power_up(1);
+    rated_ratio_lanes(tag_offset);
+
+    // Ka samples of 0, so that no lock rises and no update takes a kind
+    configure(0, 100, 32'h0, 32'h0, 32'h1F1F, 32'h1F1F, 7, 6000);
+    write(KA + CONTROL, ENABLE);
+    ka_lane.release_reset(1);
+    load_filter(32'h0, 32'h0, 32'h0, 32'h0, 32'h0);
+
+    // Clearing START, STOP, and clearing START with both aid enables kept. A stop cannot meet a switch take, because
+    // the PRED_SELECT write holds the register port until its switch ends.
+    stops = '{32'h0, STOP, KA_AID | X_AID};
+    foreach (stops[variant]) begin
+      write(FILTER_CONTROL, START | KA_AID | X_AID);
+
+      // first update, so that AID_VALID is set when the stop comes
+      polls = 0;
+      do begin
+        read(FILTER_STATUS, status);
+        polls++;
+      end while (!(status & AID_VALID_BIT) && polls < 1000);
+      read(UPDATE_COUNT, count_before);
+      write(HISTORY_ADDR, 9'(8 * ((count_before - 1) % 64)));
+      read(HISTORY_DATA, first_start);
+      read(FILTER_STATUS, status);
+      length = update_length(status[7:4]);
+      aimed_tag = longint'(first_start) + SPACING * ((length + SPACING - 1) / SPACING);
+      read(SKIPPED_DUMPS, skipped_before);
+
+      // control write on the configuration bus in the cycle of the next update start
+      aimed_access(1, FILTER_CONTROL, stops[variant], aimed_tag - 1, tag_offset, data, latency, late);
+      if (late) begin
+        fail($sformatf("stop: too late to aim at the update start at time tag %0d", aimed_tag));
+        continue;
+      end
+
+      // START, the aid enables and AID_VALID until the filter is idle
+      first_stopped = -1;
+      aid_lost = 0;
+      polls = 0;
+      do begin
+        tagged_read(FILTER_CONTROL, tag_offset, control, control_tag);
+        tagged_read(FILTER_STATUS, tag_offset, status, status_tag);
+        if (!control[0] && first_stopped < 0)
+          first_stopped = control_tag;
+        if (status[0] && !(status & AID_VALID_BIT))
+          aid_lost++;
+        if (control[2:1] != stops[variant][2:1])
+          fail($sformatf("stop: CONTROL reads 0x%08x after a write of 0x%08x", control, stops[variant]));
+        polls++;
+      end while (status[0] && polls < 1000);
+      write(HISTORY_ADDR, 9'(8 * (count_before % 64)));
+      read(HISTORY_DATA, aimed_start);
+      read(SKIPPED_DUMPS, skipped);
+      read(UPDATE_COUNT, count);
+      $display("stop: CONTROL 0x%01x on the dump at time tag %0d, update from %0d, START read 0 from %0d, end at %0d",
+               stops[variant], aimed_tag, aimed_start, first_stopped, aimed_tag + length);
+      $display("stop: %0d dumps counted in SKIPPED_DUMPS, UPDATE_COUNT %0d to %0d", skipped - skipped_before,
+               count_before, count);
+
+      if (aimed_start != 32'(aimed_tag))
+        fail($sformatf("stop: the update after the first started at time tag %0d, not at the aimed %0d", aimed_start,
+                       aimed_tag));
+      if (first_stopped < aimed_tag + length)
+        fail($sformatf("stop: START read 0 at time tag %0d, before the update ended at %0d", first_stopped,
+                       aimed_tag + length));
+      if (aid_lost != 0)
+        fail($sformatf("stop: AID_VALID read 0 in %0d reads while the update ran", aid_lost));
+      expect_read(FILTER_STATUS, IDLE_BIT, BUSY_BIT | IDLE_BIT | SWITCHING_BIT | AID_VALID_BIT,
+                  "stop: filter idle and AID_VALID clear after the update");
+      if (skipped - skipped_before != (length - 1) / SPACING)
+        fail($sformatf("stop: %0d dumps counted in SKIPPED_DUMPS during the update, expected %0d",
+                       skipped - skipped_before, (length - 1) / SPACING));
+      if (count != count_before + 1)
+        fail($sformatf("stop: UPDATE_COUNT moved from %0d to %0d, expected one update", count_before, count));
+
+      // no update after the stop
+      cycles(2 * SPACING);
+      expect_read(UPDATE_COUNT, count_before + 1, 32'hFFFFFFFF, "stop: UPDATE_COUNT after the stop");
+    end
+  endtask
+
+  // named fields of the gain registers
+  task automatic run_gain_fields();
+    logic [31:0] carrier_gain;
+    logic [31:0] chip_gain;
+
+    watchdog_us = 20.0;
+    power_up(0);
+    for (int band = 0; band < 2; band++) begin
+      write(base_of(band) + CARRIER_GAIN, 32'h00001FE0);
+      write(base_of(band) + CHIP_GAIN, 32'h0000FFFF);
+      read(base_of(band) + CARRIER_GAIN, carrier_gain);
+      read(base_of(band) + CHIP_GAIN, chip_gain);
+      $display("gains: %s CARRIER_GAIN reads 0x%08x, CHIP_GAIN 0x%08x", band_name(band), carrier_gain, chip_gain);
+      if (carrier_gain !== 32'h00001F00)
+        fail($sformatf("gains: %s CARRIER_GAIN reads 0x%08x after a write of 0x00001FE0, expected 0x00001F00",
+                       band_name(band), carrier_gain));
+      if (chip_gain !== 32'h00001F1F)
+        fail($sformatf("gains: %s CHIP_GAIN reads 0x%08x after a write of 0x0000FFFF, expected 0x00001F1F",
+                       band_name(band), chip_gain));
+    end
+  endtask
+
   // model run
   task automatic load_case(input string path, input int digits, ref string lines[$], output bit usable);
     bit found;
@@ -1916,8 +2223,9 @@
     power_up(1);
     period = ka_period_ns;
 
-    // short lane reset while locked
-    bring_up(300, 7, ENABLE);
+    // short lane reset while locked, with passes of 2400 chips, since passes of 1200 chips of the T4B code can keep a
+    // wrong phase at some code phases
+    bring_up(300, 15, ENABLE);
     expect_exact(2'b11, lock_record, 300);
     if (exciter_of(0) ==? 3'b?00)
       fail("Ka not locked before its short lane reset");
@@ -1940,13 +2248,13 @@
     expect_read(KA + BREAK_COUNT, 1, 32'hFFFF, "Ka break count after a short lane reset");
     find_break_record(0, fall_tag, break_index);
     if (break_index != 0)
-      expect_relock(0, break_index, 300, 7, lost, 1);
+      expect_relock(0, break_index, 300, 15, lost, 1);
     locks_held = 2'b00;
     expect_exact(2'b10, 4, 300);
 
     // acquire while locked
     write(KA + COMMAND, ACQUIRE);
-    acquire_again(lost, stream.cycles_since_reset - 2, 300, 7);
+    acquire_again(lost, stream.cycles_since_reset - 2, 300, 15);
 
     // lane resets near clock edges
     // a constant 128 at an eighth of a cycle per sample sums to zero in q over every interval, so the nco word
@@ -3502,6 +3810,125 @@
     cycles(4);
   endtask
 
+  // Passes of 2048 chips, 16 intervals of 1024 samples, are the shortest at which the true phase of every component
+  // wins by a margin from any code phase. The carrier threshold and the proportional shift are scaled from intervals
+  // of 4096 samples, so the lock detector and the loop gain stay as they were there.
+  task automatic run_range_code();
+    int integration;
+    int interval;
+    int records_wanted;
+    int carrier_record;
+    int arm;
+    int lock;
+    int compared;
+    int differing;
+    longint code_start;
+    logic [31:0] chip_rate;
+    longint count;
+    longint cycle_offset;
+    longint expected;
+    longint span;
+    longint cycle;
+    longint first_sample;
+    longint dump_cycles [$];
+    logic [95:0] record;
+    logic [31:0] data;
+    bit found;
+
+    watchdog_us = 1500.0;
+    integration = 1024;
+    interval = 15;
+    chip_rate = 32'h20000000;
+    power_up(1);
+
+    // bench cycle of a time tag, from a read that returns the tag of cycle 1 of its request
+    @(negedge core_clk);
+    count = stream.cycles_since_reset;
+    read(TIME_TAG, data);
+    cycle_offset = count + 2 - longint'(data);
+
+    // 0.2 cycles per sample, 1 rad peak, 10 rms of noise
+    code_start = $urandom_range(CODE_LENGTH - 1);
+    set_tone(1, 32'h33333333, 0.05, 1500.0, 1.0, chip_rate, code_start, 17);
+    write(X + CARRIER_BASE, 32'h33333333);
+    write(X + CARRIER_STEP, 0);
+    write(X + CARRIER_GAIN, 32'h00001F08);
+    write(X + INTEGRATION, integration);
+    write(X + CARRIER_THRESHOLD, 195 * integration);
+    write(X + CHIP_RATE, chip_rate);
+    write(X + RANGE_INTERVAL, interval);
+    write(X + RANGE_THRESHOLD, 0);
+
+    flush_records();
+    stream.keep_records = 1;
+    x_chips.delete();
+    chip_recording = 1;
+    write(X + CONTROL, ENABLE | CARRIER_LOOP);
+    x_lane.release_reset(1);
+
+    // records, with the acquisition armed at the first boundary after carrier lock
+    carrier_record = 0;
+    arm = 0;
+    lock = 0;
+    records_wanted = 8;
+    for (int index = 1; index <= records_wanted; index++) begin
+      next_record(1, record, 8 * integration + 3000, found);
+      if (!found)
+        return;
+      dump_cycles.push_back(longint'(record[31:0]) + cycle_offset);
+      if (carrier_record == 0 && record[70]) begin
+        carrier_record = index;
+        arm = index + 1;
+        lock = arm + lock_delay(interval);
+        records_wanted = lock + 4;
+      end
+      if (carrier_record != 0 && !record[70])
+        fail($sformatf("X record %0d: carrier lock lost", index));
+      if (record[69] != (lock != 0 && index >= lock))
+        fail($sformatf("X record %0d: range_lock %0d, expected from record %0d", index, record[69], lock));
+      if (arm == 0 || index < arm)
+        expected = chips_after(longint'(index) * integration, chip_rate) % CODE_LENGTH;
+      else if (index < lock)
+        expected = chips_after(longint'(index) * integration, chip_rate) -
+                   chips_after(longint'(arm) * integration, chip_rate);
+      else
+        expected = (code_start + chips_after(longint'(index) * integration, chip_rate)) % CODE_LENGTH;
+      if (longint'(record[95:76]) != expected)
+        fail($sformatf("X record %0d: code_phase %0d, expected %0d", index, record[95:76], expected));
+    end
+    chip_recording = 0;
+    if (carrier_record == 0) begin
+      fail($sformatf("no carrier lock in %0d records", records_wanted));
+      return;
+    end
+
+    expected = (code_start + chips_after(longint'(arm) * integration, chip_rate)) % CODE_LENGTH;
+    expect_read(X + RANGE_OFFSET, 32'(expected), 32'hFFFFFFFF, "RANGE_OFFSET after range lock");
+    expect_read(X + STATUS, CARRIER_LOCK_BIT | RANGE_LOCK_BIT, 32'h00000003, "X status after range lock");
+
+    // Each chip of the locked intervals is read at the pin near its middle. The chip of an interval's last sample is
+    // at the pin in the cycle after the dump, and the samples between two dumps come at the lane rate, so the cycle
+    // taken is at least three cycles from either end of the chip.
+    compared = 0;
+    differing = 0;
+    for (int index = lock + 1; index <= records_wanted; index++) begin
+      span = dump_cycles[index - 1] - dump_cycles[index - 2];
+      first_sample = longint'(index - 1) * integration;
+      for (int chip = 0; chip < integration / 8; chip++) begin
+        cycle = dump_cycles[index - 2] + 1 + (longint'(8 * chip + 4) * span) / integration;
+        expected = (code_start + chips_after(first_sample + 8 * chip, chip_rate)) % CODE_LENGTH;
+        compared++;
+        if (!x_chips.exists(cycle) || x_chips[cycle] != range_chip(expected))
+          differing++;
+      end
+    end
+    if (differing != 0)
+      fail($sformatf("%0d of %0d chips on exc_x_chip differ from the received T4B chips", differing, compared));
+    $display("range code: X code phase %0d at the start, range lock at record %0d, %0d chips compared, %0d differ",
+             code_start, lock, compared, differing);
+    write(X + CONTROL, 0);
+  endtask
+
   task automatic run_test(input string name);
     test = name;
     test_start = $realtime;
@@ -3518,6 +3945,9 @@
       "dump_requests": run_dump_requests();
       "stream": run_stream();
       "arithmetic": run_arithmetic();
+      "switch_wait": run_switch_wait();
+      "stop_at_start": run_stop_at_start();
+      "gain_fields": run_gain_fields();
       "carry": run_carry();
       "formats": run_formats();
       "format_workload": run_format_workload();
@@ -3527,6 +3957,7 @@
       "lane_phases": run_lane_phases();
       "lane_stops": run_lane_stops();
       "held_half": run_held_half();
+      "range_code": run_range_code();
       default: begin
         watchdog_us = 10.0;
         fail({"no test named ", name});
