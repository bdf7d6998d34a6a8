`timescale 1ns/1ps

module reset_x_tb;

  localparam int CORE_RESET_CYCLES = 34;
  localparam int RX_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int WATCH_CYCLES = 600;

  // IDLE ordered set
  localparam logic [31:0] IDLE_DATA = 32'hB5B5_95BC;
  localparam logic [3:0]  IDLE_CTRL = 4'b0001;

  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;

  logic [31:0] pcs_rx_data = IDLE_DATA;
  logic [3:0]  pcs_rx_ctrl = IDLE_CTRL;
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

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  // the level's top, which the check names by VCE_TOP
  `VCE_TOP dut (.*);

  // functional clocks
  initial begin
    forever #4.7055 core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #4.705 rx_clk = ~rx_clk;
  end

  initial begin
    #2.9;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // each reset is held for its minimum length on its own clock, all from time zero
  logic core_released = 1'b0;
  logic reg_released = 1'b0;
  int   resets_done = 0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    $display("core reset released at %0t", $time);
    resets_done++;
  end

  initial begin
    repeat (RX_RESET_CYCLES) @(posedge rx_clk);
    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    $display("rx reset released at %0t", $time);
    resets_done++;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
    $display("reg reset released at %0t", $time);
    resets_done++;
  end

  // control outputs, sampled in the middle of their clock's cycle once their reset has ended
  localparam int OUTPUTS = 12;
  localparam string NAMES [OUTPUTS] = '{"pcs_tx_data", "pcs_tx_ctrl", "xbar_out_valid",
    "xbar_out_sof", "xbar_out_eof", "xbar_out_abort", "xbar_in_ready", "stop_ack", "link_up",
    "scan_out", "reg_ack", "reg_err"};

  int samples [OUTPUTS];
  int unknown [OUTPUTS];

  function automatic void sample(int index, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
    samples[index]++;
    if ($isunknown(value & mask)) begin
      if (unknown[index] == 0) begin
        $display("unknown %s at %0t: %h", NAMES[index], $time, value & mask);
      end
      unknown[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_released) begin
      sample(0, pcs_tx_data, 32);
      sample(1, 32'(pcs_tx_ctrl), 4);
      sample(2, 32'(xbar_out_valid), 1);
      sample(3, 32'(xbar_out_sof), 1);
      sample(4, 32'(xbar_out_eof), 1);
      sample(5, 32'(xbar_out_abort), 1);
      sample(6, 32'(xbar_in_ready), 1);
      sample(7, 32'(stop_ack), 1);
      sample(8, 32'(link_up), 1);
      sample(9, 32'(scan_out), 8);
    end
  end

  always @(negedge reg_clk) begin
    if (reg_released) begin
      sample(10, 32'(reg_ack), 1);
      sample(11, 32'(reg_err), 1);
    end
  end

  // registers named by the check, sampled on core_clk from the core reset's release
  reset_x_registers registers ();

  initial begin
    wait (resets_done == 3);
    repeat (WATCH_CYCLES) @(posedge core_clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("output %s samples %0d unknown %0d", NAMES[index], samples[index], unknown[index]);
    end
    registers.report();
    $display("reset x done");
    $finish;
  end

  // watchdog
  initial begin
    #20us;
    $display("reset x stopped by the watchdog");
    $finish;
  end

endmodule
