module reset_ctrl #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic              port_open,
  output logic [COPIES-1:0] reset
);

  logic       sync_n;
  logic [1:0] delay_n;
  logic       root;
  logic       tail;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (sync_n)
  );

  // the first delay flop also resolves a metastable assertion
  always_ff @(posedge clk) begin
    delay_n[0] <= sync_n;
    delay_n[1] <= delay_n[0];
    root <= ~delay_n[1];
  end

  // registered copies
  logic [COPIES-1:0] copies;

  always_ff @(posedge clk) begin
    copies <= {COPIES{root}};
    tail <= root;
  end

  assign reset = copies;

  // closed one edge before the copies rise and until one edge after they fall
  always_ff @(posedge clk) begin
    port_open <= delay_n[1] & ~root & ~tail;
  end

endmodule
