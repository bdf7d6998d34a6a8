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
  logic [4:0]             rd_bin_sync;
  logic [4:0]             used;
  logic                   full;
  logic                   last_free;
  logic [4:0]             wr_bin_next;

  for (genvar i = 0; i < 5; i++) begin : g_rd_sync
    vce_sync u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_rd_bin
    assign rd_bin_sync[i] = ^rd_gray_sync[4:i];
  end

  assign used        = wr_bin - rd_bin_sync;
  assign full        = used[4];
  assign last_free   = used[3:0] == 4'd15;
  assign wr_bin_next = wr_bin + 5'd1;

  // overflow
  // A frame's data word that finds fewer than two entries free is dropped, and the frame's EOF
  // then carries the loss (bit 3), so the frame closes bad. Any other entry that finds the FIFO
  // full is lost, and the first entry written after it is replaced by a cut that says so (bit 0).
  logic                   entry_is_data;
  logic                   drop_data;
  logic                   write;
  logic                   word_lost;
  logic                   frame_lost;
  logic [ENTRY_WIDTH-1:0] write_entry;

  assign entry_is_data = wr_data[34:32] == ENTRY_DATA;
  assign drop_data     = wr_en && entry_is_data && (full || last_free);
  assign write         = (word_lost || (wr_en && !drop_data)) && !full;

  always_comb begin
    write_entry = wr_data;
    if (word_lost) begin
      write_entry = {ENTRY_CUT, 32'd1};
    end else if (frame_lost && (wr_data[34:32] == ENTRY_EOF)) begin
      write_entry[3] = 1'b1;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin     <= '0;
      wr_gray    <= '0;
      word_lost  <= 1'b0;
      frame_lost <= 1'b0;
    end else begin
      if (write) begin
        wr_bin  <= wr_bin_next;
        wr_gray <= to_gray(wr_bin_next);
      end
      if (wr_en && !entry_is_data && full) begin
        word_lost <= 1'b1;
      end else if (write) begin
        word_lost <= 1'b0;
      end
      if (drop_data) begin
        frame_lost <= 1'b1;
      end else if (write && (write_entry[34:32] inside {ENTRY_SOF, ENTRY_EOF, ENTRY_CUT, ENTRY_CUT_DATA})) begin
        frame_lost <= 1'b0;
      end
    end
  end

  // storage has no reset, so that an rx reset never changes an entry that the
  // read side may be taking in the cycle before its hold
  for (genvar i = 0; i < DEPTH; i++) begin : g_storage
    always_ff @(posedge wr_clk) begin
      if (write && (wr_bin[3:0] == i)) begin
        storage[i] <= write_entry;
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

  // Storage is read only below the synchronized write pointer, so its words are settled. A data
  // word that carries a cut is followed by a cycle without an entry, in which the classifier closes
  // the frame.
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
      end else if (!empty && !(fifo_valid && (fifo_type == ENTRY_CUT_DATA))) begin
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
