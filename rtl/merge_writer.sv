module merge_writer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         pass_start,
  input  logic         pass_last,
  input  logic [11:0]  pass_count,
  input  logic         root_valid,
  input  logic         root_end,
  input  logic [63:0]  root_data,
  output logic         root_ready,
  output logic         write_we,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_row,
  output logic [127:0] write_data,
  output logic         pass_done,
  input  logic [255:0] weight_flat,
  input  logic [19:0]  charge_limit,
  input  logic [11:0]  count_limit,
  output logic         table_we,
  output logic [7:0]   table_key,
  output logic [31:0]  table_data,
  output logic         dir_clear,
  output logic         dir_we,
  output logic [7:0]   dir_key,
  output logic [10:0]  dir_first,
  output logic         ev_saturated,
  output logic         ev_charge_over,
  output logic         ev_count_over
);

  // the writer never stalls the tree
  assign root_ready = 1'b1;

  logic take_record;
  logic take_end;
  logic last_record;
  logic final_end;

  // pass counters
  logic        last_pass;
  logic [11:0] remaining;
  logic [10:0] record_index;
  logic        counter_clk;

  assign take_record = root_valid & !root_end;
  assign take_end = root_valid & root_end;
  assign last_record = remaining == 12'd1;
  assign final_end = take_end & (remaining == 12'd0);

  clock_gate counter_gate (
    .clk        (clk),
    .enable     (pass_start | take_record),
    .test_enable(scan_en),
    .gated_clk  (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (pass_start) begin
      remaining <= pass_count;
      record_index <= 11'd0;
    end else begin
      remaining <= remaining - 12'd1;
      record_index <= record_index + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_pass <= 1'b0;
    end else if (pass_start) begin
      last_pass <= pass_last;
    end
  end

  // word packing, record i in word i/2, even records in the low half
  logic        low_clk;
  logic        high_clk;
  logic [63:0] low_record;
  logic [63:0] high_record;
  logic [9:0]  write_word;

  clock_gate low_gate (
    .clk        (clk),
    .enable     (take_record & !record_index[0]),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  clock_gate high_gate (
    .clk        (clk),
    .enable     (take_record & record_index[0]),
    .test_enable(scan_en),
    .gated_clk  (high_clk)
  );

  always_ff @(posedge low_clk) begin
    low_record <= root_data;
  end

  always_ff @(posedge high_clk) begin
    high_record <= root_data;
  end

  assign write_data = {high_record, low_record};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_we <= 1'b0;
    end else begin
      write_we <= take_record & (record_index[0] | last_record);
    end
  end

  always_ff @(posedge clk) begin
    if (reset | pass_start) begin
      write_word <= 10'd0;
    end else begin
      write_word <= write_word + 10'(write_we);
    end
  end

  assign write_bank = write_word[1:0];
  assign write_row = write_word[9:2];

  // working set for the last pass
  logic [31:0][7:0] weight_work;
  logic [19:0]      charge_limit_work;
  logic [11:0]      count_limit_work;
  logic             working_clk;

  clock_gate working_gate (
    .clk        (clk),
    .enable     (pass_start & pass_last),
    .test_enable(scan_en),
    .gated_clk  (working_clk)
  );

  always_ff @(posedge working_clk) begin
    weight_work <= weight_flat;
    charge_limit_work <= charge_limit;
    count_limit_work <= count_limit;
  end

  // charge stage 0, record fields and weight
  logic        account;
  logic        a0_valid;
  logic [7:0]  a0_key;
  logic        a0_triangle;
  logic [11:0] a0_width;
  logic [11:0] a0_height;
  logic [7:0]  a0_weight;
  logic        a0_first;
  logic [10:0] a0_index;
  logic        a0_clk;

  assign account = take_record & last_pass;

  clock_gate a0_gate (
    .clk        (clk),
    .enable     (account),
    .test_enable(scan_en),
    .gated_clk  (a0_clk)
  );

  // a0_key still holds the previous record's key
  always_ff @(posedge a0_clk) begin
    a0_key <= root_data[63:56];
    a0_triangle <= root_data[55:53] != 3'd0;
    a0_width <= root_data[23:12];
    a0_height <= root_data[11:0];
    a0_weight <= weight_work[root_data[52:48]];
    a0_first <= (record_index == 11'd0) | (root_data[63:56] != a0_key);
    a0_index <= record_index;
  end

  // the products are kept in carry-save form, with at most one carry-propagate
  // adder per stage, because a multiplier mapped as a whole is too deep for
  // one cycle.
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    compress[31:0] = a ^ b ^ c;
    compress[63:32] = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
  endfunction

  // charge stage 1, width times weight in carry-save form
  logic [7:0][31:0] weight_row;
  logic [63:0]      weight_1a;
  logic [63:0]      weight_1b;
  logic [63:0]      weight_2a;
  logic [63:0]      weight_2b;
  logic [63:0]      weight_3;
  logic [63:0]      weight_4;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      weight_row[k] = a0_weight[k] ? (32'(a0_width) << k) : 32'd0;
    end
  end

  assign weight_1a = compress(weight_row[0], weight_row[1], weight_row[2]);
  assign weight_1b = compress(weight_row[3], weight_row[4], weight_row[5]);
  assign weight_2a = compress(weight_1a[31:0], weight_1a[63:32], weight_1b[31:0]);
  assign weight_2b = compress(weight_1b[63:32], weight_row[6], weight_row[7]);
  assign weight_3 = compress(weight_2a[31:0], weight_2a[63:32], weight_2b[31:0]);
  assign weight_4 = compress(weight_3[31:0], weight_3[63:32], weight_2b[63:32]);

  logic        a1_valid;
  logic [19:0] a1_sum;
  logic [19:0] a1_carry;
  logic [11:0] a1_height;
  logic        a1_triangle;
  logic [7:0]  a1_key;
  logic        a1_first;
  logic [10:0] a1_index;
  logic        a1_clk;

  clock_gate a1_gate (
    .clk        (clk),
    .enable     (a0_valid),
    .test_enable(scan_en),
    .gated_clk  (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_sum <= weight_4[19:0];
    a1_carry <= weight_4[51:32];
    a1_height <= a0_height;
    a1_triangle <= a0_triangle;
    a1_key <= a0_key;
    a1_first <= a0_first;
    a1_index <= a0_index;
  end

  // charge stage 2, width times weight
  logic        a2_valid;
  logic [19:0] a2_product;
  logic [11:0] a2_height;
  logic        a2_triangle;
  logic [7:0]  a2_key;
  logic        a2_first;
  logic [10:0] a2_index;
  logic        a2_clk;

  clock_gate a2_gate (
    .clk        (clk),
    .enable     (a1_valid),
    .test_enable(scan_en),
    .gated_clk  (a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_product <= a1_sum + a1_carry;
    a2_height <= a1_height;
    a2_triangle <= a1_triangle;
    a2_key <= a1_key;
    a2_first <= a1_first;
    a2_index <= a1_index;
  end

  // charge stage 3, times height in carry-save form
  logic [11:0][31:0] height_row;
  logic [63:0]       height_1a;
  logic [63:0]       height_1b;
  logic [63:0]       height_1c;
  logic [63:0]       height_1d;
  logic [63:0]       height_2a;
  logic [63:0]       height_2b;
  logic [63:0]       height_3a;
  logic [63:0]       height_3b;
  logic [63:0]       height_4;
  logic [63:0]       height_5;

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      height_row[k] = a2_height[k] ? (32'(a2_product) << k) : 32'd0;
    end
  end

  assign height_1a = compress(height_row[0], height_row[1], height_row[2]);
  assign height_1b = compress(height_row[3], height_row[4], height_row[5]);
  assign height_1c = compress(height_row[6], height_row[7], height_row[8]);
  assign height_1d = compress(height_row[9], height_row[10], height_row[11]);
  assign height_2a = compress(height_1a[31:0], height_1a[63:32], height_1b[31:0]);
  assign height_2b = compress(height_1b[63:32], height_1c[31:0], height_1c[63:32]);
  assign height_3a = compress(height_2a[31:0], height_2a[63:32], height_2b[31:0]);
  assign height_3b = compress(height_2b[63:32], height_1d[31:0], height_1d[63:32]);
  assign height_4 = compress(height_3a[31:0], height_3a[63:32], height_3b[31:0]);
  assign height_5 = compress(height_4[31:0], height_4[63:32], height_3b[63:32]);

  logic        a3_valid;
  logic [31:0] a3_sum;
  logic [31:0] a3_carry;
  logic        a3_triangle;
  logic [7:0]  a3_key;
  logic        a3_first;
  logic [10:0] a3_index;
  logic        a3_clk;

  clock_gate a3_gate (
    .clk        (clk),
    .enable     (a2_valid),
    .test_enable(scan_en),
    .gated_clk  (a3_clk)
  );

  always_ff @(posedge a3_clk) begin
    a3_sum <= height_5[31:0];
    a3_carry <= height_5[63:32];
    a3_triangle <= a2_triangle;
    a3_key <= a2_key;
    a3_first <= a2_first;
    a3_index <= a2_index;
  end

  // charge stage 4, product scaled, halved for triangles
  logic [31:0] a3_product;
  logic        a4_valid;
  logic [19:0] a4_charge;
  logic [7:0]  a4_key;
  logic        a4_first;
  logic [10:0] a4_index;
  logic        a4_clk;

  assign a3_product = a3_sum + a3_carry;

  clock_gate a4_gate (
    .clk        (clk),
    .enable     (a3_valid),
    .test_enable(scan_en),
    .gated_clk  (a4_clk)
  );

  always_ff @(posedge a4_clk) begin
    a4_charge <= a3_triangle ? {1'b0, a3_product[31:13]} : a3_product[31:12];
    a4_key <= a3_key;
    a4_first <= a3_first;
    a4_index <= a3_index;
  end

  // valid and pass end flags
  logic done_0;
  logic done_1;
  logic done_2;
  logic done_3;
  logic done_4;

  always_ff @(posedge clk) begin
    if (reset) begin
      a0_valid <= 1'b0;
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      a4_valid <= 1'b0;
      done_0 <= 1'b0;
      done_1 <= 1'b0;
      done_2 <= 1'b0;
      done_3 <= 1'b0;
      done_4 <= 1'b0;
      pass_done <= 1'b0;
      dir_clear <= 1'b0;
    end else begin
      a0_valid <= account;
      a1_valid <= a0_valid;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      a4_valid <= a3_valid;
      done_0 <= (pass_start & (pass_count == 12'd0)) | final_end;
      done_1 <= done_0;
      done_2 <= done_1;
      done_3 <= done_2;
      done_4 <= done_3;
      pass_done <= done_4;
      dir_clear <= pass_start & pass_last;
    end
  end

  // sub-field accumulation
  logic        subfield_open;
  logic [7:0]  open_key;
  logic [10:0] open_first;
  logic [11:0] open_count;
  logic [19:0] open_charge;
  logic        open_saturated;
  logic [20:0] charge_sum;
  logic        overflow;
  logic        close;
  logic        open_clk;
  logic        start_clk;

  assign charge_sum = {1'b0, open_charge} + {1'b0, a4_charge};
  assign overflow = charge_sum[20];
  assign close = subfield_open & ((a4_valid & a4_first) | done_4);

  clock_gate open_gate (
    .clk        (clk),
    .enable     (a4_valid),
    .test_enable(scan_en),
    .gated_clk  (open_clk)
  );

  clock_gate start_gate (
    .clk        (clk),
    .enable     (a4_valid & a4_first),
    .test_enable(scan_en),
    .gated_clk  (start_clk)
  );

  always_ff @(posedge start_clk) begin
    open_key <= a4_key;
    open_first <= a4_index;
  end

  always_ff @(posedge open_clk) begin
    if (a4_first) begin
      open_count <= 12'd1;
      open_charge <= a4_charge;
    end else begin
      open_count <= open_count + 12'd1;
      open_charge <= overflow ? 20'hFFFFF : charge_sum[19:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      subfield_open <= 1'b0;
      open_saturated <= 1'b0;
      ev_saturated <= 1'b0;
    end else begin
      if (a4_valid) begin
        subfield_open <= 1'b1;
      end else if (done_4) begin
        subfield_open <= 1'b0;
      end
      if (a4_valid) begin
        open_saturated <= !a4_first & (open_saturated | overflow);
      end
      ev_saturated <= a4_valid & !a4_first & overflow & !open_saturated;
    end
  end

  // table and directory entry at sub-field close
  logic entry_clk;

  clock_gate entry_gate (
    .clk        (clk),
    .enable     (close),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    table_key <= open_key;
    table_data <= {open_count, open_charge};
    dir_first <= open_first;
  end

  assign dir_key = table_key;
  assign dir_we = table_we;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_we <= 1'b0;
      ev_charge_over <= 1'b0;
      ev_count_over <= 1'b0;
    end else begin
      table_we <= close;
      ev_charge_over <= close & (open_charge > charge_limit_work);
      ev_count_over <= close & (open_count > count_limit_work);
    end
  end

endmodule
