module clipper (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         clip_valid,
  input  logic         clip_ready,
  output logic [1:0]   clip_kind,
  output logic [63:0]  clip_data,

  output logic         segment_open,
  output logic         err_format,
  output logic         err_triangle,
  output logic [2:0]   err_clipped
);

  localparam logic [1:0] KIND_FIGURE = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  localparam logic [1:0] BEAT_SHOT = 2'd0;
  localparam logic [1:0] BEAT_START = 2'd1;
  localparam logic [1:0] BEAT_END = 2'd2;

  // record fields
  logic [1:0]  kind;
  logic [2:0]  shape;
  logic [4:0]  dose;
  logic [19:0] x;
  logic [19:0] y;
  logic [11:0] width;
  logic [11:0] height;

  assign kind = in_data[127:126];
  assign shape = in_data[125:123];
  assign dose = in_data[122:118];
  assign x = in_data[117:98];
  assign y = in_data[97:78];
  assign width = in_data[77:66];
  assign height = in_data[65:54];

  // flow control, from the output back to the input
  logic       s1_valid;
  logic [5:0] s2_pending;
  logic [5:0] s2_first;
  logic       s2_empty;
  logic       s2_last_beat;
  logic       out_free;
  logic       out_load;
  logic       s2_free;
  logic       s1_advance;
  logic       s1_load;

  // pending beats in output order: end, start, then the four pieces
  assign s2_first = s2_pending & ~(s2_pending - 6'd1);
  assign s2_empty = (s2_pending == 6'd0);
  assign s2_last_beat = (s2_pending == s2_first);

  assign out_free = ~clip_valid | clip_ready;
  assign out_load = out_free & ~s2_empty;
  assign s2_free = s2_empty | (out_free & s2_last_beat);
  assign s1_advance = s1_valid & s2_free;
  assign in_ready = ~s1_valid | s2_free;
  assign s1_load = in_valid & in_ready;

  // stage 1: classify against the segment state, add offsets to sizes
  logic open;
  logic bad_figure;
  logic is_figure;
  logic is_header;
  logic is_end;
  logic format_error;

  assign is_figure = (kind == KIND_FIGURE);
  assign is_header = (kind == KIND_HEADER);
  assign is_end = (kind == KIND_END);
  assign bad_figure = (shape > 3'd4) | (width == 12'd0) | (height == 12'd0);
  assign format_error = ~is_figure & ~is_header & ~is_end
                      | is_figure & (~open | bad_figure)
                      | is_header & open
                      | is_end & ~open;

  logic s1_figure;
  logic s1_start;
  logic s1_end;
  logic s1_format;

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      s1_valid <= 1'b0;
    end else begin
      if (s1_load & is_header)
        open <= 1'b1;
      else if (s1_load & is_end)
        open <= 1'b0;

      if (s1_load)
        s1_valid <= 1'b1;
      else if (s1_advance)
        s1_valid <= 1'b0;
    end
  end

  assign segment_open = open;

  logic        s1_clk;
  logic [2:0]  s1_shape;
  logic [4:0]  s1_dose;
  logic [7:0]  s1_x_index;
  logic [7:0]  s1_y_index;
  logic [11:0] s1_x_offset;
  logic [11:0] s1_y_offset;
  logic [11:0] s1_width;
  logic [11:0] s1_height;
  logic [12:0] s1_x_reach;
  logic [12:0] s1_y_reach;

  clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  // a header carries its main-field index in the offset fields
  always_ff @(posedge s1_clk) begin
    s1_figure <= is_figure & open & ~bad_figure;
    s1_start <= is_header;
    s1_end <= is_header & open | is_end & open;
    s1_format <= format_error;
    s1_shape <= shape;
    s1_dose <= dose;
    s1_x_index <= x[19:12];
    s1_y_index <= y[19:12];
    s1_x_offset <= is_header ? in_data[23:12] : x[11:0];
    s1_y_offset <= is_header ? in_data[11:0] : y[11:0];
    s1_width <= width;
    s1_height <= height;
    s1_x_reach <= {1'b0, x[11:0]} + {1'b0, width};
    s1_y_reach <= {1'b0, y[11:0]} + {1'b0, height};
  end

  // stage 2: pieces per axis, main-field test, beat list
  logic        x_split;
  logic        y_split;
  logic [3:0]  x_index_high;
  logic [3:0]  y_index_high;
  logic        x_inside_low;
  logic        x_inside_high;
  logic        y_inside_low;
  logic        y_inside_high;
  logic [11:0] x_width_low;
  logic [11:0] y_height_low;
  logic [3:0]  piece_exists;
  logic [3:0]  piece_inside;
  logic [3:0]  piece_keep;
  logic [3:0]  piece_clipped;
  logic        rectangle;
  logic        triangle_error;
  logic [2:0]  clipped_count;

  // a piece crosses an edge when offset + size exceeds one sub-field
  assign x_split = s1_x_reach[12] & (s1_x_reach[11:0] != 12'd0);
  assign y_split = s1_y_reach[12] & (s1_y_reach[11:0] != 12'd0);

  assign x_index_high = s1_x_index[3:0] + 4'd1;
  assign y_index_high = s1_y_index[3:0] + 4'd1;

  // index + 1 lies in 0..15 when the index is -1 or 0..14
  assign x_inside_low = (s1_x_index[7:4] == 4'd0);
  assign y_inside_low = (s1_y_index[7:4] == 4'd0);
  assign x_inside_high = (s1_x_index == 8'hff) | x_inside_low & (s1_x_index[3:0] != 4'hf);
  assign y_inside_high = (s1_y_index == 8'hff) | y_inside_low & (s1_y_index[3:0] != 4'hf);

  assign x_width_low = x_split ? 12'd0 - s1_x_offset : s1_width;
  assign y_height_low = y_split ? 12'd0 - s1_y_offset : s1_height;

  // order: low y low x, low y high x, high y low x, high y high x
  assign piece_exists = {x_split & y_split, y_split, x_split, 1'b1};
  assign piece_inside = {x_inside_high & y_inside_high,
                         x_inside_low & y_inside_high,
                         x_inside_high & y_inside_low,
                         x_inside_low & y_inside_low};

  assign rectangle = (s1_shape == 3'd0);
  assign triangle_error = s1_figure & ~rectangle & (x_split | y_split);
  assign piece_keep = s1_figure & ~triangle_error ? piece_exists & piece_inside : 4'd0;
  assign piece_clipped = s1_figure & ~triangle_error ? piece_exists & ~piece_inside : 4'd0;
  assign clipped_count = {2'd0, piece_clipped[0]}
                       + {2'd0, piece_clipped[1]}
                       + {2'd0, piece_clipped[2]}
                       + {2'd0, piece_clipped[3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_pending <= 6'd0;
      err_format <= 1'b0;
      err_triangle <= 1'b0;
      err_clipped <= 3'd0;
    end else begin
      if (s1_advance)
        s2_pending <= {piece_keep, s1_start, s1_end};
      else if (out_load)
        s2_pending <= s2_pending & ~s2_first;

      err_format <= s1_advance & s1_format;
      err_triangle <= s1_advance & triangle_error;
      err_clipped <= s1_advance ? clipped_count : 3'd0;
    end
  end

  logic        s2_clk;
  logic [2:0]  s2_shape;
  logic [4:0]  s2_dose;
  logic [3:0]  s2_sx_low;
  logic [3:0]  s2_sx_high;
  logic [3:0]  s2_sy_low;
  logic [3:0]  s2_sy_high;
  logic [11:0] s2_x_offset;
  logic [11:0] s2_y_offset;
  logic [11:0] s2_width_low;
  logic [11:0] s2_width_high;
  logic [11:0] s2_height_low;
  logic [11:0] s2_height_high;

  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_advance),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_shape <= s1_shape;
    s2_dose <= s1_dose;
    s2_sx_low <= s1_x_index[3:0];
    s2_sx_high <= x_index_high;
    s2_sy_low <= s1_y_index[3:0];
    s2_sy_high <= y_index_high;
    s2_x_offset <= s1_x_offset;
    s2_y_offset <= s1_y_offset;
    s2_width_low <= x_width_low;
    s2_width_high <= s1_x_reach[11:0];
    s2_height_low <= y_height_low;
    s2_height_high <= s1_y_reach[11:0];
  end

  // stage 3: one beat per cycle into the output register
  logic        x_high;
  logic        y_high;
  logic [1:0]  beat_kind;
  logic [63:0] beat_data;
  logic [63:0] shot;

  assign x_high = s2_first[3] | s2_first[5];
  assign y_high = s2_first[4] | s2_first[5];

  assign shot = {y_high ? s2_sy_high : s2_sy_low,
                 x_high ? s2_sx_high : s2_sx_low,
                 s2_shape,
                 s2_dose,
                 x_high ? 12'd0 : s2_x_offset,
                 y_high ? 12'd0 : s2_y_offset,
                 x_high ? s2_width_high : s2_width_low,
                 y_high ? s2_height_high : s2_height_low};

  always_comb begin
    if (s2_first[0]) begin
      beat_kind = BEAT_END;
      beat_data = 64'd0;
    end else if (s2_first[1]) begin
      beat_kind = BEAT_START;
      beat_data = {40'd0, s2_x_offset, s2_y_offset};
    end else begin
      beat_kind = BEAT_SHOT;
      beat_data = shot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      clip_valid <= 1'b0;
    else if (out_free)
      clip_valid <= ~s2_empty;
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    clip_kind <= beat_kind;
    clip_data <= beat_data;
  end

endmodule
