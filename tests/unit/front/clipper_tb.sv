module clipper_tb;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         reset;
  logic         port_open;
  logic         fig_valid;
  logic         fig_ready;
  logic [127:0] fig_data;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         clip_valid;
  logic         clip_ready;
  logic [1:0]   clip_kind;
  logic [63:0]  clip_data;
  logic         segment_open;
  logic         err_format;
  logic         err_triangle;
  logic [2:0]   err_clipped;

  fig_in u_fig_in (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .port_open (port_open),
    .fig_valid (fig_valid),
    .fig_ready (fig_ready),
    .fig_data  (fig_data),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data)
  );

  clipper u_clipper (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .clip_valid   (clip_valid),
    .clip_ready   (clip_ready),
    .clip_kind    (clip_kind),
    .clip_data    (clip_data),
    .segment_open (segment_open),
    .err_format   (err_format),
    .err_triangle (err_triangle),
    .err_clipped  (err_clipped)
  );

  // checks
  typedef enum int {
    CHECK_BEATS,
    CHECK_EXTRA,
    CHECK_FORMAT,
    CHECK_TRIANGLE,
    CHECK_CLIPPED,
    CHECK_LITERAL,
    CHECK_RATE,
    CHECK_OPEN,
    CHECK_COVERAGE,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{"beats", "extra_beats", "format_errors", "triangle_errors",
                                      "clipped_pieces", "literal_cases", "rate", "segment_open",
                                      "coverage"};
  int check_runs [CHECK_COUNT];
  int check_fails [CHECK_COUNT];

  function automatic void check(check_t id, bit ok, string what);
    check_runs[id]++;
    if (!ok) begin
      check_fails[id]++;
      if (check_fails[id] <= 5)
        $display("ERROR %s: %s", check_name[id], what);
    end
  endfunction

  // deterministic random numbers
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // records
  function automatic logic [127:0] figure(int shape, int dose, int x, int y, int width, int height);
    logic [127:0] r;
    r = '0;
    r[125:123] = 3'(shape);
    r[122:118] = 5'(dose);
    r[117:98] = 20'(x);
    r[97:78] = 20'(y);
    r[77:66] = 12'(width);
    r[65:54] = 12'(height);
    r[53:0] = {next_random(), next_random()};
    return r;
  endfunction

  function automatic logic [127:0] header(int field_x, int field_y);
    logic [127:0] r;
    r = {next_random(), next_random(), next_random(), next_random()};
    r[127:126] = 2'd1;
    r[23:12] = 12'(field_x);
    r[11:0] = 12'(field_y);
    return r;
  endfunction

  function automatic logic [127:0] segment_end();
    logic [127:0] r;
    r = {next_random(), next_random(), next_random(), next_random()};
    r[127:126] = 2'd2;
    return r;
  endfunction

  function automatic logic [127:0] reserved();
    logic [127:0] r;
    r = {next_random(), next_random(), next_random(), next_random()};
    r[127:126] = 2'd3;
    return r;
  endfunction

  // reference model of the clipping rules
  logic [127:0] stimulus [$];
  logic [65:0]  expected [$];
  bit           model_open;
  int           expect_format;
  int           expect_triangle;
  int           expect_clipped;
  int           seen_case [8];

  // rectangles of 1, 2, 4 pieces, partly clipped, triangles inside, crossing, outside, format errors
  string case_name [8] = '{"one piece", "two pieces", "four pieces", "partly clipped",
                            "triangle inside", "triangle crossing", "triangle outside", "format"};

  function automatic logic [65:0] shot(int sx, int sy, int shape, int dose, int xo, int yo, int w, int h);
    return {2'd0, 4'(sy), 4'(sx), 3'(shape), 5'(dose), 12'(xo), 12'(yo), 12'(w), 12'(h)};
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic void model(logic [127:0] r);
    int kind;
    int shape;
    int dose;
    int x;
    int y;
    int w;
    int h;
    kind = int'(r[127:126]);
    shape = int'(r[125:123]);
    dose = int'(r[122:118]);
    x = int'($signed(r[117:98]));
    y = int'($signed(r[97:78]));
    w = int'(r[77:66]);
    h = int'(r[65:54]);
    case (kind)
      1: begin
        if (model_open) begin
          expected.push_back({2'd2, 64'd0});
          expect_format++;
        end
        expected.push_back({2'd1, 40'd0, r[23:0]});
        model_open = 1'b1;
      end
      2: begin
        if (model_open)
          expected.push_back({2'd2, 64'd0});
        else
          expect_format++;
        model_open = 1'b0;
      end
      3: expect_format++;
      default: begin
        if (!model_open || shape > 4 || w == 0 || h == 0) begin
          expect_format++;
          seen_case[7]++;
        end else if (shape != 0) begin
          if ((x >>> 12) != ((x + w - 1) >>> 12) || (y >>> 12) != ((y + h - 1) >>> 12)) begin
            expect_triangle++;
            seen_case[5]++;
          end else if (x >= 0 && x < 65536 && y >= 0 && y < 65536) begin
            expected.push_back(shot(x >>> 12, y >>> 12, shape, dose, x & 4095, y & 4095, w, h));
            seen_case[4]++;
          end else begin
            expect_clipped++;
            seen_case[6]++;
          end
        end else begin
          int pieces;
          int clipped_before;
          pieces = (((y + h - 1) >>> 12) - (y >>> 12) + 1) * (((x + w - 1) >>> 12) - (x >>> 12) + 1);
          clipped_before = expect_clipped;
          seen_case[pieces == 4 ? 2 : pieces - 1]++;
          for (int sy = y >>> 12; sy <= (y + h - 1) >>> 12; sy++) begin
            for (int sx = x >>> 12; sx <= (x + w - 1) >>> 12; sx++) begin
              int x0;
              int x1;
              int y0;
              int y1;
              x0 = max2(x, sx * 4096);
              x1 = min2(x + w, sx * 4096 + 4096);
              y0 = max2(y, sy * 4096);
              y1 = min2(y + h, sy * 4096 + 4096);
              if (sx >= 0 && sx < 16 && sy >= 0 && sy < 16)
                expected.push_back(shot(sx, sy, shape, dose, x0 - sx * 4096, y0 - sy * 4096, x1 - x0, y1 - y0));
              else
                expect_clipped++;
            end
          end
          if (expect_clipped != clipped_before && expect_clipped - clipped_before != pieces)
            seen_case[3]++;
        end
      end
    endcase
  endfunction

  function automatic void add(logic [127:0] r);
    stimulus.push_back(r);
    model(r);
  endfunction

  // hand-worked cases, compared with the model before any simulation
  function automatic void literal(logic [127:0] r, logic [65:0] beats [$], int format, int triangle, int clipped);
    int start;
    int f0;
    int t0;
    int c0;
    start = expected.size();
    f0 = expect_format;
    t0 = expect_triangle;
    c0 = expect_clipped;
    add(r);
    check(CHECK_LITERAL, expected.size() - start == beats.size(), "beat count");
    for (int i = 0; i < beats.size() && start + i < expected.size(); i++)
      check(CHECK_LITERAL, expected[start + i] == beats[i], $sformatf("beat %0d %h", i, expected[start + i]));
    check(CHECK_LITERAL, expect_format - f0 == format && expect_triangle - t0 == triangle
                         && expect_clipped - c0 == clipped, "error counts");
  endfunction

  task automatic directed();
    // figure before any header
    literal(figure(0, 1, 100, 100, 10, 10), '{}, 1, 0, 0);
    literal(segment_end(), '{}, 1, 0, 0);
    literal(header(12'h123, 12'h456), '{{2'd1, 64'h123456}}, 0, 0, 0);
    // one piece, two pieces along x, two along y, four
    literal(figure(0, 7, 100, 200, 300, 400), '{shot(0, 0, 0, 7, 100, 200, 300, 400)}, 0, 0, 0);
    literal(figure(0, 7, 4000, 100, 200, 50),
            '{shot(0, 0, 0, 7, 4000, 100, 96, 50), shot(1, 0, 0, 7, 0, 100, 104, 50)}, 0, 0, 0);
    literal(figure(0, 31, 8200, 12200, 10, 200),
            '{shot(2, 2, 0, 31, 8, 4008, 10, 88), shot(2, 3, 0, 31, 8, 0, 10, 112)}, 0, 0, 0);
    literal(figure(0, 3, 20479, 4095, 4095, 2),
            '{shot(4, 0, 0, 3, 4095, 4095, 1, 1), shot(5, 0, 0, 3, 0, 4095, 4094, 1),
              shot(4, 1, 0, 3, 4095, 0, 1, 1), shot(5, 1, 0, 3, 0, 0, 4094, 1)}, 0, 0, 0);
    // exactly filling a sub-field does not split
    literal(figure(0, 2, 4096 + 96, 0, 4000, 4096 - 1), '{shot(1, 0, 0, 2, 96, 0, 4000, 4095)}, 0, 0, 0);
    // pieces outside the main field
    literal(figure(0, 5, -10, 65530, 20, 10), '{shot(0, 15, 0, 5, 0, 4090, 10, 6)}, 0, 0, 3);
    literal(figure(0, 5, 65535, -1, 2, 2), '{shot(15, 0, 0, 5, 4095, 0, 1, 1)}, 0, 0, 3);
    literal(figure(0, 5, -5000, 100, 100, 100), '{}, 0, 0, 1);
    literal(figure(0, 5, 70000, 70000, 4095, 4095), '{}, 0, 0, 4);
    literal(figure(0, 5, -524288, 524287, 4095, 4095), '{}, 0, 0, 2);
    // triangles inside, crossing, outside
    literal(figure(1, 9, 4096 + 10, 8192 + 20, 100, 200), '{shot(1, 2, 1, 9, 10, 20, 100, 200)}, 0, 0, 0);
    literal(figure(2, 9, 4096, 8192, 4095, 4095), '{shot(1, 2, 2, 9, 0, 0, 4095, 4095)}, 0, 0, 0);
    literal(figure(3, 9, 61440 + 4000, 61440, 95, 10), '{shot(15, 15, 3, 9, 4000, 0, 95, 10)}, 0, 0, 0);
    literal(figure(4, 9, 4000, 100, 200, 10), '{}, 0, 1, 0);
    literal(figure(1, 9, 100, 4000, 10, 200), '{}, 0, 1, 0);
    literal(figure(2, 9, -100, 100, 50, 50), '{}, 0, 0, 1);
    literal(figure(3, 9, 100, 65536, 50, 50), '{}, 0, 0, 1);
    literal(figure(4, 9, -100, 65536, 200, 50), '{}, 0, 1, 0);
    // invalid shapes and zero sizes
    literal(figure(5, 0, 100, 100, 10, 10), '{}, 1, 0, 0);
    literal(figure(7, 0, 100, 100, 10, 10), '{}, 1, 0, 0);
    literal(figure(0, 0, 100, 100, 0, 10), '{}, 1, 0, 0);
    literal(figure(2, 0, 100, 100, 10, 0), '{}, 1, 0, 0);
    literal(reserved(), '{}, 1, 0, 0);
    // header inside a segment ends it first
    literal(header(12'hfff, 12'h001), '{{2'd2, 64'd0}, {2'd1, 64'hfff001}}, 1, 0, 0);
    literal(segment_end(), '{{2'd2, 64'd0}}, 0, 0, 0);
    literal(figure(0, 1, 100, 100, 10, 10), '{}, 1, 0, 0);
  endtask

  // random figures around the main field, with the edge values given extra weight
  function automatic int coordinate();
    int choice;
    choice = pick(0, 9);
    if (choice < 6)
      return pick(-6000, 71535);
    if (choice < 8)
      return pick(-2, 2) + 4096 * pick(-1, 17);
    if (choice == 8)
      return pick(-524288, 524287);
    return pick(0, 1) ? 524287 - pick(0, 4095) : -524288 + pick(0, 4095);
  endfunction

  function automatic int size();
    int choice;
    choice = pick(0, 9);
    if (choice < 6)
      return pick(1, 4095);
    if (choice < 8)
      return pick(0, 1) ? 4095 - pick(0, 2) : pick(1, 3);
    if (choice == 8)
      return pick(1, 200);
    return 0;
  endfunction

  task automatic random_records(int count);
    for (int i = 0; i < count; i++) begin
      int choice;
      choice = pick(0, 99);
      if (choice < 4)
        add(header(pick(0, 4095), pick(0, 4095)));
      else if (choice < 7)
        add(segment_end());
      else if (choice < 8)
        add(reserved());
      else if (choice < 60)
        add(figure(0, pick(0, 31), coordinate(), coordinate(), size(), size()));
      else if (choice < 95)
        add(figure(pick(1, 4), pick(0, 31), coordinate(), coordinate(), size(), size()));
      else
        add(figure(pick(0, 7), pick(0, 31), coordinate(), coordinate(), size(), size()));
    end
  endtask

  // drivers and monitors
  int  valid_percent;
  int  ready_percent;
  int  send_index;
  int  format_seen;
  int  triangle_seen;
  int  clipped_seen;
  int  beats_seen;
  int  last_beat_cycle;
  int  first_beat_cycle;
  int  cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      fig_valid <= 1'b0;
      clip_ready <= 1'b0;
      send_index <= 0;
      format_seen <= 0;
      triangle_seen <= 0;
      clipped_seen <= 0;
      beats_seen <= 0;
    end else begin
      int next_index;
      next_index = send_index + int'(fig_valid & fig_ready);
      send_index <= next_index;
      fig_valid <= (next_index < stimulus.size()) && (pick(1, 100) <= valid_percent);
      fig_data <= next_index < stimulus.size() ? stimulus[next_index] : {next_random(), next_random(), 64'd0};
      clip_ready <= pick(1, 100) <= ready_percent;

      if (clip_valid & clip_ready) begin
        if (expected.size() == 0) begin
          check(CHECK_EXTRA, 1'b0, $sformatf("unexpected beat %0d %h", clip_kind, clip_data));
        end else begin
          logic [65:0] want;
          want = expected.pop_front();
          check(CHECK_BEATS, {clip_kind, clip_data} == want,
                $sformatf("beat %0d: got %0d %h, expected %0d %h", beats_seen, clip_kind, clip_data,
                          want[65:64], want[63:0]));
        end
        if (beats_seen == 0)
          first_beat_cycle <= cycle;
        last_beat_cycle <= cycle;
        beats_seen <= beats_seen + 1;
      end

      format_seen <= format_seen + int'(err_format);
      triangle_seen <= triangle_seen + int'(err_triangle);
      clipped_seen <= clipped_seen + int'(err_clipped);
    end
  end

  task automatic run_until_drained(int limit);
    int waited;
    waited = 0;
    while ((send_index < stimulus.size() || expected.size() != 0 || in_valid || clip_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic compare_errors(string phase);
    check(CHECK_FORMAT, format_seen == expect_format,
          $sformatf("%s: %0d format errors, expected %0d", phase, format_seen, expect_format));
    check(CHECK_TRIANGLE, triangle_seen == expect_triangle,
          $sformatf("%s: %0d triangle errors, expected %0d", phase, triangle_seen, expect_triangle));
    check(CHECK_CLIPPED, clipped_seen == expect_clipped,
          $sformatf("%s: %0d clipped pieces, expected %0d", phase, clipped_seen, expect_clipped));
    check(CHECK_EXTRA, expected.size() == 0, $sformatf("%s: %0d beats missing", phase, expected.size()));
    check(CHECK_OPEN, segment_open == model_open, $sformatf("%s: segment_open %0d", phase, segment_open));
  endtask

  task automatic clear_phase();
    stimulus.delete();
    expected.delete();
    @(posedge clk);
    reset <= 1'b1;
    port_open <= 1'b0;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    model_open = 1'b0;
    expect_format = 0;
    expect_triangle = 0;
    expect_clipped = 0;
    @(posedge clk);
    port_open <= 1'b1;
    @(posedge clk);
  endtask

  initial begin
    reset = 1'b1;
    port_open = 1'b0;
    repeat (4) @(posedge clk);

    // directed cases with random flow control
    clear_phase();
    valid_percent = 70;
    ready_percent = 60;
    directed();
    run_until_drained(2000);
    compare_errors("directed");

    // random figures, three flow-control mixes
    for (int mix = 0; mix < 3; mix++) begin
      clear_phase();
      valid_percent = mix == 0 ? 100 : (mix == 1 ? 50 : 90);
      ready_percent = mix == 0 ? 100 : (mix == 1 ? 90 : 30);
      random_records(20000);
      run_until_drained(200000);
      compare_errors($sformatf("random mix %0d", mix));
    end

    // full rate: one beat per cycle, four cycles for a four-piece rectangle
    clear_phase();
    valid_percent = 100;
    ready_percent = 100;
    add(header(1, 2));
    for (int i = 0; i < 40; i++)
      add(figure(0, i % 32, 4096 * pick(0, 15) + pick(0, 4000), 4096 * pick(0, 15) + pick(0, 4000), pick(1, 95), pick(1, 95)));
    for (int i = 0; i < 40; i++)
      add(figure(0, i % 32, 4096 * pick(1, 15) - pick(1, 2000), 4096 * pick(1, 15) - pick(1, 2000), 4095, 4095));
    add(segment_end());
    run_until_drained(2000);
    compare_errors("full rate");
    check(CHECK_RATE, beats_seen == 1 + 40 + 160 + 1, $sformatf("%0d beats", beats_seen));
    check(CHECK_RATE, last_beat_cycle - first_beat_cycle + 1 == beats_seen,
          $sformatf("%0d beats over %0d cycles", beats_seen, last_beat_cycle - first_beat_cycle + 1));

    for (int i = 0; i < 8; i++) begin
      $display("case %-18s %0d", case_name[i], seen_case[i]);
      check(CHECK_COVERAGE, seen_case[i] >= 50, case_name[i]);
    end

    for (int i = 0; i < CHECK_COUNT; i++) begin
      $display("check %s: %0d runs, %0d failures", check_name[i], check_runs[i], check_fails[i]);
      if (check_runs[i] == 0)
        check_fails[i]++;
    end
    foreach (check_fails[i]) begin
      if (check_fails[i] != 0) begin
        $display("BENCH FAIL");
        $fatal(1);
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
