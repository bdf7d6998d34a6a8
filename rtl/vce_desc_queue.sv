module vce_desc_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_reset,

  input  logic             desc_write,
  input  logic [2:0]       desc_channel,
  input  logic [31:0]      desc_data,
  input  logic             desc_skip,

  input  logic [7:0]       head_pop,
  output logic [7:0]       head_valid,
  output logic [7:0]       queue_empty,
  output logic [7:0][26:0] head_desc
);

  logic [7:0][5:0] tail_index;
  logic [7:0][5:0] fetch_index;
  logic [7:0]      fetch_pending;
  logic [7:0]      fetch_need;
  logic [7:0]      fetch_grant;
  logic [2:0]      fetch_channel;
  logic            fetch;
  logic            enqueue;
  logic [31:0]     read_data;
  logic [7:0]      popped;

  assign enqueue = desc_write && !desc_skip && !link_reset;

  // one fetch a cycle, lowest channel first
  always_comb begin
    fetch_need    = '0;
    fetch_grant   = '0;
    fetch_channel = '0;
    for (int c = 0; c < 8; c++) begin
      fetch_need[c] = !head_valid[c] && !fetch_pending[c] && (fetch_index[c] != tail_index[c]);
    end
    for (int c = 7; c >= 0; c--) begin
      if (fetch_need[c]) begin
        fetch_channel = 3'(c);
      end
    end
    fetch = (fetch_need != 8'd0) && !link_reset;
    if (fetch) begin
      fetch_grant[fetch_channel] = 1'b1;
    end
  end

  // a cycle late, which holds because a queue of a channel fills only at the close of that
  // channel's open frame, and the scheduler reads the flag only while such a frame is open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_empty <= '1;
    end else begin
      for (int c = 0; c < 8; c++) begin
        queue_empty[c] <= !head_valid[c] && !fetch_pending[c] && (fetch_index[c] == tail_index[c]);
      end
    end
  end

  vce_sram_2p_256x32 u_sram (
    .clk        (clk),
    .write_en   (enqueue),
    .write_addr ({desc_channel, tail_index[desc_channel][4:0]}),
    .write_data (desc_data),
    .read_en    (fetch),
    .read_addr  ({fetch_channel, fetch_index[fetch_channel][4:0]}),
    .read_data  (read_data)
  );

  // pointers and prefetched heads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_index    <= '0;
      fetch_index   <= '0;
      fetch_pending <= '0;
      head_valid    <= '0;
      popped        <= '0;
    end else if (link_reset) begin
      popped        <= '0;
      tail_index    <= '0;
      fetch_index   <= '0;
      fetch_pending <= '0;
      head_valid    <= '0;
    end else begin
      if (enqueue) begin
        tail_index[desc_channel] <= tail_index[desc_channel] + 6'd1;
      end
      if (fetch) begin
        fetch_index[fetch_channel] <= fetch_index[fetch_channel] + 6'd1;
      end
      fetch_pending <= fetch_grant;

      // a head is cleared a cycle after its pop, which holds because the scheduler takes no head
      // in that cycle
      popped <= head_pop;
      for (int c = 0; c < 8; c++) begin
        if (fetch_pending[c]) begin
          head_valid[c] <= 1'b1;
        end else if (popped[c]) begin
          head_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_desc <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if (fetch_pending[c]) begin
          head_desc[c] <= read_data[26:0];
        end
      end
    end
  end

endmodule
