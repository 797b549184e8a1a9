module bank_arbiter #(
  parameter int WAYS = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [WAYS-1:0]   request,
  input  logic [8*WAYS-1:0] request_row,
  output logic [WAYS-1:0]   grant,
  output logic              ce,
  output logic [7:0]        addr
);

  // set where any lower bit is set, in log2(WAYS) levels of or gates
  function automatic logic [WAYS-1:0] below_any(input logic [WAYS-1:0] bits);
    logic [WAYS-1:0] spread;
    spread = bits << 1;
    for (int step = 1; step < WAYS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  // requesters above the last grant go first
  logic [WAYS-1:0] priority_mask;
  logic [WAYS-1:0] masked;
  logic [WAYS-1:0] masked_below;
  logic [WAYS-1:0] request_below;
  logic            masked_any;
  logic [WAYS-1:0] mask_next;

  assign masked = request & priority_mask;
  assign masked_below = below_any(masked);
  assign request_below = below_any(request);
  assign masked_any = masked != '0;

  logic [WAYS-1:0] first_masked;
  logic [WAYS-1:0] first_any;

  assign first_masked = masked & ~masked_below;
  assign first_any = request & ~request_below;
  assign grant = masked_any ? first_masked : first_any;
  assign ce = request != '0;

  // positions above the grant go first next time
  assign mask_next = masked_any ? masked_below : request_below;

  // pins of the bank
  // both candidate rows are selected while masked_any settles
  logic [7:0] addr_masked;
  logic [7:0] addr_any;

  always_comb begin
    addr_masked = 8'd0;
    addr_any = 8'd0;
    for (int i = 0; i < WAYS; i++) begin
      addr_masked = addr_masked | (request_row[8*i +: 8] & {8{first_masked[i]}});
      addr_any = addr_any | (request_row[8*i +: 8] & {8{first_any[i]}});
    end
  end

  assign addr = masked_any ? addr_masked : addr_any;

  logic mask_clk;

  clock_gate mask_gate (
    .clk         (clk),
    .enable      (ce | reset),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (reset) begin
      priority_mask <= '0;
    end else begin
      priority_mask <= mask_next;
    end
  end

endmodule
