--- a/tb/ssa_tb.sv
+++ b/tb/ssa_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [15:0] ADDRESS_SEGMENTS_IN = 16'h010;
   localparam logic [15:0] ADDRESS_SEGMENTS_OUT = 16'h014;
   localparam logic [15:0] ADDRESS_SHOTS_OUT = 16'h018;
+  localparam logic [15:0] ADDRESS_CONTROL = 16'h01C;
   localparam logic [15:0] ADDRESS_COUNTERS = 16'h020;
   localparam logic [15:0] ADDRESS_DOSE_WEIGHT = 16'h100;
   localparam logic [15:0] ADDRESS_SUBFIELD = 16'h400;
@@ -27,6 +28,8 @@
   localparam int SEGMENT_SHOTS = 2048;
 
   localparam real CYCLES_PER_SHOT_LIMIT = 5.0;
+  // the output hold costs no cycle with HOLD_OUTPUT at 0, so the workload takes the cycles of the base revision
+  localparam longint BASE_WORKLOAD_CYCLES = 41761;
   localparam int PAUSE_LIMIT = 3000;
   // with shot_ready high one cycle in eight a pause is seen rounded up to the next ready cycle
   localparam int PAUSE_SAMPLING = 7;
@@ -40,8 +43,10 @@
   localparam int BRIDGE_CLOSE_EDGES = 4;
   // after the release the ports stay closed through the reset chain, at least seven edges
   localparam int REOPEN_EDGES = 7;
-  // the bridge sees the core leave reset through a synchronizer and two flops
-  localparam int CORE_SEEN_EDGES = 4;
+  // the bridge sees the core leave reset through a reset chain of seven clk_reg flops, and an access then
+  // passes the request flop, the acknowledge synchronizer and the reg_ack flop, so reg_ack rises at the
+  // eleventh edge at the earliest
+  localparam int CORE_SEEN_EDGES = 11;
 
   localparam int STALL_CYCLES = 60000;
   localparam int ACCESS_TIMEOUT = 4000;
@@ -262,7 +267,8 @@
   endfunction
 
   task automatic load_case(input string name);
-    string folder = {"tests/cases/", name, "/"};
+    // 0x01C is CONTROL in revision ssa_960_m1, so its register case comes from the revision's own folder
+    string folder = (name == "registers" || name == "hold") ? {"tests/cases_m1/", name, "/"} : {"tests/cases/", name, "/"};
     case_name = name;
     $readmemh({folder, "setup.hex"}, setup_memory);
     $readmemh({folder, "figures.hex"}, figure_memory);
@@ -353,6 +359,7 @@
       16'h010: return "SEGMENTS_IN";
       16'h014: return "SEGMENTS_OUT";
       16'h018: return "SHOTS_OUT";
+      16'h01C: return "CONTROL";
       16'h020: return "OVERFLOW_SEGMENTS";
       16'h024: return "DROPPED_SHOTS";
       16'h028: return "TRIANGLE_ERRORS";
@@ -414,12 +421,17 @@
   int segment_change_longest [SEGMENT_SLOTS];
   longint last_shot_cycle = -1;
   longint segment_last_cycle [SEGMENT_SLOTS];
+  longint segment_first_cycle [SEGMENT_SLOTS];
 
   int ready_mode = READY_ALWAYS;
   int ready_percent = 100;
   bit ready_forced = 1'b0;
   bit ready_held = 1'b0;
 
+  // words from hold_limit on may not leave while HOLD_OUTPUT is 1
+  bit hold_on = 1'b0;
+  int hold_limit = -1;
+
   function automatic bit core_port_closed();
     return (!rst_core_n && core_low_edges > CLOSE_EDGES) || (rst_core_n && core_high_edges <= REOPEN_EDGES);
   endfunction
@@ -443,6 +455,10 @@
       return;
     end
     segment = word_segment[next_word];
+    if (hold_on && hold_limit >= 0 && next_word >= hold_limit)
+      report_error($sformatf("%s word %0d (segment %0d) sent while HOLD_OUTPUT is 1, after the last word allowed (%0d)",
+                             case_name, next_word, segment, hold_limit));
+    if (next_word == segment_first_word[segment]) segment_first_cycle[segment] = core_cycle;
     if (word !== word_memory[next_word + 1]) begin
       mismatches++;
       report_error($sformatf("%s word %0d (segment %0d, word %0d of %0d): got %016h (%s), expected %016h (%s)",
@@ -547,7 +563,7 @@
       else if (!rst_core_n && core_fall_reg_edges > BRIDGE_CLOSE_EDGES)
         report_error($sformatf("reg_ack %0d clk_reg edges into a core reset", core_fall_reg_edges));
       else if (rst_core_n && core_rise_reg_edges <= CORE_SEEN_EDGES)
-        report_error($sformatf("reg_ack %0d clk_reg edges after rst_core_n rose, before the bridge can see the core",
+        report_error($sformatf("reg_ack %0d clk_reg edges after rst_core_n rose, before an access can pass the bridge",
                                core_rise_reg_edges));
       else if (!reg_req) report_error("reg_ack without a request");
       if (ack_before) report_error("reg_ack high for two clk_reg cycles");
@@ -635,6 +651,10 @@
   // register host: drives on the falling edge of clk_reg and holds the request until reg_ack
   bit host_busy = 1'b0;
   real request_time = 0.0;
+  longint request_cycle = 0;
+  longint ack_cycle = 0;
+  int request_word = 0;
+  int ack_word = 0;
   real ack_time = 0.0;
   int request_shots = 0;
   event request_raised;
@@ -668,6 +688,8 @@
     reg_wdata = data;
     request_time = $realtime;
     request_shots = dut_shots;
+    request_cycle = core_cycle;
+    request_word = next_word;
     ->request_raised;
     forever begin
       @(posedge clk_reg or negedge rst_reg_n);
@@ -684,6 +706,8 @@
     done = 1'b1;
     read_data = reg_rdata;
     ack_time = $realtime;
+    ack_cycle = core_cycle;
+    ack_word = next_word;
     if (write && read_data !== 32'd0)
       report_error($sformatf("reg_rdata %08h with the acknowledge of a write to %s", read_data, register_name(address)));
     if (!keep) begin
@@ -785,6 +809,7 @@
       segment_change_idle[s] = 0;
       segment_change_longest[s] = 0;
       segment_last_cycle[s] = -1;
+      segment_first_cycle[s] = -1;
     end
   endtask
 
@@ -939,6 +964,9 @@
     if (cycles_per_shot > CYCLES_PER_SHOT_LIMIT)
       report_error($sformatf("%0.3f clk_core cycles per shot, the limit is %0.1f", cycles_per_shot,
                              CYCLES_PER_SHOT_LIMIT));
+    if (last_word_cycle - first_figure_cycle + 1 != BASE_WORKLOAD_CYCLES)
+      report_error($sformatf("workload took %0d clk_core cycles, the base revision takes %0d",
+                             last_word_cycle - first_figure_cycle + 1, BASE_WORKLOAD_CYCLES));
   endtask
 
   task automatic test_random();
@@ -1139,7 +1167,7 @@
   endfunction
 
   task automatic build_sparse_case();
-    int fixed [2][4] = '{'{8'h00, 8'h22, 8'h40, 8'h31}, '{8'h00, 8'h04, 8'h05, -1}};
+    int fixed [3][4] = '{'{8'h00, 8'h22, 8'h40, 8'h31}, '{8'h00, 8'h04, 8'h05, -1}, '{8'hEE, 8'hDD, 8'hF1, -1}};
     logic [23:0] field = 24'(random_word());
     bit field_known = 1'b0;
     logic [23:0] previous = '0;
@@ -1157,8 +1185,9 @@
       int keys [12];
       int key_count = 0;
 
-      // the first two sets must leave as (2,2), (0,4), (0,0), (1,3) and as (4,0), (0,0), (5,0)
-      if (s < 2) begin
+      // the first three sets must leave as (2,2), (0,4), (0,0), (1,3), as (4,0), (0,0), (5,0) and as (14,14), (1,15),
+      // (13,13). The third puts in class C0 only (14,14), the last sub-field that the order engine scans in a class.
+      if (s < 3) begin
         for (int i = 0; i < 4 && fixed[s][i] >= 0; i++) begin
           keys[i] = fixed[s][i];
           key_count++;
@@ -1568,7 +1597,7 @@
     for (int c = 0; c < 8; c++) expect_register(16'(ADDRESS_COUNTERS + 4 * c), 32'd0, "after reset");
     for (int d = 0; d < 32; d++) expect_register(16'(ADDRESS_DOSE_WEIGHT + 4 * d), WEIGHT_RESET, "after reset");
     for (int k = 0; k < 256; k += 51) expect_register(16'(ADDRESS_SUBFIELD + 4 * k), 32'd0, "after reset");
-    expect_register(16'h01C, 32'd0, "unmapped");
+    expect_register(ADDRESS_CONTROL, 32'd0, "after reset");
     expect_register(16'h040, 32'd0, "unmapped");
     expect_register(16'h0FC, 32'd0, "unmapped");
     expect_register(16'h180, 32'd0, "unmapped");
@@ -1619,9 +1648,11 @@
       expect_register(address, prior, "after a write to a read-only total");
     end
 
-    // weight writes during segments, one segment at a time
+    // weight writes during segments, one segment at a time, from the weights written by the case
     for (int d = 0; d < 32; d++) begin
       reg_read(16'(ADDRESS_DOSE_WEIGHT + 4 * d), value);
+      if (value !== {24'd0, weights_now[d]})
+        report_error($sformatf("DOSE_WEIGHT[%0d] reads %08h after the case, which wrote %02h", d, value, weights_now[d]));
       weights_now[d] = value[7:0];
     end
     for (int k = 0; k < 256; k++) view_table[k] = 32'd0;
@@ -1928,6 +1959,611 @@
     $display("FIGURE discarded_acks %0d", discarded_acks);
   endtask
 
+  // output hold of revision ssa_960_m1
+  localparam int HOLD_WAIT_CYCLES = 4000;
+  localparam int HOLD_SETTLE_CYCLES = 300;
+  // longer than the input waits for the first two passes of a full segment
+  localparam int STALL_SEEN_CYCLES = 6000;
+  localparam int LAST_WORD_HELD_CYCLES = 200;
+  localparam int SWEEP_OFFSETS = 8;
+  localparam int SWEEP_SETTLE_CYCLES = 150;
+  // a write is performed in the core well within this many clk_core cycles of its request
+  localparam int ACCESS_CYCLES = 100;
+  // the synchronizer puts up to a cycle of jitter on the cycle in which a write reaches the core
+  localparam int MIXED_LEADS = 3;
+  localparam longint NO_BOUND = 64'sd1 << 40;
+
+  // segments of case hold: full ones first, then a lead-in with a marker, a plain segment, one whose first
+  // sub-field 0xEE is written last, one with a field change, a marker alone and an empty one
+  localparam int HOLD_LEAD_IN = 4;
+  localparam int HOLD_PLAIN = 5;
+  localparam int HOLD_LATE = 6;
+  localparam int HOLD_MARKER = 7;
+  localparam int HOLD_EMPTY = 9;
+
+  int hold_ack_word = 0;
+  longint hold_request_cycle = 0;
+  longint hold_ack_cycle = 0;
+
+  function automatic int segment_end(input int segment);
+    return segment_first_word[segment] + segment_word_count[segment];
+  endfunction
+
+  function automatic int first_figure_of(input int segment);
+    return (segment == 0) ? 0 : segment_close_figure[segment - 1] + 1;
+  endfunction
+
+  function automatic int segment_shots(input int first, input int last);
+    int shots = 0;
+    for (int w = segment_first_word[first]; w < segment_end(last); w++) shots += int'(!is_marker(word_memory[w + 1]));
+    return shots;
+  endfunction
+
+  // STATUS[2] is 1 from commit until the last word of the segment has been accepted
+  function automatic void judge_status(input logic [31:0] value, input int requested, input int acked, input bit held);
+    if ((value & 32'hFFFF_FFF8) !== STATUS_IDLE) report_error($sformatf("STATUS reads %08h", value));
+    if (requested < word_count) begin
+      int segment = word_segment[requested];
+      if (requested > segment_first_word[segment] && acked < segment_end(segment) && value[2] !== 1'b1)
+        report_error($sformatf("STATUS reads %08h while segment %0d has sent %0d of its %0d words", value, segment,
+                               acked - segment_first_word[segment], segment_word_count[segment]));
+    end
+    if (held && requested == hold_limit && value[2] !== 1'b0)
+      report_error($sformatf("STATUS reads %08h with HOLD_OUTPUT at 1 and every word allowed (%0d) accepted", value,
+                             hold_limit));
+  endfunction
+
+  // after the write of a 1, the STATUS read in the next access tells which segment had committed
+  function automatic void set_hold_limit(input logic [31:0] status);
+    int segment;
+    if (hold_ack_word >= word_count) begin
+      hold_limit = word_count;
+      return;
+    end
+    segment = word_segment[hold_ack_word];
+    if (hold_ack_word > segment_first_word[segment] || status[2]) hold_limit = segment_end(segment);
+    else hold_limit = hold_ack_word;
+    if (next_word > hold_limit)
+      report_error($sformatf("%s word %0d left after the reg_ack of HOLD_OUTPUT, after the last word allowed (%0d)",
+                             case_name, hold_limit, hold_limit));
+  endfunction
+
+  // writes CONTROL, then reads STATUS in the next access
+  task automatic write_control(input logic [31:0] value, output logic [31:0] status);
+    bit done;
+    host_acquire();
+    if (!value[0]) begin
+      hold_on = 1'b0;
+      hold_limit = -1;
+    end
+    for (int access = 0; access < 2; access++) begin
+      reg_transfer(access == 0, access == 0 ? ADDRESS_CONTROL : ADDRESS_STATUS, value, access == 0, status, done);
+      if (!done) report_error("write of CONTROL or read of STATUS was cut by rst_reg_n");
+      if (access == 0) begin
+        hold_request_cycle = request_cycle;
+        hold_ack_cycle = ack_cycle;
+        if (value[0]) begin
+          hold_on = 1'b1;
+          hold_limit = -1;
+          hold_ack_word = next_word;
+        end
+      end
+    end
+    host_release();
+    if (value[0]) set_hold_limit(status);
+    judge_status(status, request_word, ack_word, 1'b0);
+  endtask
+
+  // with every word allowed accepted and the bit at 1, shot_valid stays low
+  bit hold_drained = 1'b0;
+
+  always @(posedge clk_core) begin
+    if (monitor_on && hold_drained && rst_core_n && shot_valid === 1'b1)
+      report_error($sformatf("shot_valid high with HOLD_OUTPUT at 1 after the last word allowed (%0d)", hold_limit));
+    hold_drained = checking && hold_on && hold_limit >= 0 && next_word == hold_limit;
+  end
+
+  // STATUS reads, back to back
+  bit polling = 1'b0;
+  bit poller_busy = 1'b0;
+  real poll_until = 1.0e18;
+
+  // commit of the segment under test, in clk_core cycles from sweep_start: after commit_low, at or before commit_high
+  bit bound_reads = 1'b0;
+  bit busy_seen = 1'b0;
+  bit sweep_started = 1'b0;
+  longint sweep_start = 0;
+  int sweep_segment = 0;
+  int sweep_lead_in = -1;
+  longint sweep_first_word = 0;
+  longint commit_low = -NO_BOUND;
+  longint commit_high = NO_BOUND;
+  string low_reason = "";
+  string high_reason = "";
+
+  function automatic void raise_low(input longint cycle, input string reason);
+    if (cycle > commit_low) begin
+      commit_low = cycle;
+      low_reason = reason;
+    end
+  endfunction
+
+  function automatic void lower_high(input longint cycle, input string reason);
+    if (cycle < commit_high) begin
+      commit_high = cycle;
+      high_reason = reason;
+    end
+  endfunction
+
+  task automatic poll_status();
+    logic [31:0] value;
+    bit done;
+    bit held;
+    int requested;
+    int acked;
+    longint requested_cycle;
+    longint acked_cycle;
+    poller_busy = 1'b1;
+    while (polling && $realtime + 9.0 * reg_period < poll_until) begin
+      host_acquire();
+      held = hold_on && hold_limit >= 0;
+      reg_transfer(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value, done);
+      requested = request_word;
+      acked = ack_word;
+      requested_cycle = request_cycle;
+      acked_cycle = ack_cycle;
+      held = held && hold_on;
+      host_release();
+      if (done) begin
+        judge_status(value, requested, acked, held);
+        if (bound_reads && sweep_started) begin
+          if (value[2]) begin
+            busy_seen = 1'b1;
+            lower_high(acked_cycle - sweep_start, "a STATUS read with bit 2 set");
+          end else if (!busy_seen && segment_first_cycle[sweep_segment] < 0)
+            raise_low(requested_cycle - sweep_start, "a STATUS read with bit 2 clear");
+        end
+      end
+
+      // the host is offered to other accesses, which wait for a rising edge of clk_reg
+      @(posedge clk_reg);
+      @(negedge clk_reg);
+    end
+    poller_busy = 1'b0;
+  endtask
+
+  task automatic start_polling();
+    polling = 1'b1;
+    poll_until = 1.0e18;
+    fork
+      poll_status();
+    join_none
+  endtask
+
+  task automatic stop_polling();
+    polling = 1'b0;
+    wait (!poller_busy);
+  endtask
+
+  task automatic hold_for(input int cycles);
+    repeat (cycles) @(posedge clk_core);
+  endtask
+
+  // one trial: a core reset, the lead-in segment if there is one, then the segment under test, whose first figure
+  // is offered lead clk_core cycles before the write of HOLD_OUTPUT is raised (no write in a calibration trial)
+  task automatic sweep_trial(input int lead, input bit write, output bit sent, output int measured);
+    int first = segment_first_word[sweep_segment];
+    int last = segment_end(sweep_segment);
+    real raise_time;
+    real start_time;
+    longint set_request;
+    longint set_ack;
+    logic [31:0] status;
+
+    core_reset_between_cases();
+    hold_on = 1'b0;
+    hold_limit = -1;
+    traffic_abort = 1'b0;
+    start_session();
+    if (sweep_lead_in >= 0) begin
+      next_word = segment_first_word[sweep_lead_in];
+      send_figures(first_figure_of(sweep_lead_in), segment_close_figure[sweep_lead_in] + 1);
+      wait_words(segment_end(sweep_lead_in));
+      hold_for(20);
+    end
+    next_word = first;
+
+    // the write is raised on a falling edge of clk_reg
+    @(negedge clk_reg);
+    raise_time = $realtime + $ceil(real'((lead > 0 ? lead : 0) + 40) * core_period / reg_period) * reg_period;
+    start_time = raise_time - real'(lead) * core_period;
+    sweep_started = 1'b0;
+    busy_seen = 1'b0;
+    bound_reads = 1'b1;
+    polling = 1'b1;
+    poll_until = write ? raise_time - 0.75 * reg_period : 1.0e18;
+    fork
+      poll_status();
+      begin
+        while ($realtime + core_period < start_time) @(posedge clk_core);
+        sweep_start = core_cycle;
+        sweep_started = 1'b1;
+        send_figures(first_figure_of(sweep_segment), segment_close_figure[sweep_segment] + 1);
+      end
+    join_none
+
+    if (!write) begin
+      wait_words(last);
+      stop_polling();
+      sent = 1'b1;
+      measured = 0;
+      sweep_first_word = segment_first_cycle[sweep_segment] - sweep_start;
+      lower_high(sweep_first_word, "the first word");
+    end else begin
+      #(raise_time - 0.75 * reg_period - $realtime);
+      stop_polling();
+      bound_reads = 1'b0;
+      write_control(32'h1, status);
+      set_request = hold_request_cycle;
+      set_ack = hold_ack_cycle;
+      wait (sweep_started);
+      measured = int'(set_request - sweep_start);
+      sent = hold_limit > first;
+
+      // a committed segment leaves in full while held, and one that was not waits in full
+      start_polling();
+      if (sent) begin
+        wait_words(last);
+        hold_for(SWEEP_SETTLE_CYCLES);
+      end else begin
+        while (core_cycle < sweep_start + sweep_first_word + longint'(SWEEP_SETTLE_CYCLES / 2)) @(posedge clk_core);
+      end
+      stop_polling();
+      if (sent && next_word != last)
+        report_error($sformatf("segment %0d sent %0d of its %0d words while held after commit", sweep_segment,
+                               next_word - first, last - first));
+      write_control(32'h0, status);
+      wait_words(last);
+      wait (!driver_busy);
+      if (sent) begin
+        lower_high(set_ack - sweep_start, "the reg_ack of a write that let it through");
+        lower_high(segment_first_cycle[sweep_segment] - sweep_start, "the first word");
+      end else raise_low(set_request - sweep_start, "the request of a write that held it");
+      $display("hold_sweep segment %0d: write raised %0d cycles after the first figure, reg_ack at %0d, segment %s",
+               sweep_segment, measured, set_ack - sweep_start, sent ? "sent in full" : "waited in full");
+    end
+    sweep_started = 1'b0;
+    bound_reads = 1'b0;
+  endtask
+
+  // a search for the write time at which the segment stops waiting, then a trial at every lead around it.
+  // one call of sweep_trial serves every step, because Verilator inlines each call of a task.
+  localparam int TRIAL_CALIBRATE = 0;
+  localparam int TRIAL_LOW = 1;
+  localparam int TRIAL_HIGH = 2;
+  localparam int TRIAL_SEARCH = 3;
+  localparam int TRIAL_SWEEP = 4;
+  localparam int TRIAL_DONE = 5;
+
+  task automatic sweep_variant(input string name, input int segment, input int lead_in);
+    int measured_lead [int];
+    bit lead_sent [int];
+    int kind = TRIAL_CALIBRATE;
+    int tries = 0;
+    int lead = 0;
+    int offset = -SWEEP_OFFSETS;
+    int low_lead = 0;
+    int high_lead = 0;
+    int lowest_sent = 1 << 30;
+    int highest_waited = -(1 << 30);
+    int waited = 0;
+    int sent_count = 0;
+    bit sent;
+    int measured;
+    string pattern = "";
+
+    sweep_segment = segment;
+    sweep_lead_in = lead_in;
+    commit_low = -NO_BOUND;
+    commit_high = NO_BOUND;
+    while (kind != TRIAL_DONE) begin
+      sweep_trial(lead, kind != TRIAL_CALIBRATE, sent, measured);
+      if (kind != TRIAL_CALIBRATE) begin
+        measured_lead[lead] = measured;
+        lead_sent[lead] = sent;
+      end
+      tries++;
+      case (kind)
+        TRIAL_CALIBRATE: begin
+          $display("hold_sweep %s: without the hold the first word leaves %0d cycles after the first figure, commit after %0d and by %0d",
+                   name, sweep_first_word, commit_low, commit_high);
+          if (commit_low == -NO_BOUND) begin
+            report_error($sformatf("hold_sweep %s: no STATUS read saw the segment before its commit", name));
+            return;
+          end
+          low_lead = int'(commit_low) - ACCESS_CYCLES;
+          high_lead = int'(commit_high);
+          lead = low_lead;
+          kind = TRIAL_LOW;
+          tries = 0;
+        end
+        TRIAL_LOW: begin
+          if (!sent) begin
+            lead = high_lead;
+            kind = TRIAL_HIGH;
+            tries = 0;
+          end else if (tries == 4) begin
+            report_error($sformatf("hold_sweep %s: no write held the segment", name));
+            return;
+          end else begin
+            low_lead -= ACCESS_CYCLES;
+            lead = low_lead;
+          end
+        end
+        TRIAL_HIGH: begin
+          if (sent) kind = TRIAL_SEARCH;
+          else if (tries == 4) begin
+            report_error($sformatf("hold_sweep %s: no write let the segment through", name));
+            return;
+          end else begin
+            high_lead += ACCESS_CYCLES;
+            lead = high_lead;
+          end
+        end
+        TRIAL_SEARCH: begin
+          if (sent) high_lead = lead;
+          else low_lead = lead;
+        end
+        default: ;
+      endcase
+
+      // the search halves the leads between a held and a sent segment, then the sweep takes the offsets
+      if (kind == TRIAL_SEARCH) begin
+        if (high_lead - low_lead > 1) lead = (low_lead + high_lead) / 2;
+        else kind = TRIAL_SWEEP;
+      end
+      if (kind == TRIAL_SWEEP) begin
+        while (offset <= SWEEP_OFFSETS && lead_sent.exists(high_lead + offset)) offset++;
+        if (offset > SWEEP_OFFSETS) kind = TRIAL_DONE;
+        else lead = high_lead + offset;
+      end
+    end
+
+    for (int window = high_lead - SWEEP_OFFSETS; window <= high_lead + SWEEP_OFFSETS; window++) begin
+      if (lead_sent[window]) begin
+        sent_count++;
+        if (measured_lead[window] < lowest_sent) lowest_sent = measured_lead[window];
+      end else begin
+        waited++;
+        if (measured_lead[window] > highest_waited) highest_waited = measured_lead[window];
+      end
+      pattern = {pattern, lead_sent[window] ? "s" : "w"};
+    end
+    $display("hold_sweep %s: offsets -%0d to +%0d from lead %0d give %s (w waited, s sent in full)", name, SWEEP_OFFSETS,
+             SWEEP_OFFSETS, high_lead, pattern);
+    $display("hold_sweep %s: commit after cycle %0d (%s) and by cycle %0d (%s)", name, commit_low, low_reason,
+             commit_high, high_reason);
+    if (waited == 0 || sent_count == 0)
+      report_error($sformatf("hold_sweep %s: the sweep does not cross the commit point", name));
+    else if (highest_waited - lowest_sent >= MIXED_LEADS)
+      report_error($sformatf("hold_sweep %s: a write raised %0d cycles after the first figure held the segment, one raised at %0d let it through",
+                             name, highest_waited, lowest_sent));
+    if (commit_low >= commit_high)
+      report_error($sformatf("hold_sweep %s: no commit cycle fits every trial: after %0d (%s) but by %0d (%s)", name,
+                             commit_low, low_reason, commit_high, high_reason));
+  endtask
+
+  task automatic test_hold_sweep();
+    if (!segment_marker[HOLD_LEAD_IN] || !segment_marker[HOLD_MARKER] || segment_marker[HOLD_PLAIN]
+        || segment_marker[HOLD_LATE] || word_memory[segment_first_word[HOLD_LATE] + 1][63:56] != 8'hEE)
+      stop_run("case hold is not laid out for the sweep");
+    for (int variant = 0; variant < 3; variant++)
+      sweep_variant(variant == 0 ? "marker" : variant == 1 ? "plain" : "late",
+                    variant == 0 ? HOLD_MARKER : variant == 1 ? HOLD_PLAIN : HOLD_LATE,
+                    variant == 0 ? -1 : HOLD_LEAD_IN);
+  endtask
+
+  // the bit set with the block idle: every segment waits, the first with its marker
+  task automatic test_hold_commit();
+    logic [31:0] status;
+    start_polling();
+    for (int round = 0; round < 2; round++) begin
+      int first_segment = HOLD_LEAD_IN + 3 * round;
+      int last_segment = first_segment + 2;
+      write_control(32'h1, status);
+      if (hold_limit != segment_first_word[first_segment])
+        report_error($sformatf("STATUS reads %08h with the block idle", status));
+      send_figures(first_figure_of(first_segment), segment_close_figure[last_segment] + 1);
+      hold_for(HOLD_WAIT_CYCLES);
+      expect_register(ADDRESS_SEGMENTS_OUT, 32'(3 * round), "while HOLD_OUTPUT is 1");
+      write_control(32'h0, status);
+      wait_words(segment_end(last_segment));
+      $display("hold_commit: segments %0d to %0d waited %0d cycles, then left in order", first_segment, last_segment,
+               HOLD_WAIT_CYCLES);
+    end
+    stop_polling();
+    hold_for(HOLD_WAIT_CYCLES);
+    expect_register(ADDRESS_SEGMENTS_OUT, 32'd6, "after the held segments");
+    expect_register(ADDRESS_SHOTS_OUT, 32'(segment_shots(HOLD_LEAD_IN, HOLD_EMPTY)), "after the held segments");
+  endtask
+
+  // shot_ready takes one shot in eight, and the bit is set while a segment leaves
+  task automatic test_hold_status();
+    logic [31:0] status;
+    ready_mode = READY_EIGHTH;
+    start_polling();
+    send_figures(first_figure_of(HOLD_LEAD_IN), segment_close_figure[HOLD_LEAD_IN] + 1);
+    for (int s = HOLD_LEAD_IN; s <= HOLD_MARKER; s++) begin
+      int first = segment_first_word[s];
+      int last = segment_end(s);
+      int target = first + 1 + random_range(0, last - first - 2);
+      while (next_word < target) @(posedge clk_core);
+      write_control(32'h1, status);
+
+      // the next segment comes in after the reg_ack, so it cannot have committed
+      if (s < HOLD_MARKER) send_figures(first_figure_of(s + 1), segment_close_figure[s + 1] + 1);
+
+      // the last word is kept waiting at the port
+      while (next_word < last - 1) @(posedge clk_core);
+      if (next_word == last - 1) begin
+        ready_held = 1'b1;
+        hold_for(LAST_WORD_HELD_CYCLES);
+        ready_held = 1'b0;
+      end
+      wait_words(last);
+      hold_for(HOLD_SETTLE_CYCLES);
+      $display("hold_status: segment %0d held from word %0d of %0d, STATUS[2] fell after its last word", s,
+               hold_ack_word - first, last - first);
+      write_control(32'h0, status);
+    end
+    stop_polling();
+  endtask
+
+  // a hold long enough for the input to stop
+  task automatic test_hold_long();
+    logic [31:0] status;
+    logic [31:0] value;
+    int stalled = 0;
+    longint waited = 0;
+    next_word = 0;
+    write_control(32'h1, status);
+    fork
+      send_figures(0, figure_count);
+    join_none
+    wait (driver_busy);
+    start_polling();
+    while (stalled < STALL_SEEN_CYCLES && driver_busy) begin
+      @(posedge clk_core);
+      waited++;
+      if (fig_valid === 1'b1 && fig_ready !== 1'b1) stalled++;
+      else stalled = 0;
+      if (waited > STALL_CYCLES) break;
+    end
+    if (stalled < STALL_SEEN_CYCLES)
+      report_error($sformatf("fig_ready did not stay low with HOLD_OUTPUT at 1: %0d of %0d figures taken", figures_accepted,
+                             figure_count));
+    reg_read(ADDRESS_SEGMENTS_IN, value);
+    $display("hold_long: fig_ready low for %0d cycles after %0d of %0d figures, %0d segments in", stalled, figures_accepted,
+             figure_count, value);
+    // one segment waits at the commit point, one before its last pass and one in the other sort buffer
+    if (value != 3) report_error($sformatf("%0d segments taken in with HOLD_OUTPUT at 1, expected 3", value));
+    expect_register(ADDRESS_SEGMENTS_OUT, 32'd0, "while HOLD_OUTPUT is 1");
+    write_control(32'h0, status);
+    wait_words(word_count);
+    stop_polling();
+    wait (!driver_busy);
+    settle();
+    check_registers();
+  endtask
+
+  // a register-port reset leaves the bit, a core reset clears it
+  task automatic test_hold_reset();
+    logic [31:0] status;
+    write_control(32'h1, status);
+    send_figures(first_figure_of(HOLD_LEAD_IN), segment_close_figure[HOLD_PLAIN] + 1);
+    hold_for(HOLD_WAIT_CYCLES / 2);
+
+    pulse_resets(1'b0, 1'b1);
+    repeat (10) @(posedge clk_reg);
+    expect_register(ADDRESS_CONTROL, 32'h1, "after a register-port reset");
+    hold_for(HOLD_WAIT_CYCLES / 2);
+    expect_register(ADDRESS_SEGMENTS_OUT, 32'd0, "after a register-port reset with HOLD_OUTPUT at 1");
+
+    hold_on = 1'b0;
+    hold_limit = -1;
+    core_reset_between_cases();
+    expect_register(ADDRESS_CONTROL, 32'h0, "after a core reset");
+    start_session();
+    next_word = segment_first_word[HOLD_LEAD_IN];
+    send_figures(first_figure_of(HOLD_LEAD_IN), segment_close_figure[HOLD_PLAIN] + 1);
+    wait_words(segment_end(HOLD_PLAIN));
+    hold_for(200);
+    expect_register(ADDRESS_SEGMENTS_OUT, 32'd2, "after a core reset with HOLD_OUTPUT at 1");
+  endtask
+
+  // writes and the CONTROL value that follows, read back at an address of the word
+  localparam int CONTROL_STEPS = 8;
+  localparam logic [15:0] CONTROL_WRITE_ADDRESS [CONTROL_STEPS] = '{16'h01C, 16'h01C, 16'h01C, 16'h01E, 16'h01D,
+                                                                    ADDRESS_SHOTS_OUT, ADDRESS_COUNTERS, 16'h01F};
+  localparam logic [31:0] CONTROL_WRITE_DATA [CONTROL_STEPS] = '{32'h0000_0001, 32'hFFFF_FFFE, 32'hFFFF_FFFF,
+                                                                 32'h8000_0000, 32'h0000_0003, 32'hFFFF_FFFF,
+                                                                 32'hFFFF_FFFF, 32'h7FFF_FFFE};
+  localparam logic [31:0] CONTROL_AFTER [CONTROL_STEPS] = '{32'h1, 32'h0, 32'h1, 32'h0, 32'h1, 32'h1, 32'h1, 32'h0};
+
+  // registers around CONTROL while HOLD_OUTPUT is 1 and nothing is in flight
+  localparam int NEIGHBOURS = 4;
+  localparam logic [15:0] NEIGHBOUR_ADDRESS [NEIGHBOURS] = '{ADDRESS_SHOTS_OUT, ADDRESS_COUNTERS, ADDRESS_STATUS,
+                                                            ADDRESS_ID};
+  localparam logic [31:0] NEIGHBOUR_VALUE [NEIGHBOURS] = '{32'd0, 32'd0, STATUS_IDLE, ID_VALUE};
+
+  task automatic test_control();
+    logic [31:0] value;
+    bit done;
+    expect_register(ADDRESS_CONTROL, 32'd0, "after reset");
+    for (int i = 0; i < CONTROL_STEPS; i++) begin
+      reg_write(CONTROL_WRITE_ADDRESS[i], CONTROL_WRITE_DATA[i]);
+      expect_register(16'(ADDRESS_CONTROL + i % 4), CONTROL_AFTER[i],
+                      $sformatf("after writing %08h to %s at %04h", CONTROL_WRITE_DATA[i],
+                                register_name(CONTROL_WRITE_ADDRESS[i]), CONTROL_WRITE_ADDRESS[i]));
+    end
+    reg_write(ADDRESS_CONTROL, 32'h1);
+    for (int i = 0; i < NEIGHBOURS; i++)
+      expect_register(NEIGHBOUR_ADDRESS[i], NEIGHBOUR_VALUE[i], "with HOLD_OUTPUT at 1");
+
+    // back-to-back transfers: write, read, write, read
+    host_acquire();
+    for (int i = 0; i < 4; i++) begin
+      logic [31:0] data = (i < 2) ? 32'h7FFF_FFFE : 32'h0000_0001;
+      reg_transfer(i % 2 == 0, ADDRESS_CONTROL, data, i < 3, value, done);
+      if (i % 2 == 1 && value !== {31'd0, data[0]})
+        report_error($sformatf("back-to-back read of CONTROL gives %08h after writing %08h", value, data));
+    end
+    host_release();
+
+    // other bits alone do not hold the output
+    reg_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
+    send_figures(first_figure_of(HOLD_LEAD_IN), segment_close_figure[HOLD_PLAIN] + 1);
+    wait_words(segment_end(HOLD_PLAIN));
+  endtask
+
+  task automatic between_tests();
+    stop_polling();
+    ready_mode = READY_ALWAYS;
+    ready_held = 1'b0;
+    hold_on = 1'b0;
+    hold_limit = -1;
+    core_reset_between_cases();
+  endtask
+
+  // hold tests named in a list separated by commas run in turn, each after a core reset
+  task automatic run_hold_tests();
+    int start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        if (start > 0) between_tests();
+        run_hold_test(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+  endtask
+
+  task automatic run_hold_test(input string name);
+    load_case("hold");
+    ready_mode = READY_ALWAYS;
+    gap_percent = 0;
+    traffic_abort = 1'b0;
+    start_session();
+    next_word = segment_first_word[HOLD_LEAD_IN];
+    case (name)
+      "control": test_control();
+      "hold_commit": test_hold_commit();
+      "hold_sweep": test_hold_sweep();
+      "hold_status": test_hold_status();
+      "hold_long": test_hold_long();
+      "hold_reset": test_hold_reset();
+      default: report_error($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     read_options();
     reset_weights();
@@ -1959,7 +2595,7 @@
       "reset_core": test_reset(1'b1, 1'b0);
       "reset_reg": test_reset(1'b0, 1'b1);
       "reset_both": test_reset(1'b1, 1'b1);
-      default: report_error($sformatf("unknown test %s", test_name));
+      default: run_hold_tests();
     endcase
     finish_run();
   end
