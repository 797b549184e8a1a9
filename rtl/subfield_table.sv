module subfield_table (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        table_we,
  input  logic [7:0]  table_key,
  input  logic [31:0] table_data,
  input  logic        last_pass_active,
  input  logic        ilv_read,
  input  logic [7:0]  ilv_key,
  output logic [31:0] ilv_data,
  output logic        ilv_grant,
  input  logic        reg_read,
  input  logic [7:0]  reg_key,
  output logic        reg_done,
  output logic [31:0] reg_data
);

  // register read, captured then issued when the port is free
  logic       reg_waiting;
  logic       reg_reading;
  logic       reg_accept;
  logic       reg_issue;
  logic [7:0] reg_key_held;
  logic       key_clk;

  assign reg_accept = reg_read & !reg_waiting & !reg_reading & !reg_done;
  assign reg_issue = reg_waiting & !table_we & !ilv_read & !last_pass_active;
  assign ilv_grant = ilv_read & !table_we;

  clock_gate key_gate (
    .clk        (clk),
    .enable     (reg_accept),
    .test_enable(scan_en),
    .gated_clk  (key_clk)
  );

  always_ff @(posedge key_clk) begin
    reg_key_held <= reg_key;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_waiting <= 1'b0;
      reg_reading <= 1'b0;
      reg_done <= 1'b0;
    end else begin
      if (reg_accept) begin
        reg_waiting <= 1'b1;
      end else if (reg_issue) begin
        reg_waiting <= 1'b0;
      end
      reg_reading <= reg_issue;
      reg_done <= reg_reading;
    end
  end

  // port priority: writer, interleaver, register read
  logic [7:0]  table_addr;
  logic [31:0] table_out;

  assign table_addr = table_we ? table_key : (ilv_read ? ilv_key : reg_key_held);

  sram_256x32 memory (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (table_we | ilv_read | reg_issue),
    .we     (table_we),
    .addr   (table_addr),
    .wdata  (table_data),
    .rdata  (table_out)
  );

  assign ilv_data = table_out;

  logic data_clk;

  clock_gate data_gate (
    .clk        (clk),
    .enable     (reg_reading),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    reg_data <= table_out;
  end

endmodule
