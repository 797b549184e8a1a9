module reg_bridge (
  // register clock side
  input  logic        clk_reg,
  input  logic        reg_reset,
  input  logic        reg_port_open,
  input  logic        core_running,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core clock side
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        core_port_open,
  output logic        access_valid,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,

  input  logic        scan_en
);

  logic        cross_req;
  logic        cross_ack;
  logic [48:0] request_hold;
  logic [31:0] response_hold;

  // register side: request sample and hold
  typedef enum logic [1:0] {
    REG_IDLE = 2'd0,
    REG_WAIT_ACK = 2'd1,
    REG_WAIT_RELEASE = 2'd2
  } reg_state_t;

  reg_state_t reg_state;
  logic       req_sample;
  logic       ack_sync;
  logic       ack_low_before;
  logic [1:0] settle_count;
  logic       handshake_clear;
  logic       start;
  logic       finish;
  logic       hold_load;
  logic       hold_clk;

  sync_cell u_ack_sync (
    .clk      (clk_reg),
    .data_in  (cross_ack),
    .data_out (ack_sync)
  );

  // after a reset of either side the synchronized ack may still carry an old handshake
  assign handshake_clear = ~ack_sync & ack_low_before & (settle_count == 2'd3);
  assign start = (reg_state == REG_IDLE) & req_sample & core_running & handshake_clear;
  assign finish = (reg_state == REG_WAIT_ACK) & core_running & ack_sync;
  assign hold_load = (reg_state != REG_WAIT_ACK) & ~start;

  always_ff @(posedge clk_reg) begin
    req_sample <= reg_req;
    ack_low_before <= ~ack_sync;
  end

  always_ff @(posedge clk_reg) begin
    if (reg_reset) begin
      reg_state <= REG_IDLE;
      cross_req <= 1'b0;
      settle_count <= 2'd0;
      reg_ack <= 1'b0;
    end else begin
      if (settle_count != 2'd3)
        settle_count <= settle_count + 2'd1;

      // a core reset drops the request and discards any ack in flight
      if (~core_running) begin
        reg_state <= REG_IDLE;
        cross_req <= 1'b0;
      end else if (start) begin
        reg_state <= REG_WAIT_ACK;
        cross_req <= 1'b1;
      end else if (finish) begin
        reg_state <= REG_WAIT_RELEASE;
        cross_req <= 1'b0;
      end else if ((reg_state == REG_WAIT_RELEASE) & ~ack_sync) begin
        reg_state <= REG_IDLE;
      end

      reg_ack <= finish & reg_port_open;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // held while cross_req is high
  always_ff @(posedge hold_clk) begin
    request_hold <= {reg_we, reg_addr, reg_wdata};
  end

  // read data captured from the core once the synchronized ack is seen
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = finish | reg_reset;

  clock_gate u_rdata_gate (
    .clk         (clk_reg),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (reg_reset)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= response_hold;
  end

  // core side: four-phase handshake
  logic req_sync;
  logic core_busy;
  logic abandoned;
  logic core_start;
  logic capture_clk;
  logic response_load;
  logic response_clk;

  sync_cell u_req_sync (
    .clk      (clk_core),
    .data_in  (cross_req),
    .data_out (req_sync)
  );

  assign core_start = req_sync & ~core_busy & ~cross_ack & core_port_open;
  assign response_load = core_busy & access_done;

  // a request withdrawn during the access, by a reset on the register side, gets no ack
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_busy <= 1'b0;
      abandoned <= 1'b0;
      access_valid <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      access_valid <= core_start;

      if (core_start)
        core_busy <= 1'b1;
      else if (access_done)
        core_busy <= 1'b0;

      if (core_start)
        abandoned <= 1'b0;
      else if (core_busy & ~req_sync)
        abandoned <= 1'b1;

      if (response_load)
        cross_ack <= core_port_open & req_sync & ~abandoned;
      else
        cross_ack <= core_port_open & cross_ack & req_sync;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (core_start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // qualified by the synchronized request
  always_ff @(posedge capture_clk) begin
    {access_we, access_addr, access_wdata} <= request_hold;
  end

  clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // stable while cross_ack is high
  always_ff @(posedge response_clk) begin
    response_hold <= access_rdata;
  end

endmodule
