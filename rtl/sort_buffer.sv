module sort_buffer (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         fill_sel,
  input  logic         fill_we,
  input  logic [7:0]   fill_row,
  input  logic [511:0] fill_data,

  input  logic         read_sel,
  input  logic [3:0]   read_ce,
  input  logic [31:0]  read_addr,
  output logic [511:0] read_data,

  input  logic         write_sel,
  input  logic         write_we,
  input  logic [1:0]   write_bank,
  input  logic [7:0]   write_row,
  input  logic [127:0] write_data
);

  // role bits are static during a pass, so the pin multiplexers are plain
  // and-or gates
  for (genvar bank = 0; bank < 4; bank++) begin : banks
    logic         write_hit;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    assign write_hit = write_we & (write_bank == 2'(bank));

    assign ce = (fill_sel & fill_we) | (read_sel & read_ce[bank]) | (write_sel & write_hit);
    assign we = fill_sel | write_sel;
    assign addr = ({8{fill_sel}} & fill_row) | ({8{read_sel}} & read_addr[8*bank +: 8]) | ({8{write_sel}} & write_row);
    assign wdata = ({128{fill_sel}} & fill_data[128*bank +: 128]) | ({128{write_sel}} & write_data);

    sram_256x128 memory (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (ce),
      .we      (we),
      .addr    (addr),
      .wdata   (wdata),
      .rdata   (read_data[128*bank +: 128])
    );
  end

endmodule
