module tb_segment_control;

  logic clk = 1'b0;
  logic reset = 1'b1;
  bit   running = 1'b1;
  logic [2:0] finished;
  int   errors [3];

  initial begin
    while (running) begin
      #1 clk = ~clk;
    end
  end

  segment_control_harness #(.WAYS(4), .SEGMENTS(200)) ways_4 (
    .clk(clk), .reset(reset), .finished(finished[0]), .errors(errors[0]));

  segment_control_harness #(.WAYS(8), .SEGMENTS(200)) ways_8 (
    .clk(clk), .reset(reset), .finished(finished[1]), .errors(errors[1]));

  segment_control_harness #(.WAYS(16), .SEGMENTS(200)) ways_16 (
    .clk(clk), .reset(reset), .finished(finished[2]), .errors(errors[2]));

  initial begin
    int cycles;
    int total;
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    cycles = 0;
    while (finished != 3'b111 && cycles < 400000) begin
      @(posedge clk);
      cycles++;
    end
    total = errors[0] + errors[1] + errors[2];
    $display("segments 200 per configuration, cycles %0d, errors %0d %0d %0d (ways 4 8 16)",
             cycles, errors[0], errors[1], errors[2]);
    if (finished != 3'b111) begin
      $fatal(1, "timeout: finished %b", finished);
    end
    if (total != 0) begin
      $fatal(1, "%0d errors", total);
    end
    $display("BENCH PASS");
    running = 1'b0;
  end

endmodule
