module vce_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  buf_write_en,
  input  logic [9:0]  buf_write_addr,
  input  logic [31:0] buf_write_data,
  input  logic [7:0]  buf_read_en,
  input  logic [9:0]  buf_read_addr,
  output logic [31:0] buf_read_data
);

  logic [7:0]       read_issued;
  logic [7:0]       read_select;
  logic [7:0][31:0] macro_data;
  logic [7:0][31:0] capture_data;

  // macros and their capture registers
  for (genvar k = 0; k < 8; k++) begin : g_macro
    vce_sram_2p_1024x32 u_sram (
      .clk        (clk),
      .write_en   (buf_write_en[k]),
      .write_addr (buf_write_addr),
      .write_data (buf_write_data),
      .read_en    (buf_read_en[k]),
      .read_addr  (buf_read_addr),
      .read_data  (macro_data[k])
    );

    // nothing but this register may follow the macro output in its cycle, so it has no enable.
    // The output holds between reads, and the mux selects only the macro that was read.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_data[k] <= '0;
      end else begin
        capture_data[k] <= macro_data[k];
      end
    end
  end

  // delayed read enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      read_select <= '0;
    end else begin
      read_issued <= buf_read_en;
      read_select <= read_issued;
    end
  end

  // read mux
  always_comb begin
    buf_read_data = '0;
    for (int k = 0; k < 8; k++) begin
      buf_read_data = buf_read_data | (capture_data[k] & {32{read_select[k]}});
    end
  end

endmodule
