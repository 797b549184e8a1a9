module segment_control_harness #(
  parameter int WAYS = 8,
  parameter int SEGMENTS = 200
) (
  input  logic clk,
  input  logic reset,
  output logic finished,
  output int   errors
);

  localparam int PASSES = (WAYS == 16) ? 2 : (WAYS == 8) ? 3 : 4;
  localparam int WAYS_LOG2 = (WAYS == 16) ? 4 : (WAYS == 8) ? 3 : 2;
  localparam int NONE = -1;

  logic        seg_request;
  logic        seg_grant;
  logic        fill_buffer;
  logic        fill_sel_x;
  logic        fill_sel_y;
  logic        fill_done;
  logic [11:0] fill_count;
  logic [23:0] fill_field;
  logic        pass_start;
  logic        pass_last;
  logic [11:0] pass_count;
  logic [3:0]  pass_run_log2;
  logic        pass_src;
  logic        read_sel_x;
  logic        read_sel_y;
  logic        write_sel_x;
  logic        write_sel_y;
  logic        queue_write_sel;
  logic        pass_done;
  logic        out_start;
  logic [11:0] out_count;
  logic [23:0] out_field;
  logic        out_marker;
  logic        out_done;
  logic        busy;

  segment_control #(
    .MERGE_WAYS(WAYS)
  ) dut (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .seg_request    (seg_request),
    .seg_grant      (seg_grant),
    .fill_buffer    (fill_buffer),
    .fill_sel_x     (fill_sel_x),
    .fill_sel_y     (fill_sel_y),
    .fill_done      (fill_done),
    .fill_count     (fill_count),
    .fill_field     (fill_field),
    .pass_start     (pass_start),
    .pass_last      (pass_last),
    .pass_count     (pass_count),
    .pass_run_log2  (pass_run_log2),
    .pass_src       (pass_src),
    .read_sel_x     (read_sel_x),
    .read_sel_y     (read_sel_y),
    .write_sel_x    (write_sel_x),
    .write_sel_y    (write_sel_y),
    .queue_write_sel(queue_write_sel),
    .pass_done      (pass_done),
    .out_start      (out_start),
    .out_count      (out_count),
    .out_field      (out_field),
    .out_marker     (out_marker),
    .out_done       (out_done),
    .busy           (busy)
  );

  // segment table, filled in order
  int          segment_count [SEGMENTS];
  int          segment_field [SEGMENTS];
  int          segment_buffer [SEGMENTS];
  int          filled;

  // buffer contents: segment and number of passes applied, NONE when unknown
  int          content_segment [2];
  int          content_stage [2];
  int          queue_segment;

  int          cycle;
  int          reported;

  // coverage of the interesting orderings
  int          overlapped_fills;
  int          held_last_passes;
  int          empty_segments;
  int          markers;

  initial begin
    errors = 0;
    reported = 0;
    cycle = 0;
    overlapped_fills = 0;
    held_last_passes = 0;
    empty_segments = 0;
    markers = 0;
  end

  task automatic check(input bit condition, input string name, input string detail);
    if (!condition) begin
      errors++;
      if (reported < 20) begin
        $display("ERROR ways=%0d cycle=%0d check=%s: %s", WAYS, cycle, name, detail);
      end
      reported++;
    end
  endtask

  function automatic int pick_field();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 4) begin
      return 0;
    end else if (choice < 7) begin
      return 'h003004;
    end
    return int'($urandom_range(0, 'hFFFFFF));
  endfunction

  function automatic int pick_count();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 2) begin
      return 0;
    end else if (choice < 3) begin
      return 2048;
    end
    return $urandom_range(1, 2047);
  endfunction

  // every cycle: role exclusion
  always @(posedge clk) begin
    if (!reset) begin
      cycle <= cycle + 1;
      check(!(read_sel_x & (fill_sel_x | write_sel_x)) && !(read_sel_y & (fill_sel_y | write_sel_y)),
            "read_buffer_target", $sformatf("fill/write into a buffer under read: fill %b%b read %b%b write %b%b",
            fill_sel_y, fill_sel_x, read_sel_y, read_sel_x, write_sel_y, write_sel_x));
      check((32'(fill_sel_x) + 32'(read_sel_x) + 32'(write_sel_x) <= 1) &&
            (32'(fill_sel_y) + 32'(read_sel_y) + 32'(write_sel_y) <= 1) &&
            !(fill_sel_x & fill_sel_y) && !(read_sel_x & read_sel_y) &&
            (32'(write_sel_x) + 32'(write_sel_y) + 32'(queue_write_sel) <= 1),
            "roles_one_hot", $sformatf("fill %b%b read %b%b write %b%b queue %b",
            fill_sel_y, fill_sel_x, read_sel_y, read_sel_x, write_sel_y, write_sel_x, queue_write_sel));
    end
  end

  // segment source, in place of sort8
  typedef enum int {SOURCE_GAP, SOURCE_REQUEST, SOURCE_FILL, SOURCE_DONE, SOURCE_IDLE} source_state_t;

  source_state_t source_state;
  int            source_wait;
  int            fill_target;

  // merge engine, in place of the merge tree and writer
  int          merge_segment;
  int          merge_pass;
  bit          pass_running;
  int          pass_wait;
  logic [5:0]  pass_roles;

  // interleaver
  int          out_segment;
  bit          out_running;
  int          out_wait;
  int          out_finished;
  int          previous_field;
  bit          held_last_pass;

  always @(posedge clk) begin
    if (reset) begin
      seg_request <= 1'b0;
      fill_done <= 1'b0;
      fill_count <= 12'd0;
      fill_field <= 24'd0;
      pass_done <= 1'b0;
      out_done <= 1'b0;
      source_state <= SOURCE_GAP;
      source_wait <= 3;
      filled <= 0;
      merge_segment <= 0;
      merge_pass <= 0;
      pass_running <= 1'b0;
      out_segment <= 0;
      out_running <= 1'b0;
      out_finished <= 0;
      previous_field <= NONE;
      content_segment <= '{NONE, NONE};
      content_stage <= '{NONE, NONE};
      queue_segment <= NONE;
      finished <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      pass_done <= 1'b0;
      out_done <= 1'b0;

      // source
      case (source_state)
        SOURCE_GAP: begin
          if (filled == SEGMENTS) begin
            source_state <= SOURCE_IDLE;
          end else if (source_wait == 0) begin
            seg_request <= 1'b1;
            source_state <= SOURCE_REQUEST;
          end else begin
            source_wait <= source_wait - 1;
          end
        end
        SOURCE_REQUEST: begin
          if (seg_grant) begin
            seg_request <= 1'b0;
            fill_target = int'(fill_buffer);
            check((fill_buffer ? fill_sel_y : fill_sel_x) && !(fill_buffer ? fill_sel_x : fill_sel_y),
                  "fill_select", "fill select does not match fill_buffer at grant");
            check(filled == merge_segment || (filled == merge_segment + 1 && merge_pass == PASSES - 1), "read_buffer_target",
                  $sformatf("fill granted with segment %0d at pass %0d of %0d", merge_segment, merge_pass + 1, PASSES));
            if (filled == merge_segment + 1) begin
              overlapped_fills++;
              check(fill_target == (segment_buffer[merge_segment] ^ ((PASSES % 2 == 1) ? 1 : 0)),
                    "read_buffer_target", "fill buffer is not the one the last pass leaves free");
            end
            segment_buffer[filled] = fill_target;
            content_segment[fill_target] <= NONE;
            content_stage[fill_target] <= NONE;
            source_wait <= ($urandom_range(0, 3) == 0) ? $urandom_range(0, 3) : $urandom_range(5, 120);
            source_state <= SOURCE_FILL;
          end
        end
        SOURCE_FILL: begin
          check((fill_target == 1 ? fill_sel_y : fill_sel_x) == 1'b1, "fill_select", "fill select dropped during fill");
          if (source_wait == 0) begin
            segment_count[filled] = pick_count();
            segment_field[filled] = pick_field();
            fill_done <= 1'b1;
            fill_count <= 12'(segment_count[filled]);
            fill_field <= 24'(segment_field[filled]);
            source_state <= SOURCE_DONE;
          end else begin
            source_wait <= source_wait - 1;
          end
        end
        SOURCE_DONE: begin
          fill_count <= 12'($urandom);
          fill_field <= 24'($urandom);
          content_segment[fill_target] <= filled;
          content_stage[fill_target] <= 0;
          filled <= filled + 1;
          source_wait <= ($urandom_range(0, 9) == 0) ? $urandom_range(200, 600) : ($urandom_range(0, 2) == 0) ? 0 : $urandom_range(1, 40);
          source_state <= SOURCE_GAP;
        end
        default: begin
        end
      endcase
      if (source_state != SOURCE_FILL && source_state != SOURCE_DONE && !(source_state == SOURCE_REQUEST && seg_grant)) begin
        check(!fill_sel_x && !fill_sel_y, "fill_select", "fill select set outside a fill");
      end

      // merge engine
      if (pass_start) begin
        int source;
        bit last;
        source = segment_buffer[merge_segment] ^ (merge_pass % 2);
        last = merge_pass == PASSES - 1;
        check(!pass_running, "pass_sequence", "pass started while another runs");
        check(merge_segment < filled, "pass_sequence", "pass started before the fill finished");
        check(pass_count == 12'(segment_count[merge_segment]), "pass_sequence",
              $sformatf("pass_count %0d expected %0d", pass_count, segment_count[merge_segment]));
        check(pass_last == last, "pass_sequence", $sformatf("pass_last %b on pass %0d", pass_last, merge_pass + 1));
        check(pass_run_log2 == 4'(3 + WAYS_LOG2 * merge_pass), "pass_sequence",
              $sformatf("pass_run_log2 %0d on pass %0d", pass_run_log2, merge_pass + 1));
        check(pass_src == source[0], "pass_sequence", $sformatf("pass_src %b expected %0d", pass_src, source));
        check(read_sel_x == (source == 0) && read_sel_y == (source == 1), "pass_sequence", "read select does not match the source");
        check(write_sel_x == (!last && source == 1) && write_sel_y == (!last && source == 0) && queue_write_sel == last,
              "pass_sequence", "write select does not match the destination");
        check(content_segment[source] == merge_segment && content_stage[source] == merge_pass, "read_buffer_target",
              $sformatf("source holds segment %0d stage %0d, expected segment %0d stage %0d",
              content_segment[source], content_stage[source], merge_segment, merge_pass));
        if (last) begin
          check(out_finished == merge_segment && !out_running, "last_pass_after_out_done",
                $sformatf("last pass of segment %0d before out_done of the previous one", merge_segment));
        end
        if (segment_count[merge_segment] == 0) begin
          empty_segments += last ? 1 : 0;
        end
        pass_roles <= {queue_write_sel, write_sel_y, write_sel_x, read_sel_y, read_sel_x, pass_last};
        pass_running <= 1'b1;
        pass_wait <= ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(1, 60);
      end else if (pass_running) begin
        check(pass_roles == {queue_write_sel, write_sel_y, write_sel_x, read_sel_y, read_sel_x, pass_last}, "roles_static",
              "roles changed during a pass");
        if (pass_wait == 0) begin
          int source;
          source = segment_buffer[merge_segment] ^ (merge_pass % 2);
          pass_done <= 1'b1;
          pass_running <= 1'b0;
          if (merge_pass == PASSES - 1) begin
            queue_segment <= merge_segment;
            merge_pass <= 0;
            merge_segment <= merge_segment + 1;
          end else begin
            content_segment[1 - source] <= merge_segment;
            content_stage[1 - source] <= merge_pass + 1;
            merge_pass <= merge_pass + 1;
          end
        end else begin
          pass_wait <= pass_wait - 1;
        end
      end

      // interleaver
      if (out_start) begin
        bit marker;
        marker = previous_field == NONE || previous_field != segment_field[out_segment];
        check(!out_running, "out_sequence", "out_start while the previous segment is being sent");
        check(out_segment < merge_segment, "out_sequence", "out_start before the last pass finished");
        check(out_count == 12'(segment_count[out_segment]) && out_field == 24'(segment_field[out_segment]), "out_sequence",
              $sformatf("segment %0d: out_count %0d out_field %h", out_segment, out_count, out_field));
        check(out_marker == marker, "marker_rule", $sformatf("segment %0d field %h after %h: marker %b",
              out_segment, segment_field[out_segment], previous_field, out_marker));
        markers += marker ? 1 : 0;
        out_running <= 1'b1;
        out_wait <= ($urandom_range(0, 2) == 0) ? $urandom_range(0, 3) : $urandom_range(20, 400);
      end else if (out_running) begin
        if (out_wait == 0) begin
          out_done <= 1'b1;
          out_running <= 1'b0;
          previous_field <= segment_field[out_segment];
          out_segment <= out_segment + 1;
          out_finished <= out_finished + 1;
        end else begin
          out_wait <= out_wait - 1;
        end
      end

      if (merge_segment < filled && merge_pass == PASSES - 1 && !pass_running && !pass_start && out_running) begin
        if (!held_last_pass) begin
          held_last_passes++;
        end
        held_last_pass = 1'b1;
      end else begin
        held_last_pass = 1'b0;
      end

      if (out_finished == SEGMENTS && !out_running && !finished) begin
        $display("ways %0d: %0d segments, %0d empty, %0d markers, %0d fills during a last pass, %0d last passes held for out_done",
                 WAYS, SEGMENTS, empty_segments, markers, overlapped_fills, held_last_passes);
        finished <= 1'b1;
        check(!busy, "out_sequence", "busy after the last segment");
      end
    end
  end

endmodule
