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
  localparam int CHECK_BRUTE    = 15;
  localparam int CHECKS         = 16;

  localparam int ORDER_CYCLE_LIMIT = 260;
  localparam int BRUTE_LIMIT = 100000;

  string check_name [CHECKS] = '{"order", "data", "marker", "minimum", "directed", "hold",
                                  "event", "done", "busy", "cycles", "rate", "port",
                                  "directory", "timeout", "coverage", "brute"};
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

  // reference order by the exact rule, and the brute-force order
  int class_list [4][64];
  int class_size [4];
  int present [4];
  int passes;
  int order_class [4];
  int from_first [4][64];
  int after_last [4][64];
  int model_order [256];
  int model_length;
  int model_touches;
  int brute_order [256];
  int brute_touches;
  int candidate [256];
  int candidate_length;

  // how often the rule had to do something other than the obvious
  int cover_order_moved = 0;
  int cover_first_raised = 0;
  int cover_last_lowered = 0;
  int cover_touching = 0;
  int cover_same_colour = 0;

  // least touches of the class order in order_class, with the least for each first and last sub-field of a pass
  function automatic int order_cost();
    int c;
    int value;
    int least;
    for (int k = passes - 1; k >= 0; k--) begin
      c = order_class[k];
      for (int j = 0; j < class_size[c]; j++) begin
        if (k == passes - 1) begin
          after_last[k][j] = 0;
        end else begin
          after_last[k][j] = 1000;
          for (int i = 0; i < class_size[order_class[k + 1]]; i++) begin
            value = int'(touches(class_list[c][j], class_list[order_class[k + 1]][i])) + from_first[k + 1][i];
            if (value < after_last[k][j]) after_last[k][j] = value;
          end
        end
      end
      for (int i = 0; i < class_size[c]; i++) begin
        from_first[k][i] = 1000;
        for (int j = 0; j < class_size[c]; j++) begin
          if ((j != i || class_size[c] == 1) && after_last[k][j] < from_first[k][i]) from_first[k][i] = after_last[k][j];
        end
      end
    end
    least = 1000;
    for (int i = 0; i < class_size[order_class[0]]; i++) begin
      if (from_first[0][i] < least) least = from_first[0][i];
    end
    return least;
  endfunction

  function automatic void write_key(input int key, input bit brute);
    if (brute) begin
      candidate[candidate_length] = key;
      candidate_length++;
    end else begin
      model_order[model_length] = key;
      model_length++;
    end
  endfunction

  // the pass of class c from its member first to its member last, the rest ascending between them
  function automatic void write_pass(input int c, input int first, input int last, input bit brute);
    write_key(class_list[c][first], brute);
    for (int i = 0; i < class_size[c]; i++) begin
      if (i != first && i != last) write_key(class_list[c][i], brute);
    end
    if (last != first) write_key(class_list[c][last], brute);
  endfunction

  function automatic void compute_model();
    int colours [2];
    bit any_order;
    bit valid;
    bit moved;
    int code;
    int value;
    int least;
    int best [4];
    int spent;
    int step;
    int first;
    int last;
    int previous;
    int c;

    for (int k = 0; k < 2; k++) colours[k] = 0;
    for (int k = 0; k < 4; k++) class_size[k] = 0;
    for (int key = 0; key < 256; key++) begin
      if (counts[key] > 0) begin
        class_list[key_class(key)][class_size[key_class(key)]] = key;
        class_size[key_class(key)]++;
      end
    end
    passes = 0;
    for (int k = 0; k < 4; k++) begin
      if (class_size[k] > 0) begin
        present[passes] = k;
        colours[k % 2]++;
        passes++;
      end
    end
    model_length = 0;
    model_touches = 0;
    brute_touches = -1;
    if (passes == 0) return;

    // permitted class orders, ascending as sequences of class numbers
    any_order = colours[0] > colours[1] + 1 || colours[1] > colours[0] + 1;
    if (any_order && passes > 1) cover_same_colour++;
    least = 1000;
    moved = 1'b0;
    for (int n = 0; n < passes ** passes; n++) begin
      code = n;
      for (int k = passes - 1; k >= 0; k--) begin
        order_class[k] = present[code % passes];
        code = code / passes;
      end
      valid = 1'b1;
      for (int k = 0; k < passes; k++) begin
        for (int j = k + 1; j < passes; j++) if (order_class[j] == order_class[k]) valid = 1'b0;
        if (k > 0 && !any_order && order_class[k] % 2 == order_class[k - 1] % 2) valid = 1'b0;
      end
      if (valid) begin
        value = order_cost();
        if (value < least) begin
          if (least < 1000) moved = 1'b1;
          least = value;
          for (int k = 0; k < passes; k++) best[k] = order_class[k];
        end
      end
    end
    model_touches = least;
    if (moved) cover_order_moved++;
    if (least > 0) cover_touching++;

    // lowest first, then highest last sub-field of each pass that keeps the least
    for (int k = 0; k < passes; k++) order_class[k] = best[k];
    void'(order_cost());
    spent = 0;
    previous = -1;
    for (int k = 0; k < passes; k++) begin
      c = order_class[k];
      first = -1;
      last = -1;
      for (int i = 0; i < class_size[c] && first < 0; i++) begin
        step = (k == 0) ? 0 : int'(touches(previous, class_list[c][i]));
        if (spent + step + from_first[k][i] == least) begin
          first = i;
          spent += step;
        end
      end
      for (int j = class_size[c] - 1; j >= 0 && last < 0; j--) begin
        if ((j != first || class_size[c] == 1) && spent + after_last[k][j] == least) last = j;
      end
      if (first > 0) cover_first_raised++;
      if (class_size[c] > 1 && last != ((first == class_size[c] - 1) ? class_size[c] - 2 : class_size[c] - 1)) begin
        cover_last_lowered++;
      end
      write_pass(c, first, last, 1'b0);
      previous = class_list[c][last];
    end

    compute_brute();
  endfunction

  // every permitted class order and every first and last sub-field of each pass, when there are few
  function automatic void compute_brute();
    int order_list [24][4];
    bit alternates [24];
    int orders;
    int place [4];
    bit used [4];
    bit any_alternating;
    bit valid;
    int choices [4];
    int product;
    int total;
    int digit [4];
    int first;
    int last;
    int best;
    int compare;
    int carry;

    // orders of the four classes with the empty ones last and ascending
    orders = 0;
    any_alternating = 1'b0;
    for (int n = 0; n < 256; n++) begin
      for (int k = 0; k < 4; k++) begin
        place[k] = (n >> (6 - 2 * k)) % 4;
        used[k] = 1'b0;
      end
      valid = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (used[place[k]]) valid = 1'b0;
        used[place[k]] = 1'b1;
        if (k < passes && class_size[place[k]] == 0) valid = 1'b0;
        if (k > passes && place[k] < place[k - 1]) valid = 1'b0;
      end
      if (valid) begin
        alternates[orders] = 1'b1;
        for (int k = 1; k < passes; k++) begin
          if (place[k] % 2 == place[k - 1] % 2) alternates[orders] = 1'b0;
        end
        if (alternates[orders]) any_alternating = 1'b1;
        for (int k = 0; k < 4; k++) order_list[orders][k] = place[k];
        orders++;
      end
    end

    product = 0;
    for (int s = 0; s < orders; s++) begin
      if (alternates[s] || !any_alternating) begin
        total = 1;
        for (int k = 0; k < passes; k++) begin
          choices[k] = class_size[order_list[s][k]] * (class_size[order_list[s][k]] - 1);
          if (choices[k] == 0) choices[k] = 1;
          total = total * choices[k];
          if (total > BRUTE_LIMIT) total = BRUTE_LIMIT + 1;
        end
        product += total;
      end
    end
    if (product > BRUTE_LIMIT) return;

    brute_touches = 1000;
    best = -1;
    for (int s = 0; s < orders; s++) begin
      if (alternates[s] || !any_alternating) begin
        for (int k = 0; k < passes; k++) begin
          choices[k] = class_size[order_list[s][k]] * (class_size[order_list[s][k]] - 1);
          if (choices[k] == 0) choices[k] = 1;
          digit[k] = 0;
        end
        carry = 0;
        while (carry == 0) begin
          candidate_length = 0;
          for (int k = 0; k < passes; k++) begin
            first = 0;
            last = 0;
            if (choices[k] > 1) begin
              first = digit[k] / (class_size[order_list[s][k]] - 1);
              last = digit[k] % (class_size[order_list[s][k]] - 1);
              if (last >= first) last++;
            end
            write_pass(order_list[s][k], first, last, 1'b1);
          end
          total = 0;
          for (int j = 0; j + 1 < candidate_length; j++) total += int'(touches(candidate[j], candidate[j + 1]));

          // touches, then class order, then keys
          compare = 0;
          if (best < 0 || total < brute_touches) compare = -1;
          else if (total > brute_touches) compare = 1;
          for (int k = 0; k < passes && compare == 0; k++) begin
            if (order_list[s][k] != order_list[best][k]) compare = (order_list[s][k] < order_list[best][k]) ? -1 : 1;
          end
          for (int j = 0; j < candidate_length && compare == 0; j++) begin
            if (candidate[j] != brute_order[j]) compare = (candidate[j] < brute_order[j]) ? -1 : 1;
          end
          if (compare < 0) begin
            brute_touches = total;
            best = s;
            for (int j = 0; j < candidate_length; j++) brute_order[j] = candidate[j];
          end

          carry = 1;
          for (int k = 0; k < passes && carry == 1; k++) begin
            digit[k]++;
            if (digit[k] == choices[k]) digit[k] = 0;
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
    $display("rule coverage: later class order %0d, first not lowest %0d, last not highest %0d, touching segments %0d, one colour %0d",
             cover_order_moved, cover_first_raised, cover_last_lowered, cover_touching, cover_same_colour);
    if (cover_order_moved == 0 || cover_first_raised == 0 || cover_last_lowered == 0 || cover_touching == 0 ||
        cover_same_colour == 0) begin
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
    if (brute_touches >= 0) begin
      for (int j = 0; j < model_length; j++) begin
        if (brute_order[j] != model_order[j]) begin
          fail(CHECK_BRUTE, $sformatf("segment %0d: reference order differs from the brute-force order at sub-field %0d, key %02h against %02h",
                                      segment_id, j, model_order[j], brute_order[j]));
          break;
        end
      end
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

    // R8: (4,4) then (1,0), (3,0), (3,1); in class order C0, C1, C2 only the start at (3,0) avoids every touch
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

    // (0,0), (5,2), (1,3), (2,3): C2, C1, C0, C3 is the first class order without a touch
    clear_counts();
    counts[0] = 2;
    counts[16 * 2 + 5] = 1;
    counts[16 * 3 + 1] = 1;
    counts[16 * 3 + 2] = 3;
    directed = '{16 * 3 + 1, 16 * 2 + 5, 0, 16 * 3 + 2};
    run_segment(1'b1, 24'h005005);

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
