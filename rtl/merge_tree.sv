module merge_tree #(
  parameter int MERGE_WAYS = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic [3:0]   pass_run_log2,
  input  logic [11:0]  pass_count,

  output logic [3:0]   read_ce,
  output logic [31:0]  read_addr,
  input  logic [511:0] read_data,

  output logic         root_valid,
  output logic         root_end,
  output logic [63:0]  root_data,
  input  logic         root_ready,

  output logic         busy
);

  localparam int WAYS_LOG2 = $clog2(MERGE_WAYS);

  // runs start at eight records, so a segment of 2048 records has at most
  // 2048 / (8 * MERGE_WAYS) groups in any pass
  localparam int GROUP_BITS = $clog2(2048 / (8 * MERGE_WAYS)) + 1;

  // pass settings
  logic [11:0] setting_count;
  logic [3:0]  setting_log2;
  logic        setting_clk;

  clock_gate setting_gate (
    .clk         (clk),
    .enable      (pass_start),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    setting_count <= pass_count;
    setting_log2 <= pass_run_log2;
  end

  // group sizes, settled while the start bit walks through setup
  logic [4:0]            span_log2;
  logic [15:0]           span_mask;
  logic [15:0]           count_wide;
  logic [GROUP_BITS-1:0] full_spans;
  logic [11:0]           partial_span;
  logic [GROUP_BITS-1:0] groups;
  logic [11:0]           remainder;
  logic [11:0]           run_length;
  logic [9:0]            run_skip;
  logic [WAYS_LOG2:0]    last_full;
  logic [11:0]           last_part;

  assign span_log2 = 5'(setting_log2) + 5'(WAYS_LOG2);
  assign span_mask = ~(16'hffff << span_log2);
  assign count_wide = 16'(setting_count);
  assign full_spans = GROUP_BITS'(count_wide >> span_log2);
  assign partial_span = 12'(((count_wide - 16'd1) & span_mask) + 16'd1);

  always_ff @(posedge clk) begin
    groups <= full_spans + GROUP_BITS'((count_wide & span_mask) != '0);
    remainder <= partial_span;
    run_length <= 12'd1 << setting_log2;
    run_skip <= 10'(((MERGE_WAYS - 1) << setting_log2) >> 1) + 10'd1;
    last_full <= (WAYS_LOG2 + 1)'(remainder >> setting_log2);
    last_part <= remainder & (run_length - 12'd1);
  end

  logic [2:0]            setup;
  logic                  go;
  logic                  root_pop;
  logic [GROUP_BITS-1:0] root_groups;

  assign go = setup[2];
  assign root_pop = root_ready & root_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      setup <= '0;
      busy <= 1'b0;
      root_groups <= '0;
    end else begin
      setup <= {setup[1:0], pass_start};
      if (pass_start) begin
        busy <= 1'b1;
      end else if (go && groups == '0) begin
        busy <= 1'b0;
      end else if (root_pop && root_end && root_groups == GROUP_BITS'(1)) begin
        busy <= 1'b0;
      end
      if (go) begin
        root_groups <= groups;
      end else if (root_pop && root_end) begin
        root_groups <= root_groups - 1'b1;
      end
    end
  end

  // tree links in heap order: node n feeds from 2n and 2n+1, leaf i is at
  // MERGE_WAYS + i, the root is 1
  logic [2*MERGE_WAYS-1:1]       link_valid;
  logic [2*MERGE_WAYS-1:1]       link_end;
  logic [2*MERGE_WAYS-1:1][63:0] link_data;
  logic [2*MERGE_WAYS-1:1]       link_pop;

  assign link_pop[1] = root_pop;
  assign root_valid = link_valid[1];
  assign root_end = link_end[1];
  assign root_data = link_data[1];

  for (genvar node = 1; node < MERGE_WAYS; node++) begin : nodes
    merge_node merge (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .left_valid  (link_valid[2*node]),
      .left_end    (link_end[2*node]),
      .left_data   (link_data[2*node]),
      .left_pop    (link_pop[2*node]),
      .right_valid (link_valid[2*node+1]),
      .right_end   (link_end[2*node+1]),
      .right_data  (link_data[2*node+1]),
      .right_pop   (link_pop[2*node+1]),
      .out_valid   (link_valid[node]),
      .out_end     (link_end[node]),
      .out_data    (link_data[node]),
      .out_pop     (link_pop[node])
    );
  end

  logic [MERGE_WAYS-1:0][3:0]  fetch_bank;
  logic [MERGE_WAYS-1:0][9:0]  fetch_word;
  logic [MERGE_WAYS-1:0]       fetch_grant;
  logic [3:0][MERGE_WAYS-1:0]  bank_grant;
  logic [8*MERGE_WAYS-1:0]     request_row;

  for (genvar leaf = 0; leaf < MERGE_WAYS; leaf++) begin : leaves
    merge_leaf #(
      .INDEX      (leaf),
      .WAYS_LOG2  (WAYS_LOG2),
      .GROUP_BITS (GROUP_BITS)
    ) merge (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .go            (go),
      .groups        (groups),
      .run_log2      (setting_log2),
      .run_length    (run_length),
      .run_skip      (run_skip),
      .last_full     (last_full),
      .last_part     (last_part),
      .fetch_bank    (fetch_bank[leaf]),
      .fetch_word    (fetch_word[leaf]),
      .fetch_grant   (fetch_grant[leaf]),
      .read_data     (read_data),
      .out_valid     (link_valid[MERGE_WAYS+leaf]),
      .out_end       (link_end[MERGE_WAYS+leaf]),
      .out_data      (link_data[MERGE_WAYS+leaf]),
      .out_pop       (link_pop[MERGE_WAYS+leaf])
    );

    assign request_row[8*leaf +: 8] = fetch_word[leaf][9:2];
    assign fetch_grant[leaf] = bank_grant[0][leaf] | bank_grant[1][leaf] | bank_grant[2][leaf] | bank_grant[3][leaf];
  end

  // one arbiter per bank, straight to the macro pins
  for (genvar bank = 0; bank < 4; bank++) begin : banks
    logic [MERGE_WAYS-1:0] bank_request;

    for (genvar leaf = 0; leaf < MERGE_WAYS; leaf++) begin : requests
      assign bank_request[leaf] = fetch_bank[leaf][bank];
    end

    bank_arbiter #(
      .WAYS (MERGE_WAYS)
    ) arbiter (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .request     (bank_request),
      .request_row (request_row),
      .grant       (bank_grant[bank]),
      .ce          (read_ce[bank]),
      .addr        (read_addr[8*bank +: 8])
    );
  end

endmodule
