module tb_interleaver;

  // checks
  localparam int CHECK_ORDER    = 0;
  localparam int CHECK_DATA     = 1;
  localparam int CHECK_MARKER   = 2;
  localparam int CHECK_MINIMUM  = 3;
  localparam int CHECK_DIRECTED = 4;
  localparam int CHECK_HOLD     = 5;
  localparam int CHECK_EVENT    = 6;
  localparam int CHECK_DONE     = 7;
  localparam int CHECK_BUSY     = 8;
  localparam int CHECK_CYCLES   = 9;
  localparam int CHECK_RATE     = 10;
  localparam int CHECK_PORT     = 11;
  localparam int CHECK_DIR      = 12;
  localparam int CHECK_TIMEOUT  = 13;
  localparam int CHECK_COVERAGE = 14;
  localparam int CHECKS         = 15;

  localparam int ORDER_CYCLE_LIMIT = 600;
  localparam int BRUTE_LIMIT = 100000;

  string check_name [CHECKS] = '{"order", "data", "marker", "minimum", "directed", "hold",
                                  "event", "done", "busy", "cycles", "rate", "port",
                                  "directory", "timeout", "coverage"};
  int errors [CHECKS];

  function automatic void fail(input int check, input string text);
    if (errors[check] < 5) begin
      $display("ERROR %s: %s", check_name[check], text);
    end
    errors[check]++;
  endfunction

  // clock and dut
  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         port_open = 1'b0;
  logic         dir_clear = 1'b0;
  logic         dir_we = 1'b0;
  logic [7:0]   dir_key = 8'd0;
  logic [10:0]  dir_first = 11'd0;
  logic [255:0] dir_nonempty;
  logic         out_start = 1'b0;
  logic [11:0]  out_count = 12'd0;
  logic [23:0]  out_field = 24'd0;
  logic         out_marker = 1'b0;
  logic         out_done;
  logic         busy;
  logic         table_read;
  logic [7:0]   table_key;
  logic         table_grant;
  logic [31:0]  table_data;
  logic         queue_ce;
  logic [9:0]   queue_word;
  logic [127:0] queue_data;
  logic         shot_valid;
  logic [63:0]  shot_data;
  logic         shot_ready = 1'b0;
  logic         ev_shot_out;
  logic         ev_segment_out;

  initial forever #5 clk = ~clk;

  interleaver dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .port_open      (port_open),
    .dir_clear      (dir_clear),
    .dir_we         (dir_we),
    .dir_key        (dir_key),
    .dir_first      (dir_first),
    .dir_nonempty   (dir_nonempty),
    .out_start      (out_start),
    .out_count      (out_count),
    .out_field      (out_field),
    .out_marker     (out_marker),
    .out_done       (out_done),
    .busy           (busy),
    .table_read     (table_read),
    .table_key      (table_key),
    .table_grant    (table_grant),
    .table_data     (table_data),
    .queue_ce       (queue_ce),
    .queue_word     (queue_word),
    .queue_data     (queue_data),
    .shot_valid     (shot_valid),
    .shot_data      (shot_data),
    .shot_ready     (shot_ready),
    .ev_shot_out    (ev_shot_out),
    .ev_segment_out (ev_segment_out)
  );

  // random numbers
  int unsigned rng = 32'h2545_f491;

  function automatic int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int below(input int n);
    return int'(rnd() % n);
  endfunction

  // behavioural table and queue
  logic [31:0]  table_mem [256];
  logic [127:0] queue_mem [1024];
  int           ready_mode = 0;
  int           grant_mode = 0;
  logic         grant_bit = 1'b1;
  int           burst_left = 0;

  assign table_grant = table_read & grant_bit;

  always @(posedge clk) begin
    if (table_read & table_grant) begin
      table_data <= table_mem[table_key];
    end else begin
      table_data <= rnd();
    end
    if (queue_ce) begin
      queue_data <= queue_mem[queue_word];
    end else begin
      queue_data <= {rnd(), rnd(), rnd(), rnd()};
    end
  end

  always @(negedge clk) begin
    grant_bit <= (grant_mode == 0) ? 1'b1 : (below(4) != 0);
    case (ready_mode)
      0: shot_ready <= 1'b1;
      1: shot_ready <= below(2) != 0;
      2: begin
        if (burst_left == 0) begin
          burst_left = 1 + below(40);
          shot_ready <= ~shot_ready;
        end
        burst_left--;
      end
      default: shot_ready <= below(8) == 0;
    endcase
  end

  // sub-field geometry
  function automatic int key_class(input int key);
    int x;
    int y;
    x = key % 16;
    y = key / 16;
    if (x % 2 == 0 && y % 2 == 0) return 0;
    if (x % 2 == 1 && y % 2 == 0) return 1;
    if (x % 2 == 1 && y % 2 == 1) return 2;
    return 3;
  endfunction

  function automatic bit touches(input int a, input int b);
    int dx;
    int dy;
    dx = (a % 16) - (b % 16);
    dy = (a / 16) - (b / 16);
    return dx >= -1 && dx <= 1 && dy >= -1 && dy <= 1;
  endfunction

  // records per sub-field of the next segment
  int counts [256];

  // reference order by the exact rule, and the brute-force minimum
  int pass_list [4][64];
  int pass_size [4];
  int passes;
  int cost [4][64];
  int chosen [4];
  int model_order [256];
  int model_length;
  int model_touches;
  int brute_touches;

  // how often the rule had to do something other than the obvious
  int cover_raised_start = 0;
  int cover_stage_rise = 0;
  int cover_touching = 0;
  int cover_late_start = 0;

  function automatic int pass_pred(input int k, input int position);
    return pass_list[k][(position + pass_size[k] - 1) % pass_size[k]];
  endfunction

  function automatic void compute_model();
    int class_list [4][64];
    int class_size [4];
    int best;
    int target;
    int value;
    int product;
    int digit [4];
    int total;
    int carry;
    int minimum_before;

    minimum_before = 0;
    for (int c = 0; c < 4; c++) class_size[c] = 0;
    for (int key = 0; key < 256; key++) begin
      if (counts[key] > 0) begin
        class_list[key_class(key)][class_size[key_class(key)]] = key;
        class_size[key_class(key)]++;
      end
    end
    passes = 0;
    for (int c = 0; c < 4; c++) begin
      if (class_size[c] > 0) begin
        pass_size[passes] = class_size[c];
        for (int j = 0; j < class_size[c]; j++) pass_list[passes][j] = class_list[c][j];
        passes++;
      end
    end
    model_length = 0;
    model_touches = 0;
    brute_touches = -1;
    if (passes == 0) return;

    // forward cost
    for (int j = 0; j < pass_size[0]; j++) cost[0][j] = 0;
    for (int k = 1; k < passes; k++) begin
      for (int t = 0; t < pass_size[k]; t++) begin
        best = 1000;
        for (int s = 0; s < pass_size[k - 1]; s++) begin
          value = cost[k - 1][s] + int'(touches(pass_pred(k - 1, s), pass_list[k][t]));
          if (value < best) best = value;
        end
        cost[k][t] = best;
      end
    end

    // backward trace
    best = 1000;
    for (int t = 0; t < pass_size[passes - 1]; t++) begin
      if (cost[passes - 1][t] < best) begin
        best = cost[passes - 1][t];
        chosen[passes - 1] = t;
      end
    end
    model_touches = best;
    for (int k = passes - 2; k >= 0; k--) begin
      target = cost[k + 1][chosen[k + 1]];
      chosen[k] = -1;
      for (int s = 0; s < pass_size[k]; s++) begin
        value = cost[k][s] + int'(touches(pass_pred(k, s), pass_list[k + 1][chosen[k + 1]]));
        if (chosen[k] < 0 && value == target) chosen[k] = s;
      end
    end
    for (int k = 0; k < passes; k++) begin
      best = 1000;
      for (int j = 0; j < pass_size[k]; j++) if (cost[k][j] < best) best = cost[k][j];
      if (cost[k][chosen[k]] > best) cover_raised_start++;
      if (k > 0 && best > minimum_before) cover_stage_rise++;
      if (chosen[k] != 0) cover_late_start++;
      minimum_before = best;
    end
    if (model_touches > 0) cover_touching++;
    for (int k = 0; k < passes; k++) begin
      for (int j = 0; j < pass_size[k]; j++) begin
        model_order[model_length] = pass_list[k][(chosen[k] + j) % pass_size[k]];
        model_length++;
      end
    end

    // every combination of starts, when there are few
    product = 1;
    for (int k = 0; k < passes; k++) product = product * pass_size[k];
    if (product <= BRUTE_LIMIT) begin
      for (int k = 0; k < 4; k++) digit[k] = 0;
      brute_touches = 1000;
      for (int n = 0; n < product; n++) begin
        total = 0;
        for (int k = 0; k + 1 < passes; k++) begin
          total += int'(touches(pass_pred(k, digit[k]), pass_list[k + 1][digit[k + 1]]));
        end
        if (total < brute_touches) brute_touches = total;
        carry = 1;
        for (int k = 0; k < passes; k++) begin
          if (carry == 1) begin
            digit[k]++;
            if (digit[k] == pass_size[k]) digit[k] = 0;
            else carry = 0;
          end
        end
      end
    end
  endfunction

  // expected stream: {segment[7:0], last, marker, record[63:0]}
  logic [73:0] expected [$];
  int segment_id = 0;

  // per-segment bookkeeping, indexed by segment id modulo 8
  int  seg_model [8][256];
  int  seg_model_length [8];
  int  seg_model_touches [8];
  int  seg_brute [8];
  int  seg_directed [8][256];
  int  seg_directed_length [8];
  int  seg_emitted [8][256];
  int  seg_emitted_length [8];
  bit  seg_full_rate [8];
  int  seg_first_beat [8];
  int  seg_last_beat [8];
  int  seg_beats [8];

  int brute_segments = 0;
  int segments_done = 0;
  int max_order_cycles = 0;
  int max_idle = 0;
  int max_idle_changes = 0;
  int rate_segments = 0;

  // monitor
  int          cycle = 0;
  int          last_progress = 0;
  bit          reading = 1'b0;
  bit          expect_busy = 1'b0;
  bit          expect_idle = 1'b0;
  bit          stalled = 1'b0;
  logic [63:0] stalled_data;
  bit          port_was_open = 1'b0;
  logic        expect_shot_event = 1'b0;
  logic        expect_segment_event = 1'b0;
  int          start_cycle = 0;
  bit          waiting_read = 1'b0;
  int          done_seen = 0;

  function automatic void close_segment(input int slot);
    int changes;
    int idle;
    int emitted_touches;
    bit same;

    segments_done++;
    same = (seg_emitted_length[slot] == seg_model_length[slot]);
    for (int j = 0; j < seg_model_length[slot] && same; j++) begin
      if (seg_emitted[slot][j] != seg_model[slot][j]) same = 1'b0;
    end
    if (!same) begin
      fail(CHECK_ORDER, $sformatf("segment slot %0d: %0d sub-fields emitted, %0d expected, order differs",
                                  slot, seg_emitted_length[slot], seg_model_length[slot]));
    end

    emitted_touches = 0;
    for (int j = 0; j + 1 < seg_emitted_length[slot]; j++) begin
      emitted_touches += int'(touches(seg_emitted[slot][j], seg_emitted[slot][j + 1]));
    end
    if (emitted_touches != seg_model_touches[slot]) begin
      fail(CHECK_MINIMUM, $sformatf("%0d touching pairs emitted, rule gives %0d",
                                    emitted_touches, seg_model_touches[slot]));
    end
    if (seg_brute[slot] >= 0) begin
      brute_segments++;
      if (emitted_touches != seg_brute[slot] || seg_model_touches[slot] != seg_brute[slot]) begin
        fail(CHECK_MINIMUM, $sformatf("%0d touching pairs emitted, brute-force minimum %0d",
                                      emitted_touches, seg_brute[slot]));
      end
    end

    if (seg_directed_length[slot] > 0) begin
      same = (seg_emitted_length[slot] == seg_directed_length[slot]);
      for (int j = 0; j < seg_directed_length[slot] && same; j++) begin
        if (seg_emitted[slot][j] != seg_directed[slot][j]) same = 1'b0;
      end
      if (!same) fail(CHECK_DIRECTED, "directed order differs");
      if (emitted_touches != 0) fail(CHECK_DIRECTED, "directed case has a touching pair");
    end

    if (seg_full_rate[slot] && seg_beats[slot] > 0) begin
      rate_segments++;
      changes = seg_emitted_length[slot] - 1;
      idle = seg_last_beat[slot] - seg_first_beat[slot] + 1 - seg_beats[slot];
      if (idle > max_idle) max_idle = idle;
      if (changes > 0 && idle > max_idle_changes * changes) max_idle_changes = (idle + changes - 1) / changes;
      if (idle > 2 * changes + 8) begin
        fail(CHECK_RATE, $sformatf("%0d idle cycles for %0d sub-field changes, %0d beats, cycles %0d..%0d",
                                   idle, changes, seg_beats[slot], seg_first_beat[slot], seg_last_beat[slot]));
      end
    end
  endfunction

  always @(posedge clk) begin
    logic [73:0] entry;
    int          slot;
    logic        shot_event;
    logic        segment_event;

    cycle++;
    shot_event = 1'b0;
    segment_event = 1'b0;
    if (reset) begin
      stalled = 1'b0;
      expect_shot_event = 1'b0;
      expect_segment_event = 1'b0;
      port_was_open = 1'b0;
      expect_busy = 1'b0;
      expect_idle = 1'b0;
    end else begin
      // valid/ready hold and closed port
      if (stalled && port_was_open && !(shot_valid && shot_data == stalled_data)) begin
        fail(CHECK_HOLD, "shot dropped or changed while stalled");
      end
      if (!port_was_open && shot_valid) fail(CHECK_PORT, "shot_valid high after the port closed");
      stalled = shot_valid && !shot_ready;
      stalled_data = shot_data;
      port_was_open = port_open;

      // events lag the handshake by one cycle
      if (ev_shot_out !== expect_shot_event) fail(CHECK_EVENT, "ev_shot_out mismatch");
      if (ev_segment_out !== expect_segment_event) fail(CHECK_EVENT, "ev_segment_out mismatch");

      // busy
      if (expect_busy && !busy) fail(CHECK_BUSY, $sformatf("busy low during a segment, cycle %0d", cycle));
      if (expect_idle && busy) fail(CHECK_BUSY, "busy high with nothing left");

      // beats
      if (shot_valid && shot_ready) begin
        last_progress = cycle;
        if (expected.size() == 0) begin
          fail(CHECK_DATA, $sformatf("unexpected shot %h", shot_data));
        end else begin
          entry = expected.pop_front();
          slot = int'(entry[73:66]) % 8;
          if (shot_data !== entry[63:0]) begin
            fail(entry[64] ? CHECK_MARKER : CHECK_DATA,
                 $sformatf("shot %h, expected %h", shot_data, entry[63:0]));
          end
          shot_event = ~entry[64];
          segment_event = entry[65];
          if (!entry[64]) begin
            if (seg_emitted_length[slot] == 0 ||
                seg_emitted[slot][seg_emitted_length[slot] - 1] != int'(shot_data[63:56])) begin
              seg_emitted[slot][seg_emitted_length[slot]] = int'(shot_data[63:56]);
              seg_emitted_length[slot]++;
            end
            if (seg_beats[slot] == 0) seg_first_beat[slot] = cycle;
            seg_last_beat[slot] = cycle;
            seg_beats[slot]++;
          end
          if (entry[65]) close_segment(slot);
        end
      end

      // reads only while a segment owns the queue and table
      if ((queue_ce || table_read) && !reading) fail(CHECK_DONE, "queue or table read outside a segment");
      if (waiting_read && table_read) begin
        waiting_read = 1'b0;
        if (cycle - start_cycle > max_order_cycles) max_order_cycles = cycle - start_cycle;
        if (cycle - start_cycle > ORDER_CYCLE_LIMIT) begin
          fail(CHECK_CYCLES, $sformatf("first table read %0d cycles after out_start", cycle - start_cycle));
        end
      end
      if (out_done) begin
        last_progress = cycle;
        done_seen++;
        if (!reading) fail(CHECK_DONE, "out_done without a segment");
        reading = 1'b0;
        // the queue and table may be rewritten from here on
        for (int w = 0; w < 1024; w++) queue_mem[w] = {rnd(), rnd(), rnd(), rnd()};
        for (int k = 0; k < 256; k++) table_mem[k] = rnd();
      end
      if (out_start) begin
        if (reading) fail(CHECK_DONE, "out_start before out_done");
        reading = 1'b1;
        if (out_count != 0) begin
          start_cycle = cycle;
          waiting_read = 1'b1;
        end
        if (out_count == 0 && !out_marker) segment_event = 1'b1;
      end
      expect_shot_event = shot_event;
      expect_segment_event = segment_event;
      expect_busy = (reading && !(out_count == 0 && !out_marker && out_start)) || expected.size() > 0;
      expect_idle = !reading && expected.size() == 0 && !out_start;

      if (cycle - last_progress > 30000) begin
        fail(CHECK_TIMEOUT, "no progress for 30000 cycles");
        report();
      end
    end
  end

  // summary
  function automatic void report();
    int total;
    total = 0;
    $display("segments %0d, brute-forced %0d, full-rate %0d", segments_done, brute_segments, rate_segments);
    $display("longest order computation %0d cycles (out_start to first table read)", max_order_cycles);
    $display("most idle cycles in a full-rate segment %0d, at most %0d per sub-field change",
             max_idle, max_idle_changes);
    $display("rule coverage: start above stage minimum %0d, stage minimum rises %0d, touching segments %0d, start not first %0d",
             cover_raised_start, cover_stage_rise, cover_touching, cover_late_start);
    if (cover_raised_start == 0 || cover_stage_rise == 0 || cover_touching == 0 || cover_late_start == 0) begin
      fail(CHECK_COVERAGE, "a branch of the order rule was never exercised");
    end
    for (int c = 0; c < CHECKS; c++) begin
      $display("check %-9s %0d errors", check_name[c], errors[c]);
      total += errors[c];
    end
    if (total != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", total);
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  // stimulus
  int          directed [$];
  int          first_record [256];

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic drain();
    int limit;
    limit = 0;
    while ((reading || expected.size() > 0) && limit < 200000) begin
      @(negedge clk);
      limit++;
    end
  endtask

  task automatic set_modes(input int ready, input int grant);
    if (ready != ready_mode) drain();
    ready_mode = ready;
    grant_mode = grant;
  endtask

  function automatic logic [63:0] make_record(input int key);
    logic [63:0] record;
    record = {rnd(), rnd()};
    record[63:56] = key[7:0];
    record[55:53] = 3'(below(5));
    return record;
  endfunction

  task automatic run_segment(input bit marker, input logic [23:0] field);
    int          total;
    int          keys [$];
    int          slot;
    int          pick;
    logic [63:0] record;
    logic [255:0] filled;

    // the previous segment must have released the queue
    while (reading) @(negedge clk);
    wait_cycles(below(3));

    total = 0;
    filled = '0;
    for (int key = 0; key < 256; key++) begin
      first_record[key] = total;
      if (counts[key] > 0) begin
        filled[key] = 1'b1;
        table_mem[key] = {12'(counts[key]), 20'(rnd())};
        for (int j = 0; j < counts[key]; j++) begin
          record = make_record(key);
          queue_mem[(total + j) / 2][64 * ((total + j) % 2) +: 64] = record;
        end
        total += counts[key];
      end
    end

    // directory, written in a shuffled order
    dir_clear = 1'b1;
    @(negedge clk);
    dir_clear = 1'b0;
    for (int key = 0; key < 256; key++) if (counts[key] > 0) keys.push_back(key);
    while (keys.size() > 0) begin
      pick = below(keys.size());
      dir_we = 1'b1;
      dir_key = 8'(keys[pick]);
      dir_first = 11'(first_record[keys[pick]]);
      keys.delete(pick);
      @(negedge clk);
      dir_we = 1'b0;
      wait_cycles(below(2));
    end
    if (dir_nonempty !== filled) fail(CHECK_DIR, "dir_nonempty differs from the written directory");

    // expectation
    compute_model();
    slot = segment_id % 8;
    seg_model_length[slot] = model_length;
    for (int j = 0; j < model_length; j++) seg_model[slot][j] = model_order[j];
    seg_model_touches[slot] = model_touches;
    seg_brute[slot] = brute_touches;
    seg_directed_length[slot] = directed.size();
    for (int j = 0; j < directed.size(); j++) seg_directed[slot][j] = directed[j];
    seg_emitted_length[slot] = 0;
    seg_full_rate[slot] = (ready_mode == 0) && (grant_mode == 0);
    seg_beats[slot] = 0;
    if (brute_touches >= 0 && model_touches != brute_touches) begin
      fail(CHECK_MINIMUM, "reference rule misses the brute-force minimum");
    end
    if (marker) begin
      record = {8'h00, 3'd7, 5'd0, field, 24'd0};
      expected.push_back({8'(segment_id), total == 0, 1'b1, record});
    end
    for (int j = 0; j < model_length; j++) begin
      for (int r = 0; r < counts[model_order[j]]; r++) begin
        pick = first_record[model_order[j]] + r;
        record = queue_mem[pick / 2][64 * (pick % 2) +: 64];
        expected.push_back({8'(segment_id), (j == model_length - 1) && (r == counts[model_order[j]] - 1),
                            1'b0, record});
      end
    end
    segment_id++;

    out_start = 1'b1;
    out_count = 12'(total);
    out_field = field;
    out_marker = marker;
    @(negedge clk);
    out_start = 1'b0;
    out_count = 12'(below(4096));
    out_marker = below(2) != 0;
    directed.delete();
  endtask

  // directories
  task automatic clear_counts();
    for (int key = 0; key < 256; key++) counts[key] = 0;
  endtask

  task automatic limit_total();
    int total;
    total = 0;
    for (int key = 0; key < 256; key++) total += counts[key];
    for (int key = 255; total > 2048; key = (key + 255) % 256) begin
      if (counts[key] > 1) begin
        counts[key]--;
        total--;
      end
    end
  endtask

  // keys of the listed classes inside a window, each filled with the given chance
  task automatic random_counts(input int class_mask, input int permille, input int most,
                               input int x0, input int x1, input int y0, input int y1);
    clear_counts();
    for (int key = 0; key < 256; key++) begin
      if (class_mask[key_class(key)] && key % 16 >= x0 && key % 16 <= x1 &&
          key / 16 >= y0 && key / 16 <= y1 && below(1000) < permille) begin
        counts[key] = 1 + below(most);
      end
    end
    limit_total();
  endtask

  task automatic random_segment();
    int kind;
    int x0;
    int y0;
    int size;
    kind = below(10);
    x0 = below(14);
    y0 = below(14);
    size = 2 + below(5);
    case (kind)
      0: random_counts(15, 20 + below(60), 12, 0, 15, 0, 15);
      1: random_counts(15, 400 + below(600), 8, 0, 15, 0, 15);
      2: random_counts(1 << below(4), 50 + below(950), 20, 0, 15, 0, 15);
      3: random_counts(15, 1000, 4, 0, 15, 0, 15);
      4, 5, 6: random_counts(15, 300 + below(700), 6, x0, x0 + size, y0, y0 + size);
      7: random_counts(1 + below(15), 200 + below(800), 6, x0, x0 + size, y0, y0 + size);
      8: random_counts(15, 5 + below(20), 100, 0, 15, 0, 15);
      default: random_counts(1 + below(15), 100 + below(400), 6, 0, 15, 0, 15);
    endcase
    run_segment(below(3) == 0, 24'(rnd()));
  endtask

  initial begin
    int x0;
    int y0;
    for (int c = 0; c < CHECKS; c++) errors[c] = 0;
    for (int w = 0; w < 1024; w++) queue_mem[w] = '0;
    for (int k = 0; k < 256; k++) table_mem[k] = '0;
    wait_cycles(4);
    reset = 1'b0;
    wait_cycles(1);
    port_open = 1'b1;
    wait_cycles(2);

    // R8: (4,4) then (1,0), (3,0), (3,1); only the start at (3,0) avoids every touch
    clear_counts();
    counts[16 * 4 + 4] = 3;
    counts[1] = 2;
    counts[3] = 1;
    counts[16 * 1 + 3] = 4;
    directed = '{16 * 4 + 4, 3, 1, 16 * 1 + 3};
    run_segment(1'b1, 24'h123456);

    // (0,0), (4,0), (5,0): the only touch-free order is (4,0), (0,0), (5,0)
    clear_counts();
    counts[0] = 1;
    counts[4] = 2;
    counts[5] = 3;
    directed = '{4, 0, 5};
    run_segment(1'b0, 24'h0);

    // empty segments, with and without a marker
    clear_counts();
    run_segment(1'b1, 24'habcdef);
    run_segment(1'b0, 24'h000001);
    run_segment(1'b0, 24'h000002);

    // full rate: every sub-field once, a full segment, one full sub-field
    set_modes(0, 0);
    for (int key = 0; key < 256; key++) counts[key] = 1;
    run_segment(1'b1, 24'h111111);
    for (int key = 0; key < 256; key++) counts[key] = 8;
    run_segment(1'b0, 24'h111111);
    clear_counts();
    counts[below(256)] = 2048;
    run_segment(1'b1, 24'h222222);
    for (int n = 0; n < 40; n++) random_segment();

    // back-pressure and table contention
    for (int mode = 1; mode < 4; mode++) begin
      set_modes(mode, mode & 1);
      for (int n = 0; n < 30; n++) random_segment();
      clear_counts();
      run_segment(1'b1, 24'(rnd()));
      for (int key = 0; key < 256; key++) counts[key] = 1 + below(3);
      run_segment(1'b0, 24'(rnd()));
    end

    // many small windows for the brute-force comparison
    set_modes(0, 1);
    for (int n = 0; n < 200; n++) begin
      x0 = below(16);
      y0 = below(16);
      random_counts(1 + below(15), 200 + below(800), 2, x0, x0 + 1 + below(4), y0, y0 + 1 + below(4));
      run_segment(below(2) != 0, 24'(rnd()));
    end
    // tiny dense windows, where the tie-break rules decide most
    for (int n = 0; n < 400; n++) begin
      x0 = below(16);
      y0 = below(16);
      random_counts(15, 600 + below(400), 1, x0, x0 + 2 + below(3), y0, y0 + 2 + below(3));
      run_segment(1'b0, 24'(rnd()));
    end
    drain();

    // close the port mid-segment, then reset
    set_modes(1, 0);
    for (int key = 0; key < 256; key++) counts[key] = 4;
    run_segment(1'b1, 24'h333333);
    wait_cycles(700);
    port_open = 1'b0;
    wait_cycles(4);
    reset = 1'b1;
    expected.delete();
    reading = 1'b0;
    wait_cycles(3);
    reset = 1'b0;
    wait_cycles(1);
    port_open = 1'b1;
    wait_cycles(2);
    if (busy) fail(CHECK_BUSY, "busy after reset");
    if (dir_nonempty != '0) fail(CHECK_DIR, "directory not cleared by reset");
    set_modes(0, 0);
    random_counts(15, 500, 4, 0, 15, 0, 15);
    run_segment(1'b1, 24'h444444);
    drain();
    wait_cycles(5);
    if (done_seen == 0) fail(CHECK_DONE, "out_done never seen");
    report();
  end

endmodule
