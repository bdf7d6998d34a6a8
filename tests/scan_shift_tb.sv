`timescale 1ns/1ps

module scan_shift_tb;
  import scan_shift_setup::*;

  localparam real HALF_PERIOD = 20.0;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        rx_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;

  logic [31:0] pcs_rx_data = 32'd0;
  logic [3:0]  pcs_rx_ctrl = 4'd0;
  logic [31:0] pcs_tx_data;
  logic [3:0]  pcs_tx_ctrl;

  logic        xbar_out_valid;
  logic        xbar_out_ready = 1'b1;
  logic [31:0] xbar_out_data;
  logic        xbar_out_sof;
  logic        xbar_out_eof;
  logic        xbar_out_abort;
  logic [2:0]  xbar_out_vc;
  logic [7:0]  xbar_out_route;
  logic [2:0]  xbar_out_sof_code;
  logic [1:0]  xbar_out_eof_code;

  logic        xbar_in_valid = 1'b0;
  logic        xbar_in_ready;
  logic [31:0] xbar_in_data = 32'd0;
  logic        xbar_in_sof = 1'b0;
  logic        xbar_in_eof = 1'b0;
  logic        xbar_in_abort = 1'b0;
  logic [2:0]  xbar_in_vc = 3'd0;
  logic [2:0]  xbar_in_sof_code = 3'd0;
  logic [1:0]  xbar_in_eof_code = 2'd0;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = 12'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;

  logic        stop_req = 1'b0;
  logic        stop_ack;
  logic        link_up;

  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'bx;
  logic [7:0]  scan_out;

  // the level's top, which the check names by VCE_TOP
  `VCE_TOP dut (.*);

  // shift clocks at 25 MHz, at unrelated phases
  always #(HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #7.0;
    forever #(HALF_PERIOD) rx_clk = ~rx_clk;
  end

  initial begin
    #13.0;
    forever #(HALF_PERIOD) reg_clk = ~reg_clk;
  end

  int done = 0;

  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    wire shift_clock = (chain < 6) ? core_clk : ((chain == 6) ? rx_clk : reg_clk);

    logic        sent [CYCLES];
    logic        seen [CYCLES];
    logic [31:0] lfsr;

    // The flops start unknown and the pattern follows the last unknown bit out, so the first
    // known bit at scan_out gives the chain's length.
    initial begin
      int length;
      int errors;
      int unknown;
      logic expected;

      lfsr = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        @(negedge shift_clock);
        seen[cycle] = scan_out[chain];
        sent[cycle] = lfsr[0];
        scan_in[chain] = lfsr[0];
        lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'd0);
      end

      length = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (length < 0 && (seen[cycle] === 1'b0 || seen[cycle] === 1'b1)) begin
          length = cycle;
        end
      end

      errors = 0;
      unknown = 0;
      if (length >= 0) begin
        for (int cycle = length; cycle < CYCLES; cycle++) begin
          expected = sent[cycle - length] ^ INVERTED[chain];
          if (seen[cycle] !== 1'b0 && seen[cycle] !== 1'b1) begin
            unknown++;
          end else if (seen[cycle] !== expected) begin
            errors++;
          end
        end
        $display("chain %0d length %0d compared %0d errors %0d unknown %0d", chain, length,
                 CYCLES - length, errors, unknown);
      end else begin
        $display("chain %0d length none compared 0 errors 0 unknown %0d", chain, CYCLES);
      end
      done++;
    end
  end

  initial begin
    wait (done == 8);
    $display("scan shift done");
    $finish;
  end

  // watchdog
  initial begin
    #((CYCLES + 16) * 2.0 * HALF_PERIOD);
    $display("scan shift stopped by the watchdog");
    $finish;
  end

endmodule
