module interleave_order (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         start,
  input  logic [255:0] nonempty,
  output logic         done,
  output logic [23:0]  class_start
);

  localparam logic [2:0] IDLE          = 3'd0;
  localparam logic [2:0] FORWARD       = 3'd1;
  localparam logic [2:0] FORWARD_END   = 3'd2;
  localparam logic [2:0] TRACE_START   = 3'd3;
  localparam logic [2:0] TRACE_SEEK    = 3'd4;
  localparam logic [2:0] BACKWARD      = 3'd5;
  localparam logic [2:0] BACKWARD_END  = 3'd6;
  localparam logic [2:0] FINISHED      = 3'd7;

  // class c holds the sub-fields with sx parity c[1]^c[0] and sy parity c[1];
  // index {sy[3:1], sx[3:1]} runs in raster order inside the class
  function automatic logic [7:0] key_of(input logic [1:0] cls, input logic [5:0] index);
    key_of = {index[5:3], cls[1], index[2:0], cls[1] ^ cls[0]};
  endfunction

  function automatic logic near(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] diff;
    diff = {1'b0, a} - {1'b0, b};
    near = (diff == 5'h00) | (diff == 5'h01) | (diff == 5'h1f);
  endfunction

  function automatic logic touch(input logic [7:0] a, input logic [7:0] b);
    touch = near(a[3:0], b[3:0]) & near(a[7:4], b[7:4]);
  endfunction

  // end lists: {class[1:0], over, valid[3:0], index x4}, newest entry in bits [5:0].
  // a sub-field is covered when every listed end touches it, which puts its cost one above
  // the previous class's minimum; more than four ends never all touch one sub-field
  function automatic logic covered(input logic [30:0] list, input logic [7:0] key);
    covered = list[24] & ~list[28];
    for (int j = 0; j < 4; j++) begin
      if (list[24 + j] & ~touch(key_of(list[30:29], list[6*j +: 6]), key)) begin
        covered = 1'b0;
      end
    end
  endfunction

  function automatic logic [28:0] push(input logic [28:0] list, input logic [5:0] index);
    push = {list[28] | list[27], list[26:24], 1'b1, list[17:0], index};
  endfunction

  logic [2:0] state;
  logic [1:0] cls;

  // scan pipeline
  logic       a_valid;
  logic [5:0] a_index;
  logic       b_valid;
  logic [5:0] b_index;
  logic       b_filled;
  logic       c_valid;
  logic [5:0] c_index;
  logic       c_filled;
  logic       c_covered;

  logic [92:0] stored_lists;
  logic [30:0] class_list;
  logic        scan_begin;
  logic        scan_drained;

  always_comb begin
    case (cls)
      2'd1: class_list = stored_lists[30:0];
      2'd2: class_list = stored_lists[61:31];
      2'd3: class_list = stored_lists[92:62];
      default: class_list = 31'd0;
    endcase
  end

  assign scan_drained = ~a_valid & ~b_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
      a_index <= 6'd0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      if (scan_begin) begin
        a_valid <= 1'b1;
        a_index <= 6'd0;
      end else if (a_valid) begin
        a_valid <= (a_index != 6'd63);
        a_index <= a_index + 6'd1;
      end
      b_valid <= a_valid;
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_index <= a_index;
    b_filled <= nonempty[key_of(cls, a_index)];
    c_index <= b_index;
    c_filled <= b_filled;
    c_covered <= covered(class_list, key_of(cls, b_index));
  end

  // forward collection
  logic        seen;
  logic [5:0]  first_index;
  logic        first_covered;
  logic [5:0]  prev_index;
  logic        zero_found;
  logic [5:0]  zero_index;
  logic [28:0] zero_list;
  logic [28:0] all_list;
  logic [28:0] zero_final;
  logic [28:0] end_list;

  logic forward_element;
  logic collect_clear;
  logic push_zero;
  logic push_all;

  assign forward_element = (state == FORWARD) & c_valid & c_filled;
  assign collect_clear = ((state == IDLE) & start) | (state == FORWARD_END);
  assign push_zero = forward_element & seen & ~c_covered;
  assign push_all = forward_element;

  // the first element's predecessor is the last one, known only at the end. when every
  // element is covered the minimum rises by one and every element becomes a possible end.
  assign zero_final = first_covered ? zero_list : push(zero_list, prev_index);
  assign end_list = zero_found ? zero_final : all_list;

  always_ff @(posedge clk) begin
    if (collect_clear) begin
      seen <= 1'b0;
      zero_found <= 1'b0;
    end else if (forward_element) begin
      seen <= 1'b1;
      prev_index <= c_index;
      if (~seen) begin
        first_index <= c_index;
        first_covered <= c_covered;
      end
      if (~c_covered & ~zero_found) begin
        zero_found <= 1'b1;
        zero_index <= c_index;
      end
    end
  end

  logic zero_list_clk;
  logic all_list_clk;

  clock_gate u_zero_list_gate (
    .clk         (clk),
    .enable      (collect_clear | push_zero),
    .test_enable (scan_en),
    .gated_clk   (zero_list_clk)
  );

  clock_gate u_all_list_gate (
    .clk         (clk),
    .enable      (collect_clear | push_all),
    .test_enable (scan_en),
    .gated_clk   (all_list_clk)
  );

  always_ff @(posedge zero_list_clk) begin
    zero_list <= collect_clear ? 29'd0 : push(zero_list, prev_index);
  end

  always_ff @(posedge all_list_clk) begin
    all_list <= collect_clear ? 29'd0 : push(all_list, c_index);
  end

  // end list of the latest filled class, copied to every later class
  logic class_done;
  assign class_done = (state == FORWARD_END) & seen;

  for (genvar j = 1; j < 4; j++) begin : list_store
    logic        store_clk;
    logic        store;
    logic [30:0] list;
    assign store = ((state == IDLE) & start) | (class_done & (cls < j));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      list <= (state == IDLE) ? 31'd0 : {cls, end_list};
    end

    assign stored_lists[31*(j-1) +: 31] = list;
  end

  // class summary
  logic [3:0] class_filled;
  logic [5:0] class_last [0:3];
  logic [3:0] class_raised;
  logic       any_filled;
  logic [1:0] last_filled;
  logic [5:0] final_index;
  logic       final_raised;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      class_filled <= 4'd0;
      any_filled <= 1'b0;
    end else if (class_done) begin
      class_filled[cls] <= 1'b1;
      class_last[cls] <= prev_index;
      class_raised[cls] <= ~zero_found;
      any_filled <= 1'b1;
      last_filled <= cls;
      final_index <= zero_found ? zero_index : first_index;
      final_raised <= ~zero_found;
    end
  end

  // backward trace
  logic [7:0] next_key;
  logic       next_raised;
  logic [5:0] pred_index;
  logic       found;
  logic [5:0] found_index;
  logic       found_covered;
  logic       trace_element;
  logic       element_raised;
  logic       element_touch;
  logic       element_match;
  logic       trace_begin;
  logic [1:0] lower_class;

  assign lower_class = cls - 2'd1;
  assign trace_begin = (state == TRACE_SEEK) & (cls != 2'd0) & class_filled[lower_class];
  assign trace_element = (state == BACKWARD) & c_valid & c_filled;
  assign element_raised = c_covered & ~class_raised[cls];
  assign element_touch = touch(key_of(cls, pred_index), next_key);
  // first start whose cost plus the boundary touch equals the cost of the next class's start
  assign element_match = next_raised ? (~element_raised | ~element_touch) : (~element_raised & ~element_touch);

  always_ff @(posedge clk) begin
    if (trace_begin) begin
      pred_index <= class_last[lower_class];
      found <= 1'b0;
    end else if (trace_element) begin
      pred_index <= c_index;
      if (element_match & ~found) begin
        found <= 1'b1;
        found_index <= c_index;
        found_covered <= c_covered;
      end
    end
  end

  logic next_clk;
  logic next_load;
  logic [8:0] next_value;

  assign next_load = ((state == TRACE_START) & any_filled) | (state == BACKWARD_END);
  assign next_value = (state == TRACE_START) ? {key_of(last_filled, final_index), final_raised}
                                              : {key_of(cls, found_index), found_covered};

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    {next_key, next_raised} <= next_value;
  end

  // one register per class start. a write at a variable part-select offset is read by
  // Yosys as a select from a negative offset, which Verilator simulates wrongly.
  logic [1:0] start_class;
  logic [5:0] start_index;

  assign start_class = (state == TRACE_START) ? last_filled : cls;
  assign start_index = (state == TRACE_START) ? final_index : found_index;

  for (genvar j = 0; j < 4; j++) begin : start_store
    logic [5:0] index;

    always_ff @(posedge clk) begin
      if (next_load & (start_class == 2'(j))) begin
        index <= start_index;
      end
    end

    assign class_start[6*j +: 6] = index;
  end

  // sequence
  assign scan_begin = ((state == IDLE) & start) | ((state == FORWARD_END) & (cls != 2'd3)) | trace_begin;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      cls <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= FORWARD;
            cls <= 2'd0;
          end
        end
        FORWARD: begin
          if (scan_drained) begin
            state <= FORWARD_END;
          end
        end
        FORWARD_END: begin
          if (cls == 2'd3) begin
            state <= TRACE_START;
          end else begin
            state <= FORWARD;
            cls <= cls + 2'd1;
          end
        end
        TRACE_START: begin
          state <= any_filled ? TRACE_SEEK : FINISHED;
          cls <= last_filled;
        end
        TRACE_SEEK: begin
          if (cls == 2'd0) begin
            state <= FINISHED;
          end else begin
            cls <= lower_class;
            if (class_filled[lower_class]) begin
              state <= BACKWARD;
            end
          end
        end
        BACKWARD: begin
          if (scan_drained) begin
            state <= BACKWARD_END;
          end
        end
        BACKWARD_END: begin
          state <= TRACE_SEEK;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign done = (state == FINISHED);

endmodule
