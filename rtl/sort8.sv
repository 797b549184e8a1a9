module sort8 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         clip_valid,
  input  logic [1:0]   clip_kind,
  input  logic [63:0]  clip_data,
  output logic         clip_ready,
  output logic         seg_request,
  input  logic         seg_grant,
  output logic         fill_we,
  output logic [7:0]   fill_row,
  output logic [511:0] fill_data,
  output logic         fill_done,
  output logic [11:0]  fill_count,
  output logic [23:0]  fill_field,
  output logic         ev_segment_in,
  output logic         ev_dropped_shot,
  output logic         ev_overflow_segment
);

  localparam logic [1:0] KIND_SHOT = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // an entry is {invalid, record, index in group}. its compare tag
  // {invalid, key, index} is unique inside a group, which makes the network
  // stable and sorts missing records last.
  function automatic logic [543:0] exchange(input logic [543:0] entries, input integer low, input integer high);
    logic [67:0] low_entry;
    logic [67:0] high_entry;
    low_entry = entries[68*low +: 68];
    high_entry = entries[68*high +: 68];
    exchange = entries;
    if ({low_entry[67:59], low_entry[2:0]} > {high_entry[67:59], high_entry[2:0]}) begin
      exchange[68*low +: 68] = high_entry;
      exchange[68*high +: 68] = low_entry;
    end
  endfunction

  // segment state
  logic        segment_open;
  logic        draining;
  logic        overflowed;
  logic [11:0] shot_count;
  logic        take_start;
  logic        take_shot;
  logic        take_end;
  logic        keep_shot;
  logic        drop_shot;

  assign seg_request = clip_valid & (clip_kind == KIND_START) & !segment_open & !draining;
  assign clip_ready = segment_open | seg_grant;
  assign take_start = seg_grant & clip_valid;
  assign take_shot = segment_open & clip_valid & (clip_kind == KIND_SHOT);
  assign take_end = segment_open & clip_valid & (clip_kind == KIND_END);
  assign keep_shot = take_shot & !shot_count[11];
  assign drop_shot = take_shot & shot_count[11];

  always_ff @(posedge clk) begin
    if (reset) begin
      segment_open <= 1'b0;
      draining <= 1'b0;
      overflowed <= 1'b0;
      shot_count <= 12'd0;
    end else begin
      if (take_start) begin
        segment_open <= 1'b1;
      end else if (take_end) begin
        segment_open <= 1'b0;
      end
      if (take_end) begin
        draining <= 1'b1;
      end else if (fill_done) begin
        draining <= 1'b0;
      end
      if (take_start) begin
        overflowed <= 1'b0;
      end else if (drop_shot) begin
        overflowed <= 1'b1;
      end
      if (take_start) begin
        shot_count <= 12'd0;
      end else begin
        shot_count <= shot_count + 12'(keep_shot);
      end
    end
  end

  assign fill_count = shot_count;

  logic field_clk;

  clock_gate field_gate (
    .clk        (clk),
    .enable     (take_start),
    .test_enable(scan_en),
    .gated_clk  (field_clk)
  );

  always_ff @(posedge field_clk) begin
    fill_field <= clip_data[23:0];
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_segment_in <= 1'b0;
      ev_dropped_shot <= 1'b0;
      ev_overflow_segment <= 1'b0;
    end else begin
      ev_segment_in <= take_end;
      ev_dropped_shot <= drop_shot;
      ev_overflow_segment <= take_end & overflowed;
    end
  end

  // group collection
  logic [7:0][63:0] slot;
  logic [7:0]       slot_valid;
  logic [7:0]       slot_we;
  logic             launch;
  logic             close_group;

  genvar i;
  generate
    for (i = 0; i < 8; i++) begin : collect
      logic        slot_clk;
      logic [63:0] record;

      assign slot_we[i] = keep_shot & (shot_count[2:0] == 3'(i));

      clock_gate slot_gate (
        .clk        (clk),
        .enable     (slot_we[i]),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        record <= clip_data;
      end

      assign slot[i] = record;
    end
  endgenerate

  // a complete group stays in the collection for the launch cycle only. the
  // first shot of the next group may overwrite slot 0 on the launch edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 8'd0;
      launch <= 1'b0;
      close_group <= 1'b0;
    end else begin
      slot_valid <= slot_we | (slot_valid & {8{!launch}});
      launch <= (keep_shot & (shot_count[2:0] == 3'd7)) | (take_end & (shot_count[2:0] != 3'd0));
      close_group <= take_end;
    end
  end

  // network layers 1 and 2
  logic [7:0][67:0] layer_0;
  logic [7:0][67:0] layer_2;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      layer_0[k] = {!slot_valid[k], slot[k], 3'(k)};
    end
    layer_2 = layer_0;
    layer_2 = exchange(layer_2, 0, 1);
    layer_2 = exchange(layer_2, 2, 3);
    layer_2 = exchange(layer_2, 4, 5);
    layer_2 = exchange(layer_2, 6, 7);
    layer_2 = exchange(layer_2, 0, 2);
    layer_2 = exchange(layer_2, 1, 3);
    layer_2 = exchange(layer_2, 4, 6);
    layer_2 = exchange(layer_2, 5, 7);
  end

  logic [7:0][67:0] stage_1;
  logic             stage_1_valid;
  logic             stage_1_close;
  logic             stage_1_clk;

  clock_gate stage_1_gate (
    .clk        (clk),
    .enable     (launch),
    .test_enable(scan_en),
    .gated_clk  (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    stage_1 <= layer_2;
  end

  // network layers 3 and 4
  logic [7:0][67:0] layer_4;

  always_comb begin
    layer_4 = stage_1;
    layer_4 = exchange(layer_4, 1, 2);
    layer_4 = exchange(layer_4, 5, 6);
    layer_4 = exchange(layer_4, 0, 4);
    layer_4 = exchange(layer_4, 1, 5);
    layer_4 = exchange(layer_4, 2, 6);
    layer_4 = exchange(layer_4, 3, 7);
  end

  logic [7:0][67:0] stage_2;
  logic             stage_2_valid;
  logic             stage_2_close;
  logic             stage_2_clk;

  clock_gate stage_2_gate (
    .clk        (clk),
    .enable     (stage_1_valid),
    .test_enable(scan_en),
    .gated_clk  (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    stage_2 <= layer_4;
  end

  // network layers 5 and 6
  logic [7:0][67:0] layer_6;

  always_comb begin
    layer_6 = stage_2;
    layer_6 = exchange(layer_6, 2, 4);
    layer_6 = exchange(layer_6, 3, 5);
    layer_6 = exchange(layer_6, 1, 2);
    layer_6 = exchange(layer_6, 3, 4);
    layer_6 = exchange(layer_6, 5, 6);
  end

  // buffer write, record 2b in the low half of bank b
  logic fill_data_clk;
  logic stage_3_close;

  clock_gate fill_data_gate (
    .clk        (clk),
    .enable     (stage_2_valid),
    .test_enable(scan_en),
    .gated_clk  (fill_data_clk)
  );

  always_ff @(posedge fill_data_clk) begin
    for (int k = 0; k < 8; k++) begin
      fill_data[64*k +: 64] <= 64'(layer_6[k] >> 3);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_1_valid <= 1'b0;
      stage_1_close <= 1'b0;
      stage_2_valid <= 1'b0;
      stage_2_close <= 1'b0;
      fill_we <= 1'b0;
      stage_3_close <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      stage_1_valid <= launch;
      stage_1_close <= close_group;
      stage_2_valid <= stage_1_valid;
      stage_2_close <= stage_1_close;
      fill_we <= stage_2_valid;
      stage_3_close <= stage_2_close;
      fill_done <= stage_3_close;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | take_start) begin
      fill_row <= 8'd0;
    end else begin
      fill_row <= fill_row + 8'(fill_we);
    end
  end

endmodule
