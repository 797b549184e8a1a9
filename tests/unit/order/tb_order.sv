module tb_order;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         start = 1'b0;
  logic [255:0] nonempty;
  logic         done;
  logic [2:0]   pass_count;
  logic [7:0]   pass_class;
  logic [23:0]  pass_first;
  logic [23:0]  pass_last;

  interleave_order dut (.*);

  always #1 clk = ~clk;

  logic [255:0] sets [0:4999];
  int set_count;
  int cycles;
  int longest = 0;

  initial begin
    if (!$value$plusargs("sets=%d", set_count)) set_count = 0;
    $readmemh("sets.hex", sets);
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    for (int n = 0; n < set_count; n++) begin
      nonempty <= sets[n];
      @(posedge clk);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      cycles = 1;
      while (!done) begin
        @(posedge clk);
        cycles++;
        if (cycles > 1000) begin
          $display("BENCH FAIL set %0d: no result after 1000 cycles", n);
          $finish;
        end
      end
      if (cycles > longest) longest = cycles;
      $display("R %0d %02x %06x %06x", pass_count, pass_class, pass_first, pass_last);
      @(posedge clk);
    end
    $display("CYCLES %0d", longest);
    $finish;
  end

endmodule
