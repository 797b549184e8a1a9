module ssa #(
  parameter int MERGE_WAYS = 8
) (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  input  logic         fig_valid,
  output logic         fig_ready,
  input  logic [127:0] fig_data,

  output logic         shot_valid,
  input  logic         shot_ready,
  output logic [63:0]  shot_data,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic       core_port_open;
  logic [7:0] core_reset;
  logic       reg_port_open;
  logic [0:0] reg_reset;
  logic       core_running;
  logic [0:0] core_seen_reset;

  reset_ctrl #(.COPIES(8)) u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .port_open (core_port_open),
    .reset     (core_reset)
  );

  reset_ctrl #(.COPIES(1)) u_reg_reset (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .test_mode (test_mode),
    .port_open (reg_port_open),
    .reset     (reg_reset)
  );

  // core reset as seen by the register bridge
  reset_ctrl #(.COPIES(1)) u_core_seen_reset (
    .clk       (clk_reg),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .port_open (core_running),
    .reset     (core_seen_reset)
  );

  // figure input
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;

  fig_in u_fig_in (
    .clk       (clk_core),
    .reset     (core_reset[0]),
    .scan_en   (scan_en),
    .port_open (core_port_open),
    .fig_valid (fig_valid),
    .fig_ready (fig_ready),
    .fig_data  (fig_data),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data)
  );

  // clipper
  logic        clip_valid;
  logic        clip_ready;
  logic [1:0]  clip_kind;
  logic [63:0] clip_data;
  logic        segment_open;
  logic        err_format;
  logic        err_triangle;
  logic [2:0]  err_clipped;

  clipper u_clipper (
    .clk          (clk_core),
    .reset        (core_reset[0]),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .clip_valid   (clip_valid),
    .clip_ready   (clip_ready),
    .clip_kind    (clip_kind),
    .clip_data    (clip_data),
    .segment_open (segment_open),
    .err_format   (err_format),
    .err_triangle (err_triangle),
    .err_clipped  (err_clipped)
  );

  // sorting network
  logic         seg_request;
  logic         seg_grant;
  logic         fill_buffer;
  logic         fill_we;
  logic [7:0]   fill_row;
  logic [511:0] fill_data;
  logic         fill_done;
  logic [11:0]  fill_count;
  logic [23:0]  fill_field;
  logic         ev_segment_in;
  logic         ev_dropped_shot;
  logic         ev_overflow_segment;

  sort8 u_sort8 (
    .clk                 (clk_core),
    .reset               (core_reset[1]),
    .scan_en             (scan_en),
    .clip_valid          (clip_valid),
    .clip_ready          (clip_ready),
    .clip_kind           (clip_kind),
    .clip_data           (clip_data),
    .seg_request         (seg_request),
    .seg_grant           (seg_grant),
    .fill_we             (fill_we),
    .fill_row            (fill_row),
    .fill_data           (fill_data),
    .fill_done           (fill_done),
    .fill_count          (fill_count),
    .fill_field          (fill_field),
    .ev_segment_in       (ev_segment_in),
    .ev_dropped_shot     (ev_dropped_shot),
    .ev_overflow_segment (ev_overflow_segment)
  );

  // segment sequencer
  logic        fill_sel_x;
  logic        fill_sel_y;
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
  logic        engine_busy;

  segment_control #(.MERGE_WAYS(MERGE_WAYS)) u_segment_control (
    .clk             (clk_core),
    .reset           (core_reset[2]),
    .scan_en         (scan_en),
    .seg_request     (seg_request),
    .seg_grant       (seg_grant),
    .fill_buffer     (fill_buffer),
    .fill_sel_x      (fill_sel_x),
    .fill_sel_y      (fill_sel_y),
    .fill_done       (fill_done),
    .fill_count      (fill_count),
    .fill_field      (fill_field),
    .pass_start      (pass_start),
    .pass_last       (pass_last),
    .pass_count      (pass_count),
    .pass_run_log2   (pass_run_log2),
    .pass_src        (pass_src),
    .read_sel_x      (read_sel_x),
    .read_sel_y      (read_sel_y),
    .write_sel_x     (write_sel_x),
    .write_sel_y     (write_sel_y),
    .queue_write_sel (queue_write_sel),
    .pass_done       (pass_done),
    .out_start       (out_start),
    .out_count       (out_count),
    .out_field       (out_field),
    .out_marker      (out_marker),
    .out_done        (out_done),
    .busy            (engine_busy)
  );

  // merge tree
  logic [3:0]   read_ce;
  logic [31:0]  read_addr;
  logic [511:0] read_data;
  logic [511:0] read_data_x;
  logic [511:0] read_data_y;
  logic         root_valid;
  logic         root_end;
  logic [63:0]  root_data;
  logic         root_ready;
  logic         tree_busy;

  merge_tree #(.MERGE_WAYS(MERGE_WAYS)) u_merge_tree (
    .clk           (clk_core),
    .reset         (core_reset[3]),
    .scan_en       (scan_en),
    .pass_start    (pass_start),
    .pass_run_log2 (pass_run_log2),
    .pass_count    (pass_count),
    .read_ce       (read_ce),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .root_valid    (root_valid),
    .root_end      (root_end),
    .root_data     (root_data),
    .root_ready    (root_ready),
    .busy          (tree_busy)
  );

  // pass source is static for a whole pass
  assign read_data = pass_src ? read_data_y : read_data_x;

  // merge writer
  logic         write_we;
  logic [1:0]   write_bank;
  logic [7:0]   write_row;
  logic [127:0] write_data;
  logic [255:0] weight_flat;
  logic [19:0]  charge_limit;
  logic [11:0]  count_limit;
  logic         table_we;
  logic [7:0]   table_key;
  logic [31:0]  table_data;
  logic         dir_clear;
  logic         dir_we;
  logic [7:0]   dir_key;
  logic [10:0]  dir_first;
  logic         ev_saturated;
  logic         ev_charge_over;
  logic         ev_count_over;

  merge_writer u_merge_writer (
    .clk            (clk_core),
    .reset          (core_reset[4]),
    .scan_en        (scan_en),
    .pass_start     (pass_start),
    .pass_last      (pass_last),
    .pass_count     (pass_count),
    .root_valid     (root_valid),
    .root_end       (root_end),
    .root_data      (root_data),
    .root_ready     (root_ready),
    .write_we       (write_we),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_data     (write_data),
    .pass_done      (pass_done),
    .weight_flat    (weight_flat),
    .charge_limit   (charge_limit),
    .count_limit    (count_limit),
    .table_we       (table_we),
    .table_key      (table_key),
    .table_data     (table_data),
    .dir_clear      (dir_clear),
    .dir_we         (dir_we),
    .dir_key        (dir_key),
    .dir_first      (dir_first),
    .ev_saturated   (ev_saturated),
    .ev_charge_over (ev_charge_over),
    .ev_count_over  (ev_count_over)
  );

  // sort buffers
  sort_buffer u_buffer_x (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .fill_sel   (fill_sel_x),
    .fill_we    (fill_we),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .read_sel   (read_sel_x),
    .read_ce    (read_ce),
    .read_addr  (read_addr),
    .read_data  (read_data_x),
    .write_sel  (write_sel_x),
    .write_we   (write_we),
    .write_bank (write_bank),
    .write_row  (write_row),
    .write_data (write_data)
  );

  sort_buffer u_buffer_y (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .fill_sel   (fill_sel_y),
    .fill_we    (fill_we),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .read_sel   (read_sel_y),
    .read_ce    (read_ce),
    .read_addr  (read_addr),
    .read_data  (read_data_y),
    .write_sel  (write_sel_y),
    .write_we   (write_we),
    .write_bank (write_bank),
    .write_row  (write_row),
    .write_data (write_data)
  );

  // output queue
  logic         queue_ce;
  logic [9:0]   queue_word;
  logic [127:0] queue_data;

  output_queue u_output_queue (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .write_sel  (queue_write_sel),
    .write_we   (write_we),
    .write_bank (write_bank),
    .write_row  (write_row),
    .write_data (write_data),
    .read_ce    (queue_ce),
    .read_word  (queue_word),
    .read_data  (queue_data)
  );

  // sub-field table
  logic        ilv_table_read;
  logic [7:0]  ilv_table_key;
  logic        ilv_table_grant;
  logic [31:0] ilv_table_data;
  logic        reg_table_read;
  logic [7:0]  reg_table_key;
  logic        reg_table_done;
  logic [31:0] reg_table_data;

  subfield_table u_subfield_table (
    .clk              (clk_core),
    .reset            (core_reset[5]),
    .scan_en          (scan_en),
    .table_we         (table_we),
    .table_key        (table_key),
    .table_data       (table_data),
    .last_pass_active (queue_write_sel),
    .ilv_read         (ilv_table_read),
    .ilv_key          (ilv_table_key),
    .ilv_grant        (ilv_table_grant),
    .ilv_data         (ilv_table_data),
    .reg_read         (reg_table_read),
    .reg_key          (reg_table_key),
    .reg_done         (reg_table_done),
    .reg_data         (reg_table_data)
  );

  // interleaver and shot output
  logic [255:0] dir_nonempty;
  logic         output_busy;
  logic         ev_shot_out;
  logic         ev_segment_out;

  interleaver u_interleaver (
    .clk            (clk_core),
    .reset          (core_reset[6]),
    .scan_en        (scan_en),
    .dir_clear      (dir_clear),
    .dir_we         (dir_we),
    .dir_key        (dir_key),
    .dir_first      (dir_first),
    .dir_nonempty   (dir_nonempty),
    .out_start      (out_start),
    .out_count      (out_count),
    .out_field      (out_field),
    .out_marker     (out_marker),
    .out_done       (out_done),
    .busy           (output_busy),
    .table_read     (ilv_table_read),
    .table_key      (ilv_table_key),
    .table_grant    (ilv_table_grant),
    .table_data     (ilv_table_data),
    .queue_ce       (queue_ce),
    .queue_word     (queue_word),
    .queue_data     (queue_data),
    .port_open      (core_port_open),
    .shot_valid     (shot_valid),
    .shot_ready     (shot_ready),
    .shot_data      (shot_data),
    .ev_shot_out    (ev_shot_out),
    .ev_segment_out (ev_segment_out)
  );

  // register port
  logic        access_valid;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  reg_bridge u_reg_bridge (
    .clk_reg        (clk_reg),
    .scan_en        (scan_en),
    .reg_reset      (reg_reset[0]),
    .reg_port_open  (reg_port_open),
    .core_running   (core_running),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk_core       (clk_core),
    .core_reset     (core_reset[7]),
    .core_port_open (core_port_open),
    .access_valid   (access_valid),
    .access_we      (access_we),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  reg_file #(.MERGE_WAYS(MERGE_WAYS)) u_reg_file (
    .clk                 (clk_core),
    .reset               (core_reset[7]),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_we           (access_we),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_rdata        (access_rdata),
    .weight_flat         (weight_flat),
    .charge_limit        (charge_limit),
    .count_limit         (count_limit),
    .err_format          (err_format),
    .err_triangle        (err_triangle),
    .err_clipped         (err_clipped),
    .ev_segment_in       (ev_segment_in),
    .ev_dropped_shot     (ev_dropped_shot),
    .ev_overflow_segment (ev_overflow_segment),
    .ev_saturated        (ev_saturated),
    .ev_charge_over      (ev_charge_over),
    .ev_count_over       (ev_count_over),
    .ev_shot_out         (ev_shot_out),
    .ev_segment_out      (ev_segment_out),
    .segment_open        (segment_open),
    .engine_busy         (engine_busy),
    .output_busy         (output_busy),
    .table_reg_read      (reg_table_read),
    .table_reg_key       (reg_table_key),
    .table_reg_done      (reg_table_done),
    .table_reg_data      (reg_table_data),
    .dir_nonempty        (dir_nonempty)
  );

endmodule
