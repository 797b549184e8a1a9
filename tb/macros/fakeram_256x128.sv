module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  bit written [256] = '{default: 1'b0};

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
  always @(posedge clk) begin
    if (sram_rules::scan_en && ce_in !== 1'b0)
      sram_rules::violation($sformatf("%m: enabled with scan_en high"));
    if (ce_in === 1'b1 && we_in === 1'b1) written[addr_in] = 1'b1;
    else if (ce_in === 1'b1 && sram_rules::reads_checked && !written[addr_in])
      sram_rules::violation($sformatf("%m: read of word %0d, which was never written", addr_in));
  end

endmodule
