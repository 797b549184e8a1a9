module reset_ctrl_tb;

  logic clk = 1'b0;
  always #0.54 clk = ~clk;

  logic         rst_n;
  logic         test_mode;
  logic         port_open;
  logic [2:0]   reset;
  logic         fig_valid;
  logic         fig_ready;
  logic [127:0] fig_data;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;

  reset_ctrl #(.COPIES(3)) u_reset_ctrl (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .port_open (port_open),
    .reset     (reset)
  );

  fig_in u_fig_in (
    .clk       (clk),
    .reset     (reset[0]),
    .scan_en   (1'b0),
    .port_open (port_open),
    .fig_valid (fig_valid),
    .fig_ready (fig_ready),
    .fig_data  (fig_data),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data)
  );

  typedef enum int {
    CHECK_CLOSED_AROUND_COPIES,
    CHECK_HANDSHAKE_PORT,
    CHECK_HANDSHAKE_RESET,
    CHECK_ASSERT_EDGES,
    CHECK_RELEASE_EDGES,
    CHECK_TEST_MODE_EDGES,
    CHECK_COPIES_EQUAL,
    CHECK_COUNT
  } check_t;

  string check_name [CHECK_COUNT] = '{"closed_around_copies", "handshake_port", "handshake_reset",
                                      "assert_edges", "release_edges", "test_mode_edges", "copies_equal"};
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

  int unsigned random_state = 32'h0bad_cafe;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // traffic on both sides of the skid buffer
  always @(posedge clk) begin
    fig_valid <= pick(0, 3) != 0;
    fig_data <= {next_random(), next_random(), next_random(), next_random()};
    in_ready <= pick(0, 2) != 0;
  end

  // history of the values seen before each edge, index 0 = the cycle that just ended
  logic [7:0] open_history = '0;
  logic [7:0] copy_history = '0;
  logic [7:0] accept_history = '0;
  int         edge_count = 0;

  always @(posedge clk) begin
    logic [7:0] open_now;
    logic [7:0] copy_now;
    logic [7:0] accept_now;
    open_now = {open_history[6:0], port_open};
    copy_now = {copy_history[6:0], |reset};
    accept_now = {accept_history[6:0], fig_valid & fig_ready};
    open_history <= open_now;
    copy_history <= copy_now;
    accept_history <= accept_now;
    edge_count <= edge_count + 1;

    if (edge_count > 16) begin
      check(CHECK_COPIES_EQUAL, reset == 3'b000 || reset == 3'b111, $sformatf("copies %b", reset));
      // open in a cycle only when no copy is set in that cycle or the cycles either side
      if (open_now[1])
        check(CHECK_CLOSED_AROUND_COPIES, copy_now[2:0] == 3'b000, $sformatf("copies %b", copy_now[2:0]));
      // the cycle that just ended holds a handshake only if the port was open two cycles before
      if (accept_now[0]) begin
        check(CHECK_HANDSHAKE_PORT, open_now[1], "handshake with the port closed");
        check(CHECK_HANDSHAKE_RESET, copy_now[1:0] == 2'b00, "handshake next to an active reset");
      end
    end
  end

  // edge counts from the raw reset pin
  int  edges_since_assert = -1;
  int  edges_since_release = -1;
  bit  settled_open;
  bit  settled_reset;
  int  close_edge;
  int  open_edge;
  int  copy_on_edge;
  int  copy_off_edge;

  always @(posedge clk) begin
    if (edges_since_assert >= 0)
      edges_since_assert <= edges_since_assert + 1;
    if (edges_since_release >= 0)
      edges_since_release <= edges_since_release + 1;
  end

  // values after each edge are read half a cycle later
  always @(negedge clk) begin
    if (settled_open && edges_since_assert >= 1 && edges_since_assert <= 8) begin
      if (edges_since_assert < 3)
        check(CHECK_ASSERT_EDGES, port_open && reset == 3'b000, $sformatf("edge %0d", edges_since_assert));
      else if (edges_since_assert == 3)
        check(CHECK_ASSERT_EDGES, !port_open && reset == 3'b000, $sformatf("edge %0d", edges_since_assert));
      else
        check(CHECK_ASSERT_EDGES, !port_open && reset == 3'b111, $sformatf("edge %0d", edges_since_assert));
    end
    if (settled_reset && edges_since_release >= 1 && edges_since_release <= 10) begin
      if (!test_mode) begin
        check(CHECK_RELEASE_EDGES, port_open == (edges_since_release >= 7), $sformatf("port at edge %0d", edges_since_release));
        check(CHECK_RELEASE_EDGES, reset == (edges_since_release >= 6 ? 3'b000 : 3'b111),
              $sformatf("copies at edge %0d", edges_since_release));
      end else begin
        check(CHECK_TEST_MODE_EDGES, port_open == (edges_since_release >= 5), $sformatf("port at edge %0d", edges_since_release));
        check(CHECK_TEST_MODE_EDGES, reset == (edges_since_release >= 4 ? 3'b000 : 3'b111),
              $sformatf("copies at edge %0d", edges_since_release));
      end
    end
  end

  // reset pulses of random length and phase, long and short, with and without test mode
  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    // clock edges fall on even picoseconds and reset edges on odd ones
    #30.001;
    for (int trial = 0; trial < 3000; trial++) begin
      int low_time;
      int high_time;
      low_time = pick(0, 3) == 0 ? pick(1, 2500) : pick(4500, 20000);
      high_time = pick(0, 3) == 0 ? pick(1, 3000) : pick(6000, 20000);

      rst_n = 1'b1;
      settled_reset = edges_since_assert >= 8;
      edges_since_release = 0;
      edges_since_assert = -1;
      settled_open = 1'b0;
      #(high_time * 2ps);

      rst_n = 1'b0;
      settled_open = edges_since_release >= 12;
      edges_since_assert = 0;
      edges_since_release = -1;
      settled_reset = 1'b0;
      #(low_time * 2ps);

      // change mode only while the reset is held long
      if (edges_since_assert >= 8 && pick(0, 3) == 0) begin
        @(negedge clk);
        test_mode = ~test_mode;
        #((2 * pick(1, 500) + 1) * 1ps);
      end
    end
    rst_n = 1'b1;
    #50;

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
