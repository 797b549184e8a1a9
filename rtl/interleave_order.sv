module interleave_order (
  input  logic         clk,
  input  logic         reset,

  input  logic         start,
  input  logic [255:0] nonempty,
  output logic         done,
  output logic [2:0]   pass_count,
  output logic [7:0]   pass_class,
  output logic [23:0]  pass_first,
  output logic [23:0]  pass_last
);

  localparam logic [2:0] IDLE         = 3'd0;
  localparam logic [2:0] COLLECT      = 3'd1;
  localparam logic [2:0] ORDER        = 3'd2;
  localparam logic [2:0] STAGE        = 3'd3;
  localparam logic [2:0] SELECT_FIRST = 3'd4;
  localparam logic [2:0] SELECT_LAST  = 3'd5;
  localparam logic [2:0] FINISHED     = 3'd6;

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

  // the 24 orders of the four classes, ascending as sequences; the first pass in bits [1:0]
  function automatic logic [7:0] permutation(input logic [4:0] number);
    case (number)
      5'd0: permutation = 8'he4;
      5'd1: permutation = 8'hb4;
      5'd2: permutation = 8'hd8;
      5'd3: permutation = 8'h78;
      5'd4: permutation = 8'h9c;
      5'd5: permutation = 8'h6c;
      5'd6: permutation = 8'he1;
      5'd7: permutation = 8'hb1;
      5'd8: permutation = 8'hc9;
      5'd9: permutation = 8'h39;
      5'd10: permutation = 8'h8d;
      5'd11: permutation = 8'h2d;
      5'd12: permutation = 8'hd2;
      5'd13: permutation = 8'h72;
      5'd14: permutation = 8'hc6;
      5'd15: permutation = 8'h36;
      5'd16: permutation = 8'h4e;
      5'd17: permutation = 8'h1e;
      5'd18: permutation = 8'h93;
      5'd19: permutation = 8'h63;
      5'd20: permutation = 8'h87;
      5'd21: permutation = 8'h27;
      5'd22: permutation = 8'h4b;
      5'd23: permutation = 8'h1b;
      default: permutation = 8'h1b;
    endcase
  endfunction

  logic [2:0] state;
  logic [4:0] number;
  logic [7:0] order;
  logic [7:0] previous_key;

  // directory scan: per class the member count (saturating at 7), and the six lowest and the
  // six highest member indices. A sub-field touches at most four of another class, so these
  // decide the order.
  logic       scan_valid;
  logic [5:0] scan_index;
  logic       fill_valid;
  logic [5:0] fill_index;
  logic [3:0] fill_bit;

  logic [2:0]  count   [0:3];
  logic [35:0] lowest  [0:3];
  logic [35:0] highest [0:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      if ((state == IDLE) & start) begin
        scan_valid <= 1'b1;
      end else if (scan_index == 6'd63) begin
        scan_valid <= 1'b0;
      end
      fill_valid <= scan_valid;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & start) begin
      scan_index <= 6'd0;
    end else if (scan_valid) begin
      scan_index <= scan_index + 6'd1;
    end
    fill_index <= scan_index;
    for (int c = 0; c < 4; c++) begin
      fill_bit[c] <= nonempty[key_of(2'(c), scan_index)];
    end
  end

  for (genvar c = 0; c < 4; c++) begin : class_list
    logic add;
    assign add = fill_valid & fill_bit[c];

    always_ff @(posedge clk) begin
      if ((state == IDLE) & start) begin
        count[c] <= 3'd0;
      end else if (add & (count[c] != 3'd7)) begin
        count[c] <= count[c] + 3'd1;
      end
    end

    for (genvar j = 0; j < 6; j++) begin : entry
      always_ff @(posedge clk) begin
        if (add & (count[c] == 3'(j))) begin
          lowest[c][6*j +: 6] <= fill_index;
        end
        if (add) begin
          highest[c][6*j +: 6] <= (j == 0) ? fill_index : highest[c][6*((j == 0) ? 0 : j - 1) +: 6];
        end
      end
    end
  end

  // classes and permitted orders
  logic [3:0] filled;
  logic [2:0] filled_count;
  logic       alternation;

  for (genvar c = 0; c < 4; c++) begin : class_filled
    assign filled[c] = (count[c] != 3'd0);
  end

  assign filled_count = 3'(filled[0]) + 3'(filled[1]) + 3'(filled[2]) + 3'(filled[3]);
  // C0 and C2 share a colour, as do C1 and C3
  assign alternation = ~((filled[0] & filled[2] & ~filled[1] & ~filled[3]) |
                         (filled[1] & filled[3] & ~filled[0] & ~filled[2]));

  // a permutation stands for the class order of its non-empty classes when those come first
  // and the empty ones follow in ascending order
  logic [7:0] candidate;
  logic       permitted;

  assign candidate = order;

  always_comb begin
    permitted = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if ((3'(i) < filled_count) != filled[candidate[2*i +: 2]]) permitted = 1'b0;
    end
    for (int i = 0; i < 3; i++) begin
      if ((3'(i) >= filled_count) & (candidate[2*i +: 2] > candidate[2*i + 2 +: 2])) permitted = 1'b0;
      if ((3'(i + 1) < filled_count) & alternation & (candidate[2*i] == candidate[2*i + 2])) permitted = 1'b0;
    end
  end

  // backward stage of one pass: the costs from its last sub-field on take the values s and s+1.
  // a member is raised (cost s+1) when it touches every start of the next pass that keeps that
  // pass's least cost. Only a set of at most four such starts can raise a member. The pass's
  // starts that keep its least cost are all its members except the single unraised one, when
  // there is exactly one and the class has more members.
  //
  // one touch unit compares six members of a pass with one sub-field per cycle: the starts of
  // the next pass in turn during a stage and while the last sub-field is chosen, and the
  // previous pass's last sub-field while the first is chosen.
  logic       tracing;
  logic [1:0] stage;
  logic [1:0] stage_class;
  logic [1:0] next_class;
  logic [1:0] next_cost;
  logic [5:0] raised;
  logic [5:0] remaining;
  logic [2:0] probe;
  logic [7:0] probe_key;
  logic [35:0] members;
  logic [5:0] touching;
  logic       scanning;

  assign order = permutation(number);
  assign stage_class = order[2*stage +: 2];
  assign next_class = order[2*(stage + 2'd1) +: 2];
  assign members = (state == SELECT_LAST) ? highest[stage_class] : lowest[stage_class];
  assign scanning = (remaining != 6'd0);

  always_comb begin
    probe = 3'd0;
    for (int t = 5; t >= 0; t--) begin
      if (remaining[t]) probe = 3'(t);
    end
  end

  assign probe_key = (state == SELECT_FIRST) ? previous_key : key_of(next_class, lowest[next_class][6*probe +: 6]);

  for (genvar j = 0; j < 6; j++) begin : touch_unit
    assign touching[j] = touch(key_of(stage_class, members[6*j +: 6]), probe_key);
  end

  // stage result
  logic [5:0] stage_valid;
  logic [2:0] unraised_count;
  logic [2:0] unique_index;
  logic       all_raised;
  logic       unique_start;
  logic [1:0] stage_cost;
  logic [5:0] stage_mask;
  logic [2:0] stage_size;
  logic [5:0] following_valid;

  always_comb begin
    unraised_count = 3'd0;
    unique_index = 3'd0;
    for (int j = 0; j < 6; j++) begin
      stage_valid[j] = (3'(j) < count[stage_class]);
      following_valid[j] = (3'(j) < count[order[2*(stage - 2'd1) +: 2]]);
      if (stage_valid[j] & ~raised[j]) begin
        unraised_count = unraised_count + 3'd1;
        unique_index = 3'(j);
      end
    end
    all_raised = (unraised_count == 3'd0);
    unique_start = ~all_raised & (unraised_count == 3'd1) & (count[stage_class] != 3'd1);
    stage_cost = next_cost + 2'(all_raised);
    stage_mask = stage_valid & ~(unique_start ? 6'(1 << unique_index) : 6'd0);
    stage_size = count[stage_class] - 3'(unique_start);
  end

  // best class order, and per pass of it
  logic       permitted_order;
  logic       stage_done;
  logic       order_done;
  logic       better;
  logic [1:0] best_cost;
  logic [4:0] best_number;
  logic       best_found;
  logic [1:0] pass_cost   [0:3];
  logic [3:0] pass_all_raised;
  logic [3:0] pass_unique;
  logic [2:0] pass_unique_index [0:3];
  logic [5:0] pass_mask   [0:3];
  logic [2:0] pass_size   [0:3];

  assign permitted_order = permitted;
  assign stage_done = (state == STAGE) & ~scanning;
  assign order_done = stage_done & (stage == 2'd0);
  assign better = order_done & ~tracing & (~best_found | (stage_cost < best_cost));

  always_ff @(posedge clk) begin
    if (state == COLLECT) begin
      best_found <= 1'b0;
      best_cost <= 2'd3;
      best_number <= 5'd0;
    end else if (better) begin
      best_found <= 1'b1;
      best_cost <= stage_cost;
      best_number <= number;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : pass_store
    always_ff @(posedge clk) begin
      if (stage_done & tracing & (stage == 2'(k))) begin
        pass_cost[k] <= stage_cost;
        pass_all_raised[k] <= all_raised;
        pass_unique[k] <= unique_start;
        pass_unique_index[k] <= unique_index;
        pass_mask[k] <= stage_mask;
        pass_size[k] <= stage_size;
      end
    end
  end

  // forward choice: the lowest first and then the highest last sub-field that keep the least
  // total, with the touches spent so far
  logic [1:0] spent;
  logic [1:0] need;
  logic [5:0] first_ok;
  logic [5:0] last_ok;
  logic [2:0] first_pick;
  logic [2:0] last_pick;
  logic [5:0] chosen_first;
  logic [5:0] first_index [0:3];
  logic [5:0] last_index  [0:3];
  logic [5:0] touched;
  logic       final_pass;
  logic       check_last;

  assign final_pass = (stage == 2'(filled_count - 3'd1));
  assign need = best_cost - spent - pass_cost[stage];
  assign touched = (stage != 2'd0) ? touching : 6'd0;
  assign check_last = ~final_pass & ~pass_all_raised[stage] & (pass_size[stage + 2'd1] <= 3'd4);

  always_comb begin
    first_pick = 3'd0;
    last_pick = 3'd0;
    for (int j = 5; j >= 0; j--) begin
      logic barred;
      barred = pass_unique[stage] & (pass_unique_index[stage] == 3'(j));
      first_ok[j] = stage_valid[j] & ({1'b0, touched[j]} + {1'b0, barred} <= need);
      if (first_ok[j]) first_pick = 3'(j);
    end
    for (int j = 5; j >= 0; j--) begin
      last_ok[j] = stage_valid[j] &
                   ((count[stage_class] == 3'd1) | (highest[stage_class][6*j +: 6] != chosen_first)) &
                   (~raised[j] | (need != 2'd0));
      if (last_ok[j]) last_pick = 3'(j);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SELECT_FIRST) begin
      spent <= spent + 2'(touched[first_pick]);
      chosen_first <= lowest[stage_class][6*first_pick +: 6];
    end else if ((state == SELECT_LAST) & ~scanning) begin
      previous_key <= key_of(stage_class, highest[stage_class][6*last_pick +: 6]);
    end else if (state != SELECT_LAST) begin
      spent <= 2'd0;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : choice_store
    always_ff @(posedge clk) begin
      if ((state == SELECT_FIRST) & (stage == 2'(k))) begin
        first_index[k] <= lowest[stage_class][6*first_pick +: 6];
      end
      if ((state == SELECT_LAST) & ~scanning & (stage == 2'(k))) begin
        last_index[k] <= highest[stage_class][6*last_pick +: 6];
      end
    end
    assign pass_first[6*k +: 6] = first_index[k];
    assign pass_last[6*k +: 6] = last_index[k];
  end

  assign pass_count = filled_count;
  assign pass_class = order;

  // sequence
  logic last_number;
  assign last_number = (number == 5'd23);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          if (~scan_valid & ~fill_valid) begin
            state <= ORDER;
          end
        end
        ORDER: begin
          if (permitted_order | last_number) begin
            state <= STAGE;
          end
        end
        STAGE: begin
          if (order_done & tracing) begin
            state <= SELECT_FIRST;
          end else if (order_done) begin
            state <= ORDER;
          end
        end
        SELECT_FIRST: begin
          state <= SELECT_LAST;
        end
        SELECT_LAST: begin
          if (~scanning) begin
            state <= final_pass ? FINISHED : SELECT_FIRST;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // a class order is evaluated from its last pass back; the trace repeats the best one and
  // keeps its stages. The search ends on the last permutation, permitted or not.
  logic begin_order;
  logic begin_trace;

  assign begin_trace = ((state == ORDER) & ~permitted_order & last_number) |
                       (order_done & ~tracing & last_number);
  assign begin_order = ((state == ORDER) & permitted_order) | begin_trace;

  always_ff @(posedge clk) begin
    if (state == COLLECT) begin
      number <= 5'd0;
      tracing <= 1'b0;
    end else if (begin_trace) begin
      number <= better ? number : best_number;
      tracing <= 1'b1;
    end else if (((state == ORDER) & ~permitted_order) | (order_done & ~tracing)) begin
      number <= number + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_order) begin
      stage <= 2'(filled_count - 3'd1);
      next_cost <= 2'd0;
      raised <= 6'd0;
      remaining <= 6'd0;
    end else if (state == STAGE) begin
      if (scanning) begin
        raised <= raised & touching;
        remaining <= remaining & ~6'(1 << probe);
      end else if (stage != 2'd0) begin
        stage <= stage - 2'd1;
        next_cost <= stage_cost;
        raised <= (stage_size <= 3'd4) ? following_valid : 6'd0;
        remaining <= (stage_size <= 3'd4) ? stage_mask : 6'd0;
      end else begin
        stage <= 2'd0;
      end
    end else if (state == SELECT_FIRST) begin
      raised <= check_last ? stage_valid : 6'd0;
      remaining <= check_last ? pass_mask[stage + 2'd1] : 6'd0;
    end else if (state == SELECT_LAST) begin
      if (scanning) begin
        raised <= raised & touching;
        remaining <= remaining & ~6'(1 << probe);
      end else begin
        stage <= stage + 2'd1;
      end
    end
  end

  assign done = (state == FINISHED);

endmodule
