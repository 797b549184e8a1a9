module interleaver (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         port_open,

  input  logic         dir_clear,
  input  logic         dir_we,
  input  logic [7:0]   dir_key,
  input  logic [10:0]  dir_first,
  output logic [255:0] dir_nonempty,

  input  logic         out_start,
  input  logic [11:0]  out_count,
  input  logic [23:0]  out_field,
  input  logic         out_marker,
  output logic         out_done,
  output logic         busy,

  output logic         table_read,
  output logic [7:0]   table_key,
  input  logic         table_grant,
  input  logic [31:0]  table_data,

  output logic         queue_ce,
  output logic [9:0]   queue_word,
  input  logic [127:0] queue_data,

  output logic         shot_valid,
  output logic [63:0]  shot_data,
  input  logic         shot_ready,

  output logic         ev_shot_out,
  output logic         ev_segment_out
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] ORDER = 2'd1;
  localparam logic [1:0] EMIT  = 2'd2;

  function automatic logic [7:0] key_of(input logic [1:0] cls, input logic [5:0] index);
    key_of = {index[5:3], cls[1], index[2:0], cls[1] ^ cls[0]};
  endfunction

  // directory
  logic [2815:0] first_flat;

  for (genvar k = 0; k < 256; k++) begin : entry
    localparam logic [7:0] KEY = k;
    logic        write;
    logic        entry_clk;
    logic [10:0] first;

    assign write = dir_we & (dir_key == KEY);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      first <= dir_first;
    end

    always_ff @(posedge clk) begin
      if (reset | dir_clear) begin
        dir_nonempty[k] <= 1'b0;
      end else if (write) begin
        dir_nonempty[k] <= 1'b1;
      end
    end

    assign first_flat[11*k +: 11] = first;
  end

  // segment control
  logic [1:0]  state;
  logic        accept;
  logic        empty_segment;
  logic        silent_end;
  logic        order_done;
  logic [2:0]  pass_count;
  logic [7:0]  pass_class;
  logic [23:0] pass_first;
  logic [23:0] pass_last;
  logic        marker_pending;
  logic        marker_last;
  logic        marker_push;
  logic        issue;
  logic        final_issue;
  logic        finish;
  logic        credit_ok;
  logic        read_inflight;

  assign accept = (state == IDLE) & out_start;
  assign empty_segment = (out_count == 12'd0);
  assign silent_end = accept & empty_segment & ~out_marker;
  assign marker_push = (state == EMIT) & marker_pending & credit_ok & ~read_inflight;
  assign finish = final_issue | (marker_push & marker_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      marker_pending <= 1'b0;
      out_done <= 1'b0;
    end else begin
      out_done <= finish | silent_end;
      if (accept) begin
        marker_pending <= out_marker;
        marker_last <= empty_segment;
      end else if (marker_push) begin
        marker_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (accept & ~empty_segment) begin
            state <= ORDER;
          end else if (accept & out_marker) begin
            state <= EMIT;
          end
        end
        ORDER: begin
          if (order_done) begin
            state <= EMIT;
          end
        end
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  logic        field_clk;
  logic [23:0] field;

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    field <= out_field;
  end

  // records still to be read in this segment
  logic        remaining_clk;
  logic [11:0] remaining;

  clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (accept | issue),
    .test_enable (scan_en),
    .gated_clk   (remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    remaining <= accept ? out_count : remaining - 12'd1;
  end

  assign final_issue = issue & (remaining == 12'd1);

  // visiting order
  interleave_order u_order (
    .clk        (clk),
    .reset      (reset),
    .start      (accept & ~empty_segment),
    .nonempty   (dir_nonempty),
    .done       (order_done),
    .pass_count (pass_count),
    .pass_class (pass_class),
    .pass_first (pass_first),
    .pass_last  (pass_last)
  );

  // sub-field walk: each pass in three phases, its first sub-field, the rest of its class in
  // ascending order, and its last sub-field
  logic        walk_begin;
  logic        walk_active;
  logic [1:0]  walk_pass;
  logic [1:0]  walk_phase;
  logic [1:0]  walk_class;
  logic [63:0] walk_set;
  logic        walk_any;
  logic        walk_step;
  logic        walk_phase_end;
  logic        walk_load;
  logic        walk_final;
  logic [1:0]  load_pass;
  logic [1:0]  load_phase;
  logic [1:0]  load_class;
  logic [5:0]  load_first;
  logic [5:0]  load_last;
  logic [63:0] class_set;
  logic [63:0] load_set;
  logic        key_valid;
  logic [7:0]  walk_key;
  logic        key_take;

  assign walk_begin = (state == ORDER) & order_done;
  assign walk_final = (walk_phase == 2'd2) & ({1'b0, walk_pass} == pass_count - 3'd1);
  assign load_pass = walk_begin ? 2'd0 : walk_pass + 2'(walk_phase == 2'd2);
  assign load_phase = (walk_begin | (walk_phase == 2'd2)) ? 2'd0 : walk_phase + 2'd1;
  assign load_class = pass_class[2*load_pass +: 2];
  assign load_first = pass_first[6*load_pass +: 6];
  assign load_last = pass_last[6*load_pass +: 6];
  assign walk_class = pass_class[2*walk_pass +: 2];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      case (load_class)
        2'd0: class_set[i] = dir_nonempty[key_of(2'd0, 6'(i))];
        2'd1: class_set[i] = dir_nonempty[key_of(2'd1, 6'(i))];
        2'd2: class_set[i] = dir_nonempty[key_of(2'd2, 6'(i))];
        default: class_set[i] = dir_nonempty[key_of(2'd3, 6'(i))];
      endcase
    end
    case (load_phase)
      2'd0: load_set = 64'(1) << load_first;
      2'd1: load_set = class_set & ~(64'(1) << load_first) & ~(64'(1) << load_last);
      default: load_set = (load_first != load_last) ? 64'(1) << load_last : 64'd0;
    endcase
  end

  // lowest set bit; the prefix or is written as a six-level doubling network
  // because a shared ripple of 64 is what area mapping otherwise leaves
  logic [63:0] prefix [0:6];
  logic [63:0] below;
  logic [63:0] lowest;
  logic [5:0]  lowest_index;

  always_comb begin
    prefix[0] = walk_set;
    for (int level = 0; level < 6; level++) begin
      prefix[level + 1] = prefix[level] | (prefix[level] << (1 << level));
    end
  end

  assign below = {prefix[6][62:0], 1'b0};
  assign lowest = walk_set & ~below;

  for (genvar b = 0; b < 6; b++) begin : encode
    logic [63:0] mask;
    for (genvar i = 0; i < 64; i++) begin : position
      assign mask[i] = ((i >> b) & 1) != 0;
    end
    assign lowest_index[b] = |(lowest & mask);
  end

  // an exhausted phase is replaced by the next one in the same cycle
  assign walk_any = prefix[6][63];
  assign walk_step = walk_active & walk_any & (~key_valid | key_take);
  assign walk_phase_end = walk_active & ~walk_any;
  assign walk_load = walk_begin | walk_phase_end;

  always_ff @(posedge clk) begin
    if (reset | finish) begin
      walk_active <= 1'b0;
      key_valid <= 1'b0;
    end else begin
      if (walk_begin) begin
        walk_active <= 1'b1;
        walk_pass <= 2'd0;
        walk_phase <= 2'd0;
      end else if (walk_phase_end) begin
        walk_active <= ~walk_final;
        walk_pass <= load_pass;
        walk_phase <= load_phase;
      end
      if (walk_step) begin
        key_valid <= 1'b1;
      end else if (key_take) begin
        key_valid <= 1'b0;
      end
    end
  end

  logic set_clk;
  logic key_clk;

  clock_gate u_set_gate (
    .clk         (clk),
    .enable      (walk_load | walk_step),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  clock_gate u_key_gate (
    .clk         (clk),
    .enable      (walk_step),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge set_clk) begin
    walk_set <= walk_load ? load_set : (walk_set & below);
  end

  always_ff @(posedge key_clk) begin
    walk_key <= key_of(walk_class, lowest_index);
  end

  // directory lookup and table request
  logic        fetch_valid;
  logic [7:0]  fetch_key;
  logic [10:0] fetch_first;
  logic [10:0] lookup_first;
  logic        fetch_go;
  logic        slot_busy;
  logic        slot_wait;
  logic        slot_ready;
  logic        slot_take;

  always_comb begin
    lookup_first = 11'd0;
    for (int k = 0; k < 256; k++) begin
      lookup_first = lookup_first | (first_flat[11*k +: 11] & {11{walk_key == 8'(k)}});
    end
  end

  assign table_read = fetch_valid & ~slot_busy;
  assign table_key = fetch_key;
  assign fetch_go = table_read & table_grant;
  assign key_take = key_valid & (~fetch_valid | fetch_go);

  always_ff @(posedge clk) begin
    if (reset | finish) begin
      fetch_valid <= 1'b0;
    end else if (key_take) begin
      fetch_valid <= 1'b1;
    end else if (fetch_go) begin
      fetch_valid <= 1'b0;
    end
  end

  logic fetch_clk;

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (key_take),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_key <= walk_key;
    fetch_first <= lookup_first;
  end

  // table answer slot: allocated at the grant, count arrives the cycle after
  logic [10:0] slot_first;
  logic [11:0] slot_count;

  always_ff @(posedge clk) begin
    if (reset | finish) begin
      slot_busy <= 1'b0;
      slot_wait <= 1'b0;
      slot_ready <= 1'b0;
    end else begin
      slot_wait <= fetch_go;
      if (fetch_go) begin
        slot_busy <= 1'b1;
      end else if (slot_take) begin
        slot_busy <= 1'b0;
      end
      if (slot_wait) begin
        slot_ready <= 1'b1;
      end else if (slot_take) begin
        slot_ready <= 1'b0;
      end
    end
  end

  logic slot_first_clk;
  logic slot_count_clk;

  clock_gate u_slot_first_gate (
    .clk         (clk),
    .enable      (fetch_go),
    .test_enable (scan_en),
    .gated_clk   (slot_first_clk)
  );

  clock_gate u_slot_count_gate (
    .clk         (clk),
    .enable      (slot_wait),
    .test_enable (scan_en),
    .gated_clk   (slot_count_clk)
  );

  always_ff @(posedge slot_first_clk) begin
    slot_first <= fetch_first;
  end

  always_ff @(posedge slot_count_clk) begin
    slot_count <= table_data[31:20];
  end

  // queue reads, one record per read
  logic        read_active;
  logic [10:0] read_index;
  logic [11:0] read_left;
  logic        sub_end;
  logic        read_half;
  logic        read_last;

  assign issue = read_active & credit_ok & ~marker_pending;
  assign sub_end = issue & (read_left == 12'd1);
  assign slot_take = slot_ready & (~read_active | sub_end);

  always_ff @(posedge clk) begin
    if (reset | finish) begin
      read_active <= 1'b0;
    end else if (slot_take) begin
      read_active <= 1'b1;
    end else if (sub_end) begin
      read_active <= 1'b0;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (slot_take | issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (slot_take) begin
      read_index <= slot_first;
      read_left <= slot_count;
    end else begin
      read_index <= read_index + 11'd1;
      read_left <= read_left - 12'd1;
    end
  end

  assign queue_ce = issue;
  assign queue_word = read_index[10:1];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= read_index[0];
    read_last <= final_issue;
  end

  // output buffer credits: three entries, returned as each shot leaves
  logic [1:0] credits;
  logic       spend;
  logic       sent;
  logic       sent_marker;
  logic       sent_last;
  logic       occupied;

  assign spend = issue | marker_push;
  assign credit_ok = (credits != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 2'd3;
    end else begin
      credits <= credits - {1'b0, spend} + {1'b0, sent};
    end
  end

  logic        in_valid;
  logic [63:0] in_data;
  logic [63:0] marker_record;

  assign marker_record = {8'h00, 3'd7, 5'd0, field[23:12], field[11:0], 24'h000000};
  assign in_valid = read_inflight | marker_push;
  assign in_data = ~read_inflight ? marker_record : (read_half ? queue_data[127:64] : queue_data[63:0]);

  shot_skid u_skid (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .port_open   (port_open),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_marker   (~read_inflight),
    .in_last     (read_inflight ? read_last : marker_last),
    .shot_valid  (shot_valid),
    .shot_data   (shot_data),
    .shot_ready  (shot_ready),
    .sent        (sent),
    .sent_marker (sent_marker),
    .sent_last   (sent_last),
    .occupied    (occupied)
  );

  // events. A segment sent in full and an empty segment taken in the same cycle make two
  // increments, the second one a cycle later.
  logic       segment_owed;
  logic [1:0] segment_ends;

  assign segment_ends = 2'(sent & sent_last) + 2'(silent_end) + 2'(segment_owed);

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_shot_out <= 1'b0;
      ev_segment_out <= 1'b0;
      segment_owed <= 1'b0;
    end else begin
      ev_shot_out <= sent & ~sent_marker;
      ev_segment_out <= segment_ends != 2'd0;
      segment_owed <= segment_ends == 2'd2;
    end
  end

  assign busy = (state != IDLE) | read_inflight | occupied;

endmodule
