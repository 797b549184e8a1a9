module tb_sort8;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  bit           running = 1'b1;

  logic         clip_valid;
  logic [1:0]   clip_kind;
  logic [63:0]  clip_data;
  logic         clip_ready;
  logic         seg_request;
  logic         seg_grant;
  logic         fill_we;
  logic [7:0]   fill_row;
  logic [511:0] fill_data;
  logic         fill_done;
  logic [11:0]  fill_count;
  logic [23:0]  fill_field;
  logic         ev_segment_in;
  logic         ev_dropped_shot;
  logic         ev_overflow_segment;

  sort8 dut (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .clip_valid         (clip_valid),
    .clip_kind          (clip_kind),
    .clip_data          (clip_data),
    .clip_ready         (clip_ready),
    .seg_request        (seg_request),
    .seg_grant          (seg_grant),
    .fill_we            (fill_we),
    .fill_row           (fill_row),
    .fill_data          (fill_data),
    .fill_done          (fill_done),
    .fill_count         (fill_count),
    .fill_field         (fill_field),
    .ev_segment_in      (ev_segment_in),
    .ev_dropped_shot    (ev_dropped_shot),
    .ev_overflow_segment(ev_overflow_segment)
  );

  initial begin
    while (running) begin
      #1 clk = ~clk;
    end
  end

  int errors = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string name, input string detail);
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle=%0d check=%s: %s", cycle, name, detail);
      end
    end
  endtask

  // token stream and expected buffer contents
  logic [1:0]  token_kind [$];
  logic [63:0] token_data [$];
  bit          token_burst [$];
  logic [63:0] expected_record [$];
  int          segment_kept [$];
  int          segment_dropped [$];
  logic [23:0] segment_field [$];

  function automatic logic [63:0] make_shot(input int mode, input int position, input int size);
    logic [63:0] shot;
    shot = {$urandom, $urandom};
    case (mode)
      0: shot[63:56] = 8'($urandom_range(0, 3));
      1: shot[63:56] = 8'($urandom_range(0, 255));
      2: shot[63:56] = 8'h5A;
      default: shot[63:56] = 8'(size - position);
    endcase
    return shot;
  endfunction

  task automatic add_segment(input int size, input int mode, input bit burst);
    logic [63:0] group [8];
    logic [63:0] shot;
    int          kept;
    int          members;
    logic [23:0] field;
    field = 24'($urandom);
    token_kind.push_back(2'd1);
    token_data.push_back({$urandom, 8'($urandom), field});
    token_burst.push_back(burst);
    kept = (size > 2048) ? 2048 : size;
    members = 0;
    for (int i = 0; i < size; i++) begin
      shot = make_shot(mode, i, size);
      token_kind.push_back(2'd0);
      token_data.push_back(shot);
      token_burst.push_back(burst);
      if (i < kept) begin
        int j;
        // stable insertion by key
        j = members;
        while (j > 0 && group[j - 1][63:56] > shot[63:56]) begin
          group[j] = group[j - 1];
          j--;
        end
        group[j] = shot;
        members++;
        if (members == 8 || i == kept - 1) begin
          for (int k = 0; k < members; k++) begin
            expected_record.push_back(group[k]);
          end
          members = 0;
        end
      end
    end
    token_kind.push_back(2'd2);
    token_data.push_back({$urandom, $urandom});
    token_burst.push_back(burst);
    segment_kept.push_back(kept);
    segment_dropped.push_back(size - kept);
    segment_field.push_back(field);
  endtask

  // driver
  bit pending;

  always @(posedge clk) begin
    if (reset) begin
      clip_valid <= 1'b0;
      pending = 1'b0;
    end else begin
      cycle <= cycle + 1;
      if (clip_valid && clip_ready) begin
        void'(token_kind.pop_front());
        void'(token_data.pop_front());
        void'(token_burst.pop_front());
        pending = 1'b0;
      end
      if (!pending && token_kind.size() > 0 && (token_burst[0] || $urandom_range(0, 2) != 0)) begin
        pending = 1'b1;
      end
      clip_valid <= pending;
      if (pending) begin
        clip_kind <= token_kind[0];
        clip_data <= token_data[0];
      end else begin
        clip_kind <= 2'($urandom);
        clip_data <= {$urandom, $urandom};
      end
    end
  end

  // full rate: once a segment is granted, shots and its end are taken every cycle
  always @(posedge clk) begin
    if (!reset && clip_valid && clip_kind != 2'd1) begin
      check(clip_ready, "throughput", "shot or end not taken in the cycle it was offered");
    end
  end

  // segment grant, as segment_control gives it
  int  grant_wait;
  bit  granted;

  always @(posedge clk) begin
    if (reset) begin
      seg_grant <= 1'b0;
      granted <= 1'b0;
      grant_wait <= 0;
    end else begin
      seg_grant <= 1'b0;
      if (fill_done) begin
        granted <= 1'b0;
      end
      if (seg_request && !granted && !seg_grant) begin
        if (grant_wait == 0) begin
          seg_grant <= 1'b1;
          granted <= 1'b1;
          grant_wait <= $urandom_range(0, 4);
        end else begin
          grant_wait <= grant_wait - 1;
        end
      end
    end
  end

  // checker
  int segment = 0;
  int group = 0;
  int written = 0;
  int dropped = 0;
  int overflows = 0;
  int segments_in = 0;
  int last_write_cycle = -1;

  always @(posedge clk) begin
    if (!reset) begin
      if (ev_dropped_shot) begin
        dropped++;
      end
      if (ev_overflow_segment) begin
        overflows++;
      end
      if (ev_segment_in) begin
        segments_in++;
      end
      if (fill_we) begin
        int members;
        members = segment_kept[segment] - 8 * group;
        members = (members > 8) ? 8 : members;
        check(members > 0, "partial_group", $sformatf("segment %0d: write of group %0d beyond %0d shots", segment, group,
              segment_kept[segment]));
        check(fill_row == 8'(group), "partial_group", $sformatf("fill_row %0d expected %0d", fill_row, group));
        for (int k = 0; k < members; k++) begin
          check(fill_data[64*k +: 64] == expected_record[written + k], "stable_order",
                $sformatf("segment %0d group %0d slot %0d: %h expected %h", segment, group, k, fill_data[64*k +: 64],
                expected_record[written + k]));
        end
        written += members;
        group++;
        last_write_cycle = cycle;
      end
      if (fill_done) begin
        check(group * 8 >= segment_kept[segment] && group * 8 < segment_kept[segment] + 8, "partial_group",
              $sformatf("segment %0d: %0d groups for %0d shots", segment, group, segment_kept[segment]));
        check(last_write_cycle < cycle, "partial_group", "fill_done in the cycle of a write");
        check(fill_count == 12'(segment_kept[segment]), "shot_limit",
              $sformatf("segment %0d: fill_count %0d expected %0d", segment, fill_count, segment_kept[segment]));
        check(fill_field == segment_field[segment], "fill_field", $sformatf("fill_field %h", fill_field));
        check(dropped == segment_dropped[segment], "shot_limit",
              $sformatf("segment %0d: %0d dropped shots counted, expected %0d", segment, dropped, segment_dropped[segment]));
        check(overflows == ((segment_dropped[segment] > 0) ? 1 : 0), "shot_limit",
              $sformatf("segment %0d: %0d overflow events", segment, overflows));
        check(segments_in == 1, "segment_events", $sformatf("segment %0d: %0d segment events", segment, segments_in));
        dropped = 0;
        overflows = 0;
        segments_in = 0;
        segment++;
        group = 0;
      end
    end
  end

  initial begin
    automatic int sizes [14] = '{0, 1, 7, 8, 9, 15, 16, 17, 63, 64, 2047, 2048, 2049, 2055};
    int start_cycle;
    for (int i = 0; i < 14; i++) begin
      add_segment(sizes[i], i % 4, (i % 2) == 0);
    end
    for (int i = 0; i < 40; i++) begin
      add_segment($urandom_range(0, 100), $urandom_range(0, 3), $urandom_range(0, 1) == 1);
    end
    add_segment(2100, 0, 1'b1);
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;
    start_cycle = cycle;
    while (segment < segment_kept.size() && cycle < start_cycle + 40000) begin
      @(posedge clk);
    end
    check(segment == segment_kept.size(), "segment_events", $sformatf("timeout after %0d of %0d segments", segment,
          segment_kept.size()));
    check(written == expected_record.size(), "stable_order", $sformatf("%0d of %0d records written", written,
          expected_record.size()));
    $display("sort8: %0d segments, %0d records written, %0d cycles, errors %0d", segment, written, cycle - start_cycle, errors);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    running = 1'b0;
  end

endmodule
