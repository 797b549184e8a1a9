`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int CYCLES = 1150;

  // a length is accepted only with at least this many bits compared
  localparam int COMPARED = 64;

  logic clk_core;
  logic clk_reg;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  wire fig_ready;
  wire reg_ack;
  wire shot_valid;
  wire [31:0] reg_rdata;
  wire [63:0] shot_data;

  ssa dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(1'b1),
    .rst_reg_n(1'b1),
    .fig_valid(1'b0),
    .fig_ready(fig_ready),
    .fig_data(128'd0),
    .shot_valid(shot_valid),
    .shot_ready(1'b0),
    .shot_data(shot_data),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] response;
  logic [31:0] state [CHAINS];
  logic shifted_in [CHAINS][CYCLES];
  logic shifted_out [CHAINS][CYCLES];
  int shifts [CHAINS];
  bit core_pulse;
  bit reg_pulse;

  int length;
  int polarity;
  int known;
  int failures;
  bit match;

  // pseudo-random pattern, one 32-bit LFSR per chain
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1 + chain * 32'h9e37_79b9;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = state[chain][0];
        state[chain] = {1'b0, state[chain][31:1]} ^ (state[chain][0] ? 32'h8020_0003 : 32'h0);
      end
    end
  end

  // shift at 100 MHz
  // Each clock skips a pulse now and then, on its own schedule, so that a chain which
  // holds a flop of the other clock loses bits. Chain 15 is clocked by clk_reg.
  // scan_in changes after the falling edge and scan_out is sampled 1 ns ahead of the rising edge.
  initial begin
    clk_core = 1'b0;
    clk_reg = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts[chain] = 0;
    end
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      core_pulse = cycle % 5 != 4;
      reg_pulse = cycle % 7 != 6;
      scan_in = pattern[cycle];
      #3;
      response = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain == CHAINS - 1 ? reg_pulse : core_pulse) begin
          shifted_in[chain][shifts[chain]] = pattern[cycle][chain];
          shifted_out[chain][shifts[chain]] = response[chain];
          shifts[chain]++;
        end
      end
      #1;
      clk_core = core_pulse;
      clk_reg = reg_pulse;
      #5;
      clk_core = 1'b0;
      clk_reg = 1'b0;
    end

    // After L stages scan_out shows the bit shifted in L pulses earlier, inverted when L is odd.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = 0;
      polarity = 0;
      for (int stages = 1; stages <= shifts[chain] - COMPARED && length == 0; stages++) begin
        if (shifted_out[chain][stages] === 1'b0 || shifted_out[chain][stages] === 1'b1) begin
          match = 1'b1;
          for (int shift = stages; shift < shifts[chain] && match; shift++) begin
            match = shifted_out[chain][shift] === (shifted_in[chain][shift - stages] ^ shifted_out[chain][stages] ^ shifted_in[chain][0]);
          end
          if (match) begin
            length = stages;
            polarity = shifted_out[chain][stages] ^ shifted_in[chain][0];
          end
        end
      end

      known = 0;
      for (int shift = 0; shift < shifts[chain]; shift++) begin
        known += (shifted_out[chain][shift] === 1'b0 || shifted_out[chain][shift] === 1'b1);
      end

      if (length == 0) begin
        $display("chain %0d length none FAIL (%0d of %0d scan_out samples known, none repeats the pattern)", chain, known, shifts[chain]);
        failures++;
      end else if (polarity != length % 2) begin
        $display("chain %0d length %0d FAIL (%0s, expected %0s)", chain, length,
                 polarity ? "inverted" : "true", length % 2 ? "inverted" : "true");
        failures++;
      end else begin
        $display("chain %0d length %0d PASS (%0s)", chain, length, polarity ? "inverted" : "true");
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d chains", failures);
    end
    $finish;
  end
endmodule
