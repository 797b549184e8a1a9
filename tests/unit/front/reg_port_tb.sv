module reg_port_tb;

  // clocks: 927.6 MHz core, 100 MHz register clock with a wandering phase
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always #0.539 clk_core = ~clk_core;

  int unsigned jitter_state = 32'h5eed_0001;

  initial begin
    forever begin
      jitter_state ^= jitter_state << 13;
      jitter_state ^= jitter_state >> 17;
      jitter_state ^= jitter_state << 5;
      #((5000 + jitter_state % 4) * 1ps);
      clk_reg = ~clk_reg;
    end
  end

  logic rst_core_n;
  logic rst_reg_n;

  // resets as in the top level
  logic       core_port_open;
  logic [1:0] core_reset;
  logic       reg_port_open;
  logic [0:0] reg_reset;
  logic       core_running;
  logic [0:0] core_seen_reset;

  reset_ctrl #(.COPIES(2)) u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .port_open (core_port_open),
    .reset     (core_reset)
  );

  reset_ctrl #(.COPIES(1)) u_reg_reset (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .test_mode (1'b0),
    .port_open (reg_port_open),
    .reset     (reg_reset)
  );

  reset_ctrl #(.COPIES(1)) u_core_seen_reset (
    .clk       (clk_reg),
    .rst_n     (rst_core_n),
    .test_mode (1'b0),
    .port_open (core_running),
    .reset     (core_seen_reset)
  );

  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  reg_bridge u_reg_bridge (
    .clk_reg        (clk_reg),
    .reg_reset      (reg_reset[0]),
    .reg_port_open  (reg_port_open),
    .core_running   (core_running),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .core_reset     (core_reset[0]),
    .core_port_open (core_port_open),
    .access_valid   (access_valid),
    .access_we      (access_we),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .scan_en        (1'b0)
  );

  logic [255:0] weight_flat;
  logic [19:0]  charge_limit;
  logic [11:0]  count_limit;
  logic [10:0]  event_bits;
  logic [2:0]   clipped_amount;
  logic         segment_open;
  logic         engine_busy;
  logic         output_busy;
  logic         table_reg_read;
  logic [7:0]   table_reg_key;
  logic         table_reg_done;
  logic [31:0]  table_reg_data;
  logic [255:0] dir_nonempty;

  reg_file #(.MERGE_WAYS(8)) u_reg_file (
    .clk                 (clk_core),
    .reset               (core_reset[1]),
    .scan_en             (1'b0),
    .access_valid        (access_valid),
    .access_we           (access_we),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .weight_flat         (weight_flat),
    .charge_limit        (charge_limit),
    .count_limit         (count_limit),
    .err_format          (event_bits[7]),
    .err_triangle        (event_bits[5]),
    .err_clipped         (clipped_amount),
    .ev_segment_in       (event_bits[0]),
    .ev_dropped_shot     (event_bits[4]),
    .ev_overflow_segment (event_bits[3]),
    .ev_saturated        (event_bits[8]),
    .ev_charge_over      (event_bits[9]),
    .ev_count_over       (event_bits[10]),
    .ev_shot_out         (event_bits[2]),
    .ev_segment_out      (event_bits[1]),
    .segment_open        (segment_open),
    .engine_busy         (engine_busy),
    .output_busy         (output_busy),
    .table_reg_read      (table_reg_read),
    .table_reg_key       (table_reg_key),
    .table_reg_done      (table_reg_done),
    .table_reg_data      (table_reg_data),
    .dir_nonempty        (dir_nonempty)
  );

  // checks
  typedef enum int {
    CHECK_READ_DATA,
    CHECK_OUTPUTS,
    CHECK_RESET_VALUES,
    CHECK_UNMAPPED,
    CHECK_SATURATION,
    CHECK_CLEAR_WINS,
    CHECK_SUBFIELD,
    CHECK_ACCESS_MATCH,
    CHECK_ONCE,
    CHECK_ACK_PULSE,
    CHECK_ACK_REQUEST,
    CHECK_ACK_CORE_RUNNING,
    CHECK_ACK_PORT_OPEN,
    CHECK_ACK_CORE_WINDOW,
    CHECK_ACK_REG_WINDOW,
    CHECK_CORE_RESET_ONCE,
    CHECK_CORE_RESET_VALUE,
    CHECK_REG_RESET_ONCE,
    CHECK_HANG,
    CHECK_COVERAGE,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{
    "read_data", "outputs", "reset_values", "unmapped", "saturation", "clear_wins", "subfield",
    "access_match", "once", "ack_pulse", "ack_request", "ack_core_running", "ack_port_open", "ack_core_window",
    "ack_reg_window", "core_reset_once", "core_reset_value", "reg_reset_once", "hang", "coverage"};
  int check_runs [CHECK_COUNT];
  int check_fails [CHECK_COUNT];

  function automatic void check(check_t id, bit ok, string what);
    check_runs[id]++;
    if (!ok) begin
      check_fails[id]++;
      if (check_fails[id] <= 5)
        $display("ERROR %s at %0t: %s", check_name[id], $time, what);
    end
  endfunction

  int unsigned random_state = 32'h2468_ace1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h000;
  localparam logic [15:0] ADDR_STATUS = 16'h004;
  localparam logic [15:0] ADDR_CHARGE_LIMIT = 16'h008;
  localparam logic [15:0] ADDR_COUNT_LIMIT = 16'h00C;

  function automatic logic [15:0] counter_addr(int i);
    return i < 3 ? 16'(16'h010 + 4 * i) : 16'(16'h020 + 4 * (i - 3));
  endfunction

  function automatic logic [31:0] table_entry(logic [7:0] key);
    return {key, ~key, key ^ 8'h5a, key + 8'd17};
  endfunction

  // events, status and directory
  int          event_percent [11];
  bit          clear_collide;
  bit          clear_follow;
  logic [15:0] collide_addr;
  logic [10:0] random_bits;
  logic [2:0]  random_clipped;
  logic        access_valid_before;
  logic        follow_hit;
  logic        collide_hit;

  always @(posedge clk_core) begin
    for (int i = 0; i < 11; i++)
      random_bits[i] <= pick(1, 100) <= event_percent[i];
    random_clipped <= pick(1, 100) <= event_percent[6] ? 3'(pick(1, 4)) : 3'd0;
    access_valid_before <= access_valid & access_we & (access_addr == collide_addr);
    if (pick(0, 63) == 0) begin
      segment_open <= pick(0, 1);
      engine_busy <= pick(0, 1);
      output_busy <= pick(0, 1);
    end
  end

  assign collide_hit = clear_collide & access_valid & access_we & (access_addr == collide_addr);
  assign follow_hit = clear_follow & access_valid_before;

  always_comb begin
    event_bits = random_bits;
    clipped_amount = random_clipped;
    for (int i = 0; i < 11; i++) begin
      if ((collide_hit | follow_hit) && collide_addr == counter_addr(i)) begin
        if (i == 6)
          clipped_amount = 3'd1;
        else
          event_bits[i] = 1'b1;
      end
    end
  end

  // sub-field table: a level request, a done pulse after a variable wait
  int          table_wait;
  int          table_wait_max;
  int          table_long_percent;
  logic [7:0]  table_key_held;
  bit          table_busy;

  always @(posedge clk_core) begin
    table_reg_done <= 1'b0;
    if (core_reset[1]) begin
      table_busy <= 1'b0;
    end else if (table_busy) begin
      if (table_wait == 0) begin
        table_busy <= 1'b0;
        table_reg_done <= 1'b1;
        table_reg_data <= table_entry(table_key_held);
      end
      table_wait <= table_wait - 1;
    end else if (table_reg_read && !table_reg_done) begin
      table_busy <= 1'b1;
      table_key_held <= table_reg_key;
      table_wait <= pick(1, 100) <= table_long_percent ? pick(0, table_wait_max) : pick(0, 3);
    end
  end

  // register model, stepped on the same edges as the register file
  logic [31:0] model_total [3];
  logic [15:0] model_error [8];
  logic [19:0] model_charge;
  logic [11:0] model_count;
  logic [7:0]  model_weight [32];
  logic [31:0] model_rdata;

  function automatic void model_reset();
    foreach (model_total[i])
      model_total[i] = 32'd0;
    foreach (model_error[i])
      model_error[i] = 16'd0;
    model_charge = 20'hfffff;
    model_count = 12'h800;
    foreach (model_weight[i])
      model_weight[i] = 8'h10;
  endfunction

  function automatic logic [31:0] model_read(logic [15:0] addr);
    logic [15:0] word;
    word = addr & 16'hfffc;
    if (word == ADDR_ID)
      return 32'h55a0_0100;
    if (word == ADDR_STATUS)
      return {24'd0, 4'd3, 1'b0, output_busy, engine_busy, segment_open};
    if (word == ADDR_CHARGE_LIMIT)
      return {12'd0, model_charge};
    if (word == ADDR_COUNT_LIMIT)
      return {20'd0, model_count};
    for (int i = 0; i < 11; i++) begin
      if (word == counter_addr(i))
        return i < 3 ? model_total[i] : {16'd0, model_error[i - 3]};
    end
    if (word >= 16'h100 && word < 16'h180)
      return {24'd0, model_weight[(word - 16'h100) >> 2]};
    return 32'd0;
  endfunction

  bit          table_read_pending;
  logic [7:0]  pending_key;
  bit          model_started;

  always @(posedge clk_core) begin
    // outputs hold the state left by the previous edge
    if (!core_reset[1] && model_started) begin
      logic [255:0] weights;
      for (int c = 0; c < 32; c++)
        weights[8 * c +: 8] = model_weight[c];
      check(CHECK_OUTPUTS, weight_flat == weights && charge_limit == model_charge && count_limit == model_count,
            "weight or limit outputs");
    end

    if (core_reset[1]) begin
      model_reset();
      table_read_pending = 1'b0;
      model_started = 1'b1;
    end else begin
      logic [15:0] word;
      logic [8:0]  amount [11];
      bit          cleared [11];
      word = access_addr & 16'hfffc;
      foreach (cleared[i])
        cleared[i] = 1'b0;

      if (access_valid) begin
        if (access_we) begin
          model_rdata = 32'd0;
          if (word == ADDR_CHARGE_LIMIT)
            model_charge = access_wdata[19:0];
          if (word == ADDR_COUNT_LIMIT)
            model_count = access_wdata[11:0];
          if (word >= 16'h100 && word < 16'h180)
            model_weight[(word - 16'h100) >> 2] = access_wdata[7:0];
          for (int i = 3; i < 11; i++)
            cleared[i] = (word == counter_addr(i));
        end else if (word >= 16'h400 && word < 16'h800) begin
          table_read_pending = 1'b1;
          pending_key = word[9:2];
        end else begin
          model_rdata = model_read(access_addr);
        end
      end

      if (table_read_pending && table_reg_done) begin
        table_read_pending = 1'b0;
        check(CHECK_SUBFIELD, table_key_held == pending_key, "table key");
        model_rdata = dir_nonempty[pending_key] ? table_entry(pending_key) : 32'd0;
      end

      for (int i = 0; i < 11; i++)
        amount[i] = i == 6 ? 9'(clipped_amount) : 9'(event_bits[i]);
      for (int i = 0; i < 3; i++)
        model_total[i] = model_total[i] + 32'(amount[i]);
      for (int i = 3; i < 11; i++) begin
        if (cleared[i])
          model_error[i - 3] = 16'd0;
        else if (17'(model_error[i - 3]) + 17'(amount[i]) > 17'hffff)
          model_error[i - 3] = 16'hffff;
        else
          model_error[i - 3] = model_error[i - 3] + 16'(amount[i]);
      end
    end
  end

  task automatic finish_bench();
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
  endtask

  // host side
  logic        host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  int          host_id;
  bit          host_abort;
  bit          reset_phase;
  int          host_accesses;
  int          host_accesses_after_release;

  // monitors start once both resets have reached the logic
  bit core_started = 1'b0;
  bit reg_started = 1'b0;

  always @(posedge clk_core)
    if (core_reset[0])
      core_started <= 1'b1;

  always @(posedge clk_reg)
    if (reg_reset[0] && core_seen_reset[0])
      reg_started <= 1'b1;

  always @(posedge clk_core) begin
    if (access_valid && core_started) begin
      check(CHECK_ACCESS_MATCH, {access_we, access_addr, access_wdata} == {host_we, host_addr, host_wdata},
            $sformatf("access %0d %h %h, host %0d %h %h", access_we, access_addr, access_wdata,
                      host_we, host_addr, host_wdata));
      host_accesses++;
      host_accesses_after_release++;
    end
  end

  // counts accesses from the edge the core leaves reset
  always @(negedge core_reset[0])
    host_accesses_after_release = 0;

  // The host acts on falling edges, a cycle late on the ack, so it behaves as a host clocked by
  // clk_reg that keeps the old request for one edge after the ack cycle.
  time ack_set_time;
  time last_reg_edge;

  always @(posedge clk_reg)
    last_reg_edge = $time;

  task automatic host_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, input bit keep,
                             output logic [31:0] rdata, output bit acked, output time ack_time);
    int waited;
    waited = 0;
    acked = 1'b0;
    rdata = 'x;
    ack_time = 0;
    @(negedge clk_reg);
    host_id++;
    host_we = we;
    host_addr = addr;
    host_wdata = wdata;
    host_accesses = 0;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    forever begin
      @(negedge clk_reg);
      if (host_abort) begin
        reg_req = 1'b0;
        check(CHECK_HANG, 1'b1, "");
        return;
      end
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
        ack_time = last_reg_edge;
        if (!reset_phase)
          check(CHECK_ONCE, host_accesses == 1, $sformatf("%0d accesses for one request", host_accesses));
        check(CHECK_HANG, 1'b1, "");
        @(negedge clk_reg);
        if (!keep)
          reg_req = 1'b0;
        return;
      end
      waited++;
      if (waited > 3000) begin
        check(CHECK_HANG, 1'b0, $sformatf("no ack for %0d %h", we, addr));
        finish_bench();
      end
    end
  endtask

  // access with the model's answer checked
  task automatic access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, input bit keep,
                        output logic [31:0] rdata);
    bit  acked;
    time ack_time;
    host_access(we, addr, wdata, keep, rdata, acked, ack_time);
    if (acked)
      check(CHECK_READ_DATA, rdata == model_rdata, $sformatf("%s %h: got %h, expected %h",
            we ? "write" : "read", addr, rdata, model_rdata));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] want, input check_t id);
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, 1'b0, rdata);
    check(id, rdata == want, $sformatf("read %h: got %h, expected %h", addr, rdata, want));
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    access(1'b1, addr, wdata, 1'b0, rdata);
  endtask

  // port monitors
  logic ack_before = 1'b0;
  logic running_before = 1'b0;
  logic port_before = 1'b0;
  int   core_low_edges = 0;
  int   core_high_edges = 100;
  int   reg_low_edges = 0;
  int   reg_high_edges = 100;

  always @(posedge clk_reg) begin
    if (reg_ack && reg_started) begin
      check(CHECK_ACK_PULSE, !ack_before, "ack longer than one cycle");
      check(CHECK_ACK_CORE_RUNNING, running_before, "ack set while the core was seen in reset");
      check(CHECK_ACK_PORT_OPEN, port_before, "ack set with the register port closed");
      check(CHECK_ACK_REQUEST, reg_req || !rst_reg_n || reg_high_edges < 6 || reg_low_edges > 0,
            $sformatf("ack without a request, %0d %0d %0d", reg_low_edges, reg_high_edges, host_abort));
    end
    ack_before <= reg_ack;
    running_before <= core_running;
    port_before <= reg_port_open;

    if (!rst_core_n) begin
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      core_high_edges <= core_high_edges + 1;
      core_low_edges <= 0;
    end
    if (!rst_reg_n) begin
      reg_low_edges <= reg_low_edges + 1;
      reg_high_edges <= 0;
    end else begin
      reg_high_edges <= reg_high_edges + 1;
      reg_low_edges <= 0;
    end
  end

  // reg_ack after the 4th edge of a reset and up to the 8th edge after its release would break the port rules
  always @(negedge clk_reg) begin
    if (reg_started) begin
      if (core_low_edges >= 5 || (core_low_edges == 0 && core_high_edges <= 8))
        check(CHECK_ACK_CORE_WINDOW, !reg_ack, $sformatf("ack %0d/%0d edges into a core reset", core_low_edges, core_high_edges));
      if (reg_low_edges >= 5 || (reg_low_edges == 0 && reg_high_edges <= 8))
        check(CHECK_ACK_REG_WINDOW, !reg_ack, $sformatf("ack %0d/%0d edges into a register reset", reg_low_edges, reg_high_edges));
    end
  end

  time running_fall_time;

  always @(negedge core_running)
    running_fall_time = $time;

  // phases
  task automatic random_accesses(int count, bit back_to_back);
    for (int n = 0; n < count; n++) begin
      logic [15:0] addr;
      logic [31:0] rdata;
      int          choice;
      choice = pick(0, 9);
      if (choice < 3)
        addr = 16'(pick(0, 15) * 4 + pick(0, 3));
      else if (choice < 6)
        addr = 16'(16'h100 + pick(0, 31) * 4);
      else if (choice < 8)
        addr = 16'(16'h400 + pick(0, 255) * 4);
      else
        addr = 16'(next_random());
      if (!back_to_back || n == 0)
        repeat (pick(0, 2)) @(negedge clk_reg);
      access(pick(0, 2) == 0, addr, next_random(), back_to_back && n != count - 1, rdata);
    end
  endtask

  int cover_ack_before;
  int cover_repeated;
  int cover_after_only;
  int cover_table_abandoned;

  task automatic core_reset_trial(int offset_ps, int length_ps);
    logic [31:0] value;
    logic [31:0] rdata;
    bit          acked;
    time         ack_time;
    int          accesses_before;
    time         assert_time;
    bit          ack_first;
    value = 32'(pick(0, 20'hffffe));
    @(negedge clk_reg);
    running_fall_time = 0;
    assert_time = $time + offset_ps * 1ps;
    fork
      host_access(1'b1, ADDR_CHARGE_LIMIT, value, 1'b0, rdata, acked, ack_time);
      begin
        #(offset_ps * 1ps);
        accesses_before = host_accesses;
        rst_core_n = 1'b0;
        #(length_ps * 1ps);
        rst_core_n = 1'b1;
      end
    join
    wait (core_running);
    repeat (3) @(posedge clk_reg);

    // an ack set on the edge where core_running falls was decided with the core still running
    ack_first = ack_time <= running_fall_time || running_fall_time == 0;
    if (ack_first) begin
      cover_ack_before++;
      check(CHECK_CORE_RESET_ONCE, host_accesses_after_release == 0 || ack_time < assert_time,
            $sformatf("acked before the reset, %0d accesses after it", host_accesses_after_release));
      read_expect(ADDR_CHARGE_LIMIT, 32'h000fffff, CHECK_CORE_RESET_VALUE);
    end else begin
      if (accesses_before != 0)
        cover_repeated++;
      else
        cover_after_only++;
      check(CHECK_CORE_RESET_ONCE, host_accesses_after_release == 1,
            $sformatf("acked after the reset, %0d accesses after it", host_accesses_after_release));
      read_expect(ADDR_CHARGE_LIMIT, {12'd0, value[19:0]}, CHECK_CORE_RESET_VALUE);
    end
  endtask

  task automatic reg_reset_trial(int offset_ps, int length_ps, bit with_core);
    logic [31:0] rdata;
    bit          acked;
    time         ack_time;
    logic [15:0] addr;
    int          choice;
    choice = pick(0, 2);
    addr = choice == 0 ? ADDR_COUNT_LIMIT : (choice == 1 ? 16'(16'h400 + 4 * pick(0, 255)) : ADDR_ID);
    @(negedge clk_reg);
    host_abort = 1'b0;
    fork
      host_access(choice == 0, addr, next_random(), 1'b0, rdata, acked, ack_time);
      begin
        #(offset_ps * 1ps);
        rst_reg_n = 1'b0;
        if (with_core)
          rst_core_n = 1'b0;
        host_abort = 1'b1;
        #(length_ps * 1ps);
        rst_reg_n = 1'b1;
        if (with_core)
          #(pick(0, 30000) * 1ps);
        rst_core_n = 1'b1;
        if (table_read_pending)
          cover_table_abandoned++;
      end
    join
    if (!acked)
      check(CHECK_REG_RESET_ONCE, host_accesses <= 1, $sformatf("%0d accesses for an abandoned request", host_accesses));
    host_abort = 1'b0;

    // the next request is raised in the first cycle after the release
    wait (rst_reg_n && rst_core_n);
    access(1'b0, 16'(16'h100 + 4 * pick(0, 31)), 32'd0, 1'b0, rdata);
    check(CHECK_REG_RESET_ONCE, host_accesses == 1, $sformatf("%0d accesses after the reset", host_accesses));
    access(1'b0, ADDR_COUNT_LIMIT, 32'd0, 1'b0, rdata);
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    host_abort = 1'b0;
    reset_phase = 1'b0;
    table_wait_max = 20;
    table_long_percent = 25;
    collide_addr = 16'hffff;
    clear_collide = 1'b0;
    clear_follow = 1'b0;
    foreach (event_percent[i])
      event_percent[i] = 0;
    dir_nonempty = {8{next_random()}};
    model_reset();
    #100.0003;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait (core_running && reg_port_open);

    // reset values and unmapped addresses
    read_expect(ADDR_ID, 32'h55a0_0100, CHECK_RESET_VALUES);
    read_expect(ADDR_CHARGE_LIMIT, 32'h000f_ffff, CHECK_RESET_VALUES);
    read_expect(ADDR_COUNT_LIMIT, 32'h0000_0800, CHECK_RESET_VALUES);
    for (int i = 0; i < 11; i++)
      read_expect(counter_addr(i), 32'd0, CHECK_RESET_VALUES);
    for (int c = 0; c < 32; c++)
      read_expect(16'(16'h100 + 4 * c), 32'h10, CHECK_RESET_VALUES);
    read_expect(16'h01c, 32'd0, CHECK_UNMAPPED);
    read_expect(16'h040, 32'd0, CHECK_UNMAPPED);
    read_expect(16'h180, 32'd0, CHECK_UNMAPPED);
    read_expect(16'h800, 32'd0, CHECK_UNMAPPED);
    read_expect(16'hfffc, 32'd0, CHECK_UNMAPPED);
    write(ADDR_ID, 32'h1234_5678);
    write(16'h01c, 32'hffff_ffff);
    write(16'h404, 32'hffff_ffff);
    read_expect(ADDR_ID, 32'h55a0_0100, CHECK_UNMAPPED);
    read_expect(16'h01c, 32'd0, CHECK_UNMAPPED);
    write(ADDR_CHARGE_LIMIT, 32'hffff_ffff);
    read_expect(ADDR_CHARGE_LIMIT, 32'h000f_ffff, CHECK_READ_DATA);
    write(ADDR_COUNT_LIMIT, 32'h0000_0123);
    read_expect(ADDR_COUNT_LIMIT, 32'h0000_0123, CHECK_READ_DATA);

    // sub-field window, empty entries masked
    for (int k = 0; k < 64; k++) begin
      logic [7:0] key;
      key = 8'(pick(0, 255));
      read_expect(16'(16'h400 + 4 * key), dir_nonempty[key] ? table_entry(key) : 32'd0, CHECK_SUBFIELD);
    end

    // random traffic with events running
    foreach (event_percent[i])
      event_percent[i] = pick(0, 60);
    random_accesses(1500, 1'b0);
    random_accesses(400, 1'b1);

    // saturation
    foreach (event_percent[i])
      event_percent[i] = 0;
    event_percent[6] = 100;
    event_percent[7] = 100;
    repeat (70000) @(posedge clk_core);
    event_percent[6] = 0;
    event_percent[7] = 0;
    repeat (4) @(posedge clk_core);
    read_expect(counter_addr(6), 32'h0000_ffff, CHECK_SATURATION);
    read_expect(counter_addr(7), 32'h0000_ffff, CHECK_SATURATION);

    // a clear in the same cycle as an event wins, an event one cycle later counts
    for (int i = 3; i < 11; i++) begin
      collide_addr = counter_addr(i);
      clear_collide = 1'b1;
      write(counter_addr(i), next_random());
      clear_collide = 1'b0;
      read_expect(counter_addr(i), 32'd0, CHECK_CLEAR_WINS);
      clear_follow = 1'b1;
      write(counter_addr(i), next_random());
      clear_follow = 1'b0;
      read_expect(counter_addr(i), 32'd1, CHECK_CLEAR_WINS);
    end
    collide_addr = 16'hffff;

    // core reset across a write, swept over the transfer
    reset_phase = 1'b1;
    foreach (event_percent[i])
      event_percent[i] = 10;
    for (int trial = 0; trial < 360; trial++)
      core_reset_trial(trial * 220 + pick(0, 300), pick(0, 3) == 0 ? 60000 : pick(60000, 200000));

    // register reset alone and with the core reset, long table reads in flight
    table_wait_max = 600;
    table_long_percent = 75;
    for (int trial = 0; trial < 200; trial++)
      reg_reset_trial(trial * 499 + pick(0, 400), pick(0, 3) == 0 ? 40000 : pick(40000, 120000), 1'b0);
    for (int trial = 0; trial < 120; trial++)
      reg_reset_trial(pick(0, 100000), pick(60000, 150000), 1'b1);
    table_wait_max = 20;
    table_long_percent = 25;
    reset_phase = 1'b0;
    random_accesses(200, 1'b0);

    $display("core reset trials: %0d acked before, %0d performed again after, %0d performed only after",
             cover_ack_before, cover_repeated, cover_after_only);
    $display("register reset trials with a table read still pending: %0d", cover_table_abandoned);
    check(CHECK_COVERAGE, cover_ack_before >= 10 && cover_repeated >= 10 && cover_after_only >= 10,
          "core reset cases");
    check(CHECK_COVERAGE, cover_table_abandoned >= 10, "abandoned table reads");

    finish_bench();
  end

endmodule
