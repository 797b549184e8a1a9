`timescale 1ns / 100fs

module ssa_x_tb;

  localparam real CORE_HALF = 0.5388;
  localparam real REG_HALF = 5.0;
  localparam int IDLE_NS = 2000;
  localparam int SHOT_TIMEOUT = 20000;
  localparam int ACK_TIMEOUT = 100;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         fig_valid = 1'b0;
  logic         fig_ready;
  logic [127:0] fig_data = '0;
  logic         shot_valid;
  logic         shot_ready = 1'b1;
  logic [63:0]  shot_data;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(REG_HALF) clk_reg = ~clk_reg;

  int errors = 0;

  // Icarus reports a known concatenation as unknown in $isunknown, so reduce instead
  function automatic logic unknown(input logic [127:0] value);
    unknown = (^value) === 1'bx;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  // checks start at the fifth edge after assertion, when the ports are closed
  logic core_checked = 1'b0;
  logic reg_checked = 1'b0;
  int core_edges = 0;
  int reg_edges = 0;

  always @(posedge clk_core) begin
    core_edges++;
    if (core_edges == 5) begin
      core_checked <= 1'b1;
    end
  end

  always @(posedge clk_reg) begin
    reg_edges++;
    if (reg_edges == 5) begin
      reg_checked <= 1'b1;
    end
  end

  // sampled mid-cycle, away from the edges
  always @(negedge clk_core) begin
    if (core_checked) begin
      if (unknown({fig_ready, shot_valid})) begin
        fail($sformatf("fig_ready %b shot_valid %b", fig_ready, shot_valid));
      end
      if (shot_valid === 1'b1 && unknown(shot_data)) begin
        fail($sformatf("shot_data %h while shot_valid", shot_data));
      end
      if (unknown(scan_out)) begin
        fail($sformatf("scan_out %h", scan_out));
      end
      if (!rst_core_n && (fig_ready !== 1'b0 || shot_valid !== 1'b0)) begin
        fail("core port open during reset");
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_checked) begin
      if (unknown(reg_ack)) begin
        fail($sformatf("reg_ack %b", reg_ack));
      end
      if (reg_ack === 1'b1 && unknown(reg_rdata)) begin
        fail($sformatf("reg_rdata %h while reg_ack", reg_rdata));
      end
      if (!rst_reg_n && reg_ack !== 1'b0) begin
        fail("reg_ack during reset");
      end
    end
  end

  // shot collection
  logic [63:0] shots [$];
  logic        idle = 1'b0;

  always @(posedge clk_core) begin
    if (shot_valid === 1'b1 && shot_ready) begin
      shots.push_back(shot_data);
    end
    if (idle && shot_valid !== 1'b0) begin
      fail("shot_valid without a segment");
    end
  end

  always @(posedge clk_reg) begin
    if (idle && reg_ack !== 1'b0) begin
      fail("reg_ack without a request");
    end
  end

  // figure words
  function automatic logic [127:0] header(input logic [11:0] field_x, input logic [11:0] field_y);
    header = '0;
    header[127:126] = 2'd1;
    header[23:12] = field_x;
    header[11:0] = field_y;
  endfunction

  function automatic logic [127:0] rectangle(input logic [4:0] dose, input logic [19:0] x,
                                             input logic [19:0] y, input logic [11:0] width,
                                             input logic [11:0] height);
    rectangle = '0;
    rectangle[127:126] = 2'd0;
    rectangle[125:123] = 3'd0;
    rectangle[122:118] = dose;
    rectangle[117:98] = x;
    rectangle[97:78] = y;
    rectangle[77:66] = width;
    rectangle[65:54] = height;
  endfunction

  function automatic logic [127:0] segment_end();
    segment_end = '0;
    segment_end[127:126] = 2'd2;
  endfunction

  function automatic logic [63:0] shot(input logic [3:0] sy, input logic [3:0] sx,
                                       input logic [4:0] dose, input logic [11:0] x_offset,
                                       input logic [11:0] y_offset, input logic [11:0] width,
                                       input logic [11:0] height);
    shot = {sy, sx, 3'd0, dose, x_offset, y_offset, width, height};
  endfunction

  function automatic logic [63:0] marker(input logic [11:0] field_x, input logic [11:0] field_y);
    marker = '0;
    marker[55:53] = 3'd7;
    marker[47:36] = field_x;
    marker[35:24] = field_y;
  endfunction

  task automatic send(input logic [127:0] word);
    int waited;
    @(negedge clk_core);
    fig_data = word;
    fig_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (fig_ready !== 1'b1 && waited < ACK_TIMEOUT);
    if (waited >= ACK_TIMEOUT) begin
      fail("figure word not taken");
    end
    @(negedge clk_core);
    fig_valid = 1'b0;
    fig_data = '0;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (waited >= ACK_TIMEOUT) begin
      fail("no reg_ack");
    end
    data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;
  endtask

  // sequence
  logic [63:0] expected [3];
  logic [31:0] id;
  int          cycles;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    fork
      #40 rst_reg_n = 1'b1;
      #60 rst_core_n = 1'b1;
    join
    idle = 1'b1;
    #(IDLE_NS);
    idle = 1'b0;
    if (fig_ready !== 1'b1) begin
      fail("fig_ready not high after reset");
    end

    // one segment in field (3, 5), one rectangle in each of sub-fields (0, 0) and (2, 1)
    expected[0] = marker(12'd3, 12'd5);
    expected[1] = shot(4'd0, 4'd0, 5'd1, 12'd100, 12'd200, 12'd10, 12'd20);
    expected[2] = shot(4'd1, 4'd2, 5'd1, 12'd5, 12'd7, 12'd30, 12'd40);
    fork
      begin
        send(header(12'd3, 12'd5));
        send(rectangle(5'd1, 20'd100, 20'd200, 12'd10, 12'd20));
        send(rectangle(5'd1, 20'd8197, 20'd4103, 12'd30, 12'd40));
        send(segment_end());
      end
      begin
        read_register(16'h000, id);
        if (id !== 32'h55A00100) begin
          fail($sformatf("ID read %h", id));
        end
      end
    join

    cycles = 0;
    while (shots.size() < 3 && cycles < SHOT_TIMEOUT) begin
      @(posedge clk_core);
      cycles++;
    end
    repeat (200) @(posedge clk_core);
    if (shots.size() != 3) begin
      fail($sformatf("%0d shot words, expected 3", shots.size()));
    end
    for (int i = 0; i < shots.size() && i < 3; i++) begin
      if (shots[i] !== expected[i]) begin
        fail($sformatf("shot word %0d is %h, expected %h", i, shots[i], expected[i]));
      end
    end

    $display("- %0d shot words, ID %h, %0d errors", shots.size(), id, errors);
    if (errors != 0) begin
      $display("FOUR-STATE FAIL");
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

  initial begin
    #50us;
    $display("ERROR watchdog");
    $display("FOUR-STATE FAIL");
    $fatal(1);
  end

endmodule
