module reg_file #(
  parameter int MERGE_WAYS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         access_valid,
  input  logic         access_we,
  input  logic [15:0]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,

  output logic [255:0] weight_flat,
  output logic [19:0]  charge_limit,
  output logic [11:0]  count_limit,

  input  logic         err_format,
  input  logic         err_triangle,
  input  logic [2:0]   err_clipped,
  input  logic         ev_segment_in,
  input  logic         ev_dropped_shot,
  input  logic         ev_overflow_segment,
  input  logic         ev_saturated,
  input  logic         ev_charge_over,
  input  logic         ev_count_over,
  input  logic         ev_shot_out,
  input  logic         ev_segment_out,

  input  logic         segment_open,
  input  logic         engine_busy,
  input  logic         output_busy,

  output logic         table_reg_read,
  output logic [7:0]   table_reg_key,
  input  logic         table_reg_done,
  input  logic [31:0]  table_reg_data,
  input  logic [255:0] dir_nonempty
);

  localparam logic [31:0] ID_VALUE = 32'h55A0_0100;
  localparam logic [3:0] WAYS_LOG2 = 4'($clog2(MERGE_WAYS));

  // word slots of the low page
  localparam logic [3:0] SLOT_ID = 4'h0;
  localparam logic [3:0] SLOT_STATUS = 4'h1;
  localparam logic [3:0] SLOT_CHARGE_LIMIT = 4'h2;
  localparam logic [3:0] SLOT_COUNT_LIMIT = 4'h3;
  localparam logic [3:0] SLOT_SEGMENTS_IN = 4'h4;
  localparam logic [3:0] SLOT_SEGMENTS_OUT = 4'h5;
  localparam logic [3:0] SLOT_SHOTS_OUT = 4'h6;

  // address decode
  logic       low_page;
  logic       weight_page;
  logic       table_page;
  logic [3:0] slot;
  logic [4:0] dose_class;
  logic       write;
  logic       read;

  assign low_page = (access_addr[15:6] == 10'h000);
  assign weight_page = (access_addr[15:7] == 9'h002);
  assign table_page = (access_addr[15:10] == 6'h01);
  assign slot = access_addr[5:2];
  assign dose_class = access_addr[6:2];
  assign write = access_valid & access_we;
  assign read = access_valid & ~access_we;

  // limits
  logic limit_charge_write;
  logic limit_count_write;
  logic charge_clk;
  logic count_clk;

  assign limit_charge_write = write & low_page & (slot == SLOT_CHARGE_LIMIT);
  assign limit_count_write = write & low_page & (slot == SLOT_COUNT_LIMIT);

  clock_gate u_charge_limit_gate (
    .clk         (clk),
    .enable      (limit_charge_write | reset),
    .test_enable (scan_en),
    .gated_clk   (charge_clk)
  );

  clock_gate u_count_limit_gate (
    .clk         (clk),
    .enable      (limit_count_write | reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge charge_clk) begin
    if (reset)
      charge_limit <= 20'hFFFFF;
    else
      charge_limit <= access_wdata[19:0];
  end

  always_ff @(posedge count_clk) begin
    if (reset)
      count_limit <= 12'h800;
    else
      count_limit <= access_wdata[11:0];
  end

  // dose weights
  for (genvar c = 0; c < 32; c++) begin : g_weight
    logic       weight_write;
    logic       weight_clk;
    logic [7:0] weight;

    assign weight_write = write & weight_page & (dose_class == 5'(c));

    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (weight_write | reset),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      if (reset)
        weight <= 8'h10;
      else
        weight <= access_wdata[7:0];
    end

    assign weight_flat[8*c +: 8] = weight;
  end

  // event totals, 32 bits, wrapping
  logic [2:0][31:0] total;
  logic [2:0]  total_event;

  assign total_event = {ev_shot_out, ev_segment_out, ev_segment_in};

  for (genvar i = 0; i < 3; i++) begin : g_total
    logic        total_clk;
    logic [31:0] value;

    clock_gate u_total_gate (
      .clk         (clk),
      .enable      (total_event[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (total_clk)
    );

    always_ff @(posedge total_clk) begin
      if (reset)
        value <= 32'd0;
      else
        value <= value + 32'd1;
    end

    assign total[i] = value;
  end

  // error counters, 16 bits, saturating, cleared by any write
  logic [7:0][15:0] error_count;
  logic [2:0]  error_step [8];

  assign error_step[0] = {2'd0, ev_overflow_segment};
  assign error_step[1] = {2'd0, ev_dropped_shot};
  assign error_step[2] = {2'd0, err_triangle};
  assign error_step[3] = err_clipped;
  assign error_step[4] = {2'd0, err_format};
  assign error_step[5] = {2'd0, ev_saturated};
  assign error_step[6] = {2'd0, ev_charge_over};
  assign error_step[7] = {2'd0, ev_count_over};

  for (genvar i = 0; i < 8; i++) begin : g_error
    logic        clear;
    logic        error_clk;
    logic [16:0] sum;
    logic [15:0] value;

    // a clear in the same cycle as an event wins, and the event is lost
    assign clear = write & low_page & (slot == 4'(8 + i));
    assign sum = {1'b0, value} + {14'd0, error_step[i]};

    clock_gate u_error_gate (
      .clk         (clk),
      .enable      (clear | reset | (error_step[i] != 3'd0)),
      .test_enable (scan_en),
      .gated_clk   (error_clk)
    );

    always_ff @(posedge error_clk) begin
      if (reset | clear)
        value <= 16'd0;
      else if (sum[16])
        value <= 16'hFFFF;
      else
        value <= sum[15:0];
    end

    assign error_count[i] = value;
  end

  // read multiplexer
  logic [31:0] low_word;
  logic [31:0] read_word;

  always_comb begin
    case (slot)
      SLOT_ID:           low_word = ID_VALUE;
      SLOT_STATUS:       low_word = {24'd0, WAYS_LOG2, 1'b0, output_busy, engine_busy, segment_open};
      SLOT_CHARGE_LIMIT: low_word = {12'd0, charge_limit};
      SLOT_COUNT_LIMIT:  low_word = {20'd0, count_limit};
      SLOT_SEGMENTS_IN:  low_word = total[0];
      SLOT_SEGMENTS_OUT: low_word = total[1];
      SLOT_SHOTS_OUT:    low_word = total[2];
      4'h8:              low_word = {16'd0, error_count[0]};
      4'h9:              low_word = {16'd0, error_count[1]};
      4'hA:              low_word = {16'd0, error_count[2]};
      4'hB:              low_word = {16'd0, error_count[3]};
      4'hC:              low_word = {16'd0, error_count[4]};
      4'hD:              low_word = {16'd0, error_count[5]};
      4'hE:              low_word = {16'd0, error_count[6]};
      4'hF:              low_word = {16'd0, error_count[7]};
      default:           low_word = 32'd0;
    endcase
  end

  // sub-field reads wait for the table port
  logic table_read;
  logic table_finish;
  logic direct_start;
  logic direct_finish;

  assign table_read = read & table_page;
  assign table_finish = table_reg_read & table_reg_done;
  assign direct_start = access_valid & ~table_read;
  assign table_reg_key = access_addr[9:2];

  // Direct accesses take a second cycle: the selected word is held first, because the
  // address decode fans out to every register and one cycle left no margin at 960 MHz.
  logic        held_clk;
  logic [31:0] held_low;
  logic [7:0]  held_weight;
  logic        held_low_page;
  logic        held_weight_page;
  logic        held_write;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (direct_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_low <= low_word;
    held_weight <= weight_flat[8*dose_class +: 8];
    held_low_page <= low_page;
    held_weight_page <= weight_page;
    held_write <= access_we;
  end

  always_comb begin
    if (held_low_page)
      read_word = held_low;
    else if (held_weight_page)
      read_word = {24'd0, held_weight};
    else
      read_word = 32'd0;
  end

  logic rdata_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_reg_read <= 1'b0;
      direct_finish <= 1'b0;
      access_done <= 1'b0;
    end else begin
      if (table_read)
        table_reg_read <= 1'b1;
      else if (table_finish)
        table_reg_read <= 1'b0;

      direct_finish <= direct_start;
      access_done <= direct_finish | table_finish;
    end
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (direct_finish | table_finish),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // writes return zero, and entries of empty sub-fields read as zero
  always_ff @(posedge rdata_clk) begin
    if (table_finish)
      access_rdata <= dir_nonempty[table_reg_key] ? table_reg_data : 32'd0;
    else if (held_write)
      access_rdata <= 32'd0;
    else
      access_rdata <= read_word;
  end

endmodule
