module merge_node (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        left_valid,
  input  logic        left_end,
  input  logic [63:0] left_data,
  output logic        left_pop,

  input  logic        right_valid,
  input  logic        right_end,
  input  logic [63:0] right_data,
  output logic        right_pop,

  output logic        out_valid,
  output logic        out_end,
  output logic [63:0] out_data,
  input  logic        out_pop
);

  logic        head_valid;
  logic        tail_valid;
  logic [64:0] head;
  logic [64:0] tail;

  // compare and pop
  // the end flag sits above the key, so a record always wins over an end
  // token; ties go left to keep the merge stable
  logic        fire;
  logic        left_first;
  logic        both_end;
  logic [64:0] winner;

  assign fire = left_valid & right_valid & ~tail_valid;
  // the end flag decides alone, because an end-of-run beat carries no record
  assign left_first = (left_end != right_end) ? right_end : (left_data[63:56] <= right_data[63:56]);
  assign both_end = left_end & right_end;

  // both children at end of run are popped together and one token goes up
  assign left_pop = fire & (left_first | both_end);
  assign right_pop = fire & (~left_first | both_end);

  assign winner = left_first ? {left_end, left_data} : {right_end, right_data};

  // two-entry buffer with a fixed head
  logic head_load;
  logic tail_load;
  logic head_clk;
  logic tail_clk;

  assign head_load = out_pop | (fire & ~head_valid);
  assign tail_load = fire & head_valid;

  clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= tail_valid ? tail : winner;
  end

  always_ff @(posedge tail_clk) begin
    tail <= winner;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= fire | tail_valid | (head_valid & ~out_pop);
      tail_valid <= (tail_valid | (fire & head_valid)) & ~out_pop;
    end
  end

  assign out_valid = head_valid;
  assign out_end = head[64];
  assign out_data = head[63:0];

endmodule
