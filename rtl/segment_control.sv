module segment_control #(
  parameter int MERGE_WAYS = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        seg_request,
  output logic        seg_grant,
  output logic        fill_buffer,
  output logic        fill_sel_x,
  output logic        fill_sel_y,
  input  logic        fill_done,
  input  logic [11:0] fill_count,
  input  logic [23:0] fill_field,
  output logic        pass_start,
  output logic        pass_last,
  output logic [11:0] pass_count,
  output logic [3:0]  pass_run_log2,
  output logic        pass_src,
  output logic        read_sel_x,
  output logic        read_sel_y,
  output logic        write_sel_x,
  output logic        write_sel_y,
  output logic        queue_write_sel,
  input  logic        pass_done,
  output logic        out_start,
  output logic [11:0] out_count,
  output logic [23:0] out_field,
  output logic        out_marker,
  input  logic        out_done,
  output logic        busy
);

  localparam int PASSES = (MERGE_WAYS == 16) ? 2 : (MERGE_WAYS == 8) ? 3 : 4;
  localparam int WAYS_LOG2 = (MERGE_WAYS == 16) ? 4 : (MERGE_WAYS == 8) ? 3 : 2;
  localparam logic [1:0] LAST_PASS = 2'(PASSES - 1);
  localparam logic ODD_PASSES = 1'(PASSES % 2);

  // segment waiting for the merge engine
  logic        fill_active;
  logic        pending_valid;
  logic        pending_buffer;
  logic [11:0] pending_count;
  logic [23:0] pending_field;

  // segment in the merge engine
  logic        merge_valid;
  logic        merge_buffer;
  logic [23:0] merge_field;
  logic [1:0]  pass_index;
  logic        pass_running;

  // output side
  logic        out_busy;
  logic        field_known;

  logic last_phase;
  logic fill_target;
  logic pass_source;
  logic grant;
  logic fill_finish;
  logic promote;
  logic launch;
  logic finish;
  logic finish_last;
  logic out_finish;

  // once the last pass is reached, the only buffer still in use is the one it
  // reads, and the next segment is filled into the other one.
  assign last_phase = pass_index == LAST_PASS;
  assign fill_target = merge_buffer ^ ODD_PASSES;
  assign pass_source = merge_buffer ^ pass_index[0];
  assign grant = seg_request & !fill_active & !pending_valid & (!merge_valid | last_phase);
  assign fill_finish = fill_done & fill_active;
  assign promote = pending_valid & !merge_valid;
  assign launch = merge_valid & !pass_running & (!last_phase | !out_busy);
  assign finish = pass_done & pass_running;
  assign finish_last = finish & pass_last;
  assign out_finish = out_done & out_busy;

  // fill
  always_ff @(posedge clk) begin
    if (reset) begin
      seg_grant <= 1'b0;
      fill_active <= 1'b0;
      fill_buffer <= 1'b0;
      fill_sel_x <= 1'b0;
      fill_sel_y <= 1'b0;
    end else begin
      seg_grant <= grant;
      if (grant) begin
        fill_active <= 1'b1;
        fill_buffer <= fill_target;
        fill_sel_x <= !fill_target;
        fill_sel_y <= fill_target;
      end else if (fill_finish) begin
        fill_active <= 1'b0;
        fill_sel_x <= 1'b0;
        fill_sel_y <= 1'b0;
      end
    end
  end

  logic pending_clk;

  clock_gate pending_gate (
    .clk        (clk),
    .enable     (fill_finish),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_buffer <= fill_buffer;
    pending_count <= fill_count;
    pending_field <= fill_field;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (fill_finish) begin
      pending_valid <= 1'b1;
    end else if (promote) begin
      pending_valid <= 1'b0;
    end
  end

  // merge passes
  logic merge_clk;

  clock_gate merge_gate (
    .clk        (clk),
    .enable     (promote),
    .test_enable(scan_en),
    .gated_clk  (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    pass_count <= pending_count;
    merge_field <= pending_field;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_buffer <= 1'b0;
      pass_index <= 2'd0;
      pass_running <= 1'b0;
      pass_start <= 1'b0;
      pass_last <= 1'b0;
      pass_src <= 1'b0;
      pass_run_log2 <= 4'd0;
      read_sel_x <= 1'b0;
      read_sel_y <= 1'b0;
      write_sel_x <= 1'b0;
      write_sel_y <= 1'b0;
      queue_write_sel <= 1'b0;
    end else begin
      pass_start <= launch;
      if (promote) begin
        merge_valid <= 1'b1;
        merge_buffer <= pending_buffer;
        pass_index <= 2'd0;
      end else if (finish_last) begin
        merge_valid <= 1'b0;
      end else if (finish) begin
        pass_index <= pass_index + 2'd1;
      end
      if (launch) begin
        pass_running <= 1'b1;
        pass_last <= last_phase;
        pass_src <= pass_source;
        pass_run_log2 <= 4'(3 + WAYS_LOG2 * pass_index);
        read_sel_x <= !pass_source;
        read_sel_y <= pass_source;
        write_sel_x <= !last_phase & pass_source;
        write_sel_y <= !last_phase & !pass_source;
        queue_write_sel <= last_phase;
      end else if (finish) begin
        pass_running <= 1'b0;
        read_sel_x <= 1'b0;
        read_sel_y <= 1'b0;
        write_sel_x <= 1'b0;
        write_sel_y <= 1'b0;
        queue_write_sel <= 1'b0;
      end
    end
  end

  // hand-off to the interleaver
  logic out_clk;

  clock_gate out_gate (
    .clk        (clk),
    .enable     (finish_last),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_count <= pass_count;
    out_field <= merge_field;
    out_marker <= !field_known | (merge_field != out_field);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_start <= 1'b0;
      out_busy <= 1'b0;
      field_known <= 1'b0;
    end else begin
      out_start <= finish_last;
      if (finish_last) begin
        out_busy <= 1'b1;
        field_known <= 1'b1;
      end else if (out_finish) begin
        out_busy <= 1'b0;
      end
    end
  end

  assign busy = fill_active | pending_valid | merge_valid;

endmodule
