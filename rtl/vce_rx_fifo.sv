module vce_rx_fifo
  import vce_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [34:0] wr_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  output logic        fifo_valid,
  output logic [2:0]  fifo_type,
  output logic [31:0] fifo_data,
  output logic        ptrs_zero
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] to_gray(input logic [4:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [4:0] rd_gray;

  // write side
  logic [ENTRY_WIDTH-1:0] storage [DEPTH];
  logic [4:0]             wr_bin;
  logic [4:0]             wr_gray;
  logic [4:0]             rd_gray_sync;
  logic                   full;
  logic [4:0]             wr_bin_next;

  for (genvar i = 0; i < 5; i++) begin : g_rd_sync
    vce_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  assign full        = wr_gray == {~rd_gray_sync[4:3], rd_gray_sync[2:0]};
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_en && !full) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  // storage has no reset, so that an rx reset never changes an entry that the
  // read side may be taking in the cycle before its hold
  for (genvar i = 0; i < DEPTH; i++) begin : g_storage
    always_ff @(posedge wr_clk) begin
      if (wr_en && !full && (wr_bin[3:0] == i)) begin
        storage[i] <= wr_data;
      end
    end
  end

  // read side
  logic [4:0] rd_bin;
  logic [4:0] wr_gray_sync;
  logic       empty;
  logic [4:0] rd_bin_next;

  for (genvar i = 0; i < 5; i++) begin : g_wr_sync
    vce_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );
  end

  assign empty       = rd_gray == wr_gray_sync;
  assign rd_bin_next = rd_bin + 5'd1;

  // storage is read only below the synchronized write pointer, so its words are settled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin     <= '0;
      rd_gray    <= '0;
      fifo_valid <= 1'b0;
      fifo_type  <= '0;
      fifo_data  <= '0;
      ptrs_zero  <= 1'b0;
    end else begin
      ptrs_zero <= (rd_gray == 5'd0) && (wr_gray_sync == 5'd0);
      if (hold) begin
        rd_bin     <= '0;
        rd_gray    <= '0;
        fifo_valid <= 1'b0;
      end else if (!empty) begin
        rd_bin     <= rd_bin_next;
        rd_gray    <= to_gray(rd_bin_next);
        fifo_valid <= 1'b1;
        fifo_type  <= storage[rd_bin[3:0]][34:32];
        fifo_data  <= storage[rd_bin[3:0]][31:0];
      end else begin
        fifo_valid <= 1'b0;
      end
    end
  end

endmodule
