module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [256];

  // a write cycle returns the old word, and an idle cycle an unknown one
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // pin rules
  // register reads address sub-field entries that no segment has written, so every read is allowed
  always @(posedge clk) begin
    if (sram_rules::scan_en && ce_in !== 1'b0)
      sram_rules::violation($sformatf("%m: enabled with scan_en high"));
  end

endmodule
