`timescale 1ns / 1ps

module ssa_tb;

  localparam int FIGURE_SLOTS = 16384;
  localparam int WORD_SLOTS = 16384;
  localparam int LIST_SLOTS = 1024;
  localparam int SEGMENT_SLOTS = 64;

  localparam logic [15:0] ADDRESS_ID = 16'h000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h004;
  localparam logic [15:0] ADDRESS_CHARGE_LIMIT = 16'h008;
  localparam logic [15:0] ADDRESS_COUNT_LIMIT = 16'h00C;
  localparam logic [15:0] ADDRESS_SEGMENTS_IN = 16'h010;
  localparam logic [15:0] ADDRESS_SEGMENTS_OUT = 16'h014;
  localparam logic [15:0] ADDRESS_SHOTS_OUT = 16'h018;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h020;
  localparam logic [15:0] ADDRESS_DOSE_WEIGHT = 16'h100;
  localparam logic [15:0] ADDRESS_SUBFIELD = 16'h400;

  localparam logic [31:0] ID_VALUE = 32'h55A0_0100;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0030;
  localparam logic [31:0] CHARGE_LIMIT_RESET = 32'h000F_FFFF;
  localparam logic [31:0] COUNT_LIMIT_RESET = 32'h0000_0800;
  localparam logic [31:0] WEIGHT_RESET = 32'h0000_0010;
  localparam longint CHARGE_MAX = 64'hF_FFFF;
  localparam int SEGMENT_SHOTS = 2048;

  localparam real CYCLES_PER_SHOT_LIMIT = 5.0;
  localparam int PAUSE_LIMIT = 3000;
  // with shot_ready high one cycle in eight a pause is seen rounded up to the next ready cycle
  localparam int PAUSE_SAMPLING = 7;
  localparam real CORE_RESET_NS = 60.0;
  localparam real REG_RESET_NS = 40.0;
  localparam real REG_PERIOD_NS = 10.0;

  // fig_ready, shot_valid and reg_ack are low from the fifth edge after their own reset's assertion
  localparam int CLOSE_EDGES = 4;
  // the bridge sees a core reset through three clk_reg flops, so one more edge passes before reg_ack is held low
  localparam int BRIDGE_CLOSE_EDGES = 4;
  // after the release the ports stay closed through the reset chain, at least seven edges
  localparam int REOPEN_EDGES = 7;
  // the bridge sees the core leave reset through a synchronizer and two flops
  localparam int CORE_SEEN_EDGES = 4;

  localparam int STALL_CYCLES = 60000;
  localparam int ACCESS_TIMEOUT = 4000;
  localparam int RESET_STEPS = 40;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_EIGHTH = 2;
  localparam int READY_BURSTS = 3;

  // ports
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic fig_valid = 1'b0;
  logic fig_ready;
  logic [127:0] fig_data = '0;
  logic shot_valid;
  logic shot_ready = 1'b0;
  logic [63:0] shot_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ssa dut (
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
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // the SRAM models judge their enables against scan_en
  always @(scan_en) sram_rules::scan_en = scan_en;

  // options and random numbers
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0776;
  real reg_period = REG_PERIOD_NS;
  real reg_offset = 0.0;
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [127:0] random_figure();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic int unsigned name_hash(input string text);
    int unsigned hash = 32'd2166136261;
    for (int i = 0; i < text.len(); i++) hash = (hash ^ int'(text[i])) * 32'd16777619;
    return hash;
  endfunction

  function automatic real fraction(input real value);
    return value - $floor(value);
  endfunction

  task automatic read_options();
    int unsigned hash;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    hash = name_hash(test_name);
    random_state = hash ^ (32'h9E37_79B9 * seed);
    if (random_state == 0) random_state = 1;

    // clk_reg phase and period differ from run to run
    reg_offset = REG_PERIOD_NS * fraction(1.41421356 * (seed + hash % 97) + 0.1415926);
    reg_period = REG_PERIOD_NS * (1.0 + 0.0002 * (fraction(2.2360679 * (seed + hash % 89)) - 0.5));
  endtask

  // clocks
  task automatic run_core_clock();
    real high = core_period / 2.0;
    real low = core_period - high;
    forever begin
      #(low) clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_offset);
    forever begin
      clk_reg = 1'b1;
      #(reg_period / 2.0) clk_reg = 1'b0;
      #(reg_period / 2.0);
    end
  endtask

  // case data
  logic [127:0] figure_memory [FIGURE_SLOTS + 1];
  logic [63:0] word_memory [WORD_SLOTS + 1];
  logic [31:0] setup_memory [LIST_SLOTS + 1];
  logic [31:0] check_memory [LIST_SLOTS + 1];
  string case_name = "";
  int figure_count = 0;
  int word_count = 0;
  int setup_count = 0;
  int check_count = 0;

  int segment_count = 0;
  int segment_first_word [SEGMENT_SLOTS];
  int segment_word_count [SEGMENT_SLOTS];
  int segment_close_figure [SEGMENT_SLOTS];
  bit segment_marker [SEGMENT_SLOTS];
  int word_segment [WORD_SLOTS];

  bit map_open;
  bit map_have_field;
  logic [23:0] map_field;
  logic [23:0] map_previous_field;
  int map_shots;
  int map_words;

  function automatic bit inside_field(input int position);
    return position >= 0 && position < 65536;
  endfunction

  function automatic int axis_pieces(input int start, input int length);
    int cut = ((start >>> 12) + 1) <<< 12;
    int kept = int'(inside_field(start));
    if (start + length > cut) kept += int'(inside_field(cut));
    return kept;
  endfunction

  // shots a figure makes inside an open segment
  function automatic int figure_shots(input logic [127:0] figure);
    int x = {{12{figure[117]}}, figure[117:98]};
    int y = {{12{figure[97]}}, figure[97:78]};
    int width = int'(figure[77:66]);
    int height = int'(figure[65:54]);
    if (figure[125:123] > 3'd4 || width == 0 || height == 0) return 0;
    if (figure[125:123] == 3'd0) return axis_pieces(x, width) * axis_pieces(y, height);
    if ((x >>> 12) != ((x + width - 1) >>> 12) || (y >>> 12) != ((y + height - 1) >>> 12)) return 0;
    return int'(inside_field(x) && inside_field(y));
  endfunction

  function automatic void map_close(input int figure_index);
    int shots = (map_shots > SEGMENT_SHOTS) ? SEGMENT_SHOTS : map_shots;
    bit marker = !map_have_field || map_field != map_previous_field;
    int words = shots + int'(marker);
    if (segment_count < SEGMENT_SLOTS) begin
      segment_first_word[segment_count] = map_words;
      segment_word_count[segment_count] = words;
      segment_close_figure[segment_count] = figure_index;
      segment_marker[segment_count] = marker;
      for (int w = map_words; w < map_words + words && w < WORD_SLOTS; w++) word_segment[w] = segment_count;
    end
    map_words += words;
    map_previous_field = map_field;
    map_have_field = 1'b1;
    map_open = 1'b0;
    segment_count++;
  endfunction

  // splits the expected words into segments, so each word is known by its segment
  function automatic void map_segments();
    segment_count = 0;
    map_open = 1'b0;
    map_have_field = 1'b0;
    map_field = '0;
    map_previous_field = '0;
    map_shots = 0;
    map_words = 0;
    for (int i = 0; i < figure_count; i++) begin
      logic [127:0] figure = figure_memory[i + 1];
      case (figure[127:126])
        2'd1: begin
          if (map_open) map_close(i);
          map_open = 1'b1;
          map_field = figure[23:0];
          map_shots = 0;
        end
        2'd2: if (map_open) map_close(i);
        2'd0: if (map_open) map_shots += figure_shots(figure);
        default: ;
      endcase
    end
  endfunction

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    case_name = name;
    $readmemh({folder, "setup.hex"}, setup_memory);
    $readmemh({folder, "figures.hex"}, figure_memory);
    $readmemh({folder, "expected.hex"}, word_memory);
    $readmemh({folder, "registers.hex"}, check_memory);
    setup_count = int'(setup_memory[0]);
    figure_count = int'(figure_memory[0]);
    word_count = int'(word_memory[0]);
    check_count = int'(check_memory[0]);
    if (figure_count > FIGURE_SLOTS || word_count > WORD_SLOTS || 2 * setup_count > LIST_SLOTS
        || 2 * check_count > LIST_SLOTS)
      stop_run($sformatf("case %s is larger than the bench's arrays", name));

    map_segments();
    if (segment_count > SEGMENT_SLOTS)
      stop_run($sformatf("case %s has %0d segments, more than the bench holds", name, segment_count));
    if (map_words != word_count)
      stop_run($sformatf("case %s: its figures give %0d output words, expected.hex holds %0d",
                         name, map_words, word_count));
    for (int s = 0; s < segment_count; s++)
      if (segment_word_count[s] > 0 && is_marker(word_memory[segment_first_word[s] + 1]) != segment_marker[s])
        stop_run($sformatf("case %s: segment %0d %s a marker in expected.hex", name, s,
                           segment_marker[s] ? "lacks" : "has"));
    $display("case %s: %0d figures, %0d words in %0d segments, %0d writes, %0d register checks",
             name, figure_count, word_count, segment_count, setup_count, check_count);
  endtask

  // sub-field table of one segment, from its expected shots and a weight set
  logic [7:0] weights_now [32];
  logic [7:0] weight_set [32];

  function automatic void reset_weights();
    for (int d = 0; d < 32; d++) weights_now[d] = WEIGHT_RESET[7:0];
  endfunction
  logic [31:0] computed_table [256];

  function automatic void compute_table(input int segment);
    int count [256];
    longint charge [256];
    for (int k = 0; k < 256; k++) begin
      count[k] = 0;
      charge[k] = 0;
    end
    for (int w = segment_first_word[segment]; w < segment_first_word[segment] + segment_word_count[segment]; w++) begin
      logic [63:0] word = word_memory[w + 1];
      longint product;
      int key = int'(word[63:56]);
      if (is_marker(word)) continue;
      product = longint'(word[23:12]) * longint'(word[11:0]) * longint'(weight_set[word[52:48]]);
      count[key]++;
      charge[key] += (word[55:53] == 3'd0) ? (product >> 12) : (product >> 13);
    end
    for (int k = 0; k < 256; k++) begin
      longint kept = (charge[k] > CHARGE_MAX) ? CHARGE_MAX : charge[k];
      computed_table[k] = (count[k] == 0) ? 32'd0 : {12'(count[k]), 20'(kept)};
    end
  endfunction

  // word helpers
  function automatic bit is_marker(input logic [63:0] word);
    return word[55:53] == 3'd7;
  endfunction

  function automatic string describe(input logic [63:0] word);
    if (is_marker(word))
      return $sformatf("marker field %03h,%03h", word[47:36], word[35:24]);
    return $sformatf("sx %0d sy %0d shape %0d dose %0d x %0d y %0d w %0d h %0d", word[59:56], word[63:60],
                     word[55:53], word[52:48], word[47:36], word[35:24], word[23:12], word[11:0]);
  endfunction

  function automatic bit touch(input int a, input int b);
    int dx = (a & 15) - (b & 15);
    int dy = (a >> 4) - (b >> 4);
    return dx >= -1 && dx <= 1 && dy >= -1 && dy <= 1;
  endfunction

  function automatic string register_name(input logic [15:0] address);
    logic [15:0] aligned = address & 16'hFFFC;
    if (aligned >= ADDRESS_SUBFIELD && aligned < 16'h800)
      return $sformatf("SUBFIELD[%0d]", (aligned - ADDRESS_SUBFIELD) >> 2);
    if (aligned >= ADDRESS_DOSE_WEIGHT && aligned < 16'h180)
      return $sformatf("DOSE_WEIGHT[%0d]", (aligned - ADDRESS_DOSE_WEIGHT) >> 2);
    case (aligned)
      16'h000: return "ID";
      16'h004: return "STATUS";
      16'h008: return "CHARGE_LIMIT";
      16'h00C: return "COUNT_LIMIT";
      16'h010: return "SEGMENTS_IN";
      16'h014: return "SEGMENTS_OUT";
      16'h018: return "SHOTS_OUT";
      16'h020: return "OVERFLOW_SEGMENTS";
      16'h024: return "DROPPED_SHOTS";
      16'h028: return "TRIANGLE_ERRORS";
      16'h02C: return "CLIPPED_PIECES";
      16'h030: return "FORMAT_ERRORS";
      16'h034: return "SATURATED_SUBFIELDS";
      16'h038: return "CHARGE_OVER";
      16'h03C: return "COUNT_OVER";
      default: return $sformatf("address %04h", address);
    endcase
  endfunction

  // errors and the end of a run
  int errors = 0;
  int mismatches = 0;

  function automatic void report_error(input string message);
    errors++;
    if (errors <= 60) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 60) $display("further errors are counted but not printed");
  endfunction

  task automatic finish_run();
    errors += sram_rules::violations;
    $display("run %s seed %0d: %0d words compared, %0d mismatches, %0d errors", test_name, seed,
             words_compared, mismatches, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic stop_run(input string message);
    report_error(message);
    finish_run();
  endtask

  // shot and figure ports
  bit monitor_on = 1'b0;
  bit checking = 1'b0;
  int next_word = 0;
  int words_compared = 0;
  longint core_cycle = 0;
  longint activity = 0;
  int core_low_edges = 0;
  int core_high_edges = 1000;
  int figures_accepted = 0;
  longint first_figure_cycle = -1;
  longint previous_word_cycle = -1;
  longint last_word_cycle = -1;
  int longest_gap = 0;
  int words_seen = 0;
  int shots_seen = 0;
  int dut_shots = 0;
  int touching = 0;
  int last_key = -1;
  longint segment_first_shot_cycle [SEGMENT_SLOTS];
  int segment_same_idle [SEGMENT_SLOTS];
  int segment_change_idle [SEGMENT_SLOTS];
  int segment_change_longest [SEGMENT_SLOTS];
  longint last_shot_cycle = -1;
  longint segment_last_cycle [SEGMENT_SLOTS];

  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  bit ready_forced = 1'b0;
  bit ready_held = 1'b0;

  function automatic bit core_port_closed();
    return (!rst_core_n && core_low_edges > CLOSE_EDGES) || (rst_core_n && core_high_edges <= REOPEN_EDGES);
  endfunction

  function automatic void take_word(input logic [63:0] word);
    int segment;
    words_seen++;
    if (previous_word_cycle >= 0 && core_cycle - previous_word_cycle > longint'(longest_gap))
      longest_gap = int'(core_cycle - previous_word_cycle);
    previous_word_cycle = core_cycle;
    last_word_cycle = core_cycle;
    if (!is_marker(word)) begin
      shots_seen++;
      dut_shots++;
    end
    if (!checking) return;

    if (next_word >= word_count) begin
      report_error($sformatf("extra word %016h (%s) after the %0d expected words of %s", word, describe(word),
                             word_count, case_name));
      return;
    end
    segment = word_segment[next_word];
    if (word !== word_memory[next_word + 1]) begin
      mismatches++;
      report_error($sformatf("%s word %0d (segment %0d, word %0d of %0d): got %016h (%s), expected %016h (%s)",
                             case_name, next_word, segment, next_word - segment_first_word[segment],
                             segment_word_count[segment], word, describe(word), word_memory[next_word + 1],
                             describe(word_memory[next_word + 1])));
    end
    if (next_word == segment_first_word[segment]) last_key = -1;
    segment_last_cycle[segment] = core_cycle;
    if (!is_marker(word) && segment_first_shot_cycle[segment] < 0) segment_first_shot_cycle[segment] = core_cycle;
    if (!is_marker(word)) begin
      if (last_key >= 0) begin
        int idle = int'(core_cycle - last_shot_cycle) - 1;
        if (int'(word[63:56]) == last_key) segment_same_idle[segment] += idle;
        else begin
          segment_change_idle[segment] += idle;
          if (idle > segment_change_longest[segment]) segment_change_longest[segment] = idle;
        end
      end
      if (last_key >= 0 && int'(word[63:56]) != last_key && touch(last_key, int'(word[63:56]))) touching++;
      last_key = int'(word[63:56]);
      last_shot_cycle = core_cycle;
    end
    words_compared++;
    next_word++;
  endfunction

  // an offered shot stays offered, unchanged, until it is taken
  bit shot_waiting = 1'b0;
  logic [63:0] shot_offered = '0;

  always @(posedge clk_core) begin
    if (monitor_on && shot_waiting && rst_core_n && core_high_edges > REOPEN_EDGES) begin
      if (shot_valid !== 1'b1) report_error($sformatf("shot_valid fell with shot %016h not taken", shot_offered));
      else if (shot_data !== shot_offered)
        report_error($sformatf("shot_data changed from %016h to %016h while waiting for shot_ready", shot_offered,
                               shot_data));
    end
    shot_waiting = shot_valid === 1'b1 && shot_ready !== 1'b1;
    shot_offered = shot_data;
  end

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) core_low_edges++;
    else core_high_edges++;
    if (monitor_on && fig_valid === 1'b1 && fig_ready === 1'b1) begin
      activity++;
      if (core_port_closed())
        report_error($sformatf("figure accepted %0d clk_core edges after rst_core_n %s", rst_core_n ? core_high_edges : core_low_edges,
                               rst_core_n ? "rose" : "fell"));
      figures_accepted++;
      if (first_figure_cycle < 0) first_figure_cycle = core_cycle;
    end
    if (monitor_on && shot_valid === 1'b1 && shot_ready === 1'b1) begin
      activity++;
      if (core_port_closed())
        report_error($sformatf("shot %016h sent %0d clk_core edges after rst_core_n %s", shot_data,
                               rst_core_n ? core_high_edges : core_low_edges, rst_core_n ? "rose" : "fell"));
      else take_word(shot_data);
    end
  end

  always @(negedge clk_core) begin
    if (ready_forced) shot_ready = 1'b1;
    else if (ready_held) shot_ready = 1'b0;
    else begin
      case (ready_mode)
        READY_ALWAYS: shot_ready = 1'b1;
        READY_EIGHTH: shot_ready = (core_cycle % 8) == 0;
        READY_BURSTS: begin
          if (core_cycle % 200 == 0) ready_percent = random_range(0, 4) * 25;
          shot_ready = random_percent(ready_percent);
        end
        default: shot_ready = random_percent(ready_percent);
      endcase
    end
  end

  // register port
  int reg_low_edges = 0;
  int reg_high_edges = 1000;
  int core_fall_reg_edges = 1000;
  int core_rise_reg_edges = 1000;
  int discarded_acks = 0;
  bit ack_before = 1'b0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) reg_low_edges++;
    else reg_high_edges++;
    core_fall_reg_edges++;
    core_rise_reg_edges++;
    if (monitor_on && reg_ack !== 1'b0) begin
      activity++;
      if (reg_ack !== 1'b1) report_error("reg_ack is unknown");
      else if (!rst_reg_n) begin
        if (reg_low_edges > CLOSE_EDGES)
          report_error($sformatf("reg_ack %0d clk_reg edges after rst_reg_n fell", reg_low_edges));
        else discarded_acks++;
      end else if (reg_high_edges <= REOPEN_EDGES)
        report_error($sformatf("reg_ack %0d clk_reg edges after rst_reg_n rose", reg_high_edges));
      else if (!rst_core_n && core_fall_reg_edges > BRIDGE_CLOSE_EDGES)
        report_error($sformatf("reg_ack %0d clk_reg edges into a core reset", core_fall_reg_edges));
      else if (rst_core_n && core_rise_reg_edges <= CORE_SEEN_EDGES)
        report_error($sformatf("reg_ack %0d clk_reg edges after rst_core_n rose, before the bridge can see the core",
                               core_rise_reg_edges));
      else if (!reg_req) report_error("reg_ack without a request");
      if (ack_before) report_error("reg_ack high for two clk_reg cycles");
    end
    ack_before = monitor_on && reg_ack === 1'b1;
  end

  // reset edges
  int core_rise_count = 0;
  int reg_rise_count = 0;
  real core_rise_time = -1.0;
  bit probe_ports = 1'b0;
  bit probe_busy = 1'b0;

  always @(negedge rst_core_n) begin
    core_low_edges = 0;
    core_fall_reg_edges = 0;
    if (probe_ports) fork probe_core_ports(); join_none
  end

  always @(posedge rst_core_n) begin
    core_high_edges = 0;
    core_rise_reg_edges = 0;
    core_rise_time = $realtime;
    core_rise_count++;
  end

  always @(negedge rst_reg_n) reg_low_edges = 0;

  always @(posedge rst_reg_n) begin
    reg_high_edges = 0;
    reg_rise_count++;
  end

  // offers a figure and takes every shot while the core is held in reset
  task automatic probe_core_ports();
    probe_busy = 1'b1;
    traffic_abort = 1'b1;
    ready_forced = 1'b1;
    wait (!driver_busy);
    while (!rst_core_n || core_high_edges < REOPEN_EDGES) begin
      @(negedge clk_core);
      fig_valid = 1'b1;
      fig_data = random_figure();
    end
    @(negedge clk_core);
    fig_valid = 1'b0;
    ready_forced = 1'b0;
    probe_busy = 1'b0;
  endtask

  task automatic pulse_resets(input bit core, input bit register);
    if (core) rst_core_n = 1'b0;
    if (register) rst_reg_n = 1'b0;
    if (core && register) begin
      #(REG_RESET_NS);
      rst_reg_n = 1'b1;
      #(CORE_RESET_NS - REG_RESET_NS);
      rst_core_n = 1'b1;
    end else if (core) begin
      #(CORE_RESET_NS);
      rst_core_n = 1'b1;
    end else begin
      #(REG_RESET_NS);
      rst_reg_n = 1'b1;
    end
  endtask

  // watchdog
  real time_limit = 3.0e6;

  task automatic run_watchdog();
    longint seen = -1;
    int quiet = 0;
    forever begin
      #(20000.0);
      if (activity == seen) quiet++;
      else quiet = 0;
      seen = activity;
      if (quiet >= 3) stop_run("watchdog: no transfer on any port for 60 us");
      if ($realtime > time_limit) stop_run($sformatf("watchdog: run passed %0.0f us", time_limit / 1000.0));
    end
  endtask

  // register host: drives on the falling edge of clk_reg and holds the request until reg_ack
  bit host_busy = 1'b0;
  real request_time = 0.0;
  real ack_time = 0.0;
  int request_shots = 0;
  event request_raised;

  task automatic host_acquire();
    while (host_busy) @(posedge clk_reg);
    host_busy = 1'b1;
  endtask

  task automatic host_release();
    host_busy = 1'b0;
  endtask

  task automatic host_idle();
    reg_req = 1'b0;
    reg_we = random_word() % 2 == 1;
    reg_addr = 16'(random_word());
    reg_wdata = random_word();
  endtask

  task automatic reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input bit keep, output logic [31:0] read_data, output bit done);
    int waited = 0;
    done = 1'b0;
    read_data = '0;
    @(negedge clk_reg);
    if (!rst_reg_n) return;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    request_time = $realtime;
    request_shots = dut_shots;
    ->request_raised;
    forever begin
      @(posedge clk_reg or negedge rst_reg_n);
      if (!rst_reg_n) begin
        host_idle();
        return;
      end
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > ACCESS_TIMEOUT)
        stop_run($sformatf("%s of %s got no reg_ack in %0d clk_reg cycles", write ? "write" : "read",
                           register_name(address), ACCESS_TIMEOUT));
    end
    done = 1'b1;
    read_data = reg_rdata;
    ack_time = $realtime;
    if (write && read_data !== 32'd0)
      report_error($sformatf("reg_rdata %08h with the acknowledge of a write to %s", read_data, register_name(address)));
    if (!keep) begin
      @(negedge clk_reg);
      host_idle();
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit done;
    host_acquire();
    reg_transfer(1'b0, address, 32'd0, 1'b0, value, done);
    host_release();
    if (!done) report_error($sformatf("read of %s was cut by rst_reg_n", register_name(address)));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit done;
    host_acquire();
    reg_transfer(1'b1, address, value, 1'b0, ignored, done);
    host_release();
    if (done && address >= ADDRESS_DOSE_WEIGHT && address < 16'h180)
      weights_now[5'((address - ADDRESS_DOSE_WEIGHT) >> 2)] = value[7:0];
    if (!done) report_error($sformatf("write of %s was cut by rst_reg_n", register_name(address)));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: %s reads %08h, expected %08h", when, register_name(address), value, expected));
  endtask

  task automatic apply_setup();
    for (int i = 0; i < setup_count; i++)
      reg_write(16'(setup_memory[2 * i + 1]), setup_memory[2 * i + 2]);
  endtask

  task automatic check_registers();
    int wrong = 0;
    for (int i = 0; i < check_count; i++) begin
      logic [15:0] address = 16'(check_memory[2 * i + 1]);
      logic [31:0] expected = check_memory[2 * i + 2];
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected) begin
        wrong++;
        report_error($sformatf("%s at the end: %s reads %08h, expected %08h", case_name, register_name(address),
                               value, expected));
      end
    end
    $display("%s: %0d of %0d register checks agree", case_name, check_count - wrong, check_count);
  endtask

  // figure driver: presents on the falling edge, a figure is taken on a rising edge with fig_ready high
  bit driver_busy = 1'b0;
  bit traffic_abort = 1'b0;
  int gap_percent = 0;

  task automatic send_figures(input int first, input int last);
    driver_busy = 1'b1;
    for (int i = first; i < last && !traffic_abort; i++) begin
      while (gap_percent > 0 && random_percent(gap_percent) && !traffic_abort) begin
        @(negedge clk_core);
        fig_valid = 1'b0;
        fig_data = random_figure();
        @(posedge clk_core);
      end
      if (traffic_abort) break;
      @(negedge clk_core);
      if (traffic_abort) break;
      fig_valid = 1'b1;
      fig_data = figure_memory[i + 1];
      do @(posedge clk_core); while (fig_ready !== 1'b1 && !traffic_abort);
    end
    if (!traffic_abort) begin
      @(negedge clk_core);
      fig_valid = 1'b0;
      fig_data = random_figure();
    end
    driver_busy = 1'b0;
  endtask

  task automatic start_session();
    checking = 1'b1;
    next_word = 0;
    figures_accepted = 0;
    first_figure_cycle = -1;
    previous_word_cycle = -1;
    last_word_cycle = -1;
    longest_gap = 0;
    words_seen = 0;
    shots_seen = 0;
    last_key = -1;
    for (int s = 0; s < SEGMENT_SLOTS; s++) begin
      segment_first_shot_cycle[s] = -1;
      segment_same_idle[s] = 0;
      segment_change_idle[s] = 0;
      segment_change_longest[s] = 0;
      segment_last_cycle[s] = -1;
    end
  endtask

  task automatic start_traffic();
    traffic_abort = 1'b0;
    start_session();
    fork
      send_figures(0, figure_count);
    join_none
  endtask

  task automatic wait_words(input int count);
    longint progress_cycle = core_cycle;
    int seen = next_word;
    while (next_word < count) begin
      @(posedge clk_core);
      if (next_word != seen) begin
        seen = next_word;
        progress_cycle = core_cycle;
      end
      if (core_cycle - progress_cycle > longint'(STALL_CYCLES))
        stop_run($sformatf("%s: output stalled after %0d of %0d words (segment %0d), %0d figures of %0d taken",
                           case_name, next_word, count, next_word < word_count ? word_segment[next_word] : -1,
                           figures_accepted, figure_count));
    end
  endtask

  task automatic settle();
    repeat (400) @(posedge clk_core);
  endtask

  task automatic run_case(input string name, input int mode, input int percent, input int gaps, input bit watch);
    load_case(name);
    apply_setup();
    ready_mode = mode;
    ready_percent = percent;
    gap_percent = gaps;
    start_traffic();
    if (watch) begin
      watch_on = 1'b1;
      fork
        watch_registers();
      join_none
    end
    wait_words(word_count);
    watch_on = 1'b0;
    wait (!watcher_busy);
    wait (!driver_busy);
    settle();
    check_registers();
  endtask

  // register reads during traffic
  bit watch_on = 1'b0;
  bit watcher_busy = 1'b0;
  bit watch_subfields = 1'b0;
  logic [31:0] watch_last [3];

  function automatic int segments_closed();
    int closed = 0;
    for (int s = 0; s < segment_count; s++)
      if (segment_close_figure[s] < figures_accepted) closed++;
    return closed;
  endfunction

  function automatic int segments_emitted();
    int emitted = 0;
    for (int s = 0; s < segment_count; s++)
      if (segment_first_word[s] + segment_word_count[s] <= next_word && segment_word_count[s] > 0) emitted = s + 1;
    return emitted;
  endfunction

  // a sub-field read during traffic returns the entry of some segment of the case, or 0
  function automatic bit known_entry(input int key, input logic [31:0] value);
    if (value == 32'd0) return 1'b1;
    for (int d = 0; d < 32; d++) weight_set[d] = weights_now[d];
    for (int s = 0; s < segment_count; s++) begin
      compute_table(s);
      if (computed_table[key] == value) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic watch_registers();
    logic [31:0] value;
    bit done;
    int lower;
    int upper;
    watcher_busy = 1'b1;
    for (int i = 0; i < 3; i++) watch_last[i] = 0;
    while (watch_on) begin
      int choice = random_range(0, watch_subfields ? 5 : 4);
      repeat (random_range(1, 40)) @(posedge clk_reg);
      if (!watch_on) break;
      host_acquire();
      case (choice)
        0: begin
          reg_transfer(1'b0, ADDRESS_SHOTS_OUT, 32'd0, 1'b0, value, done);
          lower = request_shots;
          upper = dut_shots;
          if (value < watch_last[0] || value < lower || value > upper)
            report_error($sformatf("SHOTS_OUT reads %0d, shots sent were %0d at the request and %0d at the acknowledge",
                                   value, lower, upper));
          watch_last[0] = value;
        end
        1: begin
          lower = segments_emitted();
          reg_transfer(1'b0, ADDRESS_SEGMENTS_OUT, 32'd0, 1'b0, value, done);
          upper = segments_closed();
          if (value < watch_last[1] || value < lower || value > upper)
            report_error($sformatf("SEGMENTS_OUT reads %0d, between %0d and %0d segments were out", value, lower, upper));
          watch_last[1] = value;
        end
        2: begin
          lower = segments_emitted();
          reg_transfer(1'b0, ADDRESS_SEGMENTS_IN, 32'd0, 1'b0, value, done);
          upper = segments_closed();
          if (value < watch_last[2] || value < lower || value > upper)
            report_error($sformatf("SEGMENTS_IN reads %0d, between %0d and %0d segments were in", value, lower, upper));
          watch_last[2] = value;
        end
        3: begin
          reg_transfer(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value, done);
          if ((value & 32'hFFFF_FFF8) !== STATUS_IDLE)
            report_error($sformatf("STATUS reads %08h during traffic", value));
        end
        4: begin
          reg_transfer(1'b0, 16'(ADDRESS_ID + random_range(0, 3)), 32'd0, 1'b0, value, done);
          if (value !== ID_VALUE) report_error($sformatf("ID reads %08h during traffic", value));
        end
        default: begin
          int key = int'(word_memory[random_range(1, word_count)][63:56]);
          reg_transfer(1'b0, 16'(ADDRESS_SUBFIELD + 4 * key), 32'd0, 1'b0, value, done);
          if (!known_entry(key, value))
            report_error($sformatf("SUBFIELD[%0d] reads %08h during traffic, the entry of no segment", key, value));
        end
      endcase
      host_release();
    end
    watcher_busy = 1'b0;
  endtask

  // runs
  task automatic test_workload();
    real cycles_per_shot;
    run_case("workload", READY_ALWAYS, 100, 0, 1'b0);
    check_back_to_back();
    cycles_per_shot = real'(last_word_cycle - first_figure_cycle + 1) / real'(shots_seen);
    $display("workload: %0d shots in %0d clk_core cycles from the first figure taken", shots_seen,
             last_word_cycle - first_figure_cycle + 1);
    $display("FIGURE cycles_per_shot %0.3f", cycles_per_shot);
    if (cycles_per_shot > CYCLES_PER_SHOT_LIMIT)
      report_error($sformatf("%0.3f clk_core cycles per shot, the limit is %0.1f", cycles_per_shot,
                             CYCLES_PER_SHOT_LIMIT));
  endtask

  task automatic test_random();
    watch_subfields = 1'b1;
    run_case("random", READY_BURSTS, 50, random_range(0, 40), 1'b1);
    $display("FIGURE touching_pairs %0d", touching);
  endtask

  task automatic test_slow();
    run_case("workload", READY_EIGHTH, 100, 0, 1'b0);
    $display("FIGURE longest_pause_cycles %0d", longest_gap);
    if (longest_gap > PAUSE_LIMIT + PAUSE_SAMPLING)
      report_error($sformatf("output paused for %0d clk_core cycles, the limit is %0d", longest_gap, PAUSE_LIMIT));
  endtask

  // the case is held after its first empty segment that sends a marker, whose sub-fields all read 0
  task automatic test_edges();
    int empty = -1;
    logic [31:0] value;
    load_case("edges");
    apply_setup();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    gap_percent = 10;
    traffic_abort = 1'b0;
    start_session();
    for (int s = 1; s < segment_count && empty < 0; s++)
      if (segment_marker[s] && segment_word_count[s] == 1) empty = s;
    if (empty < 0) stop_run("edges has no empty segment with a marker");

    send_figures(0, segment_close_figure[empty] + 1);
    wait_words(segment_first_word[empty] + 1);
    repeat (50) @(posedge clk_core);
    for (int w = segment_first_word[empty - 1]; w < segment_first_word[empty]; w++) begin
      int key = int'(word_memory[w + 1][63:56]);
      if (is_marker(word_memory[w + 1]) || random_percent(80)) continue;
      reg_read(16'(ADDRESS_SUBFIELD + 4 * key), value);
      if (value !== 32'd0)
        report_error($sformatf("SUBFIELD[%0d] reads %08h after the empty segment %0d", key, value, empty));
    end

    watch_subfields = 1'b1;
    watch_on = 1'b1;
    fork
      watch_registers();
    join_none
    send_figures(segment_close_figure[empty] + 1, figure_count);
    wait_words(word_count);
    watch_on = 1'b0;
    wait (!watcher_busy);
    settle();
    check_registers();
  endtask

  task automatic core_reset_between_cases();
    pulse_resets(1'b1, 1'b0);
    reset_weights();
    dut_shots = 0;
    repeat (20) @(posedge clk_reg);
  endtask

  // with shot_ready always high the shots of one sub-field leave back to back
  task automatic check_back_to_back();
    for (int s = 0; s < segment_count; s++)
      if (segment_same_idle[s] != 0)
        report_error($sformatf("%s segment %0d: %0d idle cycles between shots of one sub-field with shot_ready high",
                               case_name, s, segment_same_idle[s]));
  endtask

  // reference visiting order of a set of non-empty sub-fields
  int order_keys [256];
  int order_length;
  int class_members [4][64];
  int class_size [4];
  int cost_from_first [4][64];
  int cost_after_last [4][64];

  function automatic int key_class(input int key);
    int x = key & 1;
    int y = (key >> 4) & 1;
    return y ? (x ? 2 : 3) : x;
  endfunction

  // least touches of a class order, with the least for each first and each last sub-field of a pass
  function automatic int order_cost(input int trial [4], input int count);
    int least = 1 << 20;
    for (int p = count - 1; p >= 0; p--) begin
      int c = trial[p];
      for (int j = 0; j < class_size[c]; j++) begin
        cost_after_last[p][j] = (p == count - 1) ? 0 : 1 << 20;
        if (p < count - 1)
          for (int i = 0; i < class_size[trial[p + 1]]; i++) begin
            int value = int'(touch(class_members[c][j], class_members[trial[p + 1]][i])) + cost_from_first[p + 1][i];
            if (value < cost_after_last[p][j]) cost_after_last[p][j] = value;
          end
      end
      for (int i = 0; i < class_size[c]; i++) begin
        cost_from_first[p][i] = 1 << 20;
        for (int j = 0; j < class_size[c]; j++)
          if ((j != i || class_size[c] == 1) && cost_after_last[p][j] < cost_from_first[p][i])
            cost_from_first[p][i] = cost_after_last[p][j];
      end
    end
    for (int i = 0; i < class_size[trial[0]]; i++)
      if (cost_from_first[0][i] < least) least = cost_from_first[0][i];
    return least;
  endfunction

  function automatic void visit_order(input bit filled [256]);
    int present [4];
    int count = 0;
    int colours [2] = '{0, 0};
    bit any_order;
    int trial [4];
    int best [4];
    int least = 1 << 20;
    int spent = 0;
    int previous = -1;

    for (int c = 0; c < 4; c++) class_size[c] = 0;
    for (int k = 0; k < 256; k++)
      if (filled[k]) begin
        int c = key_class(k);
        class_members[c][class_size[c]] = k;
        class_size[c]++;
      end
    for (int c = 0; c < 4; c++)
      if (class_size[c] > 0) begin
        present[count] = c;
        colours[c & 1]++;
        count++;
      end
    order_length = 0;
    if (count == 0) return;

    // only C0 with C2, or C1 with C3, leaves no order of alternating colour
    any_order = colours[0] > colours[1] + 1 || colours[1] > colours[0] + 1;

    // class orders in ascending sequence of class numbers
    for (int code = 0; code < count ** count; code++) begin
      bit valid = 1'b1;
      int rest = code;
      int touches;
      for (int p = 3; p >= 0; p--) begin
        trial[p] = (p < count) ? present[rest % count] : 0;
        if (p < count) rest /= count;
      end
      for (int p = 0; p < count; p++)
        for (int q = p + 1; q < count; q++)
          if (trial[p] == trial[q]) valid = 1'b0;
      for (int p = 1; p < count && !any_order; p++)
        if ((trial[p] & 1) == (trial[p - 1] & 1)) valid = 1'b0;
      if (!valid) continue;

      touches = order_cost(trial, count);
      if (touches < least) begin
        least = touches;
        best = trial;
      end
    end

    // lowest first and then highest last sub-field of each pass that keeps the least
    void'(order_cost(best, count));
    for (int p = 0; p < count; p++) begin
      int c = best[p];
      int first = -1;
      int last = -1;
      for (int i = 0; i < class_size[c] && first < 0; i++) begin
        int step = (p == 0) ? 0 : int'(touch(previous, class_members[c][i]));
        if (spent + step + cost_from_first[p][i] == least) begin
          first = i;
          spent += step;
        end
      end
      for (int j = class_size[c] - 1; j >= 0 && last < 0; j--)
        if ((j != first || class_size[c] == 1) && spent + cost_after_last[p][j] == least) last = j;

      order_keys[order_length] = class_members[c][first];
      order_length++;
      for (int i = 0; i < class_size[c]; i++)
        if (i != first && i != last) begin
          order_keys[order_length] = class_members[c][i];
          order_length++;
        end
      if (last != first) begin
        order_keys[order_length] = class_members[c][last];
        order_length++;
      end
      previous = class_members[c][last];
    end
  endfunction

  // segments of a few sub-fields close together, one or two figures in each, taken in random order
  localparam int SPARSE_SEGMENTS = 40;

  function automatic logic [63:0] marker_word(input logic [23:0] field);
    return {8'd0, 3'd7, 5'd0, field, 24'd0};
  endfunction

  task automatic build_sparse_case();
    int fixed [2][4] = '{'{8'h00, 8'h22, 8'h40, 8'h31}, '{8'h00, 8'h04, 8'h05, -1}};
    logic [23:0] field = 24'(random_word());
    bit field_known = 1'b0;
    logic [23:0] previous = '0;

    case_name = "sparse order";
    figure_count = 0;
    word_count = 0;
    setup_count = 0;
    check_count = 0;
    for (int s = 0; s < SPARSE_SEGMENTS; s++) begin
      bit filled [256];
      logic [63:0] shots [32];
      int shot_keys [32];
      int shot_count = 0;
      int keys [12];
      int key_count = 0;

      // the first two sets must leave as (2,2), (0,4), (0,0), (1,3) and as (4,0), (0,0), (5,0)
      if (s < 2) begin
        for (int i = 0; i < 4 && fixed[s][i] >= 0; i++) begin
          keys[i] = fixed[s][i];
          key_count++;
        end
      end else begin
        int size = random_range(2, 5);
        int x0 = random_range(0, 16 - size);
        int y0 = random_range(0, 16 - size);
        int wanted = random_range(1, 10);
        for (int tries = 0; tries < 40 && key_count < wanted; tries++) begin
          int key = 16 * (y0 + random_range(0, size - 1)) + x0 + random_range(0, size - 1);
          bit known = 1'b0;
          for (int i = 0; i < key_count; i++) if (keys[i] == key) known = 1'b1;
          if (!known) begin
            keys[key_count] = key;
            key_count++;
          end
        end
      end

      // figures inside their sub-field, in random order
      for (int i = 0; i < key_count; i++)
        for (int j = random_range(1, 2); j > 0; j--) begin
          int sx = keys[i] & 15;
          int sy = keys[i] >> 4;
          int x = random_range(0, 4000);
          int y = random_range(0, 4000);
          int width = random_range(1, 4095 - x);
          int height = random_range(1, 4095 - y);
          logic [2:0] shape = 3'(random_range(0, 4));
          logic [4:0] dose = 5'(random_range(0, 31));
          shots[shot_count] = {4'(sy), 4'(sx), shape, dose, 12'(x), 12'(y), 12'(width), 12'(height)};
          shot_keys[shot_count] = keys[i];
          shot_count++;
        end
      for (int i = shot_count - 1; i > 0; i--) begin
        int other = random_range(0, i);
        logic [63:0] word = shots[i];
        int key = shot_keys[i];
        shots[i] = shots[other];
        shot_keys[i] = shot_keys[other];
        shots[other] = word;
        shot_keys[other] = key;
      end

      if (random_percent(20)) field = 24'(random_word());
      figure_memory[figure_count + 1] = {2'd1, 102'(random_word()), field};
      figure_count++;
      for (int i = 0; i < shot_count; i++) begin
        logic [63:0] shot = shots[i];
        figure_memory[figure_count + 1] = {2'd0, shot[55:53], shot[52:48], 4'd0, shot[59:56], shot[47:36],
                                           4'd0, shot[63:60], shot[35:24], shot[23:12], shot[11:0],
                                           54'({random_word(), random_word()})};
        figure_count++;
      end
      figure_memory[figure_count + 1] = {2'd2, 126'({random_word(), random_word(), random_word(), random_word()})};
      figure_count++;

      // expected words
      if (!field_known || field != previous) begin
        word_memory[word_count + 1] = marker_word(field);
        word_count++;
      end
      field_known = 1'b1;
      previous = field;
      for (int k = 0; k < 256; k++) filled[k] = 1'b0;
      for (int i = 0; i < key_count; i++) filled[keys[i]] = 1'b1;
      visit_order(filled);
      for (int v = 0; v < order_length; v++)
        for (int i = 0; i < shot_count; i++)
          if (shot_keys[i] == order_keys[v]) begin
            word_memory[word_count + 1] = shots[i];
            word_count++;
          end
    end

    map_segments();
    if (map_words != word_count || segment_count != SPARSE_SEGMENTS)
      stop_run($sformatf("sparse order case: %0d segments and %0d words mapped, %0d and %0d built", segment_count,
                         map_words, SPARSE_SEGMENTS, word_count));
    $display("case %s: %0d figures, %0d words in %0d segments", case_name, figure_count, word_count, segment_count);
  endtask

  // single-segment cases built in the bench, with the sub-fields of the shots as they leave
  bit capture_on = 1'b0;
  int captured_keys [256];
  int captured_length = 0;
  bit built_field_known;
  logic [23:0] built_previous;

  always @(posedge clk_core)
    if (capture_on && monitor_on && shot_valid === 1'b1 && shot_ready === 1'b1 && !is_marker(shot_data)
        && captured_length < 256
        && (captured_length == 0 || captured_keys[captured_length - 1] != int'(shot_data[63:56]))) begin
      captured_keys[captured_length] = int'(shot_data[63:56]);
      captured_length++;
    end

  function automatic string sub_fields(input int keys [$]);
    string text = "";
    foreach (keys[i]) text = {text, (i == 0) ? "" : " ", $sformatf("(%0d,%0d)", keys[i] & 15, keys[i] >> 4)};
    return text;
  endfunction

  function automatic void start_built_case(input string name);
    case_name = name;
    figure_count = 0;
    word_count = 0;
    setup_count = 0;
    check_count = 0;
    built_field_known = 1'b0;
  endfunction

  // one small figure in the sub-field of each key, in the given order
  function automatic void add_built_segment(input logic [23:0] field, input int keys [$]);
    logic [63:0] shots [$];
    bit filled [256];

    figure_memory[figure_count + 1] = {2'd1, 102'(random_word()), field};
    figure_count++;
    foreach (keys[i]) begin
      logic [63:0] shot = {4'(keys[i] >> 4), 4'(keys[i]), 3'(random_range(0, 4)), 5'(random_range(0, 31)),
                           12'(random_range(0, 3000)), 12'(random_range(0, 3000)), 12'(random_range(1, 1000)),
                           12'(random_range(1, 1000))};
      shots.push_back(shot);
      figure_memory[figure_count + 1] = {2'd0, shot[55:53], shot[52:48], 4'd0, shot[59:56], shot[47:36],
                                         4'd0, shot[63:60], shot[35:24], shot[23:12], shot[11:0],
                                         54'({random_word(), random_word()})};
      figure_count++;
    end
    figure_memory[figure_count + 1] = {2'd2, 126'({random_word(), random_word(), random_word(), random_word()})};
    figure_count++;

    if (!built_field_known || field != built_previous) begin
      word_memory[word_count + 1] = marker_word(field);
      word_count++;
    end
    built_field_known = 1'b1;
    built_previous = field;
    for (int k = 0; k < 256; k++) filled[k] = 1'b0;
    foreach (keys[i]) filled[keys[i]] = 1'b1;
    visit_order(filled);
    for (int v = 0; v < order_length; v++)
      foreach (keys[i])
        if (keys[i] == order_keys[v]) begin
          word_memory[word_count + 1] = shots[i];
          word_count++;
        end
  endfunction

  task automatic finish_built_case(input int segments);
    map_segments();
    if (map_words != word_count || segment_count != segments)
      stop_run($sformatf("%s: %0d segments and %0d words mapped, %0d and %0d built", case_name, segment_count,
                         map_words, segments, word_count));
  endtask

  // one shot in each sub-field of keys, which must leave in the listed order
  task automatic order_case(input string name, input logic [23:0] field, input int keys [$], input int listed [$]);
    int reference [$];
    int sent [$];

    core_reset_between_cases();
    start_built_case(name);
    add_built_segment(field, keys);
    finish_built_case(1);
    for (int v = 0; v < order_length; v++) reference.push_back(order_keys[v]);
    if (reference != listed)
      report_error($sformatf("%s: reference order %s, listed order %s", name, sub_fields(reference), sub_fields(listed)));

    ready_mode = READY_ALWAYS;
    gap_percent = 0;
    captured_length = 0;
    capture_on = 1'b1;
    start_traffic();
    wait_words(word_count);
    wait (!driver_busy);
    settle();
    capture_on = 1'b0;
    for (int v = 0; v < captured_length; v++) sent.push_back(captured_keys[v]);
    if (sent != listed) report_error($sformatf("%s: sent %s, expected %s", name, sub_fields(sent), sub_fields(listed)));
    $display("%s: sent %s", name, sub_fields(sent));
  endtask

  // shot_ready stays low for hold cycles in which the word with index last is offered
  task automatic hold_last_word(input int last, input int hold);
    int offered = 0;
    wait (next_word == last);
    if (hold == 0) return;
    ready_held = 1'b1;
    while (offered < hold) begin
      @(posedge clk_core);
      if (shot_valid === 1'b1) offered++;
    end
    ready_held = 1'b0;
  endtask

  // a segment whose last word waits at the shot port, then an empty segment of the same field, which sends nothing
  task automatic segments_out_trial(input int hold, input int shots);
    int keys [$];
    int key = random_range(0, 255);
    logic [31:0] segments_before;
    logic [31:0] segments_after;

    core_reset_between_cases();
    for (int i = 0; i < shots; i++) keys.push_back(key);
    start_built_case($sformatf("segments_out hold %0d", hold));
    add_built_segment(24'h003003, keys);
    keys.delete();
    add_built_segment(24'h003003, keys);
    finish_built_case(2);

    reg_read(ADDRESS_SEGMENTS_OUT, segments_before);
    ready_mode = READY_ALWAYS;
    gap_percent = 0;
    start_traffic();
    fork
      hold_last_word(word_count - 1, hold);
      wait_words(word_count);
    join
    wait (!driver_busy);
    repeat (PAUSE_LIMIT) @(posedge clk_core);
    reg_read(ADDRESS_SEGMENTS_OUT, segments_after);
    if (segments_after - segments_before != 32'd2)
      report_error($sformatf("%s: SEGMENTS_OUT went from %0d to %0d over a segment of %0d shots and an empty one",
                             case_name, segments_before, segments_after, shots));
    else $display("%s: SEGMENTS_OUT %0d to %0d, %0d shots", case_name, segments_before, segments_after, shots);
  endtask

  task automatic test_directed();
    run_case("r1_equal_keys", READY_ALWAYS, 100, 0, 1'b0);
    check_back_to_back();
    core_reset_between_cases();

    run_case("r2_sorted", READY_ALWAYS, 100, 0, 1'b0);
    check_back_to_back();
    for (int s = 0; s < segment_count; s++) begin
      int shots = segment_word_count[s] - int'(segment_marker[s]);
      int span = int'(segment_last_cycle[s] - segment_first_shot_cycle[s]) + 1;
      $display("r2_sorted segment %0d: %0d shots in %0d cycles, %0d idle cycles at sub-field changes (longest %0d)",
               s, shots, span, segment_change_idle[s], segment_change_longest[s]);
      $display("FIGURE r2_segment%0d_cycles_per_shot %0.3f", s, real'(span) / real'(shots));
    end
    core_reset_between_cases();

    touching = 0;
    run_case("r8_order", READY_ALWAYS, 100, 0, 1'b0);
    check_back_to_back();
    $display("FIGURE r8_touching_pairs %0d", touching);
    core_reset_between_cases();

    build_sparse_case();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    gap_percent = 10;
    start_traffic();
    wait_words(word_count);
    wait (!driver_busy);
    settle();
    expect_register(ADDRESS_SEGMENTS_OUT, 32'(SPARSE_SEGMENTS), "after the sparse order case");

    order_case("order case 1", 24'h000000, '{8'h03, 8'h13, 8'h21, 8'h22, 8'h23, 8'h30},
               '{8'h22, 8'h03, 8'h23, 8'h21, 8'h13, 8'h30});
    order_case("order case 2", 24'(random_word()), '{8'h00, 8'h25, 8'h31, 8'h32}, '{8'h31, 8'h25, 8'h00, 8'h32});
    // a dense cluster whose unavoidable touches leave the third pass one start of least cost,
    // and C0 with C2 only, where four of six C0 sub-fields touch the one C2 sub-field
    order_case("order case 3", 24'(random_word()), '{8'h85, 8'h86, 8'h95, 8'h96, 8'h97},
               '{8'h86, 8'h85, 8'h97, 8'h95, 8'h96});
    order_case("order case 4", 24'(random_word()), '{8'h00, 8'h44, 8'h46, 8'h55, 8'h64, 8'h66, 8'h80},
               '{8'h00, 8'h44, 8'h46, 8'h64, 8'h66, 8'h80, 8'h55});

    segments_out_trial(8, 1);
    segments_out_trial(8, 300);
    for (int hold = 0; hold < 16; hold++) segments_out_trial(hold, random_range(1, 300));
  endtask

  // weight write during a segment: its table is the one of the old or of the new weights
  logic [31:0] view_table [256];
  logic [31:0] table_old [256];
  logic [31:0] table_new [256];

  task automatic weight_trial(input int segment, input int delay);
    int first_figure = (segment == 0) ? 0 : segment_close_figure[segment - 1] + 1;
    int last_figure = segment_close_figure[segment];
    int end_word = segment_first_word[segment] + segment_word_count[segment];
    int dose;
    int hot_key = -1;
    int hot_count = 0;
    logic [7:0] old_weight;
    logic [7:0] new_weight;
    real write_request = 0.0;
    real write_ack = 0.0;
    real output_start = -1.0;
    real send_time;
    bit fresh_seen = 1'b0;
    bit matches_old = 1'b1;
    bit matches_new = 1'b1;
    int first_wrong = -1;
    logic [31:0] value;
    string usage = "wrong";

    // dose of a random figure of the segment
    dose = 0;
    for (int tries = 0; tries < 50; tries++) begin
      logic [127:0] figure = figure_memory[random_range(first_figure, last_figure) + 1];
      if (figure[127:126] == 2'd0) begin
        dose = int'(figure[122:118]);
        break;
      end
    end
    old_weight = weights_now[dose];
    new_weight = 8'(random_range(1, 255));
    if (new_weight == old_weight) new_weight = ~old_weight;

    for (int k = 0; k < 32; k++) weight_set[k] = weights_now[k];
    compute_table(segment);
    for (int k = 0; k < 256; k++) table_old[k] = computed_table[k];
    weight_set[dose] = new_weight;
    compute_table(segment);
    for (int k = 0; k < 256; k++) table_new[k] = computed_table[k];
    for (int k = 0; k < 256; k++)
      if (int'(table_new[k][31:20]) > hot_count) begin
        hot_count = int'(table_new[k][31:20]);
        hot_key = k;
      end

    if (delay < 0) begin
      write_request = $realtime;
      reg_write(16'(ADDRESS_DOSE_WEIGHT + 4 * dose), {24'(random_word()), new_weight});
      write_ack = ack_time;
    end
    send_time = $realtime;
    fork
      send_figures(first_figure, last_figure + 1);
      if (delay >= 0) begin
        repeat (delay) @(posedge clk_core);
        host_acquire();
        begin
          logic [31:0] ignored;
          bit done;
          reg_transfer(1'b1, 16'(ADDRESS_DOSE_WEIGHT + 4 * dose), {24'(random_word()), new_weight}, 1'b0, ignored, done);
        end
        write_request = request_time;
        write_ack = ack_time;
        host_release();
      end
      begin
        // the hot sub-field holds the previous entry until the last pass ends, then the new one
        while (next_word < end_word && hot_key >= 0) begin
          logic [31:0] hot;
          reg_read(16'(ADDRESS_SUBFIELD + 4 * hot_key), hot);
          if (hot === table_old[hot_key] || hot === table_new[hot_key]) fresh_seen = 1'b1;
          else if (hot !== view_table[hot_key] || fresh_seen)
            report_error($sformatf("SUBFIELD[%0d] reads %08h while segment %0d is sorted, neither the previous %08h nor the new %08h or %08h",
                                   hot_key, hot, segment, view_table[hot_key], table_old[hot_key], table_new[hot_key]));
          repeat (random_range(0, 20)) @(posedge clk_reg);
        end
      end
      begin
        while (next_word <= segment_first_word[segment] && next_word < end_word) @(posedge clk_core);
        output_start = $realtime;
      end
    join
    wait_words(end_word);

    // every non-empty sub-field and a few empty ones
    for (int k = 0; k < 256; k++) begin
      if (table_new[k] == 32'd0 && !random_percent(4)) continue;
      reg_read(16'(ADDRESS_SUBFIELD + 4 * k), value);
      if (value !== table_old[k]) matches_old = 1'b0;
      if (value !== table_new[k]) matches_new = 1'b0;
      if (value !== table_old[k] && value !== table_new[k] && first_wrong < 0) begin
        first_wrong = k;
        report_error($sformatf("segment %0d: SUBFIELD[%0d] reads %08h, expected %08h with the old weight or %08h with the new",
                               segment, k, value, table_old[k], table_new[k]));
      end
    end
    if (!matches_old && !matches_new && first_wrong < 0)
      report_error($sformatf("segment %0d: sub-field table mixes the old and the new weight of dose %0d", segment, dose));
    if (write_ack < send_time && !matches_new)
      report_error($sformatf("segment %0d: weight written before the segment was sent is not used", segment));
    if (output_start >= 0.0 && write_request > output_start && !matches_old)
      report_error($sformatf("segment %0d: weight written after its output began was used", segment));
    if (matches_new && matches_old) usage = "either";
    else if (matches_new) usage = "new";
    else if (matches_old) usage = "old";
    $display("segment %0d: dose %0d weight %0d -> %0d written %0.0f ns after the first figure, table uses the %s weight",
             segment, dose, old_weight, new_weight, write_request - send_time, usage);
    weights_now[dose] = new_weight;
    for (int k = 0; k < 256; k++) view_table[k] = matches_new ? table_new[k] : table_old[k];
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] prior;
    bit done;

    // reset values
    expect_register(ADDRESS_ID, ID_VALUE, "after reset");
    expect_register(16'h0003, ID_VALUE, "after reset");
    expect_register(ADDRESS_STATUS, STATUS_IDLE, "after reset");
    expect_register(ADDRESS_CHARGE_LIMIT, CHARGE_LIMIT_RESET, "after reset");
    expect_register(ADDRESS_COUNT_LIMIT, COUNT_LIMIT_RESET, "after reset");
    expect_register(ADDRESS_SEGMENTS_IN, 32'd0, "after reset");
    expect_register(ADDRESS_SEGMENTS_OUT, 32'd0, "after reset");
    expect_register(ADDRESS_SHOTS_OUT, 32'd0, "after reset");
    for (int c = 0; c < 8; c++) expect_register(16'(ADDRESS_COUNTERS + 4 * c), 32'd0, "after reset");
    for (int d = 0; d < 32; d++) expect_register(16'(ADDRESS_DOSE_WEIGHT + 4 * d), WEIGHT_RESET, "after reset");
    for (int k = 0; k < 256; k += 51) expect_register(16'(ADDRESS_SUBFIELD + 4 * k), 32'd0, "after reset");
    expect_register(16'h01C, 32'd0, "unmapped");
    expect_register(16'h040, 32'd0, "unmapped");
    expect_register(16'h0FC, 32'd0, "unmapped");
    expect_register(16'h180, 32'd0, "unmapped");
    expect_register(16'h3FC, 32'd0, "unmapped");
    expect_register(16'h800, 32'd0, "unmapped");
    expect_register(16'h1000, 32'd0, "unmapped");
    expect_register(16'h8400, 32'd0, "unmapped");
    expect_register(16'hFFFC, 32'd0, "unmapped");

    // field widths, read-only registers, back-to-back transfers
    reg_write(ADDRESS_CHARGE_LIMIT, 32'hFFFF_FFFF);
    expect_register(ADDRESS_CHARGE_LIMIT, 32'h000F_FFFF, "after writing all ones");
    reg_write(ADDRESS_COUNT_LIMIT, 32'hFFFF_F5A5);
    expect_register(ADDRESS_COUNT_LIMIT, 32'h0000_05A5, "after writing ffff_f5a5");
    reg_write(ADDRESS_DOSE_WEIGHT + 16'd30, 32'h1234_56AB);
    expect_register(16'(ADDRESS_DOSE_WEIGHT + 4 * 7), 32'h0000_00AB, "after a write with address bits [1:0] set");
    expect_register(16'(ADDRESS_DOSE_WEIGHT + 4 * 6), WEIGHT_RESET, "next to a written weight");
    reg_write(ADDRESS_ID, 32'h0);
    reg_write(ADDRESS_SHOTS_OUT, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, ID_VALUE, "after writing ID");
    expect_register(ADDRESS_SHOTS_OUT, 32'd0, "after writing SHOTS_OUT");

    host_acquire();
    reg_transfer(1'b1, ADDRESS_CHARGE_LIMIT, 32'h0001_2345, 1'b1, value, done);
    reg_transfer(1'b0, ADDRESS_CHARGE_LIMIT, 32'd0, 1'b1, value, done);
    if (value !== 32'h0001_2345) report_error($sformatf("back-to-back read of CHARGE_LIMIT gives %08h", value));
    reg_transfer(1'b0, ADDRESS_ID, 32'd0, 1'b1, value, done);
    if (value !== ID_VALUE) report_error($sformatf("back-to-back read of ID gives %08h", value));
    reg_transfer(1'b1, 16'(ADDRESS_DOSE_WEIGHT + 4 * 31), 32'h0000_0077, 1'b1, value, done);
    reg_transfer(1'b0, 16'(ADDRESS_DOSE_WEIGHT + 4 * 31), 32'd0, 1'b0, value, done);
    if (value !== 32'h0000_0077) report_error($sformatf("back-to-back read of DOSE_WEIGHT[31] gives %08h", value));
    host_release();

    // the case, with its writes, while counters and sub-fields are read
    watch_subfields = 1'b1;
    run_case("registers", READY_BURSTS, 60, 15, 1'b1);

    // clear on write
    for (int c = 0; c < 8; c++) begin
      reg_read(16'(ADDRESS_COUNTERS + 4 * c), prior);
      reg_write(16'(32'(ADDRESS_COUNTERS) + 4 * c + c % 4), random_word());
      expect_register(16'(ADDRESS_COUNTERS + 4 * c), 32'd0, $sformatf("after a clearing write (was %0d)", prior));
    end
    for (int t = 0; t < 3; t++) begin
      logic [15:0] address = 16'(ADDRESS_SEGMENTS_IN + 4 * t);
      reg_read(address, prior);
      reg_write(address, 32'd0);
      expect_register(address, prior, "after a write to a read-only total");
    end

    // weight writes during segments, one segment at a time
    for (int d = 0; d < 32; d++) begin
      reg_read(16'(ADDRESS_DOSE_WEIGHT + 4 * d), value);
      weights_now[d] = value[7:0];
    end
    for (int k = 0; k < 256; k++) view_table[k] = 32'd0;
    for (int i = 0; i < check_count; i++)
      if (check_memory[2 * i + 1] >= 32'(ADDRESS_SUBFIELD) && check_memory[2 * i + 1] < 32'h800
          && check_memory[2 * i + 1][1:0] == 2'd0)
        view_table[(check_memory[2 * i + 1] - 32'(ADDRESS_SUBFIELD)) >> 2] = check_memory[2 * i + 2];
    start_session();
    traffic_abort = 1'b0;
    for (int round = 0; round < 2; round++)
      for (int s = 0; s < segment_count; s++) begin
        int shots = segment_word_count[s];
        int delay = (round == 0 && s == 0) ? -1 : random_range(0, 5 * shots + 100);
        if (round == 1 && s == segment_count - 1) delay = 5 * shots + 400;
        weight_trial(s, delay);
        if (s == segment_count - 1 && round == 0) start_session();
      end

    // status while the last segment is open, sorted and held at the shot port
    begin
      int last = segment_count - 1;
      int first_figure = segment_close_figure[last - 1] + 1;
      int end_figure = segment_close_figure[last];
      int waited = 0;
      next_word = segment_first_word[last];
      send_figures(first_figure, end_figure);
      repeat (50) @(posedge clk_core);
      reg_read(ADDRESS_STATUS, value);
      if (value[0] !== 1'b1) report_error($sformatf("STATUS reads %08h with a segment open", value));
      ready_held = 1'b1;
      send_figures(end_figure, end_figure + 1);
      reg_read(ADDRESS_STATUS, value);
      if (value[1:0] !== 2'b10) report_error($sformatf("STATUS reads %08h while a full segment is sorted", value));
      while (shot_valid !== 1'b1 && waited < STALL_CYCLES) begin
        @(posedge clk_core);
        waited++;
      end
      repeat (20) @(posedge clk_core);
      reg_read(ADDRESS_STATUS, value);
      if (value[2] !== 1'b1) report_error($sformatf("STATUS reads %08h while the output waits for shot_ready", value));
      ready_held = 1'b0;
      wait_words(segment_first_word[last] + segment_word_count[last]);
      settle();
      expect_register(ADDRESS_STATUS, STATUS_IDLE, "after the last segment");
    end
  endtask

  // reset runs
  int reset_outputs = 0;

  task automatic scramble_registers();
    reg_write(16'(ADDRESS_DOSE_WEIGHT + 4 * random_range(0, 31)), random_word() | 32'h1);
    reg_write(ADDRESS_CHARGE_LIMIT, random_word() & 32'h0007_FFFF);
  endtask

  task automatic expect_reset_values(input string when);
    expect_register(ADDRESS_CHARGE_LIMIT, CHARGE_LIMIT_RESET, when);
    for (int d = 0; d < 32; d += 5) expect_register(16'(ADDRESS_DOSE_WEIGHT + 4 * d), WEIGHT_RESET, when);
  endtask

  // a core reset, alone or with rst_reg_n, asserted an offset after a held write was raised
  task automatic core_reset_step(input real offset, input bit register);
    logic [31:0] value = 32'(random_range(12'h801, 12'hFFF));
    logic [31:0] second = 32'(random_range(12'h801, 12'hFFF));
    logic [31:0] data;
    bit done;
    int rises = core_rise_count;
    int reg_rises = reg_rise_count;
    int outputs = words_seen;
    real acked;

    scramble_registers();
    host_acquire();
    fork
      begin
        @(request_raised);
        #(offset);
        pulse_resets(1'b1, register);
      end
    join_none
    reg_transfer(1'b1, ADDRESS_COUNT_LIMIT, value, 1'b0, data, done);
    acked = ack_time;
    host_release();
    if (words_seen > outputs) reset_outputs++;

    if (register) begin
      // the host is reset as well and raises a new write in the first cycle after rst_reg_n rises
      wait (reg_rise_count != reg_rises);
      host_acquire();
      reg_transfer(1'b1, ADDRESS_COUNT_LIMIT, second, 1'b0, data, done);
      host_release();
      if (!done) report_error("write raised after rst_reg_n was not acknowledged");
      if (ack_time < core_rise_time) report_error("write acknowledged before the core left reset");
      expect_register(ADDRESS_COUNT_LIMIT, second, $sformatf("write held across a core reset (offset %0.2f ns)", offset));
    end else begin
      if (!done) report_error("held write was not acknowledged");
      wait (core_rise_count != rises);
      if (acked > core_rise_time) begin
        expect_register(ADDRESS_COUNT_LIMIT, value,
                        $sformatf("write held across a core reset (offset %0.2f ns)", offset));
      end else begin
        // the write landed before the reset, which cleared it
        expect_register(ADDRESS_COUNT_LIMIT, COUNT_LIMIT_RESET,
                        $sformatf("first access after a core reset (offset %0.2f ns)", offset));
      end
    end
    expect_reset_values($sformatf("after a core reset (offset %0.2f ns)", offset));

    // a fresh run of the case from its start
    reset_weights();
    wait (!probe_busy);
    dut_shots = 0;
    start_traffic();
  endtask

  // rst_reg_n asserted an offset after a transfer was raised, with traffic running on
  task automatic reg_reset_step(input real offset, inout logic [31:0] limit);
    logic [31:0] value = 32'(random_range(12'h801, 12'hFFF));
    logic [31:0] data;
    bit done;
    bit write = random_percent(70);
    bit first_done;
    int rises = reg_rise_count;

    host_acquire();
    fork
      begin
        @(request_raised);
        #(offset);
        pulse_resets(1'b0, 1'b1);
      end
    join_none
    reg_transfer(write, write ? ADDRESS_COUNT_LIMIT : ADDRESS_SHOTS_OUT, value, 1'b0, data, first_done);
    host_release();
    if (first_done && write) limit = value;
    wait (reg_rise_count != rises);

    // the first access after the release
    host_acquire();
    reg_transfer(1'b0, ADDRESS_COUNT_LIMIT, 32'd0, 1'b0, data, done);
    host_release();
    if (!done) report_error("read raised after rst_reg_n was not acknowledged");
    else if (data !== limit && !(write && !first_done && data === value))
      report_error($sformatf("COUNT_LIMIT reads %08h after a register reset (offset %0.2f ns), expected %08h%s",
                             data, offset, limit, write ? $sformatf(" or %08h", value) : ""));
    if (write && data === value) limit = value;
  endtask

  // with test_mode high and scan_en low the core reset bypasses its synchronizer
  localparam int TEST_MODE_EDGES = 30;
  localparam int BYPASS_OPEN_EDGES = 16;

  task automatic test_mode_reset();
    int edges = 0;
    bit fell = 1'b0;
    bit open_late = 1'b0;

    @(negedge clk_core);
    test_mode = 1'b1;
    repeat (TEST_MODE_EDGES) begin
      @(posedge clk_core);
      if (fig_ready !== 1'b1) fell = 1'b1;
    end
    if (fell) report_error("fig_ready fell when test_mode rose with rst_core_n high");

    @(negedge clk_core);
    fork
      pulse_resets(1'b1, 1'b0);
      while (!rst_core_n || edges == 0) begin
        @(posedge clk_core);
        edges++;
        if (!rst_core_n && edges > CLOSE_EDGES + 1 && fig_ready !== 1'b0) open_late = 1'b1;
      end
    join
    if (open_late) report_error("fig_ready high during a core reset with test_mode high");
    edges = 0;
    while (fig_ready !== 1'b1 && edges <= BYPASS_OPEN_EDGES) begin
      @(posedge clk_core);
      edges++;
    end
    if (fig_ready !== 1'b1)
      report_error($sformatf("fig_ready still low %0d clk_core edges after a core reset with test_mode high", edges));

    repeat (10) @(posedge clk_reg);
    expect_register(ADDRESS_ID, ID_VALUE, "after a core reset with test_mode high");
    @(negedge clk_core);
    test_mode = 1'b0;
    fell = 1'b0;
    repeat (TEST_MODE_EDGES) begin
      @(posedge clk_core);
      if (fig_ready !== 1'b1) fell = 1'b1;
    end
    if (fell) report_error("fig_ready fell when test_mode returned to 0");
  endtask

  // core resets in the first merge pass of a full segment, each followed by segments that must come out intact.
  // cutting the first and then the third segment after a reset finds both sort buffers as the target of that pass.
  localparam int PASS_RESET_DELAY = 600;

  task automatic pass_reset_steps();
    load_case("workload");
    ready_mode = READY_ALWAYS;
    gap_percent = 0;
    for (int round = 0; round < 3; round++) begin
      int cut = (round == 0) ? 0 : 2;
      traffic_abort = 1'b0;
      start_session();
      if (round > 0) begin
        send_figures(0, segment_close_figure[1] + 1);
        wait_words(segment_first_word[2]);
        repeat (50) @(posedge clk_core);
      end
      if (round < 2) begin
        send_figures(cut == 0 ? 0 : segment_close_figure[cut - 1] + 1, segment_close_figure[cut] + 1);
        repeat (PASS_RESET_DELAY) @(posedge clk_core);
        if (next_word != segment_first_word[cut])
          report_error($sformatf("workload segment %0d sent words before its passes were done", cut));
        pulse_resets(1'b1, 1'b0);
        reset_weights();
        wait (!probe_busy);
        dut_shots = 0;
        repeat (20) @(posedge clk_reg);
      end
    end
    $display("core resets in the first merge pass done");
  endtask

  // scan shifts at a sixteenth, an eighth and three sixteenths of the case, each followed by both resets and a
  // fresh run of the case. Ports and SRAM reads go unjudged from the shift until the ports reopen, because every
  // flop then holds scan data.
  localparam int SHIFT_STEPS = 3;
  localparam int SHIFT_CYCLES = 256;

  task automatic shift_step(input int step);
    host_acquire();
    wait_words((step + 1) * word_count / 16);
    traffic_abort = 1'b1;
    wait (!driver_busy);
    @(negedge clk_core);
    fig_valid = 1'b0;
    monitor_on = 1'b0;
    sram_rules::reads_checked = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) begin
      @(negedge clk_core);
      scan_in = 16'(random_word());
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    pulse_resets(1'b1, 1'b1);
    wait (!probe_busy);
    repeat (20) @(posedge clk_reg);
    monitor_on = 1'b1;
    sram_rules::reads_checked = 1'b1;
    host_release();

    reset_weights();
    dut_shots = 0;
    start_traffic();
  endtask

  task automatic test_reset(input bit core, input bit register);
    if (core && !register) test_mode_reset();
    load_case("random");
    ready_mode = READY_BURSTS;
    gap_percent = random_range(0, 30);
    probe_ports = core;
    start_traffic();
    if (core) begin
      for (int step = 0; step < RESET_STEPS; step++) begin
        real offset = 0.37 + step * (70.0 / RESET_STEPS);
        #(real'(random_range(150, 1500)));
        core_reset_step(offset, register);
      end
      $display("FIGURE resets_with_output %0d", reset_outputs);
      if (register) begin
        for (int step = 0; step < SHIFT_STEPS; step++) shift_step(step);
        $display("scan shifts done");
      end

      // the last run of the case goes to its end
      reg_write(ADDRESS_COUNT_LIMIT, COUNT_LIMIT_RESET);
      wait_words(word_count);
      wait (!driver_busy);
      settle();
      check_registers();
      if (!register) pass_reset_steps();
    end else begin
      logic [31:0] limit = COUNT_LIMIT_RESET;
      for (int step = 0; step < RESET_STEPS; step++) begin
        real offset = 0.37 + step * (70.0 / RESET_STEPS);
        repeat (random_range(5, 30)) @(posedge clk_reg);
        reg_reset_step(offset, limit);
      end
      $display("register resets done at word %0d of %0d", next_word, word_count);
      reg_write(ADDRESS_COUNT_LIMIT, COUNT_LIMIT_RESET);
      wait_words(word_count);
      wait (!driver_busy);
      settle();
      check_registers();
    end
    $display("FIGURE discarded_acks %0d", discarded_acks);
  endtask

  initial begin
    read_options();
    reset_weights();
    fork
      run_core_clock();
      run_reg_clock();
      run_watchdog();
    join_none
    $display("test %s seed %0d: clk_core %0.4f ns, clk_reg %0.5f ns from %0.3f ns", test_name, seed, core_period,
             reg_period, reg_offset);

    // both resets from time 0, released apart
    host_idle();
    #(100.0 + random_range(0, 50));
    rst_core_n = 1'b1;
    #(real'(random_range(0, 30)));
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    monitor_on = 1'b1;
    sram_rules::reads_checked = 1'b1;

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "slow": test_slow();
      "edges": test_edges();
      "registers": test_registers();
      "directed": test_directed();
      "reset_core": test_reset(1'b1, 1'b0);
      "reset_reg": test_reset(1'b0, 1'b1);
      "reset_both": test_reset(1'b1, 1'b1);
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
