`timescale 1ns / 1ps

module segment_rate_tb #(
  parameter int MERGE_WAYS = 8
);

  localparam real CORE_PERIOD = 1.0776;
  localparam real REG_PERIOD = 10.0;
  localparam int PASSES = (MERGE_WAYS == 16) ? 2 : (MERGE_WAYS == 8) ? 3 : 4;
  localparam logic [11:0] FIELD_X = 12'h2a5;
  localparam logic [11:0] FIELD_Y = 12'h13c;
  localparam int MAX_SEGMENTS = 64;

  // ports
  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         fig_valid = 1'b0;
  logic         fig_ready;
  logic [127:0] fig_data;
  logic         shot_valid;
  logic         shot_ready = 1'b1;
  logic [63:0]  shot_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  ssa #(.MERGE_WAYS(MERGE_WAYS)) dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .fig_valid  (fig_valid),
    .fig_ready  (fig_ready),
    .fig_data   (fig_data),
    .shot_valid (shot_valid),
    .shot_ready (shot_ready),
    .shot_data  (shot_data),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;

  // options
  int shots = 2048;
  int segments = 20;
  int skip = 4;
  int unsigned random_state = 32'h2545_f491;
  int errors = 0;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  task automatic report_error(input string text);
    if (errors < 10) $display("ERROR %s", text);
    errors++;
  endtask

  // figure stream: every figure is one shot inside one sub-field
  logic [127:0] words [$];
  int           sent_count [MAX_SEGMENTS][256];

  function automatic logic [127:0] one_shot_figure(input int segment);
    int          key;
    int          width;
    int          height;
    logic [19:0] x;
    logic [19:0] y;
    key = random_below(256);
    width = 1 + random_below(1024);
    height = 1 + random_below(1024);
    x = 20'((key % 16) * 4096 + random_below(4097 - width));
    y = 20'((key / 16) * 4096 + random_below(4097 - height));
    sent_count[segment][key]++;
    return {2'd0, 3'(random_below(5)), 5'(random_below(32)), x, y, 12'(width), 12'(height), 54'd0};
  endfunction

  task automatic build_stream(input int count);
    for (int segment = 0; segment < count; segment++) begin
      words.push_back({2'd1, 102'd0, FIELD_X, FIELD_Y});
      for (int shot = 0; shot < shots; shot++) begin
        words.push_back(one_shot_figure(segment));
      end
      words.push_back({2'd2, 126'd0});
    end
  endtask

  // fig_valid stays high to the end of the stream
  int     cycle = 0;
  int     word_index = 0;
  int     end_taken = 0;
  longint end_cycle [MAX_SEGMENTS];

  assign fig_data = (word_index < words.size()) ? words[word_index] : 128'd0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (fig_valid && fig_ready) begin
      if (fig_data[127:126] == 2'd2 && end_taken < MAX_SEGMENTS) begin
        end_cycle[end_taken] = cycle;
        end_taken++;
      end
      word_index <= word_index + 1;
      if (word_index + 1 >= words.size()) fig_valid <= 1'b0;
    end
  end

  // shot stream
  int     out_segment = 0;
  int     out_shots = 0;
  int     seen_count [256];
  longint last_shot_cycle [MAX_SEGMENTS];

  always @(posedge clk_core) begin
    if (shot_valid && shot_ready && out_segment < MAX_SEGMENTS) begin
      if (shot_data[55:53] == 3'd7) begin
        if (out_segment != 0 || out_shots != 0)
          report_error($sformatf("marker inside the stream at segment %0d", out_segment));
      end else begin
        seen_count[shot_data[63:56]]++;
        out_shots++;
        if (out_shots == shots) begin
          for (int key = 0; key < 256; key++) begin
            if (seen_count[key] != sent_count[out_segment][key])
              report_error($sformatf("segment %0d sub-field %0d: %0d shots out, %0d in", out_segment, key,
                                     seen_count[key], sent_count[out_segment][key]));
            seen_count[key] = 0;
          end
          last_shot_cycle[out_segment] = cycle;
          out_segment++;
          out_shots = 0;
        end
      end
    end
  end

  // stage events of the sequencer and the interleaver, by segment
  longint grant_cycle [MAX_SEGMENTS];
  longint filled_cycle [MAX_SEGMENTS];
  longint pass_start_cycle [MAX_SEGMENTS][4];
  longint pass_end_cycle [MAX_SEGMENTS][4];
  longint order_done_cycle [MAX_SEGMENTS];
  longint out_done_cycle [MAX_SEGMENTS];
  int     grants = 0;
  int     fills = 0;
  int     pass_starts = 0;
  int     pass_ends = 0;
  int     orders = 0;
  int     outputs = 0;

  always @(posedge clk_core) begin
    if (dut.u_segment_control.grant && grants < MAX_SEGMENTS) begin
      grant_cycle[grants] = cycle;
      grants++;
    end
    if (dut.u_segment_control.fill_finish && fills < MAX_SEGMENTS) begin
      filled_cycle[fills] = cycle;
      fills++;
    end
    if (dut.u_segment_control.pass_start && pass_starts < MAX_SEGMENTS * PASSES) begin
      pass_start_cycle[pass_starts / PASSES][pass_starts % PASSES] = cycle;
      pass_starts++;
    end
    if (dut.u_segment_control.finish && pass_ends < MAX_SEGMENTS * PASSES) begin
      pass_end_cycle[pass_ends / PASSES][pass_ends % PASSES] = cycle;
      pass_ends++;
    end
    if (dut.u_interleaver.walk_begin && orders < MAX_SEGMENTS) begin
      order_done_cycle[orders] = cycle;
      orders++;
    end
    if (dut.u_segment_control.out_finish && outputs < MAX_SEGMENTS) begin
      out_done_cycle[outputs] = cycle;
      outputs++;
    end
  end

  function automatic real mean_of(input longint total, input int count);
    return real'(total) / real'(count);
  endfunction

  task automatic summarize();
    int     window;
    longint span;
    longint interval;
    longint shortest;
    longint longest;
    longint input_span;
    longint fill_total;
    longint pass_total [4];
    longint last_wait_total;
    longint order_total;
    longint emit_total;
    longint passes_sum;
    string  line;

    window = segments - skip;
    span = last_shot_cycle[segments - 1] - last_shot_cycle[skip - 1];
    input_span = end_cycle[segments - 1] - end_cycle[skip - 1];
    shortest = span;
    longest = 0;
    fill_total = 0;
    last_wait_total = 0;
    order_total = 0;
    emit_total = 0;
    pass_total = '{default: 0};
    for (int segment = skip; segment < segments; segment++) begin
      interval = last_shot_cycle[segment] - last_shot_cycle[segment - 1];
      if (interval < shortest) shortest = interval;
      if (interval > longest) longest = interval;
      fill_total += filled_cycle[segment] - grant_cycle[segment] + 1;
      // a pass counts from its start to the earliest start of the next one
      for (int pass = 0; pass < PASSES; pass++)
        pass_total[pass] += pass_end_cycle[segment][pass] + 2 - pass_start_cycle[segment][pass];
      last_wait_total += pass_start_cycle[segment][PASSES - 1] - pass_end_cycle[segment][PASSES - 2] - 2;
      order_total += order_done_cycle[segment] - pass_end_cycle[segment][PASSES - 1];
      emit_total += out_done_cycle[segment] - order_done_cycle[segment];
    end

    for (int segment = 0; segment < segments; segment++) begin
      line = $sformatf("- segment %0d: grant %0d filled %0d passes", segment, grant_cycle[segment],
                       filled_cycle[segment]);
      for (int pass = 0; pass < PASSES; pass++) line = {line, $sformatf(" %0d", pass_start_cycle[segment][pass])};
      $display("%s done %0d order %0d out %0d last shot %0d", line, pass_end_cycle[segment][PASSES - 1],
               order_done_cycle[segment], out_done_cycle[segment], last_shot_cycle[segment]);
    end

    line = "";
    for (int pass = 0; pass < PASSES; pass++) line = {line, $sformatf(" %0.1f", mean_of(pass_total[pass], window))};
    $display("STAGES fill %0.1f passes%s last_pass_wait %0.1f order %0.1f emit %0.1f end_words %0.1f",
             mean_of(fill_total, window), line, mean_of(last_wait_total, window), mean_of(order_total, window),
             mean_of(emit_total, window), mean_of(input_span, window));
    passes_sum = 0;
    for (int pass = 0; pass < PASSES; pass++) passes_sum += pass_total[pass];
    $display("RATE ways %0d shots %0d segments %0d to %0d cycles %0.1f per_shot %0.3f shortest %0d longest %0d",
             MERGE_WAYS, shots, skip, segments - 1, mean_of(span, window), mean_of(span, window * shots),
             shortest, longest);
    $display("BOUNDS input %0.1f passes %0.1f output %0.1f", mean_of(fill_total, window),
             mean_of(passes_sum + window, window),
             mean_of(pass_total[PASSES - 1] + order_total + emit_total, window));
  endtask

  initial begin
    longint limit;

    void'($value$plusargs("shots=%d", shots));
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("skip=%d", skip));
    void'($value$plusargs("seed=%d", random_state));
    if (shots < 1 || shots > 2048 || skip < 1 || segments <= skip || segments + 3 > MAX_SEGMENTS
        || random_state == 0) begin
      $display("ERROR options shots %0d segments %0d skip %0d seed %0d", shots, segments, skip, random_state);
      $display("BENCH FAIL");
      $finish;
    end

    // three segments more than measured keep the input busy to the end
    build_stream(segments + 3);

    #100.0;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    fig_valid = 1'b1;

    limit = longint'(segments) * (8 * shots + 4000);
    while (out_segment < segments && cycle < limit) @(posedge clk_core);
    if (out_segment < segments) begin
      report_error($sformatf("%0d of %0d segments out after %0d cycles", out_segment, segments, cycle));
    end else if (grants < segments || fills < segments || pass_starts < segments * PASSES
                 || pass_ends < segments * PASSES || orders < segments || outputs < segments) begin
      report_error("a stage event is missing");
    end else begin
      summarize();
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
