module shot_skid (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        port_open,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_marker,
  input  logic        in_last,

  output logic        shot_valid,
  output logic [63:0] shot_data,
  input  logic        shot_ready,

  output logic        sent,
  output logic        sent_marker,
  output logic        sent_last,
  output logic        occupied
);

  // output register plus two waiting entries; the writer keeps its own credit count,
  // so in_valid never arrives with all three full
  logic        head_marker;
  logic        head_last;
  logic        first_valid;
  logic [65:0] first_data;
  logic        second_valid;
  logic [65:0] second_data;

  logic        take;
  logic        head_load;
  logic        first_load;
  logic        second_load;
  logic [65:0] in_word;

  assign in_word = {in_last, in_marker, in_data};
  assign take = ~shot_valid | shot_ready;
  assign head_load = take & (first_valid | in_valid);
  assign first_load = take ? (first_valid & (second_valid | in_valid)) : (~first_valid & in_valid);
  assign second_load = in_valid & (take ? second_valid : (first_valid & ~second_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      shot_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      shot_valid <= port_open & (~take | first_valid | in_valid);
      first_valid <= take ? (first_valid & (second_valid | in_valid)) : (first_valid | in_valid);
      second_valid <= take ? (second_valid & in_valid) : (second_valid | (first_valid & in_valid));
    end
  end

  // entries
  logic head_clk;
  logic first_clk;
  logic second_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_last, head_marker, shot_data} <= first_valid ? first_data : in_word;
  end

  always_ff @(posedge first_clk) begin
    first_data <= second_valid ? second_data : in_word;
  end

  always_ff @(posedge second_clk) begin
    second_data <= in_word;
  end

  assign sent = shot_valid & shot_ready;
  assign sent_marker = head_marker;
  assign sent_last = head_last;
  assign occupied = shot_valid | first_valid;

endmodule
