module merge_leaf #(
  parameter int INDEX = 0,
  parameter int WAYS_LOG2 = 3,
  parameter int GROUP_BITS = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  go,
  input  logic [GROUP_BITS-1:0] groups,
  input  logic [3:0]            run_log2,
  input  logic [11:0]           run_length,
  input  logic [9:0]            run_skip,
  input  logic [WAYS_LOG2:0]    last_full,
  input  logic [11:0]           last_part,

  output logic [3:0]            fetch_bank,
  output logic [9:0]            fetch_word,
  input  logic                  fetch_grant,
  input  logic [511:0]          read_data,

  output logic                  out_valid,
  output logic                  out_end,
  output logic [63:0]           out_data,
  input  logic                  out_pop
);

  // run of this leaf in the last group
  logic [9:0]  first_word;
  logic [10:0] half_run;
  logic [11:0] last_length;
  logic [10:0] last_words;

  assign first_word = 10'((INDEX << run_log2) >> 1);
  assign half_run = run_length[11:1];

  always_comb begin
    if ((WAYS_LOG2+1)'(INDEX) < last_full) begin
      last_length = run_length;
    end else if ((WAYS_LOG2+1)'(INDEX) == last_full) begin
      last_length = last_part;
    end else begin
      last_length = 12'd0;
    end
  end

  assign last_words = 11'((13'(last_length) + 13'd1) >> 1);

  // registered to keep the compare off the request path, which is safe
  // because the first grant of a pass comes two cycles after go
  logic last_empty;

  always_ff @(posedge clk) begin
    last_empty <= last_length == '0;
  end

  // word slots
  // the head word sits in head_record (low half) and head_high, the second
  // word waits in next_word
  logic         head_valid;
  logic         high_valid;
  logic         next_valid;
  logic [63:0]  head_record;
  logic [63:0]  head_high;
  logic [127:0] next_word;
  logic         arrive;
  logic [1:0]   arrive_bank;
  logic [127:0] incoming;

  // bank select by the registered grant
  always_comb begin
    case (arrive_bank)
      2'd0: incoming = read_data[127:0];
      2'd1: incoming = read_data[255:128];
      2'd2: incoming = read_data[383:256];
      default: incoming = read_data[511:384];
    endcase
  end

  logic at_end;
  logic pop_record;
  logic refill;

  assign pop_record = out_pop & ~at_end;
  assign refill = ~head_valid | (pop_record & ~high_valid);

  logic head_valid_next;
  logic high_valid_next;
  logic next_valid_next;

  assign head_valid_next = refill ? (next_valid | arrive) : 1'b1;
  assign high_valid_next = refill ? (next_valid | arrive) : (high_valid & ~pop_record);
  assign next_valid_next = refill ? (next_valid & arrive) : (next_valid | arrive);

  logic head_load;
  logic high_load;
  logic next_load;
  logic head_clk;
  logic high_clk;
  logic next_clk;

  assign head_load = pop_record | (~head_valid & arrive);
  assign high_load = refill & (next_valid | arrive);
  assign next_load = head_valid & arrive;

  clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate high_gate (
    .clk         (clk),
    .enable      (high_load),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  clock_gate next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  // the source of each slot is chosen by flops only, pop just opens the gates
  always_ff @(posedge head_clk) begin
    if (high_valid) begin
      head_record <= head_high;
    end else if (next_valid) begin
      head_record <= next_word[63:0];
    end else begin
      head_record <= incoming[63:0];
    end
  end

  always_ff @(posedge high_clk) begin
    head_high <= next_valid ? next_word[127:64] : incoming[127:64];
  end

  always_ff @(posedge next_clk) begin
    next_word <= incoming;
  end

  // fetch side
  logic                  issue;
  logic                  fetch_request;
  logic                  run_fetched;
  logic [GROUP_BITS-1:0] fetch_groups;
  logic [10:0]           fetch_left;
  logic [10:0]           fetch_following;
  logic                  fetch_clk;
  logic [9:0]            step_word;
  logic [9:0]            skip_word;
  logic                  following_words;

  // the arbiters grant only pending requests
  assign issue = fetch_grant;
  assign fetch_request = fetch_bank != '0;
  assign run_fetched = fetch_left == 11'd1;
  assign step_word = fetch_word + 10'd1;
  assign skip_word = fetch_word + run_skip;
  assign following_words = (fetch_groups != GROUP_BITS'(1)) & ~((fetch_groups == GROUP_BITS'(2)) & last_empty);

  always_comb begin
    if (fetch_groups == GROUP_BITS'(1)) begin
      fetch_following = 11'd0;
    end else if (fetch_groups == GROUP_BITS'(2)) begin
      fetch_following = last_words;
    end else begin
      fetch_following = half_run;
    end
  end

  clock_gate fetch_gate (
    .clk         (clk),
    .enable      (issue | go | reset),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (reset) begin
      fetch_groups <= '0;
      fetch_left <= '0;
      fetch_word <= '0;
    end else if (go) begin
      fetch_groups <= groups;
      fetch_word <= first_word;
      if (groups == '0) begin
        fetch_left <= '0;
      end else if (groups == GROUP_BITS'(1)) begin
        fetch_left <= last_words;
      end else begin
        fetch_left <= half_run;
      end
    end else if (run_fetched) begin
      fetch_groups <= fetch_groups - 1'b1;
      fetch_left <= fetch_following;
      fetch_word <= skip_word;
    end else begin
      fetch_left <= fetch_left - 1'b1;
      fetch_word <= step_word;
    end
  end

  // a word is requested as soon as one of the two slots is free, and the
  // request holds its slot until the data has landed
  // the grant arrives late, so it only selects between two next states
  logic       request_if_issued;
  logic       request_if_held;
  logic [1:0] bank_if_issued;
  logic [3:0] fetch_bank_next;

  assign request_if_issued = (~run_fetched | following_words) & ~head_valid_next;
  assign request_if_held = fetch_request | ((fetch_left != '0) & ~(head_valid_next & next_valid_next));
  assign bank_if_issued = run_fetched ? skip_word[1:0] : step_word[1:0];

  // one request line per bank, so the arbiters need no decoder
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (issue) begin
        fetch_bank_next[bank] = request_if_issued & (bank_if_issued == 2'(bank));
      end else begin
        fetch_bank_next[bank] = request_if_held & (fetch_word[1:0] == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || go) begin
      head_valid <= 1'b0;
      high_valid <= 1'b0;
      next_valid <= 1'b0;
      arrive <= 1'b0;
      fetch_bank <= '0;
    end else begin
      head_valid <= head_valid_next;
      high_valid <= high_valid_next;
      next_valid <= next_valid_next;
      arrive <= issue;
      fetch_bank <= fetch_bank_next;
    end
  end

  always_ff @(posedge clk) begin
    arrive_bank <= fetch_word[1:0];
  end

  // present side
  // the record count of the run marks its end, the flag is never stored
  logic                  group_active;
  logic [GROUP_BITS-1:0] present_groups;
  logic [11:0]           present_left;
  logic                  present_clk;

  clock_gate present_gate (
    .clk         (clk),
    .enable      (out_pop | go | reset),
    .test_enable (scan_en),
    .gated_clk   (present_clk)
  );

  always_ff @(posedge present_clk) begin
    if (reset) begin
      group_active <= 1'b0;
      present_groups <= '0;
      present_left <= '0;
      at_end <= 1'b0;
    end else if (go) begin
      group_active <= groups != '0;
      present_groups <= groups;
      if (groups == GROUP_BITS'(1)) begin
        present_left <= last_length;
        at_end <= last_length == '0;
      end else begin
        present_left <= run_length;
        at_end <= 1'b0;
      end
    end else if (at_end) begin
      group_active <= present_groups != GROUP_BITS'(1);
      present_groups <= present_groups - 1'b1;
      if (present_groups == GROUP_BITS'(2)) begin
        present_left <= last_length;
        at_end <= last_length == '0;
      end else begin
        present_left <= run_length;
        at_end <= 1'b0;
      end
    end else begin
      present_left <= present_left - 1'b1;
      at_end <= present_left == 12'd1;
    end
  end

  assign out_valid = group_active & (at_end | head_valid);
  assign out_end = at_end;
  assign out_data = head_record;

endmodule
