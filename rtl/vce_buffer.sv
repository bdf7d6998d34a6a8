module vce_buffer #(
  parameter bit SINGLE_PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  buf_write_en,
  input  logic [9:0]  buf_write_addr,
  input  logic [31:0] buf_write_data,
  input  logic [31:0] buf_write_held,
  input  logic [1:0]  buf_write_mask,
  input  logic [7:0]  buf_read_en,
  input  logic [9:0]  buf_read_addr,
  input  logic        buf_read_half,
  output logic [31:0] buf_read_data,
  output logic [31:0] buf_read_second,
  output logic        buf_read_wait
);

  // eight two-port macros of one word, or four single-port macros of one entry of two words
  localparam int MACROS = SINGLE_PORT ? 4 : 8;
  localparam int MACRO_BITS = SINGLE_PORT ? 64 : 32;

  logic [MACROS-1:0]                 read_issued;
  logic [MACROS-1:0]                 read_select;
  logic [MACROS-1:0]                 read_refused;
  logic [MACROS-1:0][MACRO_BITS-1:0] macro_data;
  logic [MACROS-1:0][MACRO_BITS-1:0] capture_data;
  logic [MACRO_BITS-1:0]             read_entry;

  // two-port macros and their capture registers
  for (genvar k = 0; k < (SINGLE_PORT ? 0 : MACROS); k++) begin : g_macro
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

  // single-port macros, the write first
  // A read that meets a write in its macro is not made; the reader holds it for the next cycle.
  if (SINGLE_PORT) begin : g_single_port
    logic [63:0] write_entry;
    logic [63:0] write_mask;

    assign write_entry = {buf_write_data, buf_write_held};
    assign write_mask  = {{32{buf_write_mask[1]}}, {32{buf_write_mask[0]}}};

    for (genvar k = 0; k < MACROS; k++) begin : g_macro
      logic       access;
      logic [9:0] row;

      assign access = buf_write_en[k] || buf_read_en[k];
      assign row    = buf_write_en[k] ? buf_write_addr : buf_read_addr;

      vce_sram_1p_1024x64 u_sram (
        .clk        (clk),
        .enable     (access),
        .write_en   (buf_write_en[k]),
        .addr       (row),
        .write_data (write_entry),
        .write_mask (write_mask),
        .read_data  (macro_data[k])
      );

      // the output also changes after a write, which the select never takes
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          capture_data[k] <= '0;
        end else begin
          capture_data[k] <= macro_data[k];
        end
      end
    end

    // the half of the first word travels with the macro select
    logic read_half_issued;
    logic read_half_select;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_half_issued <= 1'b0;
        read_half_select <= 1'b0;
      end else begin
        read_half_issued <= buf_read_half;
        read_half_select <= read_half_issued;
      end
    end

    assign read_refused    = buf_read_en[MACROS-1:0] & buf_write_en[MACROS-1:0];
    assign buf_read_wait   = read_refused != '0;
    assign buf_read_data   = read_half_select ? read_entry[63:32] : read_entry[31:0];
    assign buf_read_second = read_entry[63:32];
  end else begin : g_two_port
    assign read_refused    = '0;
    assign buf_read_wait   = 1'b0;
    assign buf_read_data   = read_entry;
    assign buf_read_second = '0;
  end

  // delayed read enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      read_select <= '0;
    end else begin
      read_issued <= buf_read_en[MACROS-1:0] & ~read_refused;
      read_select <= read_issued;
    end
  end

  // read mux
  always_comb begin
    read_entry = '0;
    for (int k = 0; k < MACROS; k++) begin
      read_entry = read_entry | (capture_data[k] & {MACRO_BITS{read_select[k]}});
    end
  end

endmodule
