module output_queue (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_sel,
  input  logic         write_we,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data,
  input  logic         read_ce,
  input  logic [9:0]   read_word,
  output logic [127:0] read_data
);

  logic [3:0][127:0] bank_data;
  logic [1:0]        read_bank;

  genvar b;
  generate
    for (b = 0; b < 4; b++) begin : bank
      logic       bank_ce;
      logic [7:0] bank_addr;

      assign bank_ce = write_sel ? (write_we & (write_bank == 2'(b))) : (read_ce & (read_word[1:0] == 2'(b)));
      assign bank_addr = write_sel ? write_row : read_word[9:2];

      sram_256x128 memory (
        .clk    (clk),
        .scan_en(scan_en),
        .ce     (bank_ce),
        .we     (write_sel),
        .addr   (bank_addr),
        .wdata  (write_data),
        .rdata  (bank_data[b])
      );
    end
  endgenerate

  // bank of the word read in the previous cycle
  always_ff @(posedge clk) begin
    read_bank <= read_word[1:0];
  end

  assign read_data = bank_data[read_bank];

endmodule
