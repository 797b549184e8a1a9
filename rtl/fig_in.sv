module fig_in (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         port_open,

  input  logic         fig_valid,
  output logic         fig_ready,
  input  logic [127:0] fig_data,

  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_data
);

  logic         head_valid;
  logic [127:0] head_data;
  logic         skid_valid;
  logic [127:0] skid_data;

  logic accept;
  logic head_free;
  logic head_load;
  logic skid_load;
  logic skid_valid_next;

  // fig_ready is set only with the skid entry free, so an accepted word always has room
  assign accept = fig_valid & fig_ready;
  assign head_free = ~head_valid | in_ready;
  assign head_load = head_free & (skid_valid | accept);
  assign skid_load = accept & ~head_free;
  assign skid_valid_next = ~head_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= ~head_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
    end
  end

  // port_open is low all through reset, so fig_ready needs no reset of its own
  always_ff @(posedge clk) begin
    fig_ready <= port_open & ~skid_valid_next;
  end

  // entries
  logic head_clk;
  logic skid_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : fig_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= fig_data;
  end

  assign in_valid = head_valid;
  assign in_data = head_data;

endmodule
